slice antenna trials 2: diodes moved into their regions after the repair rounds
================================================================================

The antenna repair at global route (slice-antenna-1) keeps every diode of
that stage in its region, but the router's own antenna rounds after
detailed routing still run with the fences released: in ``route.tcl``, in
``route_fix.tcl`` and after each of the two repair rounds of ``eco.tcl``.
On the release slice these rounds left 132 diodes that the TMR region check
fails, and the voter nets among them read only 0.02 to 0.62 of the ratio at
global route, so no margin there would have caught them. A new stage,
``flow/pfb_slice/route_diodes.tcl``, now follows the last repair round and
comes before the fillers.

Stage
-----

The recipe runs ``check_tmr_regions.py --all`` on ``5_2_route.odb`` and
hands its list to the stage, which reads every line of it and stops on any
it cannot read (FLW-0172), on a list without its verdict (FLW-0175) or on a
count that disagrees with the check's (FLW-0176). Each failing diode is
removed, and its gate (the nearest on its net) is protected from inside a
region where the net's diodes may stand, by the check's rule: the region
of the copy that the net carries, or of the one domain that it serves.

==============================================  ==========================================
Gate of the removed diode                       Action
==============================================  ==========================================
in a region where the net's diodes may stand    new diode beside it, in that region
in another domain's region (a voter input)      that region's loads behind a ``buf_4`` in
                                                the region of the net's copy, as at global
                                                route (``pfb_slice::split_loads``)
outside every region, driven by a tie cell      the tie cell to the nearest point of its
alone                                           own region
outside every region, otherwise                 new diode at the nearest point of a region
                                                where it may stand
==============================================  ==========================================

The new cells are legalised alone (every other cell locked) inside fences
rebuilt from the floorplan's record, and the fences go again. The split
nets and the tie nets lose their wires; every other net keeps its wires
and the router connects the new diode to them. After the route
``repair_antennas`` runs up to twice more, and each of its diodes that
stands where its net's may not is moved to the nearest point of a region
where it may, beside its gate where that region holds the gate. The recipe
then runs the open-net check (``reroute_opens.sh``) and the region check
again, and fails if the check still lists a diode.

The stage runs after the last repair round because each round's own
antenna repair places new diodes with the fences released, so an earlier
place would leave the later rounds' diodes unjudged. Its input on the
release run is exactly the database of the trials below.

Report parsers
--------------

The antenna repair at global route reads the ``check_antennas`` report to
find the gates that it splits off. Its parser (``pfb_slice::antenna_gates``)
used to skip any line it did not know and returned no gates, silently, for
a report whose violations were written in lower case. It now reads every
line as the checker writes it and stops on any other (FLW-0169), on a
missing report (FLW-0168) and when the nets listed or over the ratio differ
from the count that ``check_antennas`` returned (FLW-0170). The stage's
reader of the region check's list (``pfb_slice::region_failures``) is built
the same way. ``make antenna-report-selftest`` (part of ``checks-selftest``)
runs both on a good case and on broken ones::

    antennas_good: passes
    antennas_lower: fails as it must
    antennas_cut: fails as it must
    antennas_count: fails as it must
    antennas_missing: fails as it must
    regions_good: passes
    regions_reworded: fails as it must
    regions_no_verdict: fails as it must
    regions_short: fails as it must
    regions_not_run: fails as it must
    regions_missing: fails as it must

    [ERROR FLW-0169] line 23 of .../antennas_lower.rpt not read: '      Required ratio:  200.00 (Cumulative area) (violated)'
    [ERROR FLW-0170] .../antennas_cut.rpt lists 1 nets, 1 of them over the ratio, where check_antennas found 2

The antenna parser reads the 358-net global route report of
slice-antenna-1 t0, the 86-net one of t3 and the release slice's 5-net
router report with their counts.

Trials
------

Each trial is the recipe of ``route_diodes.done`` (``make SLICE_WORK=...
SLICE_ROUTE_CORES=4 -o .../route_eco.done .../route_diodes.done``, pinned to
4 cores) in a scratch work folder holding a copy of the release run's
``5_2_route.odb``, its extraction and ``5_1_grt.sdc``. Timing is the
repair stage's own report (``eco.tcl``'s first lines: slow corner, the
sign-off style extraction of ``eco_extract.tcl`` read back), on the input's
extraction and on the one that ``reroute_opens.sh`` wrote for the result.

