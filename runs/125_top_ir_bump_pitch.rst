Run 125: the top's IR drop fed at a bump pitch
==============================================

The top's IR sign-off (run 123) feeds each net at 210 points, on every M9
strap every 50 um. This run estimates the drop when the chip feeds the block
from flip-chip bumps alone, at the 130 um pitch derived in Fleabane-TLB
specification, section Power. The bumps stand on a square array with VDD and
VSS alternating along rows and columns, and each bump feeds the M9 strap of
its net beneath it. Two finer pitches were run to find where the drop fits
the top's share of 1.5%. The layout is release 1.0's (run 123), and neither
the grid nor the signed-off configuration was changed.

Configuration
-------------

``scripts/power_sources.py`` takes ``--bump-pitch`` and ``--bump-origin``
(by default half a pitch from the die's south-west corner). With ``--base``
and ``--replace`` it writes a whole configuration: the base's settings with
the replaced include left out, then the ``[power]`` block. Each run's
configuration was written into ``build/review_1_0/`` and judged as follows::

    python3 scripts/power_sources.py build/fleabane_tlb/final.def --bump-pitch 130 \
        --base signoff/fleabane_tlb.toml --replace signoff/fleabane_tlb.power.toml \
        > build/review_1_0/ir_bump_130.toml
    signoff run build/review_1_0/ir_bump_130.toml --only ir -j 4 --out build/signoff/ir_bump

The configurations include the limits and the common settings but not the
signed-off feed points, and otherwise mirror ``signoff/fleabane_tlb.toml``.
At 130 um the feed points are these (x of the strap's centre line and y, in
um):

===== =========================================================================
net   feed points at 130 um
===== =========================================================================
VDD   (61.208, 65), (186.208, 195), (336.208, 65), (461.208, 195),
      (586.208, 65), (711.208, 195), (836.208, 65)
VSS   (65.208, 195), (190.208, 65), (315.208, 195), (465.208, 65),
      (590.208, 195), (715.208, 65), (840.208, 195)
===== =========================================================================

At 40 um the array starts at (20, 20) um and gives 77 points a net, and at
30 um it starts at (15, 15) um and gives 145.

Results
-------

The ``ir`` items of the three runs::

    130 um  fail drop/VDD: 12.51 % (at most 1.5), 87.6 mV at u_bank_2 (328.656, 196.414)
            fail drop/VSS: 16.052 % (at most 1.5), 112 mV at clkbuf_leaf_6__10908_ (415.422, 150.93)
    40 um   fail drop/VDD: 2.0156 % (at most 1.5), 14.1 mV at clkbuf_3_6__f__10913_ (433.296, 235.44)
            fail drop/VSS: 2.0444 % (at most 1.5), 14.3 mV at load_slew31858 (432.918, 291.87)
    30 um   drop/VDD  1.2331 % (at most 1.5), 8.63 mV at clkbuf_3_6__f__10913_ (433.296, 235.44)
            drop/VSS  1.2706 % (at most 1.5), 8.89 mV at clkbuf_1_0__f__10909_ (412.02, 169.83)

Each run drew 494 mW (``Total power`` in the solver's logs), as run 123 did,
and took about 23 minutes.

========================== ============= ================ ================ ==========
feed                       points a net  drop VDD         drop VSS         run
========================== ============= ================ ================ ==========
every strap every 50 um    210           1.10% (7.69 mV)  1.09% (7.65 mV)  123
bumps at 130 um            7             12.51% (87.6 mV) 16.05% (112 mV)  125
bumps at 40 um             77            2.02% (14.1 mV)  2.04% (14.3 mV)  125
bumps at 30 um             145           1.23% (8.63 mV)  1.27% (8.89 mV)  125
========================== ============= ================ ================ ==========

At 130 um each bump brings about 100 mA into one 2 um M9 strap, which at the
kit's 0.401 ohm per square has 0.2 ohm per micron along it, so most of the
drop lies next to the feed points. In a sample of one node in twenty of the
130 um run's VSS voltage file, the mean drop was 91.8 mV at 20 to 30 um from
a bump, and 105 mV at 110 um and beyond. The signed-off feed gives each net
one point per 1,240 um2, which a bump array with alternating nets reaches
only at a pitch of about 25 um.

The drop fits the top's share at 30 um and not at 40 um. The usual flip-chip
pitches are several times coarser, so the figure of run 123 needs a chip
grid above M9 that spreads each bump's current over the straps.
Fleabane-TLB integration notes, section Supplies, now states the feed density
that the chip must give, and the specification's section Power gives the
derivation of the pitch.

Not checked
-----------

- One array origin was run for each pitch. The drop depends on where the
  array lies against the straps and the partitions.
- Each bump feeds one strap at one 2 x 2 um point, the form of sign-off's
  sources. A bump pad or a chip layer above M9 that joins several straps was
  not modelled and would lower the figures.
- The sources are ideal: the chip grid, the bumps and the package are left
  out, and the drop is static.
- The partition's own check (run 120, fed at its M6 pins) was not run again.
- Current per bump and electromigration were not judged. The 130 um run's
  VSS solver log gives a largest segment current of 121 mA.
- No pitch between 30 and 40 um was run.
- The SRAM power is the specification's estimate, so every figure here is an
  estimate.
- Given a DEF without M9 stripes (``tests/cases/measure/power_no_m9.def``),
  the script stops with ``power_sources: no vertical M9 stripes of VDD`` and
  exit 1, as before.
