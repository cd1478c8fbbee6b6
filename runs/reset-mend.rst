Reset filter change: make signoff on the release 1.0 flow
=========================================================

The reset filters of the top now read the vote of the three domains'
synchronised samples (commit b839f5c), so a reset edge that the domains'
synchronisers resolve one core edge apart counts no upset. Before that
change the upset case ``reset_split`` failed with 4 errors on the reset
unit (``TOP_UPSETS`` 1 after a split ``axi_rst_n`` release, 3 after a split
assertion and a second release, and domain ``a``'s copy 3 to 4 at a split
``rst_n`` assertion); with it every one of the 17 upset cases passes. The
change alters the top's netlist, so both levels are laid out again with the
flow of release 1.0, and the slice's RTL, constraints, flow scripts and
settings are those of release 1.0 byte for byte.

Status: signed off by the ``signoff`` command at both levels in one
``make signoff`` run (slice-mend-2 and top-mend-2, commit 1938c7f): the
slice is **SIGNOFF PASS** (29 checks, the release slice's figures) and the
top **SIGNOFF PASS** (30 checks, setup +0.135 ns, hold +0.153 ns). The
top of the first ``make signoff`` (top-mend-1) had read SIGNOFF FAIL on one
register output over the fanout limit, one clock pin over the clock slew
limit at typ and the record check, and the own flat timing had failed setup
by 0.473 ns on a slice input whose transition the slice's views do not
limit; a fix stage after the last repair takes the two layout misses and
the flat one (section Fix stage and make signoff again). As in release
1.0, the target fails at the end on two own checks that stand on the
pending list: the EM of two slice straps on sign-off's currents (its
``tool:`` row) and the TMR region check.

How it was run
--------------

The slice started first, on a fresh clone of commit a173fec with ``build/``
a link to an empty folder: ``make slice-final`` at 21:26 UTC on
2026-12-27, while the top's change and its tests were written. a173fec and
4368a5d hold the same slice inputs (every file in the slice's stamps and
its sections of ``flow/pfb_slice/config.mk``), so the slice's stamps did
not change when the clone moved to 4368a5d. ``make signoff`` of 4368a5d
started on the same clone and build folder at 01:40 UTC.

That ``make signoff`` ran the slice's route fix, both repair rounds, the
fill and the GDS a second time (01:40 to about 02:45), though nothing the
slice reads had changed. The repair rules write ``5_2_route.odb`` again
after the route fix has marked itself done, so the marker was older than
its input. Commit ed03acd makes the router's own copy,
``5_2_route_dr.odb``, the detailed route's target. The second pass wrote
``5_2_route_fix.odb`` byte for byte as the first, and the same repair
lines. On a scratch copy of the build folder's stage files, empty and
dated in the order that a finished ``make slice-final`` leaves them, the
rules of 4368a5d call the route fix again and those of ed03acd find the
sign-off GDS up to date.

Slice
-----

Synthesis to global route repeat the release slice: global route at
-0.184 ns (TNS -0.228 ns), hold +0.054 ns, no overflow. Detailed routing
took 2 h 51 min on 8 threads (release runs: 2 h 15 min and 2 h 41 min).
The route fix found 4 router violations on 2 nets and 5 nets over the
antenna ratio, and routed 13 nets again. The first repair round added or
resized 47 cells and routed 159 nets again, +0.053 ns before routing, as
in both release runs.

The slice's sign-off run (``signoff run signoff/pfb_slice.toml``, 02:37 to
03:08 UTC, DRC with the kit's extra rules 29 minutes of it) reads
**SIGNOFF PASS**, 29 checks, with the release slice's figures: setup
+0.058 ns, hold +0.062 ns, power 65.58 mW, 51,809 synthesised cells, and
the record check passes all 19 of its figures. The finished database
``6_final.odb`` of the first pass and of the second are the same byte for
byte.

Top
---