t2 routed every net whose pins the stage had changed from its guides
again, with the split buffer at the region edge nearest its loads::

    [INFO FLW-0177] 132 diodes outside their regions, 0 other cells left to the check
    [INFO FLW-0181] 132 diodes removed, 28 new diodes in their regions, 15 sets of loads split off, 68 tie cells moved; 91 routed nets changed
    [INFO DRT-0199]   Number of violations = 1266.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0182] 2 nets over the antenna ratio after routing
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO FLW-0183] 0 of the router's new diodes replaced in their regions
    [INFO FLW-0184] 0 nets over the antenna ratio at the end
    [INFO FLW-0096] 1 open nets routed again
    check_tmr_regions: PASS: every cell stands in the region of the copy that it carries

The region check passes and the antennas, the router and setup and hold
are clean, but three voter nets came back from the router far longer than
they had been, and their drivers are now over the slew and capacitance
limits::

    max capacitance
    u_domain_b/u_queue/g_entry[2].stored_q[29]$_SDFF_PN0_/Q    0.30    0.52   -0.22 (VIOLATED)
    u_domain_b/u_queue/g_entry[0].stored_q[32]$_SDFF_PN0_/Q    0.30    0.47   -0.17 (VIOLATED)
    u_domain_a/u_queue/g_entry[0].stored_q[3]$_SDFF_PN0_/Q     0.30    0.37   -0.07 (VIOLATED)

``state_b[133]`` went from 0.235 to 0.523 pF although its loads in region a
had moved behind a split buffer, ``net3792`` from 0.247 to 0.473 pF for one
diode moved out of a channel, and ``net3732`` from 0.260 to 0.371 pF. This
is the hazard that ``eco.tcl`` notes for its own repair: a long voter net
routed again once the fabric is full finds its old tracks taken.

t3 keeps the wires of every net that only lost one diode and gained
another, and lets the router connect the new diode, as it does after its
own ``repair_antennas``. Only the split nets and the tie nets lose their
wires, and each split buffer stands beside the net's driver, so that the
long branch to the far region hangs on the ``buf_4`` and not on the copy's
flop.

In t3 the region check passes again, the router ends at 0 violations
and only one of the three nets stays over a limit, but the router's passes
after the antenna round left one voter net that the stage had not touched
over the ratio, at a gate in its own copy's region::

    [INFO FLW-0181] 132 diodes removed, 28 new diodes in their regions, 15 sets of loads split off, 68 tie cells moved; 79 routed nets cleared
    [INFO FLW-0182] 2 nets over the antenna ratio after routing
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO FLW-0184] 1 nets over the antenna ratio at the end
    Net: state_a\[109\]
      Pin:   u_domain_a/u_queue/u_vote_entry/_0941_/B1 (sg13g2_o21ai_1)
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    u_domain_a/u_queue/g_entry[0].stored_q[3]$_SDFF_PN0_/Q     0.30    0.38   -0.08 (VIOLATED)

t4 gave the antenna round a second pass, as the round at global route
has. The second ``repair_antennas`` of the session crashed::

    [INFO FLW-0183] round 1: 0 of the router's new diodes replaced in their regions, 1 nets over the antenna ratio
    [INFO GRT-0012] Found 1 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

The stage keeps t3's single round. It is committed as t3 ran, with one
addition: with no diode in the list it writes the database and routes
nothing.

Results
-------

==================  ===========  ========  ======  =========================  =============  ==========
Database            Diodes out   Antenna   Router  Setup / TNS / hold (ns)    Slew / cap     Recipe
                    of region    nets      DRC                                pins over      time
==================  ===========  ========  ======  =========================  =============  ==========
release 5_2_route   132          0         0       +0.053 / 0.000 / +0.228    0 / 0          --
t1 (stopped)        --           2 (1)     0       --                         --             16 min 31 s
t2                  0            0         0       +0.060 / 0.000 / +0.224    20 / 3         44 min 00 s
t3                  0            1         0       +0.060 / 0.000 / +0.227    2 / 1          32 min 58 s
t4 (crashed)        --           1 (2)     0       --                         --             19 min 30 s
==================  ===========  ========  ======  =========================  =============  ==========

