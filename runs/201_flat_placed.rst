Runs 201 and 202: flat timing of the placed levels
==================================================

We timed the top with its eight partition copies in one session
(``make flat-timing``), at SS and FF, in both modes. Each level's netlist comes
from its placed database and each copy reads the partition's parasitics under
its own instance. Neither level has a clock tree yet, so the clock is ideal and
the wires are estimated from the placement. Run 201 used bank run 008 and top
run 106, and run 202 used bank run 009 and top run 107.

Paths into the partitions
-------------------------

In run 201 the only misses besides the fetch ingress were paths into
``u_bank_0`` and ``u_bank_1``, which the top's own timing sees only through the
partition's Liberty view. The worst ran from the station register of pair 0
through three slew buffers to the partition pin, which it reached at 357 ps
against the partition's input budget of 300 ps::

    u_station_0.u_op_1.q[133]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   70.8   70.8 v
    load_slew3187/Y (BUFx3_ASAP7_75t_L)                          55.1  188.8 ^
    load_slew3185/Y (BUFx2_ASAP7_75t_SL)                         51.6  339.7 ^
    u_bank_1/input4151/A (BUFx6f_ASAP7_75t_SL)                   17.7  357.3 ^
    u_bank_1/u_state.snap_plru[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)        837.7 v
    slack (VIOLATED)                                                    -4.5

After the top's placement with its pins counted (run 107), the same path reaches
the partition pin at 281 ps, and in run 202 every context into a partition has
at least 66 ps.

Hold at FF inside the partition
-------------------------------

Run 202 misses hold by 2.5 ps at FF, inside every copy, from the P1 select
flops to the SRAM write data (``u_ctrl.p1_selected[115]`` to
``g_sram[5].u_sram.u_macro/wd_in[243]``, arrival 55.5 ps against the SRAM's
50 ps hold time). The partition repairs hold only with the slow libraries
loaded, so nothing sees this corner before the flat run. The fix belongs in the
partition's flow (hold repair at FF as well, or a larger hold margin at the
SRAM pins) and was not made here.

Results
-------

==================================== ============ ============
figure                               run 201      run 202
==================================== ============ ============
setup WNS, SS func (ps)              -67.2        -3.5
setup TNS, SS func (ps)              -1879.9      -3.5
worst context, SS func setup         top          top
worst setup into a partition (ps)    -4.5         +66.0
worst setup inside a partition (ps)  +29.9        +50.5
hold WNS, SS func (ps)               +27.6        +26.7
hold WNS, FF func (ps)               +10.3        -2.5
setup WNS, SS shift (ps)             +6618.6      +6823.7
cells, both levels                   n/a          211,993
==================================== ============ ============

The remaining setup miss is the top's own fetch ingress path
(``if_req_valid`` to ``u_ingress_if.count[1]``), which the top's run reports
alike.

Not checked
-----------

- Insertion and skew are NOT MEASURED until both levels have their trees. To
  exercise the propagated path, we built scratch trees with stock settings on
  copies of the two databases. These are not the design's figures, but they
  show what the check will catch: the partition clock port arrived 30 ps apart
  between pairs, SRAM clock pins 150 ps before the partition's flops, and hold
  into ``u_bank_1`` missed by 81 ps at SS. The top's own tree had also been
  balanced against the partition view's clock pin load, which is that of a
  partition without a tree, so its latency to the partition pins read 445 ps
  alone and 350 to 380 ps flat.
- Parasitics are placement estimates. The same runs take extracted SPEF once
  routing writes it beside each database.
