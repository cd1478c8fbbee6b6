slice antenna trials 3: far loads split at the driver, a second antenna round
=============================================================================

The diode stage after the repair rounds (``route_diodes.tcl``, trial t3 of
slice-antenna-2) passes the TMR region check on the release slice but left
two misses that sign-off would fail: ``net3732`` at 0.38 pF on an
``sdfrbpq_1`` against 0.30 pF, and ``state_a[109]`` over the antenna ratio
at a gate in region ``a``. Trials t5 and t6 run the stage with a fix for
each on a copy of the same database.

Cause
-----

``net3732`` is copy ``a`` of a queue entry bit. Its flop stands at
x = 249 um and drives the voters of all three domains, at x = 370, 857 and
990 um. t3 removed a diode beside the two voter inputs of region ``b`` and
moved those loads behind a ``buf_4`` beside the flop, but the two loads in
region ``c`` stayed on the flop's net, 740 um away. The net lost its wires
with the split, and the router brought it back longer through the full
voter fabric.

t3's one antenna round found 2 nets over the ratio after the route and put
2 diodes on them, and the router's passes that connected the diodes
(124 violations down to 0) left ``state_a[109]`` over the ratio at
``u_domain_a/u_queue/u_vote_entry/_0941_/B1``, with 266.8 on Metal3 and
269.9 on Metal4 against 200. No later step could repair it, because a
second ``repair_antennas`` in the same session crashed in t4 (signal 11 in
``RepairAntennas::setDiodeLoc``).

Fix
---

Every far region of a split net is now split off, each behind a ``buf_4``
of its own beside the driver, and the flop drives only its own region's
loads and the buffers. On the release slice this makes 21 splits instead
of 15; the 6 new ones are far regions where no diode had stood::

    [INFO FLW-0164] 2 loads of net3732 in region c moved behind antenna_split_16 in region a
    [INFO FLW-0181] 132 diodes removed, 28 new diodes in their regions, 21 sets of loads split off (6 of them in far regions without a diode), 68 tie cells moved; 79 routed nets cleared

The recipe now runs the stage twice, each time in an OpenROAD session of
its own (``DIODE_ROUND`` 1 and 2). The second run reads the region check of
the first run's result, replaces any diode that it lists by the same rules,
and gives the router's antenna repair a second round with the same region
rule for its diodes. A run with nothing to replace and no net over the
ratio writes the database and routes nothing. The open-net check follows
each run (see t5 below). The stage's strict reading of the region check
and of the antenna report is unchanged.

On release-1.1 the region check names each region's fence
(``region a (domain_a): ...``), and the stage's reader stopped on that line
(FLW-0172) before it replaced anything. The reader now takes the present
form, and the earlier form is a case of ``make antenna-report-selftest``
that must fail::

    regions_old_format: fails as it must

Trials
------

t5 is the recipe of ``route_diodes.done`` at commit 61a1203 on a copy of
the release run's ``5_2_route.odb`` and ``5_1_grt.sdc``, run as t3 was but
on one thread pinned to one core (``SLICE_ROUTE_CORES=1``, and the region
check on one thread). Its first run did what the fix intends, and its
second run stopped in the router::

    [INFO FLW-0181] 132 diodes removed, 28 new diodes in their regions, 21 sets of loads split off (6 of them in far regions without a diode), 68 tie cells moved; 79 routed nets cleared
    [INFO FLW-0182] round 1: 2 nets over the antenna ratio before the antenna repair
    [INFO FLW-0184] round 1: 1 nets over the antenna ratio at the end
    [INFO FLW-0182] round 2: 1 nets over the antenna ratio before the antenna repair
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO FLW-0183] round 2: 1 of the router's new diodes replaced in their regions
    Error: clk 1 pin not visited #guides = 86
    [ERROR DRT-0206] checkConnectivity error.

The net over the ratio after the first run was ``state_a[109]`` again, at
the same gate and nearly the same ratio as in t3 (266.4 on Metal3 and
269.5 on Metal4). The first run's router had left the ``clk`` net off the
pin of ``clock_root_c`` in the database, as every route of this slice does,
and the second session's router reads that net as it stands and stops on
it. The recipe now runs the open-net check after the first run as well
(d3f2861).

t6 takes t5's first-run database, which t5 had written before its second
run began, and runs the rest of the recipe of d3f2861 on it, command for
command: the open-net check, the region check, the second run, the open-net
check and the final region check. The machine was shared, so steps started
before 10:30 UTC ran on one thread and later ones on four, each pinned.
Timing is read as for t3: slow corner, on the extraction that
``reroute_opens.sh`` wrote for the result.

