Release 1.0: make signoff from a clean checkout
===============================================

The release run is ``make signoff`` on a fresh clone of main at commit
1d79da5, with ``build/`` a link to an empty folder, started on 2026-12-26
at 14:04 UTC. It builds both levels from their sources to GDS, runs the
slice's sign-off, writes the top's slice views from that run's extraction,
builds the top on them, and runs the top's sign-off, the hand-off and the
project's own checks (Layout checks, section Flow). The stage times below
are printed by ``scripts/stage_times.py`` from the run's logs (the wall time
of a step runs from the end of the step before it).

Status: ENDED. The run ended on 2026-12-26 at 22:28 UTC, over two
working sessions: pfb_slice SIGNOFF PASS, pfb_top SIGNOFF FAIL (one
capacitance pin and the record check).

It took about eight hours of machine time: the slice 3 h 17 min to GDS and
27 minutes to sign off, the top 3 h 28 min to GDS with its repair rounds,
and the top's sign-off, the hand-off and the own checks 53 minutes.

Slice
-----

``make slice-final`` took 3 h 17 min (14:04 to 17:21 UTC), detailed
routing 2 h 15 min of it on 8 threads. Synthesis to global route gave
slice run 13's netlist and global route again: the same synthesised
netlist, and the same slack at global route (-0.184 ns, hold +0.054 ns).
The router left the clk net open on one pin, as in run 13, and the
open-net check routed it again. The first repair round added or resized
47 cells and routed 159 nets again (+0.053 ns at its extraction), the
second found nothing to do and left the routes as they were.

Sign-off of the slice (``signoff run signoff/pfb_slice.toml``, 17:22 to
17:48 UTC, DRC 26.5 minutes of it): **SIGNOFF PASS**, 29 checks passed,
none failed (lock, frozen, rebuilt, levels and faults not applicable).

==========================================  ==================  ==================
Figure (sign-off)                           slice release run   slice-final-17
==========================================  ==================  ==================
Setup func slow / typ / fast (ns)           +0.058 / +1.509 /   +0.058 / +1.509 /
                                            +2.303              +2.302
Setup shift slow (ns)                       +25.574             +25.573
Hold fast / typ / slow, func, shift (ns)    +0.062 / +0.117 /   +0.062 / +0.117 /
                                            +0.223              +0.222
Clock slew (ps)                             47.9                47.9
Power (mW)                                  65.58               65.58
IR drop VSS (%)                             0.15                0.15
Synthesised / placed cells                  51,809 / 55,932     51,809 / 55,932
==========================================  ==================  ==================

The same database under the release bars (``signoff run
signoff/pfb_slice.toml --release``, ``--out`` of its own, 20:20 to 20:29
UTC, 6 cores): **SIGNOFF PASS**, 29 checks passed, with every figure as
above. At a release of over 10,000 cells sign-off leaves the kit's extra
DRC rules out, so its DRC took 8.5 minutes. In the clone, which has no
copy of the locked limits beside it, the lock check has nothing to compare
(not applicable), as in CI; ``signoff lock`` in the project's own
checkout, whose locked files are those of commit 1d79da5, passes (0 of 2
locked files missing or changed).

The release slice repeats slice-final-17: the same synthesised and placed
cell counts and the same repair (47 cells, 159 nets); the routes differ a
little (wire capacitance at slow 1,056.817 pF against 1,056.808 pF), and
every slack within 1 ps. Where they differ was not traced.

Stage times of the slice (the ``6_final.gds`` and its copy for sign-off
at 17:21). A log that a later round writes again (the open-net check's
``extract`` and ``reroute``) stands at its last write, and the wall time
of the step after it takes in the earlier write:

=========  ======================  =========  ==========  ================
Level      Step                    End (UTC)  Wall (min)  Flow's own (min)
=========  ======================  =========  ==========  ================
pfb_slice  1_2_yosys               14:05      0.6         0.6
pfb_slice  2_1 to 2_4 floorplan    14:05      0.5
pfb_slice  3_3_place_gp            14:07      1.8         1.7
pfb_slice  3_4_place_resized       14:09      2.3         2.2
pfb_slice  3_5_place_dp            14:11      1.4         1.4
pfb_slice  4_1_cts                 14:15      4.1         3.8
pfb_slice  5_1_grt                 14:24      9.7         9.7
pfb_slice  5_2_route               16:40      135.4       135.3
pfb_slice  5_2_route_fix           16:55      15.3
pfb_slice  5_2_route_eco_1         17:11      16.3
pfb_slice  open-net check round 1  17:16      5.0
pfb_slice  eco_2 and its check     17:18      2.1
pfb_slice  fill, report, GDS       17:21      3.3         2.6
sign-off   pfb_slice               17:48      26.5
=========  ======================  =========  ==========  ================

Slice views and top
-------------------

``make top-views`` wrote the slice's LEF and its three timing views from
the release slice and its sign-off extraction, each corner in a session
of its own, with the clk transitions of commit 1d79da5 (17:48 to 17:49
UTC). The top's synthesis, floorplan, placement and clock tree took 4
minutes (17:49 to 17:53), with the same placed slack as top run 25 (+0.003
ns). Global route, with the hook's repair, took 10 minutes and has no
overflow; its slack after repair is -0.480 ns, where top run 25 read
-0.122 ns (-2.111 and -0.986 ns before the repair). With placement
parasitics both databases pass every path at slow, so the difference lies
in the global route's wires. Traced afterwards: the placed databases of the
two runs are byte for byte the same, and after the clock tree stage's
repair one cell differs (``u_domain_c/u_merge/_0509_`` a ``nand2_1`` in
the release, a ``nand2_2`` in run 25, and a neighbour legalised one site
over), because the slice views' clk transitions of commit 1d79da5 change
the repair's timing a little. From that one cell on, the global routes and
the repairs made on them go apart: 999 of the 35,771 cells of the release's
global-route database stand elsewhere or at another size. A fresh global
route of each run's global-route database in a scratch session (the
flow's layers and capacities, placement unchanged) reads -3.852 ns on the
release's and -0.856 ns on run 25's; in the release's, the worst path starts at
``u_domain_c/u_coef_store/capture_q[8]``, whose net reads 1.28 pF there
although its driver and loads stand at the same places in both runs, 430
um apart (run 25's fresh route has no path from it among its 40 worst). The top's global route is so sensitive to the router's detours of
single nets that one cell's size moves its slack by tenths of a
nanosecond; the repair stages on the routed database take up the
difference. Its hold stage
left +0.049 ns. Detailed routing took 1 h 18 min on 6 threads (18:03 to 19:22; top run
25: about 55 minutes) and left 12 violations, which the repair stage's
rounds route again.

The run was stopped by the end of the working session at 19:31, in the
top's first repair round, and went on at 19:47 on the same clone and build
folder with the rest of the ``signoff`` recipe: ``make top-final`` and the
top's sign-off inputs, then ``make -k signoff-top handoff`` and the own
checks. The slice's stages were not run again. ``make top-final`` ran its
rule from the start (``do-finish``, which wrote the same unrepaired final
database again, then the two repair rounds).

* Repair round 1 (19:47 to 20:56): the routed top's extraction read
  -0.700 ns (TNS -3.039 ns). The setup repair reached +0.101 ns in its
  session; 719 nets were routed again (20 minutes). The hold stage, at the
  fast corner alone, then put 31 delay cells on hold paths. One of them,
  ``hold6006`` (``dlygate4sd3_1``, 0.717 ns at slow), went between
  ``u_domain_c/u_registers/address_q[1]`` and the repeater that feeds the
  register map of all three copies, and another, ``hold5925``, drives the
  ``coef_b_data[9]`` net of the two western slices (1.6 mm).
* Repair round 2 (20:58 to 21:30): the extraction of round 1's result read
  -0.499 ns (TNS -3.515 ns), the worst path through ``hold6006`` and a
  ``nor2_2`` that drives 285 fF at 1.84 ns of slew; ``hold5925/X`` read
  320 fF against 300 fF. The setup repair reached +0.007 ns in its session
  and routed 270 nets again; the hold stage added one delay cell. The
  upsizing after the design repair found ``hold5925`` over its limit but
  could not size it (the kit has one size of that delay cell) and left it.
* Final report and GDS at 21:32.

Sign-off of the top (``signoff run signoff/pfb_top.toml``, 21:35 to 21:49
UTC): **SIGNOFF FAIL**, 28 checks passed, two failed:

* ``electrical``: one pin over its capacitance limit at slow in both
  modes, ``hold5925/X`` at 316.6 fF against 300 fF (the delay cell of
  round 1 above).
* ``record``: ``excepted_endpoints`` 1,032 against 1,016 recorded for
  top-final-25, where the check wants the same count (``timed_endpoints``
  moved by the same 16: 11,186 against 11,170). Every other recorded
  figure lies within its 2%. The record is of another database; the
  check asks for a run with ``--record`` after a change that moves a
  figure.

Every other check passes, DRC (main rules), LVS, routing, antennas and
timing among them:

==========================================  ==================  ==================
Figure (sign-off)                           top release run     top-final-25
==========================================  ==================  ==================
Setup func slow / typ / fast (ns)           +0.087 / +1.567 /   +0.097 / +1.581 /
                                            +2.311              +2.311
Setup shift slow (ns)                       +1.363              +1.342
Hold fast / typ / slow, func (ns)           +0.152 / +0.262 /   +0.152 / +0.270 /
                                            +0.452              +0.446
Pins over slew / capacitance (slow)         0 / 1               0 / 0
Clock slew at typ (ps)                      72.9                62.5
Power (mW)                                  307.03              306.87
IR drop VDD / VSS (%)                       0.634 / 0.634       0.64 / 0.71
Wire length (m)                             4.045               4.028
==========================================  ==================  ==================

The worst setup path at slow starts at ``u_domain_c/u_registers/
address_q[1]``, through ``hold6006``: the repair rounds took the 0.72 ns
of that delay cell back by sizing elsewhere on the path.

The hand-off (``make handoff``, 21:49 to 21:53) wrote every view: both
GDS, the netlists, the SPEF of each corner, the resolved SDC of each mode
and corner, the IR reports, the slice's abstract and timing views (their
checksums agree with the top's synthesis stamp) and the EM reports. It
fails at its end on the top's EM report alone, as in top-final-25:

* EM, slice: every one of its items passes (as slice-final-17).
* EM, top: 2 of 139,025 items fail on sign-off's currents, the slices' 4
  um VSS straps on TopMetal1 below the north VSS taps, 33.63 and 30.49 mA
  against 30 mA (own model with the slices' grids flattened: 2.05 and 1.76
  mA). This is the third sign-off run on another top database that draws
  the same currents there; the pending row keeps its ``tool:`` reason.
  The taps carry at most 136.26 mA of 160 mA (least margin 14.8%).
* IR budget of both levels at 1.25 times the power: VDD 0.890%, VSS
  0.983% against 2% (slice 0.078% / 0.152%, top 0.634% / 0.634% at 1
  times), met on every rail.

The own checks of the recipe's last line (``make -k ... check-tmr-final-slice
check-tmr-final-top check-domains check-utilisation check-em check-trunk
flat-timing netlist-sim`` and the self-tests, 21:53 to 22:28 UTC):

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Flat TMR netlist, slice and top    pass    three domains apart in both flat netlists
TMR regions, slice                 fail    132 antenna diodes (4 in a channel, 128
                                           outside their copy's region), as slice-final-17
TMR regions, top                   fail    1,449 cells (556 in a channel, 876 outside
                                           their copy's region, 17 outside the region
                                           they serve); top-final-25: 1,384
Domains, slice and top             pass    1,260 and 1,473 nets traced
Utilisation, slice                 pass    55.51% (56 +/- 2)
EM, slice                          pass    all 21,943 items, least margin 33.2% (a VSS
                                           Metal1 rail)
EM, top                            fail    2 of 139,025 items on sign-off's currents
                                           (``tool:`` row); own model passes
IR budget, both levels             pass    VDD 0.890%, VSS 0.983% at 1.25 x (2%)
Trunk rule, slice and top          pass    1 and 8 trunk nets
Flat timing, both levels           pass    setup +0.058 ns at slow (inside a slice),
                                           hold +0.069 ns at fast, func and shift
Scan shift, netlists               pass    6 chains in the slice, 30 through the top
Four-state reset, both levels      pass
Upset injection, netlists          pass    14 cases, the output stream and register
                                           copies equal the run without upsets
Self-tests of the own checks       pass    every bad input fails as it must
=================================  ======  ==============================================

The run ended at 22:28 UTC with make's status 2, for the failed targets
``signoff-top``, ``handoff`` (the top's EM report), ``check-tmr-final-slice``,
``check-tmr-final-top`` and ``check-em-top``.

Stage times of the top (the first row includes the slice views; the
repair rounds rewrite the same logs, so their times are read from the
run's own log and the files' times):

=======  ==================================  =========  ==========
Level    Step                                End (UTC)  Wall (min)
=======  ==================================  =========  ==========
pfb_top  views and 1_2_yosys                 17:49      1.3
pfb_top  2_1 to 2_4 floorplan                17:49      0.1
pfb_top  3_3_place_gp                        17:50      0.4
pfb_top  3_4_place_resized                   17:52      1.6
pfb_top  3_5_place_dp                        17:52      0.2
pfb_top  4_1_cts                             17:53      1.0
pfb_top  5_1_grt                             18:03      10.1
pfb_top  5_1_hold                            18:03      0.2
pfb_top  5_2_route (6 threads)               19:22      78.5
(stop)   end of the working session          19:31
pfb_top  do-finish again                     19:47      0.3
pfb_top  repair round 1 and final report     20:56      69
pfb_top  repair round 2                      21:30      32
pfb_top  final report and GDS                21:32      2
pfb_top  sign-off                            21:49      14
         hand-off                            21:53      3.5
         own checks and self-tests           22:28      35.5
=======  ==================================  =========  ==========

Of repair round 1's 69 minutes, routing the 719 changed nets took 25 and
the hold stage with its routing 10.

After the run: the last repair stage, top runs 26 and 27
---------------------------------------------------------

The release top's one electrical miss has its cause in the repair rounds'
order: each round ends with the hold stage, which runs at the fast corner
alone and times its new delay cells on nets without parasitics, so a delay
cell on a long net is first measured by the next round's extraction. In
round 2, ``pfb::upsize_overloaded_drivers`` found ``hold5925`` over its
limit and could not size it, since the kit has one size of
``dlygate4sd3``. Commit 576ca44 changes two things:

* ``pfb::upsize_overloaded_drivers`` puts a ``buf_8`` beside a driver that
  has no larger cell, which takes the net's loads and its wire;
* a last repair stage after the two rounds (``flow/pfb_top/eco_last.sh``
  and ``eco_last.tcl``, in the Makefile's ``top-final`` rule): on the
  extraction of the finished database as sign-off reads it, the driver of
  each net over a slew or capacitance limit at slow is sized or buffered
  as above, only the changed cells are legalised (the others locked), and
  only the changed nets are routed again.

Top run 26 (trial, driver script ``top26.sh`` outside the repository):
the release top's second round run again on round 1's database with the
first change alone. It buffered ``hold5925`` and a ``nor2_2``, read +0.111
ns in its session (the release's round 2: +0.007 ns) and routed 289 nets
again; sign-off, stopped once its first checks had failed, read two new
slew misses (``u_domain_b/u_registers/_3986_/Y``, 2.916 ns against 2.507
ns) and -0.093 ns of setup on one endpoint. A full round routes a few
hundred nets again, and the router's detours on them move the slack by
tenths of a nanosecond either way, which is why the last stage changes only
what is over a limit.

Top run 27 (driver script ``top27.sh``, ``eco_last.sh`` then the final
report and GDS, 22:53 to 23:06 UTC): the last stage on the release run's
final top database. Its session read +0.087 ns, as sign-off had, and one
pin over a limit (``hold5925/X``); it put ``eco_load_buffer_1`` (``buf_8``)
beside the delay cell, legalised that one cell and routed the two nets;
the open-net check after it routed 3 nets again that the extraction found
open, as it did after each of the release run's rounds (3 and 4 nets).
Sign-off (``signoff run signoff/pfb_top.toml --record``, with the release
slice's views and sign-off run in place, 23:06 to 23:21 UTC): **SIGNOFF
PASS**, 30 checks (the lock among them), recorded in ``runs/signoff.csv``.
Setup +0.087 ns at slow (typ +1.567, fast +2.311; shift +1.363), hold
+0.152 ns at fast (typ +0.262, slow +0.452), no pin over a slew or
capacitance limit, clock slew 72.9 ps, power 307.03 mW, IR 0.634% on each
rail. Own checks on it with the release slice: flat timing passes (setup
+0.058 ns, hold +0.069 ns), trunk and domains pass, TMR regions fail 1,450
cells (the new buffer among them), the hand-off (``make handoff`` with the
release slice) writes every view and fails on the top's EM report alone,
with the release run's figures (33.63 and 30.49 mA on sign-off's currents,
taps at most 136.26 mA, IR budget VDD 0.890%, VSS 0.983%).

The routing, antenna and filler steps that ``eco.tcl``, ``eco_hold.tcl``
and ``eco_last.tcl`` shared are one procedure since (``pfb::route_and_fill``);
``top27.sh`` run again with it on a fresh copy of the release database
wrote a final DEF byte for byte that of top-final-27.

Top-final-27 is the top of the hand-off that the integration notes
describe. It is a repair of the release database by the committed stage,
run through a driver script; a release run of a clean checkout at or after
commit 576ca44 has not been made.

Checks made beside the run
--------------------------

These ran on the recorded databases of slice-final-17 and top-final-25
while the release run went on; none of them changes the design.

* EM ``tool:`` row tried again: sign-off 1.6d's ``power`` and ``ir``
  checks on top-final-25 (``--only power,ir``, ``--out`` of its own) wrote
  current and voltage files byte for byte those of the recorded run, so
  ``check_em`` judges the same two items (33.60 and 30.49 mA against 30
  mA). The row keeps its reason.
* Density. Neither level's sign-off runs the kit's density rules. A trial
  run of sign-off's ``drc`` on slice-final-17 with ``[decks] density =
  true`` (a configuration outside the repository) fails the global minimum
  of Activ (35%), Metal1 to Metal5 (35%), TopMetal1 and TopMetal2 (25%),
  and the Metal2, Metal4 and Metal5 coverage of 800 um windows (25%; 6, 6
  and 5 windows). The block carries no fill; it is left to the chip's
  assembly (integration notes, section Not signed off).
* Slice view clock transitions: at top-final-25 the four slice ``clk``
  pins see 0.547 to 0.575 ns at slow, 0.336 to 0.366 ns at typ and 0.213
  to 0.248 ns at fast on sign-off's extraction. The views took the means
  of top-final-23 (0.542 / 0.371 / 0.272 ns); commit 1d79da5 gives them
  top-final-25's (0.558 / 0.347 / 0.224 ns), so the release's top is built
  on views with those.
* TMR regions at the top, all 1,384 failures of top-final-25 listed
  (``check_tmr_regions --all``): 549 cells stand in a channel, 268 of
  them copy ``a``'s (voter gates, tie cells, repeaters) in the channel
  between bands ``a`` and ``b``, and of the 817 outside the region of
  their copy 361 are repair_design's long-wire repeaters (``wire*``,
  ``buf_8``) and 305 the slice output buffers. The three regions are
  stacked bands across the middle of the top, so a copy's net from a slice
  crosses the other copies' bands to reach its own, and its repeaters stand
  where the wire runs. A floorplan that gives each copy a path of its own
  from each slice would be needed to clear them.

Second release run, commit 0e11041
----------------------------------

The first run decided the last repair stage (``flow/pfb_top/eco_last.sh``,
commit 576ca44), which no clean checkout had yet been built with. The second
release run is ``make signoff`` on a fresh clone of main at commit 0e11041,
with ``build/`` a link to an empty folder, started on 2026-12-27 at 00:29
UTC. The flow pins 8 threads for the slice's detailed route and 6 for the
top's. The slice's repair stage reads the shared repair scripts of that
commit, so its stamps differ from the first run's and the stage runs again.
Expected: the slice repeats slice-release-1.0, and the top repeats the first
run's top up to its second repair round, after which the last repair stage
gives top-final-27.

Status: the slice is SIGNOFF PASS. The top's own sign-off failed on the
record check alone (one timing-exception endpoint fewer than top-final-27,
traced to one antenna diode), and with that difference understood its
figures were recorded by ``signoff run --record`` on the same databases,
which reads SIGNOFF PASS with 30 checks. Nothing that the clone reads was
edited during the run.

The slice repeats the first run byte for byte. ``make slice-final`` took
4 h 01 min (00:29 to 04:30 UTC), detailed routing 2 h 41 min of it on 8
threads, 26 minutes longer than in the first run because trials of other
work shared the machine. Every database from synthesis to the clock tree,
the routed database after the repair rounds (``5_2_route.odb``), the final
database, its DEF and its netlist are the first run's byte for byte, and
the GDS differs only in the date fields of its library and structure
headers. The global-route database is 96 bytes larger, with the same cells,
placements and route guides (where the bytes differ was not traced), and
the detailed router ran the same iterations with the same violation counts.
The first repair round printed the first run's lines, from setup -0.452 ns
before it to +0.053 ns before routing (47 cells added or resized, 159 nets
routed again), and the second found nothing to do.

Sign-off of the slice (``signoff run signoff/pfb_slice.toml``, 04:31 to
05:02 UTC, DRC 31 minutes of it): **SIGNOFF PASS**, 29 checks passed, none
failed (lock, frozen, rebuilt, levels and faults not applicable), with every
figure of its report the first run's to the last digit (setup func slow
+0.058 ns, hold fast +0.062 ns, power 65.58 mW, IR drop VSS 0.152%). The
slice's LEF and three timing views written from it are the first run's byte
for byte, so the top starts from the first run's inputs. The top's
synthesised, floorplan and placed databases (``1_synth.odb`` to
``3_place.odb``) are the first run's byte for byte, and so is its clock
tree database. Its global route and hold stage printed the first run's lines
(setup -2.111 ns before the repair hook and -0.480 ns after it, the same
hold repair), with the same route guides; as in the slice, the global-route
database differs from the first run's in a few bytes, with the same cells,
placements and guides. Detailed routing started at 05:22 UTC. The end of
the working session stopped it, and the run went on at 07:20 UTC on the
same clone and build folder with the rest of the recipe (``make top-final``
and the top's sign-off inputs, then ``make -k signoff-top handoff`` and the
own checks). ``make top-final`` started again at detailed routing, since
the stages before it had written their databases.

Detailed routing printed the first run's violation counts at every
iteration and antenna round, and wrote the first run's routed database
byte for byte (``5_2_route.odb``, and ``5_3_fillcell.odb`` after it). Its
1 h 56 min on 6 threads (07:20 to 09:16) against 1 h 18 min came from the
other runs on the machine. The first repair round printed the first run's
lines throughout, from -0.700 ns before it to 719 nets routed again and 844
changed by its hold repair.

The first difference is in repair round 2, and it is the one that the
last repair stage's commit (576ca44) made on purpose. That commit taught
``pfb::upsize_overloaded_drivers``, which every round also calls, to put a
``buf_8`` beside a driver that has no larger cell. In the first run,
round 2 could only upsize ``counter_q[9][7]``. Here it buffered
``hold5925`` and the ``nor2_2`` ``u_domain_b/u_registers/u_vote/_3889_`` as
well::

    [INFO FLW-0142] hold5925: sg13g2_dlygate4sd3_1 has no larger cell, buf_8 beside it for a net over its limit
    [INFO FLW-0142] u_domain_b/u_registers/u_vote/_3889_: sg13g2_nor2_2 has no larger cell, buf_8 beside it for a net over its limit
    [INFO FLW-0099] 3 drivers upsized or buffered for a net over its limit with its diodes
    [INFO FLW-0090] 289 routed nets changed by the repair

Round 2 thus repeated top run 26 (the same change on the same round-1
database), which routed 289 nets again instead of the first run's 270. The
last repair stage then read what top run 26's sign-off had read, -0.093 ns
of setup and two slew misses on ``u_domain_b/u_registers/_3986_`` (2.92 ns
against 2.51 ns). It put a ``buf_8`` beside that ``a221oi_1``, legalised the
one cell and routed the net again. The finished top reads +0.037 ns at
slow, so the miss went with that net's repair (the failing path before it
was not read). A
session of the last stage on the finished database (top run 28, started
only to check this) found nothing over a limit and read +0.037 ns. So the
release top is not top-final-27: it is a sibling from the same round-1
database, with two more ``buf_8`` cells and 50 ps less setup slack.

Sign-off of the top (``make signoff-top`` in the clone, 12:42 to 13:01 UTC):
**SIGNOFF FAIL**, 29 checks passed and one failed, ``record``::

    excepted_endpoints: 1031, recorded as 1032 (within 0.02)
    SIGNOFF FAIL pfb_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The record check compares a run's figures with those recorded for
top-final-27. To find the missing endpoint, the timing endpoints of both
final databases were listed with the functional constraints in an
OpenSTA session (a script outside the repository). Their 10,506 register
and port endpoints have the same names. Only the antenna diodes' input
pins differ, 307 against 310, since the two second rounds routed
different nets again. So one diode fewer stands on a net under a timing
exception. Every other figure of the record is within its tolerance (setup
+0.037 against +0.087 ns within 0.15 ns, power 307.03 mW as recorded).
With that understood, ``signoff run signoff/pfb_top.toml --record`` on the
release top's sign-off inputs (copied into the project's own checkout, with
the release slice's views, which are the same files byte for byte, and
``--out`` of its own, 13:03 to 13:21 UTC) wrote the release top's figures
into ``runs/signoff.csv`` and read::

    SIGNOFF PASS pfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 30 checks include the lock, which the clone has nothing to compare
