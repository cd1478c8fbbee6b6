top runs 15 to 17: the top on views of the routed slice
=======================================================

Run 15 is the first top of the present RTL built on slice views written
from a routed slice (slice-final-13: extracted parasitics and its own
clock tree), one corner a session, from an SDC without the clock's driving
cell. Every earlier top of this RTL read views estimated from the slice's
global route. It is the first top of this RTL with a whole sign-off run,
and the first with the slices at their measured power (65.6 mW each at the
peak window).

Run 15
------

The first attempt stopped in the global route's hook: OpenROAD crashed
(signal 11 in ``GlobalRouter::removeNet`` under ``remove_buffers``) while
removing the repeaters that stood far off their nets. Since the one routed
top built with that removal had also read worse at sign-off than the one
without (top-final-14 against top-final-13: -0.548 against -0.299 ns), the
hook went back to run 13's single repair after the last legalisation
(commit 4b16262), and the run restarted from global route.

* Synthesis 31,143 cells. Global route: -0.825 ns after the flow's repair,
  -0.569 ns (TNS -8.08 ns) after the hook; hold repaired in the fast-corner
  session from -0.026 to +0.050 ns.
* Detailed route (6 threads, 36 minutes): 10,765 violations at the first
  pass, 83 at the fourth, none at the end, after antenna rounds.
* Repair on the routed database (``eco.sh``): extraction -0.687 ns, TNS
  -8.18 ns; ``repair_design`` found 5 nets over the fanout limit and 35
  over capacitance and put 24 buffers on 51 nets; 456 routed nets changed
  and were routed to no violation. The open-net check then chased the
  clock trunk: clock_trunk_1, clock_trunk_middle and clock_branch_west
  open in its first round, clock_trunk_2 in its second, the middle and west
  nets again in its third, and the stage failed. Each round now routes
  again every net found open in any round so far (commit a58d1df); rerun,
  the third round found none.

Sign-off, whole run with ``--record`` (top-final-15): SIGNOFF FAIL.

======================================  =======================================
Check                                   Result
======================================  =======================================
setup func slow                         -1.175 ns, 250 of 5,457 endpoints,
                                        TNS -132.8 ns
setup func typ / fast, shift            +1.711 / +2.484; shift +1.955 ns
hold fast, func / shift                 +0.019 / +0.041 ns
electrical (slow)                       168 slew / 4 capacitance pins
routing                                 6 shorts on Metal4
antenna                                 8 nets
DRC (main rules)                        143: M1.b 69, NW.b 42, NBL.d 23, NBL.b 1
LVS                                     pass (slices and SRAMs as black boxes)
IR drop at the peak window              VDD 0.613%, VSS 0.770% (limit 1.0%)
power at the peak window                306.1 mW (slices 264.6 mW)
clocks                                  pass, clock slew 88 ps at typ
levels                                  open: the slice's run is OPEN
======================================  =======================================

Each miss read at its cause:

