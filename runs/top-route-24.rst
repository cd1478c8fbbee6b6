top runs 24 and 25: slice views on sign-off's extraction, flat timing, trunk rule into the slices
===============================================================================================

Both runs are the top on views of slice-final-17, written by the view step
of commit e97fa5a. Run 24 is the Makefile's two repair rounds on the final
database of top run 23. Run 25 is ``make top-final`` from an empty work
folder. This record also holds the checks on top-final-23 that led to
them, sign-off's IR run repeated with signoff 1.6d, and a placement trial
for the TMR region check.

Flat timing on sign-off's extraction
------------------------------------

Flat timing of top-final-23 with slice-final-17 had read the flow's SPEF of
each level (one nominal extraction) and failed on ``out_ready`` into domain
``a``'s merge pointer (-0.091 ns), a path that sign-off of the top passes.
Two changes to the flat run (commit 51151ec):

* Port budgets. The SDC's ``at_mean_arrival`` chose the register clock pin
  nearest the mean over every register of the flat netlist, 11,496 of them
  in the slices, and counted ``out_ready``'s input delay from a slice
  register 0.42 ns later than sign-off's top run does. The session now
  answers the SDC's reference calls over the top's registers outside the
  slices (clock gates and the registers of the generated AXI clocks left
  out): mean 2.807 ns at slow on sign-off's extraction, sign-off's own
  2.803 ns. The ``out_ready`` miss is gone.
* Parasitics. The sessions read each level's sign-off extraction of the
  corner (maximum RC at slow, minimum at fast), after checking on each
  sign-off run's report that it read the database whose netlist is timed.

On top-final-23 with slice-final-17, func at slow:

==============================  ==================  ==================
Flat run                        Setup (ns)          Worst path
==============================  ==================  ==================
flow SPEF, all registers        -0.091 (2)          ``out_ready`` into the merge pointer
flow SPEF, top's registers      +0.283              a slice queue output into the merge
sign-off SPEF, top's registers  -0.117 (2)          ``u_slice_se`` ``chan_a_valid`` into
                                                    ``u_domain_a/u_merge/merge_data_q[12]``
==============================  ==================  ==================

Hold passes at slow and fast in both modes on sign-off's extraction
(+0.069 ns at fast), and shift setup passes. The summary line of
``make flat-timing`` had also failed on its own notes and on the blank line
before them, whatever the rows said; it now judges the rows only.

Slice views
-----------

The same path in sign-off's top run on top-final-23 read +0.122 ns: the
slice's ``chan_a_valid`` left the slice pin at 4.737 ns there and at about
4.976 ns in the flat run. Two causes, both in the views:

* The view sessions read the flow's nominal SPEF of the slice for every
  corner. With the slice's sign-off extraction of the corner, the slow
  arc of ``chan_a_valid`` at 1 fF grows from 2.439 to 2.523 ns; the fast
  one shrinks from 1.132 to 1.092 ns.
* ``write_timing_model`` gives each arc as a table over the output load
  alone, at the clk transition of the session's constraints, which had
  none: an ideal edge. The top's branch buffers bring 0.534 to 0.558 ns to
  the four slice clk pins at slow (0.357 to 0.395 at typ, 0.251 to 0.307
  at fast; OpenSTA on top-final-23's sign-off extraction), and the slice's
  clock roots switch later on that edge. With the mean of the four pins
  set on ``clk``, the slow arc grows to 2.672 ns (fast 1.138 ns).

The view step now reads the sign-off SPEF of each corner (the slice's
sign-off run must have read the same database) and sets the clk transition
of the corner (0.542 / 0.371 / 0.272 ns; commit e97fa5a). ``make signoff``
runs the slice's sign-off before the top's views. Sign-off of top-final-23
with these views (``--only timing``, a configuration of its own that names
them): setup -0.175 ns at slow over 4 endpoints (TNS -0.29 ns), the same
``chan_a_valid`` path; hold +0.072 ns at fast, as before; every other
timing check passes.

The same commit opens the abstract at the slice's clk pin. The abstract
obstructs all of Metal4 but the 0.28 um pin, so the top's 0.40 um trunk
wire overlapped the obstruction beside it (6 shorts on top-final-15), and
since top-final-15d the repair stage had put the two branch nets on the
default rule, which fails the trunk check. Inside the slice the clk net
leaves the pin on the same rule (0.40 um from 0.84 um above the edge). The
view now adds that wire's first 0.5 um beyond the pin to the pin
(726.04, 0.84 to 726.44, 1.50 um) and opens the Metal4 obstruction by
0.42 um around pin and wire (725.62, 0 to 726.86, 1.92 um). The nearest
metal of another net, ``net17350`` on Metal4 at x 725.18 to 725.38 um,
stays outside; with a 1 um opening the step stops on it
(``make slice-views-selftest``). The repair stage keeps the trunk rule on
the branches (commit c4e301b).

Sign-off's IR currents, again
-----------------------------

The top's EM item on the slices' VSS straps rests on sign-off's IR solver,
which joins the pin shapes of a slice's supply pin at one node. Sign-off
1.6d's power and IR checks were run again on top-final-23 (``--only
power,ir``, ``--out`` of its own): the current files are byte for byte
those of the recorded run, and ``check_em`` on them gives the same two
failures, 33.63 and 30.49 mA against 30 mA, with the own model's 2.05 and
1.76 mA. The pending row keeps its ``tool:`` reason.

