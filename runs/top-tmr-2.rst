top TMR trials 8 to 15: SRAM b in the flow, repair that keeps its routes, routing
=================================================================================

Top TMR trial 6 placed store SRAM ``b`` centred on the gap between the
north-west slice's ``c`` crossing and the south-east slice's ``a`` crossing,
through a copy of the floorplan script, and read -0.034 ns at global route
with the fences held. The flow now places SRAM ``b`` there itself, from the
slice pins (specification, Domain regions at the top), and the floorplan
check holds the place (``make top-check``). These trials run the top from
that floorplan through global route and both hold stages, with the flow of
branch ``top-r11``, and then change the repair at global route until no
endpoint fails.

Every trial ran on the release run's slice views that top TMR trials 1 to 7
used, and on their synthesis, with one thread (the machine was full). Each
runs the commands of ``block.mk`` for the stages from the floorplan
(trials 8 and 13) or from trial 8's tree database (trials 9 to 12) up to
global route, then the hold stages in both modes.

Trials
------

* Trial 8 is the flow of commit 673a130 from the floorplan. It differs
  from trial 6 only in that the SRAM place is in the flow, and in the top
  grid and the hold stages of ``release-1.1``.
* Trial 9 is trial 8's global route stage with the hook's repair working on
  every endpoint inside the 0.1 ns setup margin instead of the worst tenth.
  The hook still routes the whole design afresh after the repair.
* Trial 10 is trial 9 with only the nets that the repair and the legaliser
  changed routed again after the repair, as the flow does after its own
  repairs.
* Trial 11 is trial 10 with the repair repeated on the new routes while an
  endpoint fails, up to three rounds (commit cb65ebe).
* Trial 12 is trial 11 with the repair back at the worst tenth of the
  endpoints, from a copy of ``groute.tcl``, to see whether the wider repair
  is needed.
* Trial 13 is the committed flow from the floorplan.

What the tools said
-------------------

Trial 8 repeats trial 6 exactly up to global route. The placed and tree
stages print the same figures, and the route guides and the congestion
reports of the stage are byte for byte trial 6's::

    [INFO FLW-0186] store SRAM b at x 1383.36 um, centred on the 68.84 um gap between the nw c and se a crossings
    worst slack max -2.991      (before the hook)
    [INFO FLW-0062] fresh route
    worst slack max -0.789
    tns max -3.732
    [INFO RSZ-0099] Repairing 7 out of 78 (10.00%) violating endpoints...
        final | ... |    0.003 | ... |     27 | u_domain_b/u_merge/merge_data_q\[3\]...
    worst slack max -0.034      (second fresh route)
    tns max -0.034

Its one failing path is trial 6's, domain ``a``'s AXI slave voters into its
upset flag. Three weak cells each drive a long wire in band ``a``::

    7    0.237    1.488    1.346    4.823 ^ u_domain_a/u_axi_slave/read_address_q[9]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
    1    0.098    1.169    1.511    6.333 v u_domain_a/u_axi_slave/u_vote/_0996_/Y (sg13g2_a21oi_1)
    1    0.108    1.461    1.229    8.393 v u_domain_a/u_axi_slave/u_vote/_1026_/Y (sg13g2_nand3_1)
    1    0.123    0.943    1.201    9.594 ^ u_domain_a/_21_/Y (sg13g2_nor2_2)
                                    -0.034   slack (VIOLATED)

The hook's repair had reached +0.003 ns on the fresh route, but it worked
on 7 of the 78 endpoints inside its margin and left 27 there. Trial 9
repairs all of them::

    [INFO RSZ-0099] Repairing 78 out of 78 (100.00%) violating endpoints...
        final | 2 | 26 | 8 | 0 | 16 | +0.0% |    0.079 | ... |      1 | u_domain_b/u_merge/merge_data_q\[13\]...
    [INFO FLW-0073] 11 cells pulled into their regions, the farthest by 79.4 um
    worst slack max -0.180      (second fresh route)
    tns max -0.383

So the second fresh route, not the repair, loses the slack: it moved the
near-critical endpoints by 0.04 ns in trial 8 and 0.26 ns in trial 9, and
by far more in trial 5 (-9.008 ns). Trial 10 keeps the routes that the
repair timed and routes only the changed nets again. It read -0.107 ns
(TNS -0.301 ns, 4 endpoints). The legaliser had pulled the repair's new
cells into their regions by up to 79 um after the repair had timed them,
and the worst path now ran through domain ``b``'s register map, where a
``buf_1`` and an ``a21oi_1`` drive 0.247 and 0.116 pF across SRAM ``b``.
Trial 11 therefore repeats the repair on the new routes::

    [INFO FLW-0187] repair round 1: worst setup slack -0.107 ns
    [INFO FLW-0073] 3 cells pulled into their regions, the farthest by 18.9 um
    [INFO FLW-0187] repair round 2: worst setup slack 0.086 ns
    worst slack max 0.086
    tns max 0.000