"Diodes out of region" is ``check_tmr_regions`` on the result (on the
release database: 128 outside their copy's region, 92 of them outside every
region, and 4 in a channel). Antenna nets are ``check_antennas`` at the end
of the stage; (1) is after the first route, where t1 stopped, and (2)
after the first antenna round, where t4 crashed. t1 stopped because OpenROAD
reads a script as it runs it, and the script was edited under the running
session, so the rest of it no longer parsed (STA-0341). The router's
DRC is the count in its reports of the stage and of the open-net reroute
(``5_2_route_diodes_drc.rpt``, ``5_2_route_reroute_drc.rpt``). Setup and
hold are at the slow corner on the extraction described above; the first
row is the same figure as the second repair round's own first line on
that database (``before: setup 0.053 ns, TNS 0.000 ns`` and ``worst slack
min 0.228``). The recipe time covers both region checks, the stage, both
extractions and the open-net reroute, on 4 threads; the release run gave
the repair rounds 8.

In t2 and t3 the router, run on the changed slice, took the ``clk`` net
off its pin, as it had done on the unchanged slice of run 17; the open-net
check found it and routed it again (FLW-0096, about 10 minutes of each
recipe). The split buffers are on voter paths, and every path through them
keeps at least 0.86 ns of setup and 1.32 ns of hold slack in t2 (1.01 and
1.36 ns in t3, with the buffers beside the drivers). The 68 tie
cells of SRAM pins above the fences moved to the nearest point of their
own column, and 374 of the 666 tie cells stay over 300 um from their pins
(442 on the release slice). 23 of the new diodes are on tied SRAM pins whose pins lie
inside a column's bounding box but beside the SRAM, where the legaliser
found sites 32 to 211 um away; ``check_antennas`` counts them, since the
router joins them below the violating layer.

What is not checked
-------------------

* The stage was trialled on the release database only, which comes from a
  flow without the tie cells at their pins and without the antenna repair
  at global route. On the present flow far fewer diodes should fail there;
  that was not run.
* The stage leaves the slice over its limits on one net, which sign-off
  would fail: ``net3732`` (copy a, split off towards region b) came back
  from the router at 0.38 pF on a ``sdfrbpq_1`` against 0.30 pF, and two of
  its gates in region c read 2.51 ns of slew against 2.51 ns. Splitting
  every far region's loads of a split net behind buffers beside its driver
  would leave the flop a short net; it was not tried.
* One voter net, ``state_a[109]``, ends over the antenna ratio at a gate
  of its own copy's region, after the router's passes that followed the
  stage's one antenna round. A second round in the same session crashed
  (t4); a second round in a session of its own was not tried.
* The stage sits after the second repair round, so that no later antenna
  round can place a diode unjudged, but then no repair round sees the
  slew, capacitance and timing that its rerouted nets bring. Running it
  between the two rounds, with the second round's antenna diodes judged by
  a second pass of the stage, would let the second round size the
  overloaded drivers; that order was not tried.
* The wires of a net that only swapped a diode are kept, so the stub to
  the removed diode stays on the net. The router's report shows no
  violation, and ``check_antennas`` counts the stub, but sign-off's DRC,
  LVS and antenna checks were not run on any trial database, nor the
  filler step, the final report or the GDS.
* Hold was read at the slow corner only, as the repair stage reads it; the
  fast corner was not timed.
* The branch with no diode to replace (the stage writes the database and
  routes nothing) was not run.
* A diode that the router's later rounds put beside a gate in another
  domain's region is moved into an allowed region, possibly far from that
  gate, and not split off as in the first pass; no trial had such a
  diode, and ``check_antennas`` at the end of the stage would show a gate
  that it leaves unprotected.
* The stage reads the copy and the domains served from the check's own
  list, and traces the sinks of a net itself only for a diode in a
  channel (``pfb_slice::net_sinks``, which follows the check's rule but is
  a second implementation of it). The region check on the result is the
  judge, and the recipe fails if it still lists a diode.