The first session ended in the top's first stages. The second session
moved the clone to commit 139b6ba (the commits after 4368a5d change the
Makefile's rule of ed03acd, the pending list, one function of the upset
bench, the README and the run records; of these a stage reads only the
Makefile, and a sign-off run the pending list) and started ``make signoff`` again on the same clone and build
folder at 03:19 UTC. Before it, every slice stamp was recomputed and found
unchanged, and ``make -n slice-final`` with the stamps held found nothing to
do: the rule of ed03acd took the finished slice as it stood.

``make signoff`` then ran, in order:

* the slice's sign-off run again (03:19 to 03:53 UTC): **SIGNOFF PASS**, 29
  checks, the same figures as the first session's run;
* the slice's views (from that run's extraction) and the top's stages from
  synthesis: synthesis to the clock tree 03:53 to 03:55 UTC; global route
  and its hold stage to 04:06, setup -1.141 ns before the global-route
  repair hook and -0.585 ns after it (release run 2: -2.111 and -0.480),
  81 hold buffers (-0.042 to +0.050 ns at fast);
* detailed routing, 04:06 to 05:15 UTC (1 h 09 min on 6 threads), one
  violation left on 2 nets after its antenna rounds, which the first repair
  round routed again;
* repair round 1 (from -0.666 ns; 51 cells resized, 39 weak drivers
  buffered, +0.034 ns before routing, 910 nets routed again; hold
  -0.207 to +0.151 ns at fast), round 2 (from -0.536 ns after round 1's
  routes; 108 cells resized, 1 cloned, +0.067 ns before routing, 953 nets
  routed again; 6 hold buffers, 22 nets), and the last repair stage, which
  read +0.116 ns and found nothing over a slew or capacitance limit; GDS
  at about 07:40 UTC;
* the top's sign-off run (07:41 to 08:01 UTC), then the hand-off and the
  own checks (below).

Sign-off of the top (``signoff run signoff/pfb_top.toml``)::

    FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_domain_b/u_coef_store/broadcast_q[10]$_SDFF_PP0_/Q 9 (at most 8)
        (the same pin in the other five corner and mode items)
    FAIL  clocks       17 of 19 items passed
        fail slew/func/typ_1p20V_25C: 167.95 ps (at most 150), u_domain_a/u_merge/pointer_q[1]$_SDFF_PP0_/CLK; 1 of 2379 pins over
        fail slew/shift/typ_1p20V_25C: (the same pin)
    FAIL  record       19 of 20 items passed
        fail excepted_endpoints: 1034, recorded as 1031 (within 0.02)
    SIGNOFF FAIL pfb_top (not signed off): 27 passed; failed: clocks, electrical, record

Every other check passes: setup +0.116 ns at slow in ``func`` (release:
+0.037 ns), hold +0.154 ns, power 306.90 mW, routing, antennas, DRC (main
rules), LVS, IR, equivalence, gate-level simulation, crossings and
mutants. 31,207 synthesised cells (release: 31,143).

The two layout misses, read on the final database:

* Fanout. ``coef_data_b[10]``, the output of
  ``u_domain_b/u_coef_store/broadcast_q[10]``, has nine loads: the voter
  gates of all three domains (four), the next scan flop, a long-wire
  repeater and two hold buffers in front of the slice pins
  ``coef_b_data[10]`` of ``u_slice_sw`` and ``u_slice_nw``. It has nine
  loads in the clock tree's database too (``4_cts.odb``, the earliest one
  read; the two slice pins in place of the hold buffers), and the repair
  stages left it at nine; why repair_design did not split it was not
  traced.
* Clock slew. The flop ``u_domain_a/u_merge/pointer_q[1]`` hangs on the
  branch net ``clknet_4_8__leaf_clock_root_a_out_regs`` of domain ``a``'s
  register tree, beside five leaf buffers, and not on a leaf net. The
  branch runs 550 um from its buffer at x = 1,912 um to the flop at
  x = 2,463 um, so the flop's clock pin sees 167.95 ps at typ. The tree
  builder left it there (the same connection stands in ``4_cts.odb``); a
  leaf buffer, ``clkbuf_leaf_52_clock_root_a_out_regs``, stands 8 um from
  the flop.

