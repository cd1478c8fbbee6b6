top runs 18 and 19: rows, global route, diodes on the slice outputs, hold on the routed top
=========================================================================================

Run 18 is the first top built through to sign-off on the views of
slice-final-14; run 19 is the top on the views of slice run 17
(slice-final-17). Both ran through driver scripts that call the Makefile's
top targets with ``SLICE_VIEW_SOURCE``, ``SLICE_VIEWS`` and ``TOP_WORK`` set
(6 threads), from synthesis (run 18 reused run 17's synthesis, whose
inputs were the same) to the repaired GDS.

Run 18
------

Changes against run 17 (commit 57859af):

* Rows. With the store SRAMs' halos lifted for ``cut_rows`` (run 17), the
  rows ran on through the SRAM shadows (12 rows above SRAM ``a``) with
  their Metal1 rails and via stacks. ``cut_rows`` now sees a 4 um halo on
  the sides and bottom of each store SRAM and the shadow on top; the grid
  is built without halos (the grid of run 16, built with them, held 643
  router violations over SRAM ``b``) and the shadow halos are put back
  after it. Rows: 840 (run 17: 822, with 7,511 more sites in the shadows).
* Global-route hook. Its ``repair_design`` ran inside the incremental
  session (``global_route -start_incremental`` first), where the resizer
  rerouted every net it touched with the router's congestion iterations:
  about 12 minutes in runs 17 and 18, then GRT-0232 on the first route's
  16 to 21 overflowing gcells (along SRAM ``a``'s east edge and SRAM
  ``b``'s south-west corner). The first attempt of run 18 stopped the same
  way. The repair now runs ahead of the incremental session, in the flow's
  own order: 15 seconds, and the route passed.
* TopMetal2 straps 16 um wide (were 10), for the slice strap's EM miss.

Global route: overflow 16, -3.652 ns after the flow's steps (one net
rerouted far by the flow's last incremental route), -0.706 ns (TNS
-7.54 ns) after the hook; hold repaired to +0.053 ns in the fast-corner
session. Detailed route: 0 violations; 928 antenna diodes after its first
pass.

Sign-off, whole run, not recorded (``signoff run`` on a copy of the
configuration that points at run 18's files, slice views of
slice-final-14): SIGNOFF FAIL, 26 checks pass.

