Run 309: rebuild by content
===========================

Make now redoes a stage when the content of what it reads changes, not its
date (commit 123fcbb). This run shows it with the real tools on the layouts
of run 308.

A new clone over an earlier build
---------------------------------

A fresh clone of commit bb08e96 had its ``build`` linked to a copy of run
308's build folder (the partition, the top and the stamps, copied with their
dates). Every committed file of the clone is newer than every file of the
build.

::

  $ make -n bank-final top-final | grep -cE 'gatesyn|laypnr|klayout'
  0

The dry run printed only six stamp checks (a hash of an output that a stage
had written again with the same content, such as the partition's placement),
and no stage. Release 1.1's make would have redone both levels from
synthesis.

A changed partition constraint
------------------------------

In the same clone, ``set_load 5`` became ``set_load 6`` in
``constraints/tlb_bank_func.sdc``. The dry run then listed the partition from
synthesis, the first stage that reads the file, to its three timing views,
and no top stage, since the top reads the partition only through its views:

::

  gatesyn tools/synth.tcl -threads 4 -top tlb_bank -sdc constraints/tlb_bank_func.sdc ...
  laypnr flow/tlb_bank/floorplan.tcl
  laypnr flow/tlb_bank/place.tcl
  laypnr flow/tlb_bank/clock.tcl
  ...
  laypnr flow/tlb_bank/abstract.tcl   (three times)

``make bank-final`` then rebuilt the partition (exit 0). Its Liberty views and
GDS came out different from run 308's, and ``make -n top-final`` listed every
top stage, since each of them reads the partition's views (synthesis the SS
Liberty, the floorplan the LEF, the GDS merge the partition's GDS), twelve
commands from synthesis to the GDS merge.

In a test outside the project, with stand-in tools that write their outputs
from their inputs' hashes, the same rules also showed that a partition
rebuilt with the same views redoes no top stage, that a change to only the
FF view redoes the top from its clock tree, and that an empty build folder
builds both levels in one run.