Both are for a scripted repair of the routed top: the flop's clock pin onto
the nearby leaf net, and a buffer in front of some of the fanout net's
loads, each routed again and signed off. Neither was made here.

Record. The change moved the top's figures: excepted endpoints 1,031 to 1,034 (the count must match),
synthesised cells 31,143 to 31,207, timed endpoints 11,185 to 11,176, setup
+0.037 to +0.116 ns. ``signoff run signoff/pfb_top.toml --record`` on the
same sign-off inputs (a second checkout of the same commit whose ``build``
links to the run's build folder, ``--out`` of its own, 07:41 to 08:01 UTC,
beside the run's own sign-off) wrote these figures into
``runs/signoff.csv``. It read the same two failures and nothing else::

    SIGNOFF FAIL pfb_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, faults, record

Hand-off and own checks
-----------------------

After the top's sign-off the recipe wrote the hand-off (08:01 UTC) and ran
the own checks with ``make -k`` (to about 08:57 UTC). The target failed at the end ("signoff: the top's
sign-off, the hand-off or an own check failed", exit status 2 from make),
as it must with the top's sign-off failed. Results:

* Flat timing of both levels on each level's sign-off extraction
  (``flat-timing``): **FAIL**, ``func`` setup at slow -0.473 ns, TNS
  -12.754 ns, 69 endpoints, all from the top into ``u_slice_nw``; hold
  +0.069 ns at fast; ``shift`` passes. The worst path starts at
  ``u_domain_c/u_reset/core_delay_q[3]`` and crosses the top on a
  repeater, ``wire3925`` (``buf_8``), whose net carries 1.421 pF; the
  slice's input buffer behind that pin reads 2.773 ns at slow, and the
  slice's reset fan-out tree follows. The top's own sign-off, which reads
  the slice through its timing view, has +0.116 ns; why the view's arc for
  that pin does not show the long net was not traced. Release run 2 read
  +0.037 ns here.
* EM (``check-em``): the slice passes all 21,943 items. The top fails 2 of
  139,025 items on sign-off's currents, the same two slice VSS straps on
  TopMetal1 below the north VSS taps (33.60 and 30.49 mA against 30 mA;
  release run 2: 33.63 and 30.49), which the own model with the slices'
  grids flattened in puts at 2.04 and 1.76 mA; the worst tap feed is
  136.14 of 160 mA. This is the ``tool:`` row's case again, on the new top.
* IR budget of both levels: met, VDD 0.684% and VSS 0.811% at 1 x power,
  0.856% and 1.014% at 1.25 x power against 2%.
* TMR: ``check_tmr`` passes on both levels' flat netlists;
  ``check_tmr_regions`` fails as in the release (slice: 4 in a channel and
  128 outside their region; top: 557, 898 and 17, against 556, 876 and 17
  in release run 2).
* Domains, utilisation (slice 55.51%), clock trunks, and the gate-level
  netlist simulations (scan chains traced on both levels, four-state runs,
  14 upset cases on the gate-level top) pass; the self-tests of the checks
  print "fails as it must" for their bad inputs.

Fix stage and make signoff again
--------------------------------

The next session added a stage after the last repair (commit eeab8ae,
``flow/pfb_top/eco_fix.sh`` and ``eco_fix.tcl``, with a stamp of its own so
that the repair rounds before it stand) for the three misses above, and a
``slew`` row to flat timing (commit 1938c7f).

Cause of the flat miss. Each slice input's setup and hold figures in the
timing views are scalars, written for the sharp edge of the ``buf_2`` that
the slice's constraints put at each input, and the views give the input
pins no transition limit. Neither the top's repairs nor its sign-off
therefore see the transition of a top net at a slice pin, which the
slice's first cell then takes. On top-mend-1 at slow (sign-off's
extraction) 496 of the 564 slice input pins saw over 0.3 ns and 13 over
2.0 ns; ``u_slice_nw/rst_c_n`` saw 3.745 ns, since the router had taken
its net from ``wire3925`` (x 806 um, y 1,287 um) west to the die's edge,
north over the whole slice and back along its south edge to the pin at
x 1,018 um, a 615 um Manhattan distance (1.403 pF on the stage's own
extraction). The slice's input buffer ``input3654`` read 2.773 ns there in
flat timing. The new ``slew`` row, run on top-mend-1's inputs in ``func``
at slow, fails 11 slice input cells over their Liberty limit of 2.507 ns
(the worst ``u_slice_nw/input3654/A`` at 3.746 ns), the check's failure on
a bad input.

The stage, tried first on a scratch session of the last repair's
database, then run by ``make top-final`` on the run's clone (15:06 to
15:28 UTC, 22 minutes, 6 threads):

