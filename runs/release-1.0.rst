Release 1.0: make signoff from a clean checkout
===============================================

The release run is ``make signoff`` on a fresh clone of main at commit
1d79da5, with ``build/`` a link to an empty folder, started on 2026-12-26
at 14:04 UTC. It builds both levels from their sources to GDS, runs the
slice's sign-off, writes the top's slice views from that run's extraction,
builds the top on them, and runs the top's sign-off, the hand-off and the
project's own checks (README, section Sign-off). The stage times below
are printed by ``scripts/stage_times.py`` from the run's logs (the wall time
of a step runs from the end of the step before it).

Status: RUNNING. This record is written while the run goes on and is
completed when it ends.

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
Hold fast / typ / slow, func and shift (ns) +0.062 / +0.117 /   +0.062 / +0.117 /
                                            +0.223              +0.222
Clock slew (ps)                             47.9                47.9
Power (mW)                                  65.58               65.58
IR drop VSS (%)                             0.15                0.15
Synthesised / placed cells                  51,809 / 55,932     51,809 / 55,932
==========================================  ==================  ==================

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
pfb_slice  open-net check, round 1 17:16      5.0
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
in the global route's wires; it was not traced further. Its hold stage
left +0.049 ns. Detailed routing took 1 h 18 min on 6 threads (18:03 to 19:22; top run
25: about 55 minutes) and left 12 violations, which the repair stage's
rounds route again. The first repair round read -0.700 ns on the routed
top's extraction at its start (19:31).

The run was stopped there, in the top's first repair round, at the end of
the working session. It goes on with the rest of the ``signoff`` recipe
on the same clone and build folder: ``make top-final``, the top's
sign-off, the hand-off and the own checks. The slice's part is complete
and its stages are not run again.

Stage times of the top so far (the first row includes the slice views):

=======  ======================  =========  ==========  ================
Level    Step                    End (UTC)  Wall (min)  Flow's own (min)
=======  ======================  =========  ==========  ================
pfb_top  views and 1_2_yosys     17:49      1.3         0.4
pfb_top  2_1 to 2_4 floorplan    17:49      0.1         0.1
pfb_top  3_3_place_gp            17:50      0.4         0.4
pfb_top  3_4_place_resized       17:52      1.6         1.6
pfb_top  3_5_place_dp            17:52      0.2         0.2
pfb_top  4_1_cts                 17:53      1.0         1.0
pfb_top  5_1_grt                 18:03      10.1        10.1
pfb_top  5_1_hold                18:03      0.2
pfb_top  5_2_route               19:22      78.5        78.5
pfb_top  repair round 1          (stopped)
=======  ======================  =========  ==========  ================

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
