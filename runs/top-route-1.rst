top-route-1: rehearsal of the top's routing and sign-off
========================================================

The globally routed top of run top-groute-1 (no top scan chains, no repair
after the clock tree, slice views from the slice's clock-tree database) was
detail-routed on 6 threads in 59 minutes, with 0 violations at the end, and
streamed with the routed slice's GDS. A whole ``signoff run`` on it was made
to find the top's sign-off traps before its final run. Its figures describe
that rehearsal only.

Findings and fixes
------------------

* The rows ran on under the store SRAMs, and with them the Metal1 rails and
  their via stacks to TopMetal1, which met the SRAMs' own Metal1: sign-off's
  macro check listed 27,037 faults at the edge of ``RM_IHPSG13_1P_256x16``.
  The grid step now cuts the rows under the SRAMs.
* Setup missed by 2.70 ns (``u_axi_slave`` to ``u_registers``) and slews
  reached 5.4 ns behind the register map's voters, since no repair ran after
  the tree. Slice outputs (``buf_1``) drove up to 0.48 pF. Repair on the
  global routes is now on; its first run stopped with DPL-0036 on twelve
  repeaters over the slices, and the legaliser now has the reach to take them
  to any row.
* 4,572 scan pins were undriven, so structure, equivalence, RTL and gate-level
  checks failed. The top's six chains are now stitched by placement.
* The detailed router needed about 40 passes around store SRAMs ``a`` and
  ``b``, where nets to the SRAM pins meet the Metal4 supply pins and Metal5
  straps.
* With the scan chains in, global routing kept 35 overflows in the strip
  between SRAM ``a`` and the north-west slice's port edge; the router now
  continues and leaves them to detailed routing.

The top with all of these changes (run top-final-5) was stopped at global
route when the session ended; it has no routed database yet.