* ``u_domain_a/u_merge/pointer_q[1]``: clock pin from the branch net
  ``clknet_4_8__leaf_clock_root_a_out_regs`` to the leaf net
  ``clknet_leaf_69_clock_root_a_out_regs`` (its buffer 192.9 um away;
  the nearer leaf buffers of that branch drive 8 loads already). It was
  the only register on a branch net.
* ``coef_data_b[10]`` (the output of ``broadcast_q[10]`` of domain
  ``b``): 9 loads as sign-off counts them; the two hold delay cells and
  the repeater toward the slices, whose least setup slack was 4.044 ns,
  go behind one ``buf_4``. No other net had more than 8.
* 13 slice inputs from 2.035 to 3.745 ns at the pin: 20 ``buf_4``
  repeaters, one on each of the six in ``u_slice_nw`` and two on each of
  the seven others, legalised within 15 um of their places.
* 16 routed nets changed; the detailed router ended with 0 violations
  after one antenna round; the open-net check found the two clock trunk
  nets of the top open once and routed them again, then 0 of 36,777 nets
  open.

.. image:: ../doc/images/pfb_top_fix_1.png
   :width: 420
   :alt: pfb_top after the fix stage, GDS of run top-fix-1

The picture is the stage's GDS (``make pictures``' script on it); the
fix's 21 cells are too small to show at this scale.

On that database, before the make signoff below:

* ``signoff run signoff/pfb_top.toml --only timing`` (own ``--out``):
  every timing check passes, setup +0.135 ns, hold +0.153 ns, clock slew at
  typ 65.1 ps (at most 150), fanout at most 8.
* flat timing in ``func`` (the stage's netlist with the trial's top
  extraction and the slice's sign-off extraction): setup +0.058 ns at slow
  (a path inside ``u_slice_ne``, the slice's own figure), hold +0.069 ns at
  fast, and no pin over its transition limit at either corner (0.151 ns to
  the nearest limit at slow).

Sign-off of the fix stage's database (run top-fix-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole ``signoff run signoff/pfb_top.toml`` with an ``--out`` of its own,
on the sign-off inputs that the stage's database gave (18:04 to 18:27 UTC,
beside the make signoff below), with the slice views of slice-mend-1::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       19 of 19 items passed
    PASS  lvs          11 of 11 items passed, 736 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Setup +0.135 ns at slow in ``func`` (top-mend-1: +0.116), hold +0.153 ns
at fast (+0.154), clock slew at typ 65.1 ps, the worst fanout 8 of 8,
power 306.54 mW, cell area 503,180 um2, 31,207 synthesised cells, excepted
endpoints 1,034 as recorded. Its top extraction is that of the timing-only
run above, byte for byte but for the header's date.

Own checks on the same database, run by hand with the project's scripts
(not by ``make signoff``):

* flat timing, all four sessions, with the slice's sign-off extraction of
  slice-mend-1: pass; ``func`` setup +0.058 ns at slow, hold +0.069 ns at
  fast, ``shift`` setup +1.741 ns and hold +0.069 ns, no pin over its
  transition limit (0.151 ns to the nearest at slow, 0.027 ns at fast);
* flat timing's self-test (``make flat-timing-selftest`` on the same
  databases and extractions): every one of the eight bad inputs fails as it
  must, the new one (a design transition limit of 50 ps) with 731,049 pins
  over their limit against none in the good session;