Lines from t6 (the first run's lines are t5's, above)::

    [INFO FLW-0096] 1 open nets routed again
    check_tmr_regions: PASS: every cell stands in the region of the copy that it carries
    [INFO FLW-0177] 0 diodes outside their regions, 0 other cells left to the check
    [INFO FLW-0182] round 2: 1 nets over the antenna ratio before the antenna repair
    [INFO GRT-0015] Inserted 3 diodes.
    [INFO FLW-0183] round 2: 1 of the router's new diodes replaced in their regions
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0184] round 2: 0 nets over the antenna ratio at the end
    open: clk, its wires start from no pin
    [INFO FLW-0096] 1 open nets routed again
    check_tmr_regions: PASS: every cell stands in the region of the copy that it carries
    TIMING setup 0.060 ns TNS 0.000 ns hold 0.225 ns hold_TNS 0.000 ns slew 0 cap 1
    u_domain_a/u_queue/g_entry[2].stored_q[5]$_SDFF_PN0_/Q    0.30    0.36   -0.06 (VIOLATED)

Both misses of t3 are gone. ``net3732`` now reads 0.063 pF (t3: 0.380 pF),
and its two branches 0.293 and 0.321 pF on their ``buf_4`` drivers, whose
limit is 1.2 pF. The two gates in region ``c`` that sat at the slew limit
in t3 hang on the second branch and no slew pin is over. ``check_antennas``
finds no net over the ratio on the final database (366 diodes, 21 split
buffers), read after the last open-net check. Every path through a split
buffer keeps at least 1.05 ns of setup and 1.07 ns of hold slack.

The second round brought a new miss of the same kind as the first. Its
repair put 3 diodes on ``state_a[109]`` and the router rerouted the net
from the flop ``u_domain_a/u_queue/g_entry[2].stored_q[5]``, whose load
went from 0.247 pF (t3) to 0.358 pF against 0.30 pF, 0.334 pF of it wire.
This is the hazard that the split fixes for the stage's own nets: a voter
net across all three columns routed again once the fabric is full comes
back longer. The same split, applied before the repair to every net that
the antenna round will route again, would leave the flop a short net; it
was not tried.

Results
-------

==================  ===========  ========  ======  =========================  =============  ================
Database            Diodes out   Antenna   Router  Setup / TNS / hold (ns)    Slew / cap     Recipe
                    of region    nets      DRC                                pins over      time
==================  ===========  ========  ======  =========================  =============  ================
release 5_2_route   132          0         0       +0.053 / 0.000 / +0.228    0 / 0          --
t3                  0            1         0       +0.060 / 0.000 / +0.227    2 / 1          32 min 58 s
t5 (stopped)        0 (1)        1 (1)     0 (1)   --                         --             69 min 55 s (1)
t6                  0            0         0       +0.060 / 0.000 / +0.225    0 / 1          (2)
==================  ===========  ========  ======  =========================  =============  ================

The columns are read as in slice-antenna-2: the region check on the
result, ``check_antennas`` on the final database, the router's reports of
the stage and of the open-net checks, and timing at the slow corner. t3
ran on 4 threads. (1) is t5 at the end of its first run, on one thread;
its second run then stopped after 35 min 35 s. (2) t6 is t5's first run
followed by the open-net check (33 min 17 s, one thread), the second run
(18 min 33 s, four threads), the open-net check (16 min 28 s, four threads)
and two region checks of a few seconds each, 138 min in all with t5's
first run. The whole recipe on four threads was not timed; from t3's
times we estimate 65 to 75 minutes.

Hold at the fast corner, on the same extraction (sign-off extracts each
corner on its own), reads +0.061 ns on t6 and +0.062 ns on t3, on a scan
input path that the stage does not touch.

What is not checked
-------------------

* Like t3, the trial ran on the release database, which comes from a flow
  without the tie cells at their pins and without the antenna repair at
  global route. The slice build of release-1.1 that has both was not ready
  in time, and the stage was not run on it.
* Sign-off's DRC, LVS and antenna checks, the filler step, the final
  report and the GDS were not run on the trial database.
* Hold at the fast corner was read on the slow corner's extraction only
  (above); sign-off's timing with an extraction per corner was not run.
* Two rounds are the limit. Where the router's passes after the second
  round leave another net over the ratio, nothing repairs it, and the
  stage reports it (FLW-0184) without failing; sign-off's antenna check is
  the judge.
* A diode that the router's repair puts beside a gate in another domain's
  region is still moved into an allowed region, possibly away from that
  gate, and not split off. The second run's region check cannot see that
  case, since the moved diode passes it.
* The stage finds a cell's region by the bounding box of the domain's
  fences. The region check now takes the union of a domain's fences and
  the gaps between them; on the slice each domain has one fence, so the
  two agree, but the stage's rule was not tested on a layout with more
  than one fence a domain.
* The extra split buffers sit on voter paths after the last repair round,
  so no repair round sees them; their paths were timed at the slow corner
  only (above).
* The miss on ``state_a[109]``'s flop (0.358 pF against 0.30 pF) is open,
  and sign-off would fail it. Neither the split of the nets that the
  antenna round routes again nor sizing that flop was tried.
* The second open-net check writes its logs under the same names as the
  first (``5_2_route_extract_1.log`` and so on), so only the recipe's own
  output keeps the first one's lines.
* A test of the second run alone on t3's result reached its route and was
  stopped to free the core for t5; its repair had put 3 diodes on
  ``state_a[109]`` without the crash of t4.
