top runs 20 to 23: slice output buffers, split clock leaves, repair rounds on the routed top
==========================================================================================

All four runs are the top on the views of slice-final-17, as run 19 was. Run 20
ran through a driver script that calls the Makefile's ``top-groute`` and
``top-final`` targets with ``SLICE_VIEW_SOURCE``, ``SLICE_VIEWS`` and
``TOP_WORK`` set (4 threads), from run 19's synthesis and floorplan, whose
inputs were the same. Runs 21 to 23 are further passes of the repair stage
(``eco.sh``), each on the previous run's final database, followed by the
flow's final report and GDS, through a driver script with the commands of
the Makefile's rule. The Makefile now runs two rounds; top-final-23 went
through four, each with the stage as committed at the time, so it is not
what one clean ``make top-final`` gives.

Run 20
------

Changes against run 19 (commit 7cde7b8), each at a miss of top-final-19:

* Slice outputs. A slice drives each output port with a ``buf_1``, sized
  for the slice's 20 fF port load; its timing view gives 2.85 ns from
  ``clk`` at 1 fF and 4.17 ns at 300 fF. After global placement each slice
  output net longer than 100 um gets a ``buf_8`` 5 um off the slice edge
  at its pin, which takes the net's loads (``resize.tcl``): 469 nets.
* Clock leaves across a macro. A leaf whose sinks lie on both sides of a
  store SRAM, with no leaf of its tree on the far side that has room, gets
  a copy of its buffer at the middle of the far sinks (``clock.tcl``): 3
  leaves split, and no clock sink is left across a macro from its driver
  (run 19: 7).
* Repair on the routed database: no ``buf_1`` or ``buf_2`` as new
  repeaters (run 19's five ``buf_1`` on slice input nets drove up to
  483 fF at sign-off).
* An antenna round after the open-net check's last routing
  (``eco_antenna.tcl``).

Placement after the flow's repair: -0.090 ns, as in run 19 (the worst
placed paths are not slice outputs). Global route: overflow 11, -0.203 ns
(TNS -0.40 ns) after the hook, against -0.765 ns (TNS -5.56 ns) in run 19;
hold repaired to +0.050 ns in the fast-corner session. Detailed route:
20,516, 7,630, 6,990, 348 violations in its first passes, 0 at the end.

The repair stage read the routed database at -1.733 ns (TNS -83.9 ns) on
its extraction, where run 19 had read -0.789 ns; the worst path was
domain ``b``'s register map address into domain ``c``'s read data, whose
driver ``u_domain_c/u_registers/_4180_`` the resizer could not buffer
(RSZ-0075). Sizing and pin swaps took it to +0.075 ns in the session; 528
nets were routed again. The open-net check routed ``core_clk`` and
``clock_trunk_1_out`` again, the hold stage added 117 delay buffers (105
endpoints, 653 nets routed again), the open-net check then routed
``clock_trunk_1_out`` and ``clock_trunk_middle_out`` again, and the new
antenna round found no net over the ratio.

Sign-off, whole run, not recorded (``signoff run`` with ``--out`` of its
own): SIGNOFF FAIL, 26 checks pass; the failures are the antenna row of the
pending list, which had nothing left under it, and the record check, whose
figures were still top-final-19's.

======================================  =======================================
Check                                   top-final-19 / top-final-20
======================================  =======================================
setup func slow                         -0.790 ns, 89 endpoints /
                                        -0.063 ns, 4 of 5,447 (TNS -0.11 ns)
hold fast                               +0.091 / +0.067 ns
electrical (slow)                       17 slew, 5 capacitance pins /
                                        3 slew, 0 capacitance pins
antenna                                 1 net / pass
clocks, slew at typ                     281.8 ps on 15 pins /
                                        780.6 ps on 6 pins
DRC (main rules), LVS, routing          pass / pass
IR at the peak window (VDD, VSS)        0.64%, 0.70% / 0.61%, 0.68%
power at the peak window                307.0 / 307.0 mW
======================================  =======================================

Each miss read at its cause:

* Setup: domain ``b``'s register map address (``address_q[1]``) into
  domain ``c``'s read data (``response_data_q[0]``), the path that the
  repair had fixed in its own session. Its session read +0.075 ns and
  sign-off -0.063 ns after the 528 nets were routed again, and the stage
  has no second look at its own routes.
* Electrical: ``fanout5961`` to ``fanout5963`` on the ``test_mode`` net,
  3.55 ns of slew. With ``buf_1`` and ``buf_2`` out, ``repair_design``
  took ``sg13g2_dlygate4sd3_1`` as its smallest buffer for these fanout
  repeaters.
* Clocks: the leaf ``clknet_4_8__leaf_u_domain_a/axi_clk``. Its buffer
  stood at store SRAM ``a``'s south-west corner, where the tree builder
  leaves a buffer that falls on a macro, 338 um from the middle of its six
  flops on the SRAM's east side; the router took the net round the SRAM's
  pin strip, 463 fF, and the flops' clock came 0.43 ns after the mean of
  the AXI port registers (within the 0.5 ns port skew). The split of
  ``clock.tcl`` did not see it, since a straight line from the buffer to
  those flops crosses only a corner of the SRAM.

Flat timing with slice-final-17 (``make flat-timing``, the flow's SPEF of
each level): setup -0.114 ns at slow in func over 5 endpoints
(``out_ready`` into ``u_domain_a/u_merge/pointer_q[0]``), hold passes at
slow and fast in both modes (+0.030 ns at fast), shift setup passes.

EM (``check_em`` with the slices flattened, commit 7760bcd): 2 of 139,025
items fail, the slices' VSS straps on TopMetal1 below the north VSS taps at
33.63 and 30.48 mA on sign-off's currents; the own model with the slice
grid flattened gives them 2.05 and 1.76 mA.

Run 21
------

Run 21 is ``eco.sh`` of commit 4cea773 on run 20's final database (the
stage's second round, which the Makefile now runs after the first) and the
flow's final report and GDS. Changes in the stage, each at a miss of
top-final-20:

* A clock leaf buffer more than 200 um from the middle of its flops moves
  there, unless that lies on a macro: 4 buffers, among them
  ``clkbuf_4_8__f_u_domain_a/axi_clk`` (from 446.88, 1496.88 to 715.00,
  1566.73 um). Two of the four drive a single AXI clock gate.
* ``repair_design`` may not take delay cells as buffers.

The stage read -0.063 ns (TNS -0.11 ns) on the extraction, as sign-off had;
``repair_design`` found 1 slew and 30 capacitance violations with 275
diode pins off their nets and added one buffer; sizing and pin swaps
reached +0.035 ns in the session, short of the 0.1 ns margin; 181 nets
were routed again (the router held 3 violations through 16 of its passes
and then cleared them). The hold stage found 4 endpoints (4 buffers, 22
nets), and the open-net check again routed ``clock_trunk_1_out`` and
``clock_trunk_middle_out``; no net was over the antenna ratio after the
last route.

Sign-off, whole run, not recorded (``--out`` of its own, pending list as
for top-final-20): electrical, clocks and antenna pass, each failing only
on its now empty pending row; routing, DRC, LVS, IR and power pass.

======================================  =======================================
Check                                   top-final-21
======================================  =======================================
setup func slow                         -0.094 ns, 2 of 5,447 endpoints
                                        (TNS -0.10 ns)
hold fast                               +0.072 ns
electrical (slow)                       pass
antenna                                 pass
clocks                                  pass
IR at the peak window, power            pass, 307.0 mW
======================================  =======================================

The two endpoints are domain ``c``'s read data from domain ``b``'s request
address, the same path as in top-final-20::

    u_domain_b/u_registers/address_q[1]$_SDFF_PP0_/Q (sdfrbpq_2)  0.725 ns
    u_domain_c/u_registers/u_vote/hold5850/X (dlygate4sd3_1)      0.703 ns
    u_domain_c/u_registers/_4180_/Y (o21ai_1, 112 fF, 1.69 ns)    1.375 ns
    slack                                                         -0.094 ns

