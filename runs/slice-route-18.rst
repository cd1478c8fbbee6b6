slice run 18: the first slice of the domain-region flow
========================================================

Run 18 is ``make slice-final`` of commit 506d61e in a clone of its own
with an empty build folder, started on 2026-12-27 at 07:22 UTC. It is the
first slice built with the changes made for the TMR region check and the
top's EM row, which until then had only run as trials on copies of the
release slice:

* the 666 tie cells of the SRAM pins are placed at their pins, inside their
  column (slice-antenna-1);
* the antenna repair runs at global route with the fences held, and the
  gates of a net in another domain's region are split off behind a buffer
  in the region of the net's copy (slice-antenna-1);
* the diode stage after the repair rounds (slice-antenna-2);
* TopMetal1 straps 6 um wide instead of 4 um, so that a strap carries 45
  mA. The first VDD strap centre moves from 20.16 to 21.12 um.

Run 18 was not signed off. It stopped twice in its diode stage, once on the
stage's own list parser and once in the router's antenna repair (below).

Global route
------------

The setup repair at global route reached +0.101 ns in its session. The
legaliser then pulled 18 of its cells into their regions, the farthest by
171.8 um, and the slack after it read -0.921 ns (the release slice: 24
cells, 366.2 um, -0.283 ns). The sizing pass brought this to -0.308 ns.
The antenna repair found 91 nets over the ratio, split off 2 sets of gates
standing in a foreign region, and inserted 68 diodes, all legalised in
their regions, with no net over the ratio after it::

    [INFO FLW-0165] 91 nets over the antenna ratio at global route
    [INFO FLW-0166] round 1: 2 sets of gates in a foreign region split off behind a buffer
    [INFO GRT-0015] Inserted 68 diodes.
    [INFO FLW-0167] round 1: 68 diodes legalised in their regions, 0 nets over the antenna ratio
    worst slack max -0.423
    tns max -2.682

The stage ends at -0.423 ns, TNS -2.682 ns, hold +0.057 ns, with no
overflow. The release slice ended its global route at -0.184 ns. The worst
paths are in the FFT's product adders, as in the release slice, with
``nand2_1`` stages at 0.3 ns slew that the repair rounds after routing
size up.

Detailed route and repair rounds
--------------------------------

Detailed routing took 1 h 34 min on 8 threads (the release slice: 2 h 15
min in the first release run) and ended with no violation. The repair
rounds printed::

    [INFO FLW-0120] before: setup -0.302 ns, TNS -3.529 ns, 0 slew, 4 capacitance pins over
    [INFO FLW-0120] repaired, before routing: setup 0.053 ns, TNS 0.000 ns, 0 slew, 0 capacitance pins over
    [INFO FLW-0120] before: setup -0.342 ns, TNS -1.228 ns, 0 slew, 0 capacitance pins over
    [INFO FLW-0120] repaired, before routing: setup 0.013 ns, TNS 0.000 ns, 0 slew, 0 capacitance pins over

The second round's result was not timed after its route, because the run
stopped in the next stage.

TMR regions before the diode stage
----------------------------------

The region check on the database after the repair rounds lists 33
failures, against 132 on the release slice at the same point::

    check_tmr_regions: 55625 cells checked (in region a 18689, in region b 18366, in region c 18565, outside the regions 5); ...; failures: outside own region 33

28 of them are antenna diodes of the router's own rounds. The other 5 are
cells of domain ``c``'s FFT (``_6240_``, ``_6253_``, ``_6266_``, ``_6334_``
and ``fanout16891``) that stand outside every region. The repair rounds
legalise their new and resized cells with the fences released, so a grown
cell can land outside its region. No diode of the antenna repair at global
route is among the failures.

Diode stage
-----------

The stage first stopped on its first line of the check's list::

    [ERROR FLW-0172] line 4 of the region check .../tmr_regions_route.txt not read: 'region a (domain_a): 4.80 3.78 505.44 926.10 um'

The region check had changed its region lines (each now names its fence)
when the top's regions became a union of fences, and the stage's parser,
written against the earlier lines, refused the new one as it must. Commit
1d93a11 reads the new lines and adds a case to ``make
antenna-report-selftest`` that parses the check's own output on the
moved-buffer case of the TMR self-test, so that a change of the check's
wording now fails there. The stage was then run again from the same
database, with ``make -o`` on the repair rounds' mark so that the stages
before it were kept (the parser fix changes the global-route stage's
inputs, although no global-route step calls the parser).

The second attempt removed the 28 diodes, split 12 sets of loads and
routed. One net was over the antenna ratio after the route, and OpenROAD
then crashed in the router's antenna repair::

    [INFO FLW-0181] 28 diodes removed, 0 new diodes in their regions, 12 sets of loads split off, 0 tie cells moved; 9 routed nets cleared
    [INFO FLW-0182] 1 nets over the antenna ratio after routing
    [INFO GRT-0012] Found 1 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

This is the crash of trial t4 in slice-antenna-2, there on a second call
in one session, here on the first call in a session that had removed
instances. Running the antenna round in a session of its own
(slice-antenna-3) does not avoid it, since the crash comes in the first
session. The stage now protects the remaining gates itself without the
router's antenna repair. On a copy of this database it cleared the 28
diodes with no net over the ratio, but its one diode on ``clk`` led the
router to route the clock trunk again, and setup fell from -0.018 to
-0.186 ns (runs/slice-antenna-4.rst, trial t7).

Results
-------

=============================  ==================  ====================
Item                           Release slice       Run 18
=============================  ==================  ====================
Global route WNS / TNS (ns)    -0.184 / --         -0.423 / -2.682
Detailed route                 2 h 15 min, 0       1 h 34 min, 0
Round 1 before / after (ns)    -0.452 / +0.053     -0.302 / +0.053
Round 2 before / after (ns)    nothing to do       -0.342 / +0.013
Region check after the rounds  132 (128 diodes)    33 (28 diodes)
Diode stage                    --                  stopped (FLW-0172),
                                                   then crashed (GRT)
=============================  ==================  ====================

Not run or not checked: the fillers, the final database and its GDS,
sign-off, the slice's views and its EM and IR on the 6 um straps; the
second repair round's routed result was not timed.
