===============
dlt documents
===============

The ``dlt`` block is the host-address unswizzle and data-layout transposer
of a DDR5 near-memory DIMM buffer, implemented flat in ASAP7 at 1.066 GHz.

* `Block specification <specification.rst>`_: the design, its normal
  operation, clocks, resets, power, floorplan, sizes and budgets.
* `Interface specification <interface.rst>`_: ports, DFI decoding,
  registers, the compute protocol, and the outcome wherever requests meet.
* `Design review <design_review.rst>`_: the findings against the plan,
  their fixes and the tests that cover them.
* `Integration notes <integration.rst>`_: hand-off views, pins, power,
  clocks, port budgets, resets, scan, and what the timing models leave out,
  for the chip team.