The hold stage of run 20 put a delay cell on the voter's input for a hold
path that shares it, and ``_4180_``, an ``o21ai_1`` (the kit's only
o21ai), drives three loads over 112 fF; the resizer could not buffer that
net (RSZ-0075) and cannot size the cell. The repair stage now puts a
``buf_4`` beside such a driver on a path within its margin
(``pfb::buffer_weak_drivers``, shared with the slice's stage, commit
8d4f877).

TMR region check: 1,499 cells fail (556 in a channel, 922 outside the
region of their copy, 21 outside the region they serve; top-final-19:
1,218); the 469 buffers at the slice output pins stand at the slice edge,
outside every domain region. The trunk check fails the two branches into
the slices, as before; the domain check passes.

Run 22
------

Run 22 is a third pass of ``eco.sh`` (commit 8d4f877, with the weak-driver
step after the sizing) on run 21's final database, then the final report
and GDS. The stage read -0.094 ns on its extraction, as sign-off had.
``repair_design`` found 35 capacitance violations (276 diode pins off
their nets) and added 5 buffers, after which the session read -0.014 ns;
sizing and pin swaps took it to +0.086 ns, with the register map path
above the 0.1 ns margin, so the weak-driver step, which looks only at
paths under the margin, buffered nothing. 64 nets were routed again, the
hold stage found nothing to do, and no net was open or over the antenna
ratio.

Sign-off, whole run, first with ``--out`` of its own and then recorded
(``--record``, the pending list updated between them: the electrical,
clocks and antenna rows removed):

======================================  =======================================
Check                                   top-final-22
======================================  =======================================
setup func slow                         -0.072 ns, 1 of 5,447 endpoints
                                        (typ +1.618, fast +2.409; shift
                                        slow +1.341)
hold fast                               +0.072 ns in func, +0.151 in shift
electrical, clocks, antenna, routing    pass (clock slew 121.7 ps at typ)
DRC (main rules), LVS                   pass
IR at the peak window                   VDD 0.62%, VSS 0.68%
power at the peak window                307.0 mW
======================================  =======================================

The endpoint is the same register map path, now at -0.072 ns: the
session's +0.086 ns after sizing was 0.16 ns better than sign-off's
reading of the routed result. The session warns, ahead of the sizing, that
nets without parasitics are timed on wire load models (EST-0027); which
nets the sizing leaves without their extracted parasitics was not traced.
The weak-driver step now runs ahead of the sizing, on the extraction
(commit 1b4cd57).

Own checks on top-final-22 with slice-final-17: the domain check passes;
the trunk check fails the two branches into the slices; the TMR region
check fails 1,499 cells, as on run 21; flat timing reads -0.094 ns at slow
in func on 5 endpoints (TNS -0.28 ns), worst ``out_ready`` into
``u_domain_a/u_merge/pointer_q[0]``, which sign-off's top run passes on its
own extraction (the flat run reads the flow's SPEF), and passes hold at
slow and fast in both modes (+0.031 ns at fast) and shift setup. EM with
the slices flattened: 2 of 139,025 items fail on sign-off's currents (the
slice VSS straps below the north VSS taps, 33.63 and 30.49 mA against
30 mA); the own model gives them 2.05 and 1.76 mA, and every tap passes
(least margin 14.9%). The IR budget of both levels is met (VDD 0.869%,
VSS 1.046% at 1.25 times).

Run 23
------

Run 23 is a fourth pass of ``eco.sh`` (commit 1b4cd57, the weak-driver
step ahead of the sizing) on run 22's final database, then the final
report and GDS. The stage read -0.072 ns on its extraction. After
``repair_design`` (33 capacitance and 1 slew violation, 2 buffers, 283
diode pins off their nets) the weak-driver step put a ``buf_4`` beside 8
drivers, among them ``u_domain_c/u_registers/_4180_`` (``o21ai_1``) and
``_4173_`` (``a22oi_1``) of the failing path; the sizing then read
+0.008 ns in the session. 285 nets were routed again, the hold stage found
nothing, the open-net check routed the clock trunk nets again (2, then 3
nets) and no net was over the antenna ratio.