The second round's cells moved by at most 19 um, and its routes kept the
slack. The hold stages then left setup at +0.086 ns.

Trial 12 shows that the wider repair is worth keeping. With the worst
tenth of the endpoints, each round's legalisation again costs slack, and
the third and last round only just passes::

    [INFO FLW-0187] repair round 1: worst setup slack -0.135 ns
    [INFO FLW-0187] repair round 2: worst setup slack -0.069 ns
    [INFO FLW-0187] repair round 3: worst setup slack 0.040 ns

Its hold stages read exactly as trial 11's.

Trial 13 is the committed flow (commit f2eeaee) from the floorplan, with
one thread. Its tree database is trial 8's byte for byte, its route guide
trial 11's, and it prints trial 11's figures: repair rounds at -0.107 and
+0.086 ns, hold at fast -0.048 ns (func) and +0.059 ns (shift), and the
region check passes.

The coefficient broadcast net of trial 4
----------------------------------------

In trial 4, ``coef_data_b[13]`` went round the north-west slice (5.9 mm of
gcells, 2.9 mm of them in the die margins) and set the top's -0.904 ns. In
trials 8 and 11 its guide covers 1,534 and 1,332 um of gcells within x 655
to 1,267 um, inside the spine, and reaches no margin or channel. Its
register stands at x 768.5 um in band ``b`` beside the ``b`` pins of the
west slices (x 769.4 um), and its repeater for the east slices
(``wire4853``) stands in band ``b`` at x 1,265 um, not in a port strip. No
path of the broadcast group lies within 0.5 ns of failing (the worst into a
slice pin is +1.553 ns). The congestion map shows why the router no longer
needs the loop: no margin or channel gcell is over 70% (trial 4: 426), and
678 gcells within 50 um of SRAM ``b`` are over 90% (trial 4: 1,514).
Over the whole design, 9 nets in trial 8 and 7 in trial 11 are routed more
than 1 mm beyond their pins' half perimeter, where trial 1 had 93. The
detour does not remain, so the flow was not changed for it. Why trial 4's
router took that loop, and where repair first put ``wire4844``, were not
traced, since trial 4's route cannot be made again on the present flow.

Results
-------

At global route, slow corner, after the hold stages, read as trial 4 was
read (``estimate_parasitics -global_routing`` on the saved database). Hold
is at fast after each mode's hold stage. The congestion maps are the map's
own route of each saved database.

====================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                trial 4      trial 6      trial 7      trial 8      trial 10     trial 11
====================================  ===========  ===========  ===========  ===========  ===========  ===========
SRAM ``b`` (x, um)                    1,108.8      1,383.36     1,108.8      1,383.36     1,383.36     1,383.36
Route after the hook's repair         fresh        fresh        fresh        fresh        changed      changed
                                                                                          nets         nets, 2
                                                                                                       rounds
Setup WNS / TNS (ns)                  -0.904 /     -0.034 /     -3.059 /     -0.034 /     -0.107 /     +0.086 /
                                      -7.78        -0.034       -89.22       -0.034       -0.301       0
Failing endpoints                     38           1            192          1            4            0
First route: extra passes, overflow   48, 0        22, 0        46, 0        22, 0        22, 0        22, 0
Hook's fresh route, gcells over       not kept     19           34           19           14           15
capacity (each by 1)
Map: spine gcells over 90%            3,828        2,559        5,227        2,626        not read     2,613
Map: gcells over 90% within 50 um     1,514        669          2,195        718          not read     678
of SRAM ``b`` (of 3,713)
Map: margin and channel gcells        426          0            1,050        0            not read     0
over 70%
SRAM ``b`` read to capture (ns)       +1.889       +1.643       +1.996       +1.643       +1.681       +1.681
Hold, func / shift (ns)               +0.042 /     +0.057 /     +0.056 /     +0.057 /     -0.048 /     -0.048 /
                                      not run      not run      not run      +0.054       +0.059       +0.059
Region check failures                 4            0            0            0 of 35,702  not run      0 of 35,757
Repeaters over 100 um off             234, 272     202, 218     273, 322     202, 218     202, 216     202, 220
====================================  ===========  ===========  ===========  ===========  ===========  ===========

