slice antenna trials 4: the diode stage without the router's antenna repair
============================================================================

The first slice built by the release-1.1 flow (commit 1d93a11, the diode
stage of slice-antenna-2 in one session) reached its diode stage with 28
diodes and 5 other cells outside their regions. The stage removed the 28
diodes, split 12 sets of loads off behind buffers and routed, and then
OpenROAD crashed in its first call of ``repair_antennas``::

    [INFO FLW-0181] 28 diodes removed, 0 new diodes in their regions, 12 sets of loads split off, 0 tie cells moved; 9 routed nets cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0182] 1 nets over the antenna ratio after routing
    [INFO GRT-0012] Found 1 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

Trial t4 of slice-antenna-2 crashed at the same place on a second call.
Both sessions had removed instances from the database before the call, so
moving the second call into a session of its own (slice-antenna-3) does
not help when the first call is the one that fails.

Fix
---

The stage no longer calls ``repair_antennas``. After its route it runs
``check_antennas``, reads the report with the strict parser of the antenna
repair at global route (``pfb_slice::antenna_gates``), and protects every
pin over the ratio with the rule it already applies to a removed diode: a
new diode beside the gate in a region where the net's diodes may stand, or
that region's loads behind a ``buf_4`` at the driver in the region of the
net's copy, every far region with its own buffer. Both cases go through
one proc (``protect_gates``). The new cells are legalised alone inside the
fences, the fences go again, and the router connects them. Up to three
rounds run (``DIODE_ROUNDS`` in the recipe). A net still over the ratio
after the last round stops the stage (FLW-0184), and the database is kept
beside the input as ``5_2_route_diodes_failed.odb``. The recipe is one
session again, followed by the open-net check and the region check.

Trials
------

t7 is the recipe of ``route_diodes.done`` at commit 834e766 (``make
SLICE_WORK=... SLICE_ROUTE_CORES=4 -o .../route_eco.done
.../route_diodes.done``, pinned to 4 cores) on a copy of the release-1.1
slice's ``5_2_route.odb``, its extraction and ``5_1_grt.sdc``, the database
on which that build crashed. Timing is read at the slow corner on the
sign-off style extraction (``eco_extract.tcl``) beside each database: the
release-1.1 build's own for the input and the one that the open-net check
wrote for the result::

    [INFO FLW-0177] 28 diodes outside their regions, 5 other cells left to the check
    [INFO FLW-0181] 28 diodes removed, 0 new diodes in their regions, 18 sets of loads split off (6 of them in far regions), 0 tie cells moved; 9 routed nets cleared
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0182] round 0: 1 nets over the antenna ratio
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [INFO FLW-0183] round 1: 1 gates over the ratio, 1 new diodes in their regions, 0 sets of loads split off (0 of them in far regions), 0 tie cells moved; 0 routed nets cleared
    [INFO DRT-0199]   Number of violations = 192.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0182] round 1: 0 nets over the antenna ratio
    55552 nets checked, 0 open
    check_tmr_regions: FAIL: 5 outside own region

The net over the ratio after the first route was ``clk``, the slice's
clock pin net that feeds the three domain roots, at ``clock_root_a/A``
(Metal5 cumulative ratio 206.84 against 200). It read 0 nets over the ratio
on the input, so the stage's first route changed it. The new diode
(``antenna_region_1``) stands beside ``clock_root_a`` in region ``a``,
which the region check accepts for a net shared by all domains. The stage
ran without a crash and the recipe passed.

The 5 cells that the region check still lists are four gates and a
``buf_8`` of domain ``c``'s FFT outside every region. The stage leaves
cells other than diodes to the check, and the recipe fails only on a
diode, so they stand as they did on the input.

Setup, however, went from -0.018 ns on 2 endpoints to -0.186 ns on 110
endpoints. Every failing path is timed from a clock root, and the clock
pin's net is the cause::

    input       0.29    0.93    0.71    0.71 ^ clk (in)
    t7          0.45    1.43    1.19    1.19 ^ clk (in)

The ``clk`` net's extracted capacitance went from 0.243 to 0.400 pF, its
delay to the roots from 0.71 to 1.19 ns (late) and its slew there from
0.93 to 1.43 ns. In the antenna round the incremental global route dropped
the net's non-default rule for congestion (GRT-0273; the database still
gives ``clk`` the ``clock_trunk`` rule), and the router's first pass then
found 192 violations, so the trunk was routed again rather than joined to
the diode. The stage's first route left the net at 0.240 pF (t8's
database, below), so the antenna round added all of the growth. The
worst path is ``coef_a_start`` into ``u_domain_b/u_sequencer/cycle_q[0]``
at -0.19 ns, where the launch clock reaches ``clock_root_a`` at 1.19 ns
and the capture clock ``clock_root_b`` at 0.88 ns. A diode on the clock
trunk, like any new pin on that net, reroutes the trunk, and the stage has
no other way yet to protect the clock roots.

t8 checks the failure branch: the stage alone (its ``make run`` line of the
recipe) with ``DIODE_ROUNDS=0`` on a copy of the same input, so that the
first net over the ratio stops it. Its first route gave the same antenna
report as t7's, byte for byte, and the stage stopped there with exit code
2, leaving ``5_2_route.odb`` as it was::

    [INFO FLW-0182] round 0: 1 nets over the antenna ratio
    [ERROR FLW-0184] 1 nets over the antenna ratio after 0 rounds, see .../drt_antennas_diodes_0.log; the database is in 5_2_route_diodes_failed.odb

Results
-------

================  ======================  ========  ======  ===========================  ==========  ===========
Database          Region check (diodes /  Antenna   Router  Setup / TNS / hold (ns)      Slew / cap  Recipe time
                  other cells)            nets      DRC                                  pins over
================  ======================  ========  ======  ===========================  ==========  ===========
input             28 / 5                  0         0       -0.018 / -0.033 / +0.211     0 / 0       --
t7                0 / 5                   0         0       -0.186 / -8.711 / +0.270     0 / 0       25 min 22 s
================  ======================  ========  ======  ===========================  ==========  ===========

The region check is ``check_tmr_regions.py --all`` on each database.
Antenna nets are ``check_antennas`` on the final database after the
open-net check. The router's DRC is the last count of the input's open-net
reroute and of the stage's route (``5_2_route_diodes_drc.rpt``). Setup and
hold are at the slow corner as above, with TNS over the failing endpoints.
The diodes went from 143 to 116 and 18 split buffers were added. The stage
took 24 min 38 s (12 min for the first route and 12 min for the antenna
round), the extraction and the region checks the rest, on 4 threads.

What is not checked
-------------------

* The setup loss on ``clk`` stands and sign-off would fail it. Joining a
  diode to the trunk without a new global route of the whole net, or
  keeping the trunk over the ratio out of the stage's first route, was not
  tried.
* Sign-off's timing with an extraction per corner, DRC, LVS and antenna
  checks, the filler step, the final report and the GDS were not run on
  the t7 database. Hold was read at the slow corner only.
* The slack of the paths through the 18 split buffers was not read apart
  from the total, which the clock trunk dominates.
* Only one antenna round ran. A gate that needs a second diode, a split in
  an antenna round and the tie-cell case were not exercised.
* The open-net check routes a net again after the stage's last
  ``check_antennas`` without checking antennas. In t7 it found no open
  net, but a net that it routes could end over the ratio unseen.
* The 5 cells of domain ``c`` outside the regions are left to sign-off's
  region check, which fails on them.