======================================  =======================================
Check                                   Result (top-final-18)
======================================  =======================================
setup func slow                         -1.250 ns, 6 of 5,447 endpoints
hold fast                               -0.060 ns, 27 input paths
electrical (slow)                       11 slew / 4 capacitance pins
DRC (main rules)                        pass (top-final-15: 143 at the SRAMs)
LVS                                     1 short (two inverter outputs of
                                        domain ``b``'s register map)
routing, antenna, IR, power, clocks     pass
EM (check_em, own)                      2 of 51,697 fail: slice VSS straps
                                        at 33.59 and 30.44 mA (limit 30)
======================================  =======================================

Each miss read at its cause:

* Setup: ``u_slice_nw`` ``chan_c_data[26]`` drove 380 fF at a 2.39 ns slew
  (4.38 ns in the slice's view): the net carried 48 antenna diodes and a
  430 um wire to the repair's buffer. The slice abstract has no antenna
  values, so the router took every net driven by a slice for an undriven
  one under the no-diffusion ratio of 200: 928 diodes after its first
  pass, 48 on this net. The views now give each slice output the
  ANTENNADIFFAREA of its driver (commit fec16a1).
* Electrical: the repair on the routed database runs ``repair_design``
  with the diodes off their nets, so it did not see their load: a
  ``buf_1`` it put on a slice input net (``wire5491``) drove 505.9 fF with
  its diodes back. The drivers of nets over a limit are now upsized once
  the diodes are back (commit 9a284da). The scan enable trees, repaired
  with the scan controls free for the first time, are off the list: 11
  slew pins, against 168 on top-final-15.
* Hold: the sample inputs of domain ``a``. The port budgets count from the
  register clock pin nearest the mean clock arrival (domain ``b``'s sample
  capture flops at 1.153 ns at fast), and domain ``a``'s capture flops are
  clocked at 1.388 ns. A hold stage on the repaired routed database (fast
  corner alone, ``eco_hold.tcl``, commit fec16a1) at the global-route
  stage's 0.05 ns margin read +0.040 ns on the worst of these paths and
  left 22 of them missing by up to 0.049 ns at sign-off (top-final-18h,
  ``--only parasitics,electrical,slack,routing,antenna``): with the fast
  corner alone the reference pin is another than sign-off's, which
  chooses it over all corners (``u_domain_a/u_axi_divider/axi_phase_q`` at
  1.253 ns). The stage's margin is now 0.15 ns (commit 9a284da).
* DRC: the 143 markers where cells abutted store SRAMs ``a`` and ``b`` are
  gone with the cut rows.
* LVS: one short between ``u_domain_b/u_registers/_0861_`` and ``_0863_``,
  the outputs of an ``inv_1`` and a ``nand2_1`` in neighbouring rows at
  x 1,548 to 1,555 um; the router reported no violation and sign-off's
  routing and DRC checks pass. Not traced.
* EM: the 16 um TopMetal2 straps did not lower the current in the slice's
  TopMetal1 strap below the north VSS tap (33.59 mA, top-final-15 32.19 mA
  at 10 um): the miss is not the two straps sharing one current, as the
  grid script's comment first assumed. The slice's own straps are the
  next step.

Run 19
------

Run 19 read the views of slice run 17 (slice-final-17), written one corner a
session with the ANTENNADIFFAREA of each output's driver (123 output pins),
and the repair stages of commits fec16a1 to 4e53ef0: the drivers of nets
over a limit upsized once the diodes are back, and a hold stage on the
repaired database. The first pass through the repair stage stopped on a
fault of its new step (``get_name`` on a list of library cells, STA-2204);
fixed (commit 4e53ef0), the stage was run again from the routed database.

* Synthesis 31,143 cells. Global route: overflow 11, -0.765 ns (TNS
  -5.56 ns) after the hook; hold repaired to +0.050 ns in the fast-corner
  session.
* Detailed route: 0 violations; 143 antenna violations after its first
  pass, 300 diodes (run 18: 198 and 928).
* Repair on the routed database: extraction -0.789 ns (TNS -8.51 ns);
  ``repair_design`` with the scan controls free found 32 slew, 45
  capacitance and 1 fanout violations and put 26 buffers on 58 nets with
  305 diode pins off their nets; one driver upsized once they were back
  (``output2694``, ``buf_1`` to ``buf_16``); 383 nets routed again. The
  open-net check then chased the clock trunk through three rounds
  (``clock_trunk_1_out``, ``clock_trunk_middle_out``, then
  ``clock_trunk_2_out``).
* Hold stage: the session read +0.042 ns and 129 endpoints under the
  0.15 ns margin; 427 nets changed; +0.150 ns after it in the session. The
  open-net check again chased the trunk through three rounds.

Sign-off, whole run with ``--record`` (top-final-19). A first recorded run
failed routing and DRC only on pending rows that had nothing left under
them; the rows were dropped and the run repeated:

======================================  =======================================
Check                                   Result (top-final-19)
======================================  =======================================
setup func slow                         -0.790 ns, 89 of 5,459 endpoints,
                                        TNS -16.9 ns
hold fast                               +0.091 ns (top-final-18: -0.060 ns)
electrical (slow)                       17 slew / 5 capacitance pins
DRC (main rules, density not checked)  pass
LVS                                     pass
routing                                 pass
antenna                                 1 net (``clock_trunk_middle_out``)
clocks                                  slew 281.8 ps at typ on 15 pins
IR drop at the peak window              VDD 0.64%, VSS 0.70% (limit 1.0%)
power at the peak window                307.0 mW
levels                                  pass (slice-final-17 passes)
======================================  =======================================

Each miss read at its cause:

* Setup: the slice outputs into the merge's voters and the upset flags.
  ``u_slice_nw`` ``chan_b_data[16]`` has no diodes now, but its driver in
  the slice is a ``buf_1`` sized for the slice's own 20 fF output load,
  and the top's first repeater (``wire4270``, ``buf_16``) stands 305 fF of
  wire away: 4.44 ns in the slice's view. Flat timing with slice-final-17
  reads -0.536 ns over 23 endpoints (the same class). The repair cannot
  place a repeater beside the pin once the net is routed; a repeater
  beside each slice output from placement on, or a slice output load that
  matches the top's wires, is next.
* Electrical: ``wire5441`` and ``wire5440``, ``buf_1`` repeaters that the
  design repair put on slice input nets with the diodes off, drive 482 fF
  with them back; the upsizing step that follows times these new nets on
  estimates and did not see them.
* Antenna: ``clock_trunk_middle_out``, routed again by the open-net check
  after the hold stage, with no antenna round after that routing.
* Clocks: one leaf of domain ``b``'s register tree gathers 8 flops on both
  sides of store SRAM ``b``, 538 um apart (in the tree as built, 4_cts).
* EM (``check_em``): the same two slice VSS straps, 33.66 and 30.45 mA.
* Own checks: the trunk check fails the two clock branches into the
  slices, which the repair stage has run on the default rule since
  top-final-15d; the TMR region check fails 1,218 top cells (544 in a
  channel); the domain check and the flat TMR netlist check pass.

Hand-off
--------

``make handoff`` with ``HANDOFF_SLICE``, ``HANDOFF_TOP``, ``SLICE_VIEWS``,
``SLICE_VIEW_SOURCE`` and ``HANDOFF_TOP_STAMP`` pointing at slice-final-17,
top-final-19 and the views the top read: the views' checksums agree with
the top's synthesis stamp, the slice database and GDS; both levels' GDS,
netlists, SPEF of every corner, resolved constraints of each mode and
corner and IR reports were written with their checksum list. The target
fails, as it must, on the top's EM report (the two slice straps above);
the IR budget is met.

What is left for the top
------------------------

* Setup on the slice outputs: a repeater beside each slice output pin from
  placement on, or a slice output load that matches the top's wires (a
  slice run).
* Electrical: the repair's own repeaters on slice input nets, judged with
  their diodes; the clock leaf across store SRAM ``b``; the antenna round
  after the open-net check's routing.
* EM: the slices' TopMetal1 supply straps (a slice run and a top run).
* The trunk rule on the branches into the slices, without the shorts at
  the slice clk pin that the default rule removed.
* TMR regions at the top.