with, and every figure is the clean run's.

==========================================  ==================  ==================
Figure (sign-off)                           Release top, run 2  top-final-27
==========================================  ==================  ==================
Setup func slow / typ / fast (ns)           +0.037 / +1.564 /   +0.087 / +1.567 /
                                            +2.309              +2.311
Setup shift slow (ns)                       +1.388              +1.363
Hold fast / typ / slow, func and shift      +0.152 / +0.262 /   +0.152 / +0.262 /
(ns)                                        +0.452              +0.452
Slew / capacitance pins over (slow)         0 / 0               0 / 0
Clock slew at typ (ps)                      71.7                72.9
Power (mW)                                  307.03              307.03
IR drop VDD / VSS (%)                       0.635 / 0.634       0.634 / 0.634
Router violations, DRC, LVS                 0, pass, pass       0, pass, pass
Placed cells                                36,282              36,283
==========================================  ==================  ==================

The worst setup path at slow runs from ``u_domain_c/u_registers/address_q[1]``
to ``u_domain_b/u_registers/response_data_q[10]``, the register map's read
path across the copies that also set top-final-27's figure.

The hand-off and the own checks of the recipe's last line (13:01 to about
13:25 UTC) gave the first run's results, except where noted:

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
Flat TMR netlist, slice and top    pass    three domains apart in both flat netlists
TMR regions, slice                 fail    132 antenna diodes (4 in a channel, 128
                                           outside their copy's region)
TMR regions, top                   fail    1,448 cells (556 in a channel, 875 outside
                                           their copy's region, 17 outside the region
                                           they serve); first run 1,449
Domains, slice and top             pass
Utilisation, slice                 pass    55.51% (56 +/- 2)
EM, slice                          pass    all 21,943 items
EM, top                            fail    2 of 139,025 items on sign-off's currents,
                                           33.63 and 30.49 mA of 30 mA (``tool:`` row);
                                           own model 2.05 and 1.76 mA; taps at most
                                           136.26 mA of 160 mA
IR budget, both levels             pass    VDD 0.891%, VSS 0.982% at 1.25 x (2%)
Trunk rule, slice and top          pass    1 and 8 trunk nets
Flat timing, both levels           pass    setup +0.037 ns at slow (the top's register
                                           map path above), hold +0.069 ns at fast,
                                           func and shift
Scan shift, slice netlist          pass    6 chains of 478 flops
=================================  ======  ==============================================

The top's scan shift simulation, the four-state and upset runs on the
netlists and the self-tests were still running when this record was
written; their results are not recorded here.

Stage times of the top. The repair rounds write the same logs again, so
their ends are read from the run's make output:

=======  ==================================  =========  ==========
Level    Step                                End (UTC)  Wall (min)
=======  ==================================  =========  ==========
pfb_top  views, synthesis to clock tree      05:08      6
pfb_top  5_1_grt and hold                    05:22      14.9
(stop)   end of the working session          --
pfb_top  5_2_route (6 threads, again)        09:16      116.5
pfb_top  repair round 1                      10:58      102
pfb_top  repair round 2                      12:15      77
pfb_top  last repair stage                   12:39      24
pfb_top  final report and GDS                12:42      3.3
pfb_top  sign-off                            13:01      19
=======  ==================================  =========  ==========

The rounds took longer than in the first run (69 and 32 minutes) because
a slice build and three trials of other work shared the 15 cores.

Stage times of the slice (``scripts/stage_times.py``):

=========  ======================  =========  ==========  ================
Level      Step                    End (UTC)  Wall (min)  Flow's own (min)
=========  ======================  =========  ==========  ================
pfb_slice  synthesis               00:30      1.1         0.8
pfb_slice  floorplan, IO place     00:31      0.8
pfb_slice  3_3_place_gp            00:33      2.0         2.0
pfb_slice  3_4_place_resized       00:36      3.3         3.2
pfb_slice  3_5_place_dp            00:38      1.7         1.7
pfb_slice  4_1_cts                 00:43      5.0         4.7
pfb_slice  5_1_grt                 00:57      13.4        13.3
pfb_slice  5_2_route               03:38      161.5       161.4
pfb_slice  5_2_route_fix           03:55      17.3
pfb_slice  5_2_route_eco_1         04:18      22.1
pfb_slice  open-net check          04:24      6.4
pfb_slice  5_2_route_eco_2         04:25      0.9
pfb_slice  fill, report, GDS       04:30      4.7
=========  ======================  =========  ==========  ================