Trial 9 read -0.180 / -0.383 ns with hold +0.056 / +0.038 ns and was not
read further. Trials 6 and 8 map the same routes: trial 8's database also
holds the shift hold stage's cells, and its map was routed with one thread
where trial 6's had four.

Trial 11's endpoints by group:

=========================  ==========  ============================================
Group                      Worst       Where
                           slack (ns)
=========================  ==========  ============================================
Coefficient broadcast      +1.553      None within 0.5 ns; the worst into a slice
                                       pin is ``broadcast_q[2]`` of domain ``b``
                                       to the south-east slice.
Voter fabric               +0.101
Slice outputs to the       +0.086      South-east ``chan_a_valid`` into domain
merge voters                           ``b``'s ``merge_data_q[19]``.
Slice inputs               +0.371      ``rst_b_n`` of the north-east slice.
Store read capture         +0.817      SRAM ``a`` (trial 8: +1.129 ns); SRAM ``b``
                                       +1.681 ns.
Ports                      +0.104
=========================  ==========  ============================================

What failed or is unchecked
---------------------------

* Hold at fast in functional mode fails after trial 11's hold stage, by
  -0.048 ns on one endpoint: domain ``c``'s ``core_request_q`` through
  domain ``a``'s reset voter into ``u_domain_a/u_reset/core_delay_q[0]``,
  with 0.52 ns more clock latency at the capture register. The repair
  stopped at -0.049 ns (``RSZ-0064``), because all three nets of the path
  are on the hold stage's list of nets kept from it (setup slack under
  0.85 ns at slow), so it could add no delay there. The same nets were
  kept in trial 8, whose routes gave the path enough delay (its hold stage
  ended at +0.057 ns). Trials 10 to 12 read the same hold figures, so the
  miss comes with the routes that the repair keeps, not with the wider
  repair. The routed database's hold repair has not been run on these
  trials.
* The second round's incremental route in trial 11, and every round's in
  trial 12, ended with congestion (``GRT-0115``) and wrote no congestion
  report, so the overflow that the stage leaves is not known. Trial 10's
  single round ended without the warning. The fresh route before it had 14 (trial 10) and 15 (trial 11)
  gcells over capacity, each by 1, from the same input, so the router's
  report is not exactly repeatable either. In trials 6 and 8 the row gives
  the second fresh route.
* Nothing past global route was run: no detailed route, no repair on a
  routed database, no sign-off.
* Every figure rests on one route of each flow. Trials 8 to 13 share one
  tree database, so they say nothing of the placement's spread, and no run
  was made with four threads.
* Trial 10's map, region check and paths by group were not read beyond the
  worst paths; trial 9's paths were not read.
* 89 of the 514 paths within 0.5 ns of trial 11 could not be dumped point
  by point (``STA-2204``) and count in the groups by start and end point
  only.
* The second place that the design review proposed for SRAM ``b``, between
  the south-west ``a`` and north-west ``c`` crossings, was not tried.

Trial 14: detailed route of trial 13
------------------------------------

Trial 14 is the top's detailed route stage of ``block.mk`` (``do-5_2_route``
to ``do-5_route.sdc``, the settings of ``route.mk``) on trial 13's database
after both hold stages, with 4 threads instead of the file's 6. It ran from
10:15 to 12:06 UTC, 1 h 51 min for the route (271% of CPU on 4 cores, on a full
machine), where the release run's top took 1 h 18 min on 6 threads. The
repair rounds were not run after it.

The router's violations per pass, and the antenna rounds behind it::

    first route     16071  6629  6228  508  320  231  218  188  163  115
                       73    17    11    5    5    5    2    2    2    0
    [INFO GRT-0012] Found 131 antenna violations.
    [INFO GRT-0015] Inserted 259 diodes.
    second route     5762   678   524   84    0
    [INFO GRT-0015] Inserted 3 diodes.
    third route       347    31    27   16   16    0
    [INFO GRT-0015] Inserted 1 diodes.
    fourth route       49     9     2    2    0
    [INFO ANT-0002] Found 0 net violations.

The route ends with no violation and no antenna violation, with 263
diodes, 3,848 mm of wire and 258,564 vias. Top run 25 left 19 violations
beside store SRAM ``b`` (18,752 at its first pass) and the release run's
top 12, which the repair rounds route again. The second release run's
route log shows 235, 27, 3, 1 and 1 diodes in five antenna rounds.

Timing and regions of the routed top
------------------------------------

