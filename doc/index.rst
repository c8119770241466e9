Fleabane-TLB
============

Fleabane-TLB is the 8,192-entry second-level TLB of one x86 server core, built
in ASAP7 at 900 ps as eight bank partitions and a top with the crossbar,
large-page array, EPT-root table and invalidation sequencer.

- `Fleabane-TLB specification <specification.html>`_ covers the units, the
  pipeline, commands, reset, floorplan, clock, power and timing budgets.
- `Fleabane-TLB interface <interface.html>`_ fixes the ports, encodings and
  behaviour at both levels.
- `Fleabane-TLB protocol models <protocol_models.html>`_ describes the
  model-checked ordering of commands, walks and fills.
- `Fleabane-TLB integration notes <integration.html>`_ lists what the chip
  must provide, the pins, port timing, scan, supplies and hand-off views.
- `Fleabane-TLB design review <design_review.html>`_ keeps the failing cases
  found in the plan, their fixes and the tests that cover them.