* EM with the slices' grids flattened in (``check_em.py`` as the hand-off
  runs it): the same two slice VSS straps as before fail on sign-off's
  currents, 33.53 and 30.49 mA against 30 mA, 2.04 and 1.76 mA on the own
  model; the ``tool:`` row's case, tried again;
* IR budget of both levels: met, VDD 0.838% and VSS 1.175% at 1.25 x
  power against 2%;
* ``check_tmr_regions`` on the top: FAIL, 559 cells in a channel, 913
  outside their own region and 17 outside the region they serve
  (top-mend-1: 557, 898, 17); the stage's repeaters cross the domain bands
  as the repair's repeaters do.

Second make signoff
~~~~~~~~~~~~~~~~~~~

``make signoff`` of commit 1938c7f started on the run's clone at 15:29 UTC
and ran to its end at 19:58 UTC (runs slice-mend-2 and top-mend-2):

* the slice's sign-off run (15:29 to 16:04 UTC): **SIGNOFF PASS**, 29
  checks, the same figures;
* the views' stamp then changed, since it held the checksums of the
  slice's sign-off extractions, whose header carries the date of each
  run. The view step wrote the same views byte for byte, but the copy of
  the slice's GDS beside them was new, and the top's final stages, which
  take it by date, ran the finish, both repair rounds and the last repair
  again from the routed database (16:05 to 18:33 UTC; round 1 from
  -0.666 ns, round 2 from -0.536 ns, the last repair at +0.116 ns, as in
  top-mend-1). The last repair's database came out byte for byte that of
  top-mend-1. Commits ef0975b and f2a3ba9 stamp the extractions without
  their date and copy the GDS only when its content differs;
* the fix stage (18:33 to about 18:52 UTC) printed the lines of the trial
  above; its final database is top-fix-1's byte for byte, and its GDS
  differs only in the header's date;
* the top's sign-off run (to 19:07 UTC)::

    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        30 of 30 items passed, 82 s
    PASS  clocks       19 of 19 items passed, 123 s
    PASS  lvs          11 of 11 items passed, 625 s
    PASS  drc          3 of 3 items passed, 855 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pfb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

  with top-fix-1's figures (setup +0.135 ns, hold +0.153 ns, 306.54 mW);
* the hand-off (19:11 UTC) and the own checks with ``make -k``, to 19:58
  UTC:

  - EM: the slice passes all 21,943 items; the top fails 2 of 139,025 on
    sign-off's currents, the slice VSS straps below the north VSS taps at
    33.53 and 30.49 mA against 30 mA (own model 2.04 and 1.76 mA), worst
    tap 135.84 of 160 mA; the hand-off was written and failed on this, as
    did ``check-em-top`` (row ``check_em_top``, ``tool:``);
  - IR budget: met, VDD 0.838% and VSS 1.175% at 1.25 x power against 2%;
  - TMR: ``check_tmr`` passes on both levels' flat netlists;
    ``check_tmr_regions`` fails, slice 4 in a channel and 128 outside their
    region, top 559, 913 and 17 (row ``check_tmr_regions``);
  - flat timing passes in both modes at both corners (``func`` setup
    +0.058 ns at slow, hold +0.069 ns at fast, no pin over its transition
    limit); domains, utilisation, the trunk rule (8 trunk nets), the scan
    chains of both levels (6 and 30 chains), the four-state runs and the 14
    gate-level upset cases pass;
  - every self-test printed "fails as it must" for each bad input (38
    lines), the new transition case of flat timing among them.

  The target exited with status 2 ("signoff: the top's sign-off, the
  hand-off or an own check failed"), on exactly the hand-off's EM report,
  ``check-em-top`` and the two TMR region checks.

Not run or not checked
----------------------

* The runs of section Sign-off of the fix stage's database ran by hand,
  beside ``make signoff``; the same checks then ran as its steps on the
  same database.
* The slice pins of the release 1.0 top were not measured.
* The fixed dependency of ed03acd was exercised on the scratch copy above
  and on this run's second ``make signoff``, which found the slice's
  stages up to date.
* ``reset_split`` runs on the RTL, not on the gate-level netlist.