We extracted the routed database as the repair stage does
(``eco_extract.tcl``: the kit's rules, 1.12 times the capacitance at slow
and 0.88 at fast) and timed it one corner and mode a session. Shift mode
is read with every path, as sign-off reads it, without the hold stage's
cut between registers.

==================================  ==============================  ====================
Figure                              Trial 14 (routed, unrepaired)   Trial 13 (global
                                                                    route)
==================================  ==============================  ====================
Setup at slow, WNS / TNS (ns)       -0.296 / -0.541, 5 endpoints    +0.086 / 0
Hold at fast, func (ns)             +0.043                          -0.048
Hold at fast, shift (ns)            -0.061 / -0.097, 4 endpoints    +0.059
Hold at slow, func (ns)             +0.374                          not read
Slew / capacitance pins at slow     71 / 1                          not read
Router violations at the end        0                               not routed
Antenna diodes                      263 (259, 3, 1)                 0
Region check failures               128 of 36,020, all diodes       0 of 35,757
==================================  ==============================  ====================

The five setup misses are domain ``b``'s ``merge_data_q[8]`` (-0.296 ns)
and ``skid_data_q[8]`` (-0.095 ns) and the register map read data of
domains ``b`` and ``c`` (-0.104 to -0.020 ns). On the worst path the south-west
slice's ``chan_a_valid`` leaves the slice 2.96 ns after its clock, and one
``a221oi_1`` in the merge drives 92 fF at a 1.83 ns slew::

     2    0.092    1.826    1.213    9.857 ^ u_domain_b/u_merge/_0889_/Y (sg13g2_a221oi_1)
     1    0.006    0.326    0.462   10.319 v u_domain_b/u_merge/_0892_/Y (sg13g2_a21oi_1)
                                    -0.296   slack (VIOLATED)

This is the kind of miss that the repair rounds take up: the release top's
first round read -0.700 ns at its start. The reset voter path of trials 10
to 13 passes hold on the routes (+0.043 ns, still the worst functional
endpoint at fast). In shift mode ``u_slice_nw/scan_in[2]`` and
``scan_in[1]`` read -0.061 and -0.021 ns and two AXI read data scan inputs
-0.009 and -0.005 ns, which the repair stage's shift pass at 0.15 ns is
there for. All 71 slew pins are loads of the ``test_mode`` port net, which
has 61 loads and 38 of the diodes (4.90 ns against 2.51 ns); the one
capacitance pin is SRAM ``a``'s ``A_DOUT[13]`` (0.09 pF against 0.06).

The region check (``check_tmr_regions.py --all``) passes every cell of the
routed top but the router's diodes, which no step of the top moves yet.
128 of the 263 diodes fail:

==========================================  =====
Diode                                       Count
==========================================  =====
copy ``a`` in region ``c``                  28
copy ``b`` in region ``a``                  15
copy ``a`` in region ``b``                  9
copy ``b`` in region ``c``                  6
copy ``c`` in region ``a``                  1
copy ``b`` outside the regions              2
in a channel, on one copy's net             38
in a channel, on a voted net                1
in a channel, on a shared input             28
==========================================  =====

A diode of copy ``a`` in region ``c`` is the case of design review finding
T4: a crossing net that is wire alone in a foreign band gets a cell there
after all. The slice moves its router's diodes into their regions
(``route_diodes.tcl``); the top has no such step.

Trial 15: hold repair judged per load
-------------------------------------

Trials 10 to 13 left one hold miss at fast in functional mode, -0.048 ns
from domain ``c``'s ``core_request_q`` through domain ``a``'s reset voter
into ``u_domain_a/u_reset/core_delay_q[0]``. The path is short (0.36 ns from
the launching clock pin to the D pin, through two voter gates), and the
capture flop is clocked 0.52 ns after the launching flop at fast. The hold stage
could not add delay anywhere on it, because ``hold_keep.tcl`` judged each
net by its driver's setup slack at slow, and each of the three nets has
another load on a setup path under 0.85 ns:

======================================  =====================  ===========================
Net                                     Load on the path       Load that kept the net
                                        (setup at slow)        (setup at slow)
======================================  =====================  ===========================
``state_c[5]``                          voter ``_49_/A2``      the same pin
                                        (+0.339 ns)
``u_domain_a/u_reset/u_vote/_13_``      ``_50_/B``             the same pin
                                        (+0.154 ns)
``u_domain_a/u_reset/core_request``     ``core_delay_q[0]/D``  ``_14_/A`` (+0.137 ns),
                                        (+5.889 ns)            towards the register map
                                                               counters
