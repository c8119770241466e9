Run 120: whole sign-off of the partition
========================================

The partition was rebuilt from synthesis by the committed flow (its final DEF
is the same as in run 116) and judged whole, with the testbench that now
checks fetch latency 9 and the new runs, and with ``--record``, since the
bench's figures moved with the fetch return register (hit latency 8 to 9,
longest command 73 to 77 cycles)::

    SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ========== ==========
figure                            run 116    run 120
================================= ========== ==========
setup slack, worst mode and corner 19.4 ps   14.2 ps
hold slack                        6.0 ps     12.7 ps
power at the workload             57.9 mW    57.9 mW
static IR drop                    \-         0.39%
bench hit latency (cycles)        8          9
bench longest command (cycles)    73         77
================================= ========== ==========

The slack figures are sign-off's own worst over both modes and all corners.
The run 116 column is the record written after that run. The flow's own
routed slack is unchanged (+8.9 ps setup at SS, +12.9 ps hold at FF), so the
partition's layout is taken to be the same; why sign-off's setup figure moved
by 5 ps was not traced.

Notes of the run that limit what it shows:

- The SRAM has a typical-only model, so paths through it, power and IR drop
  are estimates.
- The DRC deck ran on 55 of the die's 273 windows, and 33,265 markers lie in
  12 rules that stock blocks break too and are not judged.
- ASAP7 has no LVS deck; the GDS's metal and vias were traced to the cells'
  pins.

This is the run on which the top's ``levels`` check rests: the same GDS and
RTL are used by the top.