Sign-off: a first run with ``--out`` of its own failed only on the setup
row of the pending list, which had nothing left under it, and on the
record; with the row removed, the recorded run:

======================================  =======================================
Check                                   top-final-23
======================================  =======================================
verdict                                 SIGNOFF PASS, 30 checks
setup func slow                         +0.105 ns (typ +1.619, fast +2.411;
                                        shift slow +1.348)
hold fast                               +0.072 ns in func, +0.150 in shift
electrical, clocks, antenna, routing    pass (clock slew 126.1 ps at typ)
DRC (main rules), LVS                   pass
IR at the peak window                   VDD 0.62%, VSS 0.68%
power at the peak window                307.0 mW
======================================  =======================================

Own checks on top-final-23 with slice-final-17: the domain check passes
(1,464 nets); the trunk check fails the two branches into the slices; the
TMR region check fails 1,499 cells, as on runs 21 and 22; flat timing reads
-0.091 ns at slow in func on 2 endpoints (``out_ready`` into
``u_domain_a/u_merge/pointer_q[0]``, which sign-off's top run passes), and
passes hold (+0.034 ns at fast) and shift. The flat run's input budget
counts from ``u_slice_sw/u_domain_a/u_fft/result_b_q[2]``'s clock pin at
3.265 ns: the SDC takes the register clock pin nearest the mean clock
arrival, and in the flat netlist that mean takes in the slices' registers,
where the top's sign-off run counts from a top register near its mean of
2.803 ns. A flat session on the top's resolved constraints, tried by hand,
read -91.9 ns and was not pursued. EM with the
slices flattened: the same 2 of 139,025 items fail on sign-off's currents
(33.63 and 30.49 mA); every tap passes (least margin 14.9%); the top's own
Metal1 rails near store SRAM ``a`` keep 7.7% (VDD) in the own model. The IR
budget of both levels is met (VDD 0.869%, VSS 1.046% at 1.25 times).

Summary of the runs:

============  ============  =========  ================  ===========  ============
Run           Setup (ns)    Hold (ns)  Slew / cap pins   Clock slew   Antenna nets
============  ============  =========  ================  ===========  ============
top-final-19  -0.790 (89)   +0.091     17 / 5            281.8 ps     1
top-final-20  -0.063 (4)    +0.067     3 / 0             780.6 ps     0
top-final-21  -0.094 (2)    +0.072     0 / 0             121.1 ps     0
top-final-22  -0.072 (1)    +0.072     0 / 0             121.7 ps     0
top-final-23  +0.105        +0.072     0 / 0             126.1 ps     0
============  ============  =========  ================  ===========  ============

Hand-off
--------

``make handoff`` with ``HANDOFF_SLICE``, ``HANDOFF_TOP``, ``SLICE_VIEWS``,
``SLICE_VIEW_SOURCE`` and ``HANDOFF_TOP_STAMP`` pointing at slice-final-17,
top-final-23 and the views the top read, with both levels' recorded
sign-off runs: the views' checksums agree with the top's synthesis stamp,
the slice database and GDS; both levels' GDS, netlists, SPEF of every
corner, resolved constraints of each mode and corner, IR reports and EM
reports were written with their checksum list. The target fails, as it
must, on the top's EM report (2 of 139,025 items, the slice straps on
sign-off's currents); the slice's EM report passes and the IR budget is
met. The netlist runs on top-final-23 with slice-final-17 pass: scan
shift (6 chains in the slice, 30 through the top), four-state reset at
both levels, upset injection (14 cases).

What is left for the top
------------------------

* Flat timing (-0.091 ns on ``out_ready``): the reference of the port
  budgets in the flat run; and the cause of the repair session's optimism
  after its sizing (0.16 ns on run 22).
* One clean ``make top-final`` with the stage as it now stands, which
  top-final-23 is not.
* EM on sign-off's currents in the two slice straps (sign-off's IR solver's
  macro model; the own model with the slices flattened stands in).
* The trunk rule on the branches into the slices (a slice change: a wider
  clk pin with the obstruction cut back around it).
* TMR regions at the top, now with the buffers at the slice output pins.
