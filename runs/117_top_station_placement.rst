Run 117: station registers in front of their pins
==================================================

The top's side of the partition crossings took up to 619 ps of the 300 ps
input budget and 567 ps of the 400 ps output budget (run 115), because the
placer spread the end pairs' station registers along the spine toward the
centre. ``make check-targets`` on the run 115 layout, rebuilt from the
committed flow, gave the same figures again::

    FAIL  input budget max ss: 619.3 ps at u_bank_6/op_tag[4], budget at most 300 ps, over 1264 ports
    FAIL  output budget max ss: 567.0 ps at u_bank_6/rsp_data[2], budget at most 400 ps, over 400 ports
    FAIL  input budget max ff: 324.0 ps at u_bank_1/op_tag[28], budget at most 300 ps, over 1264 ports

Fix
---

The placement script now places every station register before global
placement. For each register it follows the net of its data input and of its
output, through buffers, to the partition pins, and puts the register into the
spine rows next to that partition (within 5.4 um of its edge), at the pin's x.
The registers are packed in order of x, with one register width left free
after each, and are held fixed through global placement and released before
the legalization of the repairs. The method is a direct placement rather than
a region, so no density setting of a region and no legalization moves of
hundreds of um arise, which ended the region attempt of run 103.

A first version (top run A below) left the registers that serve both
partitions of a pair to the placer: the reset stage, the configuration valid
and the way enables. The reset stage of station 3 came to x = 547 um, 200 um
from its pair, and ``u_bank_6/rst_n`` then led the input maxima. These
registers now stand in the middle rows of the spine at the mean x of their
pins, and take the strongest scan flop (SDFHx4), because the partitions'
timing views leave their paths so much slack that the repairs never speed
them up toward the budget (run B).

At FF the minimum input delay fell to 11.2 ps in run A, under the 20 ps that
the partition closes its hold against, because the registers now stand next
to the pins and a station register's clock-to-output at FF is shorter than 20
ps. The operation registers are therefore clocked one delay cell later than
their leaf tree (run 118).

Figures
-------

Largest top-side share of each copy at SS, in ps, from ``make check-targets``
(flat timing of both levels' routed netlists and SPEF). Input max and output
max count from the copy's mean flop clock arrival, input min is the earliest
arrival at the first cell inside.

================ ======= ======= ======= ======= ======= =======
copy             in max  in max  in max  out max out max out max
                 run 115 run A   run B   run 115 run A   run B
================ ======= ======= ======= ======= ======= =======
u_bank_0         617.8   350.1   226.9   432.3   142.6   145.8
u_bank_1         603.2   320.7   214.3   527.8   143.0   146.6
u_bank_2         360.5   290.7   248.8   140.4   138.7   148.4
u_bank_3         385.5   247.3   314.6   138.8   142.6   142.1
u_bank_4         275.7   270.9   244.7   367.1   127.4   122.5
u_bank_5         443.9   225.5   261.3   240.5   129.6   131.2
u_bank_6         619.3   518.4   242.9   567.0   133.1   121.8
u_bank_7         585.2   516.9   246.3   554.7   132.3   121.9
budget           300     300     300     400     400     400
================ ======= ======= ======= ======= ======= =======

Run A is the committed RTL with the station placement only, run B adds the
fetch return register, the middle rows for registers that serve both
partitions, the clock changes of run 118 and the routed repair of run 119,
before the drive of the middle-row registers was raised. The input minimum at
FF was 20.7 ps (run 115), 11.2 ps (run A) and 20.8 ps (run B). The remaining
miss of run B, ``u_bank_3/rst_n`` at 314.6 ps, is the reset stage's weak
flop; the final figures are in run 119.

The routed setup of run A improved from -115.3 to -78.8 ps, since the
crossings no longer take repeaters from the top's share of the cycle.

Not checked
-----------

The minimum output delay is not judged, as in run 203, because the
specification leaves the return registers' hold to the top's flat timing,
which passes.