* Setup: the worst path (``u_domain_a/u_reset/core_request_q`` into the
  register map's counters) runs through ``fanout5406``, a ``buf_1`` that
  the repair on the routed database put on a net over the fanout limit and
  the legaliser took away from its loads; it drove 250 fF at a 1.58 ns
  slew. OpenROAD counts an antenna diode as a load, sign-off does not: the
  five fanout misses were diodes (``wire4182`` with 18 loads, 10 of them
  diodes). The repair's own extraction had read -0.687 ns before it.
* Antenna: the 8 nets are the inputs of the repair's new repeaters
  (``wire5423`` to ``wire5429``) on long nets; the stage had no antenna
  round after its routing.
* Routing: ``clock_branch_east_out`` overlaps the slice's obstruction at
  the edge of ``u_slice_ne`` and ``u_slice_se``, beside their ``clk``
  pins. The trunk rule doubles the width to 0.40 um on Metal4; the pin is
  0.28 um wide. The router counted no violation there.
* Electrical: 135 of the 168 slew pins are antenna diodes on the scan
  enable trees and reset nets (``u_domain_a/scan_enable_tree_2_1/A`` at
  6.8 ns). The functional constraints hold ``scan_en`` and ``test_mode``
  at 0, so the flow's repairs see no transition on those trees; sign-off
  checks their slew all the same.
* DRC: every marker stands at the side of a store SRAM, where cells abut
  it. The floorplan gives each store SRAM a halo over the strip above it
  and none on its other sides; ``cut_rows`` takes an instance's halo in
  place of its own 4 um, so the rows ran up to the SRAMs' sides. Top-final-8,
  whose DRC passed, had no such halo.

EM at the peak window, own check (``check_em`` with the currents of this
run's IR check, 1.25 times): 1 failure in 51,768 items. The slices' VSS
straps on TopMetal1 are 4 um wide, and the one of ``u_slice_nw`` at x 875 um
carries 32.19 mA against 30 mA (sign-off's current; the own model gives
1.55 mA, since sign-off feeds the slice's grid through it). Every tap
passes; the north VSS tap at x 867 um has 10.1% margin (143.8 of 160 mA).
IR budget of both levels at 1.25 times: VDD 0.864%, VSS 1.153% against 2%.

Repair stage changes, on the same routed database (top-final-15d)
-------------------------------------------------------------------

The repair stage was changed at each cause above that lies in it (commit
with this record): antenna diodes leave their nets for ``repair_design``
and return after it, so that no buffer goes in for a diode; the nets that
end on a slice's ``clk`` pin take the default rule and are routed again;
an antenna round follows the stage's routing. Rerun on the routed
database of run 15 (``signoff run --only
parasitics,electrical,slack,routing,antenna``):

=============================  ==================  ==================
Item                           top-final-15        top-final-15d
=============================  ==================  ==================
Setup func slow                -1.175 ns, 250      -0.308 ns, 9
Setup TNS                      -132.8 ns           -0.82 ns
Hold fast                      +0.019 ns           +0.014 ns
Slew / capacitance pins        168 / 4             169 / 3
Routing                        6 shorts            pass
Antenna                        8 nets              pass
=============================  ==================  ==================

Its repair put 15 buffers on 46 nets (no fanout repair) and changed 419
nets; the open-net check found 3 nets in its first round and none in its
second. The worst path is now a slice output into domain ``b``'s upset
flag (``u_slice_sw`` ``chan_a_data[12]``), the path of top-final-13. The
slew misses are unchanged: the scan enable trees were still held constant.

Run 16: views of slice-final-14 and a 4 um halo on every side (stopped)
-----------------------------------------------------------------------

Run 16 read views of slice-final-14 and gave the store SRAMs a 4 um halo on
their three other sides. Its global route read -0.388 ns before the hook
and -2.000 ns (TNS -809 ns) after it: a voted state net of the register
map (``state_c[405]``, pins within 60 x 350 um) drove 545 fF on its global
route, against 125 fF in run 15. The router then held 643 violations at
its tenth pass (run 15: none by its 17th), all within 200 um of store
SRAM ``b``, shorts on Metal5 and TopMetal1 against VDD and VSS. The halo
was the one change of the floorplan; how it acted on the grid over the
SRAM (whose macro grid is built with a halo of its own) was not traced.
The run was stopped, and run 17 takes the other route: the halos are
lifted while the rows are cut and the grid is built, and put back after.

Run 17
------

Run 17 read the views of slice-final-14 and the grid script that lifts the
store SRAMs' halos while the rows are cut and the grid is built (commit
90440bb), with the repair stage of commit b560113. Its placement keeps
4.16 um between every store SRAM and the nearest cell (run 15: 0.00 um at
SRAMs a and b, where the DRC markers stood), and the shadow halos were put
back after the grid. Its global route stopped in the stage's hook: the
flow's repair read -0.453 ns; the hook's ``repair_design`` then took about
12 minutes (its log stops at net 2,000 of 36,043, where the flow's own
round before it took 85 seconds), and the incremental route after the
following legalisation failed on congestion (GRT-0232, with the router's
hint to lower the layer adjustment from 20% to 12%). No database past
placement, no sign-off figure. A second attempt gave the hook's
incremental routes the flow's congestion allowance (uncommitted): the
hook's ``repair_design`` again took about 12 minutes and the route after it
stopped with the same error, so the allowance is not the cause. Why that
repair runs so long on this placement, where run 15's took 137 seconds, was
not traced in this landing.

Flat timing of the repaired top with its slice
----------------------------------------------

``make flat-timing`` on top-final-15d with slice-final-13 (the slice whose
views run 15 read), each level's netlist written from its final database,
on the flow's SPEF of each level (not sign-off's extraction):

=====  ======  ======================================  =====================
Mode   Corner  Setup                                   Hold
=====  ======  ======================================  =====================
func   slow    -0.144 ns, 2 endpoints, TNS -0.27 ns    +0.313 ns
func   fast    +2.216 ns                               +0.035 ns
shift  slow    +2.257 ns                               +0.313 ns
shift  fast    +3.836 ns                               +0.035 ns
=====  ======  ======================================  =====================

The two failing endpoints are domain ``b``'s upset flag, fed by a slice
queue output (``u_slice_sw/u_domain_a/u_queue/g_entry[0].stored_q[16]``),
the path that sign-off of the top reads through the slice's Liberty view
(-0.308 ns). Top-final-8 with slice-final-6 read -1.416 ns and hold
-0.146 ns.

Netlist runs
------------

On the netlists of top-final-15d and slice-final-13: the four-state reset
run passes (816 of 13,848 flops unknown at the release, none at the end;
top-final-8's netlist had failed it), and upset injection passes its 14
cases, the output stream, ``axi_phase`` and the register copies equal to
the run without upsets.

What is left for the top
------------------------

* A top run on the views of slice-final-14 that passes global route with
  the lifted halos, then a whole sign-off run on it.
* Setup: the slice outputs into the merge's voter and the upset flag
  (-0.308 ns at sign-off on top-final-15d, -0.144 ns flat).
* Slew on the scan enable trees and reset nets: the design repair with the
  scan controls free is in the stage but not yet run.
* EM: the slices' TopMetal1 VSS straps (32.19 of 30 mA).
* The TMR region check at the top, not run on these databases.