======================================  =====================  ===========================

``repair_timing -hold`` moves only the loads of a driver that miss hold
behind its delay cell, so a delay cell on ``core_request`` would have
driven the D pin alone and left the register map path as it was. The list
is now kept per load (commit 3ec149a): ``hold_keep.tcl`` writes, for each
net, the loads with less than 0.85 ns of setup slack at slow, and the hold
stage marks a net ``dont_touch`` only while one of those loads is within
the repair's hold margin at fast. After the repair the stage reports any
listed load that the repair moved all the same. The same procedure serves
the hold stage on the routed database (``eco_hold.tcl``, margin 0.15 ns).

The old rule also kept 24 input port nets on the ports' own slack, which
OpenSTA gives as -10.856 ns for ports with no timed load (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_wdata[31:16]``, ``s_axi_wstrb[3:2]``) and as
0 for ``scan_en`` and ``test_mode`` under case analysis. Ports now count
through their loads.

Trial 15 ran the global route stage of commit 74bd8b3 again on trial 13's
tree database (one thread), which repeated trial 13 exactly: repair rounds
at -0.107 and +0.086 ns, and the route guide byte for byte. On copies of
that database, before the hold stages, it then ran the hold stages of
``block.mk`` twice, with the scripts of commit 74bd8b3 and of commit
3ec149a. The old scripts repeat trial 13::

    [INFO FLW-0163] 6223 nets on setup paths at slow kept from the hold repair
        final |       0 |     142 |            0 |    +0.0% |  -0.049 |  -0.049 | u_domain_a/u_reset/core_delay_q[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The new ones::

    [INFO FLW-0160] 6199 nets with 9040 loads under 0.85 ns of setup slack at slow listed in 5_1_hold_keep.txt
    [INFO FLW-0163] 50 of 6199 nets with loads on setup paths at slow kept from the hold repair
        final |       0 |     143 |            0 |    +0.0% |   0.051 |   0.000 | u_domain_a/u_sample_capture/extra_q[3]$_SDFF_PP0_/D
    [INFO FLW-0165] 0 loads on setup paths at slow moved by the hold repair

The repair put a ``dlygate4sd3_1`` (``hold5776``) between the voter and
the D pin, which leaves that pin 5.241 ns of setup slack at slow; the
register map path through ``_14_`` went from +0.137 to +0.164 ns, since
the voter gate drives one load less. In shift mode no net is kept, because
the pass cuts hold between registers, and the repair put in the same 6
cells as before.

=======================================  ================  ================
Figure (global route, after both hold    Trial 15,         Trial 15,
stages)                                  commit 74bd8b3    commit 3ec149a
=======================================  ================  ================
Nets listed (loads)                      6,223             6,199 (9,040)
Nets kept, func / shift                  6,223 / 6,223     50 / 0
Hold cells, func / shift                 142 / 6           143 / 6
Hold at fast, func (ns)                  -0.048            +0.057
Hold at fast, shift (ns)                 +0.059            +0.059
Setup at slow, WNS / TNS (ns)            +0.086 / 0        +0.086 / 0
Region check failures                    0 of 35,757       0 of 35,758
=======================================  ================  ================

Setup is read as for the earlier trials (``estimate_parasitics
-global_routing`` on the saved database, functional constraints, slow
corner). The worst hold endpoint in functional mode is now
``u_domain_a/u_sample_capture/extra_q[2]`` at +0.057 ns, the second one
in trial 13's list.

What failed or is unchecked in trials 14 and 15
-----------------------------------------------

* The repair rounds on the routed top were not run, because the route
  ended (12:06 UTC) too late in the working session for a round to finish, so neither the setup and
  shift hold misses above nor the 71 slew pins were repaired, and the
  per-load rule of commit 3ec149a was not run in the routed database's hold
  stage (``eco_hold.tcl``, margin 0.15 ns).
* Trial 14 routed trial 13's database, whose hold stages had the old rule.
  Trial 15's database, with the new rule, was not routed.
* No sign-off check was run: the router's count is not a DRC or LVS
  result, and the timing above is the repair stage's extraction, not
  sign-off's.
* The 128 diodes out of their regions fail the region check, and nothing
  in the top's flow handles them yet.
* One route with 4 threads; whether the route repeats was not tried.
* The per-load rule leans on ``repair_timing`` moving only the loads that
  miss hold behind a delay cell. The stage reports a listed load that moved
  (``FLW-0164``, none in trial 15), but does not stop on it.
