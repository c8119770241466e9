Run 203: partition budgets in the eight contexts
================================================

The flat run now also measures each partition port of each copy against the
budgets in the partition's own constraints (``make check-targets``). An input
is read at the first cell inside the partition, and its latest and earliest
arrivals count from the copy's mean flop clock arrival. An output gets the
outside delay that the flat required times leave to it. The run used bank run
010 and top run 108, placed, with ideal clocks and estimated wires.

Flat setup and hold both pass (WNS +4.7 ps at SS, hold +9.4 ps at FF), but the
end pairs do not keep the budgets that the partition is closed against::

    FAIL  input budget max ss: 520.9 ps at u_bank_6/op_tag[10], budget at most 300 ps, over 1264 ports
    FAIL  output budget max ss: 542.4 ps at u_bank_7/rsp_data[1], budget at most 400 ps, over 400 ports

Cause
-----

The station registers of the end pairs are spread along the spine instead of
standing in front of their pair's pins. Bit 0 of ``u_station_3.u_op_0`` is at
x = 792 um, in front of pair 3, but bit 77 is at x = 508 um. Its path to
``u_bank_6`` runs through four BUFx2 and BUFx3 repeaters of about 90 ps each,
the last at x = 757 um. The return register ``u_station_3.u_return_1`` stands near
x = 490 um, five repeaters away from ``u_bank_7``. The placement sees these
wires against the partition's Liberty view, where most paths behind the pins
are short, so it spends the partition's budget freely.

The minimum output delay is not judged, because the specification leaves the
return registers' hold to the top's flat timing. That hold passes with at least
107.5 ps at SS and 45.3 ps at FF out of every copy. The outside delay is still
written in the table. At the centre pairs, whose return registers sit next to
the pins, it is slightly below the capturing flop's hold time (-1.6 ps).

================ ========= ========= ========== ===========
copy             input max input min output max output min
================ ========= ========= ========== ===========
u_bank_0         473.4     115.2     270.0      18.6
u_bank_1         479.3     88.5      255.9      10.9
u_bank_2         194.9     85.6      62.4       -1.6
u_bank_3         202.7     84.3      60.2       -1.6
u_bank_4         276.2     86.8      318.1      6.8
u_bank_5         218.8     86.5      320.7      0.4
u_bank_6         520.9     89.1      524.2      16.9
u_bank_7         474.8     89.1      542.4      17.2
budget           300       20        400        0
================ ========= ========= ========== ===========

All figures are in ps at SS. At FF the maxima fall within budget (254.4 ps in,
284.9 ps out).

Fix
---

No fix was made here, since the top's floorplan and the budgets belong to
other scripts. Keeping each station's registers in a region in front of its
pair's pins would bring the end pairs within the maxima.

Not checked
-----------

The figures rest on ideal clocks and placement estimates. Once the trees exist,
the same check counts from each copy's own mean arrival, so differences in the
clock-port arrival between pairs enter the figures too.
