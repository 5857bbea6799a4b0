Mudbank-RSYNC documents
=======================

- `Mudbank-RSYNC specification <spec.rst>`_: the design with its floorplan,
  clocking, budgets and the derivation of its sizes and margins.
- `Mudbank-RSYNC interface <interface.rst>`_: ports, descriptor fields, hold
  and release rules, resets and registers, binding for the design and the
  testbench.
- `Design review <design_review.rst>`_: the faults found in the plan, their
  fixes and the tests that cover them.
- `Own checks <checks.rst>`_: scan flush, flat timing across the hierarchy
  and the shared IR-drop budget, beside the sign-off command.
