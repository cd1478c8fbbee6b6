slice antenna trials 1: diodes in their copy's region at global route
======================================================================

The TMR region check fails 132 of the 461 antenna diodes of the release
slice (slice-final-13 to 17 and the release run). The detailed router's
antenna round places them after ``route.tcl`` has released the fences. These
trials move the antenna repair into the global route stage, where the fences
still hold, and judge it there. Each trial is ``make slice-groute
NUM_CORES=3`` in a clone of commit 0e11041 with the trial's changes, which
reruns the global route stage from the tree database (``4_cts.odb``, byte
for byte the release run's). The detailed route was not run. Timing figures
are the stage's own lines at its end (slow corner, fitted parasitics);
antenna and region figures are ``check_antennas`` and ``check_tmr_regions``
on the stage's ``5_1_grt.odb``.

Cause
-----

The 132 failing diodes of the release slice fall into three groups:

=====================================================  ======  ====
Diodes                                                 Diodes  Nets
=====================================================  ======  ====
Tied SRAM pins, above the fences (in no region)        91      75
Voter inputs of another domain (one in a channel)      37      12
Port input buffers and SRAM wire buffers at a fence    4       4
=====================================================  ======  ====

The first group comes from the tie cells. ``repair_tie_fanout`` gives each
tied SRAM pin (bit masks and BIST inputs) its own tie cell in the floorplan
stage, before the SRAMs are placed, and the global placer left 444 of the
666 over 300 um from their pins, some of them at the port edge. Such a net climbs
to Metal4 and Metal5 with only the SRAM's gate (0.20 um2, 9.5 of the ratio
of 200 used inside the macro) on the pin side. On the release run's global
route 358 nets (363 pins) were over the cumulative area ratio, 295 of the
pins SRAM pins and 289 of those tied. By layer: Metal4 256, Metal3 121,
Metal5 29 and Metal2 1. The SRAM pins above y = 926.1 um face the strips
beside the ends of SRAM b, which no fence covers, so the router's diodes
there stood outside every region.

The voter nets are a different matter. 11 of the 12 nets whose diodes stood
beside another domain's voter were under the ratio at global route: their
worst cumulative ratio on the release run's global route was 0.02 to 0.62
of the limit (``check_antennas -verbose`` per net). The detailed router's
wires near the far gates differ from the guides, so a repair at global
route cannot foresee them, and a ratio margin of 20% would have caught
none of them.

Fix
---

Tie cells (``groute.tcl``, ahead of the global route): each tie cell that
drives one SRAM pin is moved to that pin, pulled to the nearest point of its
own column and legalised with the fences held. Pins above the fences get
their tie cell at the top of the column, up to about 150 um away. In t1 no
tied SRAM pin was left over the ratio (289 before); the one SRAM pin left
is the clock pin of SRAM c.

Antenna repair (``antennas.tcl``, sourced by ``size.tcl`` after the sizing
round): the gates over the ratio are read from ``check_antennas``. Where a
gate stands in a region in which no diode of its net may stand (neither the
region of the copy that the net carries nor that of the one domain all its
sinks belong to), the net's loads in that region are moved behind a
``buf_4`` in the region of the net's copy. ``repair_antennas`` then repairs
with jumpers and diodes, and every new diode joins the group of a region
where it may stand, so that the wrapped legaliser keeps it there. The round
runs twice at most. The repair follows the sizing round because the first
attempt, ahead of it, stopped the stage: after the antenna checks
``repair_timing`` refused to start::

    [INFO FLW-0167] round 1: 82 diodes legalised in their regions, 0 nets over the antenna ratio
    [INFO RSZ-0099] Repairing 71 out of 71 (100.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

Trials
------

==========================  =========  =========  ======  =====  =======  ========  ========================  ===========
Trial                       Nets over  Nets over  Diodes  Split  Jumpers  Overflow  WNS / TNS / hold ns       Stage time
                            before     after
==========================  =========  =========  ======  =====  =======  ========  ========================  ===========
t0 baseline (0e11041)       358        --         0       0      0        0         -0.184 / -0.228 / +0.054  14 min 09 s
t1 tie cells at their pins  95         --         0       0      0        0         -0.078 / -0.366 / +0.058  15 min 01 s
t2 antennas before sizing   95         0          82      3      24       --        stopped (EST-0104)        --
t2b antennas after sizing   95         0          82      3      24       0         -0.077 / -0.364 / +0.058  15 min 32 s
t3 t2b, ties placed alone   86         0          75      3      21       0         -0.176 / -0.963 / +0.054  15 min 29 s
==========================  =========  =========  ======  =====  =======  ========  ========================  ===========

The TMR region check passes on the database of every trial. In t2b, 79
diodes stand in the region of the copy that their net carries and 3, on
domain c's clock net to the clock pins of SRAM c, in region c, the one
domain that net serves. The median diode stands 4.2 um from its nearest
gate; the legaliser pulled 2 diodes into their regions, the farther by
3.8 um. The three splits of t2b moved 1 load of ``state_a[29]`` and 2 of
``state_a[587]`` in region b behind buffers in region a, and 2 loads of
``state_b[19]`` in region c behind one in region b. The tie cells cut the
first global route's wirelength from 5,274,007 to 4,934,923 um. The
antenna round takes about 3 minutes of the stage.

Lines from t2b::

    [INFO FLW-0160] 666 tie cells placed at their SRAM pins
    [INFO FLW-0165] 95 nets over the antenna ratio at global route
    [INFO GRT-0302] Inserted 24 jumpers for 24 nets.
    [INFO GRT-0015] Inserted 82 diodes.
    [INFO FLW-0167] round 1: 82 diodes legalised in their regions, 0 nets over the antenna ratio
    check_tmr_regions: PASS: every cell stands in the region of the copy that it carries

t3 locked every other cell while the tie cells were legalised, to keep the
capture rows at the SRAM pins where they were. Its legalisation moved the
tie cells as far as t1's did (78.8 against 75.8 um), the other cells had
moved little in t1 anyway, and the stage ended 0.10 ns worse in WNS and
0.60 ns worse in TNS. It was not kept. The spread between t1, t2b and t3
shows how much the stage's timing moves with small changes of placement.

Overflow is the first global route's congestion report (0 in every
trial). The incremental routes after it print no overflow figure; none of
them wrote a congestion report or warned of congestion in any trial.

What is not checked
-------------------

* The detailed route, the repair stages after it and sign-off were not run
  on the new global route (a detailed route takes over 2 hours). The
  router's own antenna round still runs there with the fences released.
  The diodes of the global route stand beside their gates, where the
  router normally joins them on the lowest layers, but the voter nets that
  failed in slice run 13 were under the ratio at global route, so the
  router may still put diodes beside another domain's voters
  and fail the region check. A round after the router that applies the same
  split to each diode in a foreign region, and routes the changed nets
  again, is the next step and has not been written.
* Whether the detailed router keeps the 24 jumpers is not known; where it
  does not, its diodes for those gates stand beside them, in a region where
  they may stand, since every foreign gate was split off first.
* WNS is better than the baseline's and TNS is 0.136 ns worse (t2b). The
  difference comes with the tie cells (t1) and lies within the spread that
  t3 shows; it was not traced further.
* The split buffers are ``buf_4`` cells that the sizing round, which runs
  before the antenna round, never sees. The three diodes on domain c's clock
  net add load to a clock net after the tree was built; the clock tree was
  not timed again apart from the stage's own report.
* The flow's other checks (floorplan, domains, flat TMR netlist, trunk)
  were not run on the trial databases.