Trial: slice output buffers in their copy's region
--------------------------------------------------

Top-final-23 fails the TMR region check on 1,499 cells; 469 of them are the
``buf_8`` at each slice output pin, at the slice edge, outside every domain
region. The trial put each one inside the region of the copy that its pin
carries (``chan_a_*`` in region ``a``, and so on), at the point of that
region nearest the pin, and ran placement to global route from run 23's
global placement with the views above (a copy of ``resize.tcl`` outside the
flow; not committed).

==============================  ===================  ===================
At global route                 run 20 (buffers at   trial (buffers in
                                the pins)            their copy's region)
==============================  ===================  ===================
setup at the hook, before its   -0.203 ns            -5.786 ns
repair
setup after the hook's repair   -0.203 ns            -1.037 ns (TNS -16.3)
repeaters over 100 um off       214, 215             520, 532
their nets (before, after)
TMR region failures             1,384                1,286
  in a channel                  532                  707
  outside own region            831                  555
  outside served region         21                   24
==============================  ===================  ===================

Run 20 is the placement and global route under top-final-23. Its column was
read with the old views, which put the slice outputs about 0.23 ns earlier
at slow. Cause: each slice output net feeds the
voters of all three domains, so a buffer in its copy's band still drives
wires into the other two bands, and the slice's ``buf_1`` now drives the
stretch across up to two foreign bands before it. The region failures fell
by 98 for about 0.8 ns of setup. A net split by the domain it serves, with
one buffer in each serving region, would meet the check's rule, but needs
a stronger output driver in the slice than its ``buf_1`` (a slice change).
Not pursued in the flow.

Run 24
------

Run 24 is the Makefile's repair stage, two rounds of ``eco.sh`` each
followed by the flow's final report, and then the GDS, on top-final-23's
final database, with the views above (before the clk pin opening: the LEF
as top-final-23 read it), through a driver script with the rule's
commands. Its synthesis and placement are those of run 20, made with the
old views; only the repair stage saw the new ones.

* First round: the stage read -0.175 ns on its extraction, as sign-off had.
  The weak-driver step put a ``buf_4`` beside 9 drivers, among them five
  ``a221oi_1`` cells of the merge units (``u_domain_a/u_merge/_0854_``
  drove 73 fF at a 1.48 ns slew on the ``chan_a_valid`` path); the sizing
  resized 18 cells and read -0.040 ns in the session; 170 nets were routed
  again. The flow's final report read +0.056 ns.
* Second round: the stage read +0.056 ns, buffered one weak driver, resized
  one cell and read +0.089 ns in the session (short of its 0.1 ns margin);
  40 nets were routed again, the hold stage found nothing (+0.150 ns in its
  fast-corner session) and no net was over the antenna ratio. This round's
  repair session wrote its database in full and then stopped on a Tcl
  error: the stage's script had been edited (commit c4e301b) while the
  session was reading it. The rest of ``eco.sh`` (open nets, hold, antennas)
  and the final report and GDS were run by hand with the same commands.

Sign-off, whole run, not recorded (a configuration of its own naming run
24's files and these views, ``--out`` of its own): SIGNOFF PASS, 31 checks.

======================================  =======================================
Check                                   top-final-24
======================================  =======================================
verdict                                 SIGNOFF PASS, 31 checks
setup func slow                         +0.098 ns (typ +1.479, fast +2.251;
                                        shift slow +1.466)
hold fast                               +0.074 ns in func, +0.150 in shift
electrical, clocks, antenna, routing    pass (clock slew 126.0 ps at typ)
DRC (main rules), LVS                   pass
IR at the peak window                   VDD 0.61%, VSS 0.68%
power at the peak window                307.0 mW
======================================  =======================================

Flat timing with slice-final-17 on both levels' sign-off extraction passes
in both modes at both corners: setup +0.058 ns at slow (a path inside a
slice, slice-final-17's own worst), hold +0.069 ns at fast. EM with the
slices flattened: the same 2 of 139,025 items fail on sign-off's currents
(33.63 and 30.49 mA); the trunk check fails the two branches, still on the
default rule.

Run 25
------

Run 25 is ``make top-views``, ``make top-groute`` and ``make top-final``
from an empty work folder, commit c4e301b, with ``SLICE_VIEW_SOURCE``
naming slice-final-17's database and ``SLICE_VIEWS`` and ``TOP_WORK``
folders of their own (driver script; 4 threads, 6 in the router). The view
step wrote the views above with the clk pin opening; its files equal the
ones checked by hand before (same checksums). Every stage ran from the
committed flow, the repair stage in the Makefile's two rounds: this is the
first top of a clean ``make top-final`` since the repair stage got its
rounds.

* Synthesis and placement: 31,143 cells; 467 slice output nets got their
  ``buf_8``; placed setup +0.003 ns after the flow's repair (run 20:
  -0.090 ns). The tree builder's split left no clock sink across a store
  SRAM (5 sinks moved to copies of their leaf buffers). The trunk rule went
  on all 8 trunk nets, the two branches into the slices among them.
* Global route: no overflow (run 20: 11), -0.122 ns (TNS -0.43 ns) after
  the hook (run 20: -0.203 ns); hold +0.050 ns.
* Detailed route: 18,752, 7,145, 6,554 violations in the first passes, 19
  at the end (18 shorts, 1 spacing), all beside store SRAM ``b`` between
  x 1,154 and 1,274 um; none at the slices' clk pins. 55 minutes.
* First repair round: the stage read -0.483 ns on its extraction, moved 5
  clock leaf buffers to their flops, buffered 13 weak drivers and resized
  to +0.139 ns in the session; 479 changed nets and the 11 nets of the
  router's violations were routed again. The flow's report read +0.104 ns.
* Second round: +0.104 ns on the extraction, no setup violation; design
  repair added 5 buffers on 29 nets over their capacitance or slew with the
  diodes off; 51 nets routed again. The hold stage added delay on 47 nets
  (+0.150 ns in its fast-corner session), the open-net check routed 2 and
  then 3 nets again, no net was over the antenna ratio.

Sign-off, recorded (``--record``; the slice views of run 25 and its files
copied to the recorded configuration's paths):

======================================  =======================================
Check                                   top-final-25
======================================  =======================================
verdict                                 SIGNOFF PASS, 30 checks
setup func slow                         +0.097 ns (typ +1.581, fast +2.311;
                                        shift slow +1.342, typ +2.880, fast
                                        +3.740)
hold                                    func slow +0.446, typ +0.270, fast
                                        +0.152 ns; shift fast +0.152 ns
electrical, clocks, antenna, routing    pass (clock slew 62.5 ps at typ,
                                        skew 0.483 ns)
DRC (main rules), LVS                   pass
IR at the peak window                   VDD 0.64%, VSS 0.71%
power at the peak window                306.9 mW
======================================  =======================================

Own checks with slice-final-17: flat timing passes in both modes at both
corners on sign-off's extraction (setup +0.058 ns at slow, a path inside a
slice; hold +0.069 ns at fast); the trunk check passes on all 8 nets; the
domain check passes (1,473 nets); the flat TMR netlist check passes; the
TMR region check fails 1,384 cells (549 in a channel, 817 outside the
region of their copy, 18 outside the region they serve); EM fails the same
2 of 139,025 items on sign-off's currents (33.60 and 30.49 mA; own model
2.04 and 1.76 mA), every tap passes (least margin 14.9%); the IR budget of
both levels is met (VDD 0.892%, VSS 1.083% at 1.25 times); scan shift
passes (6 chains in the slice, 30 through the top). ``make handoff`` on
slice-final-17 and top-final-25 wrote every view and failed at the end on
the top's EM report only.

The views' clk transitions were measured on top-final-23. On top-final-25
the four slice pins see 0.547 to 0.575 ns at slow (views: 0.542) and 0.213
to 0.248 ns at fast (views: 0.272), since the branches now run on the
trunk rule. Flat timing reads the real edges and passes; writing the views
again from top-final-25's edges would start another top run.

What is left
------------

* EM of the slices' two VSS straps on sign-off's currents: a ``tool:`` row,
  the flattened own model stands in.
* TMR regions: 132 slice diodes, 1,384 top cells. The slice output
  buffers' share needs a stronger slice output driver and one buffer in
  each serving region; the channel cells need the top's repairs to keep
  to the regions (both are changes of a level's flow, tried in part in
  runs 10 and 13 and the trial above).
* The release run of a clean checkout.
