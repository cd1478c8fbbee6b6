Antenna diodes at hardened-block pins
=====================================

The SRAMs' LEFs and the slice's abstract hold none of the blocks' gates or
inner wire, so OpenROAD's ``check_antennas``, the router's antenna repair
and sign-off judge a net that crosses a block's edge on the outside wire
alone. Measured on the GDS with the blocks' insides, by a stricter copy of
the kit's antenna deck (a diode or driver counts on a layer only where the
metal up to that layer joins it), the layout of ``make signoff`` of commit
3ec82ea, whose flow and inputs are those of runs slice-mend-2 and
top-mend-2 (runs/reset-mend.rst), has nets over the limit of 200 at both
levels:

* slice: 4 nets, all at SRAM inputs on Metal4: ``A_ADDR[7]`` of SRAM ``c``
  at 269; ``B_ADDR[5]``, ``A_BIST_ADDR[7]`` and ``A_BIST_ADDR[0]`` of SRAM
  ``a`` at 256, 256 and 238;
* top: 89 nets, at slice inputs, the worst ``u_slice_ne/smp_c_data[17]``
  at 2,148 on Metal5, then ``smp_c_data[2]`` 2,081, ``smp_c_data[0]``
  1,784, ``u_slice_se/coef_b_data[9]`` 825 on Metal4.

Those figures come from that measurement, not from a run of this project's
check (``make check-antenna-gds``, written since); that layout's GDS was
not kept.

Status: **open**. The flow of commit 0d55247 on puts the diodes in at both
levels before routing (Checks document, section Flow). Run slice-diode-2
(commit 51a23c5) routed, repaired and wrote the slice's GDS with them; its
GDS check fails on 2 gates inside SRAM ``c`` at 256 on Metal3 (the
layout of 3ec82ea: 4 nets, worst 269), and its sign-off fails electrical
on transitions at two of SRAM ``c``'s inputs at the typical and fast
corners. The top has been routed with
them only as a trial on a placed slice's views; the top's layout on
slice-diode-2's views has not been made, so neither the top's GDS check
nor its sign-off has run with the diodes.

Diodes before routing
---------------------

``flow/common/diodes.tcl`` puts an ``sg13g2_antennanp`` beside every signal
or clock input pin of each block and beside every standard-cell input that
a block's output drives, joins it to the region of the cell it protects
(or of the net's driver), legalises and joins it in the stage's last
incremental route. The slice calls it at the end of its global-route sizing
hook, the top in its global-route repair hook.

Slice run slice-diode-1
-----------------------

``make signoff`` on a fresh clone with ``build/`` a link to an empty
folder. Synthesis to the clock tree ran as ``make slice-cts`` of commit
3ec82ea (14:31 to 14:52 UTC on 2026-12-29); the clone then moved to commit
31f1415, whose earlier stages' inputs are the same, so only the global
route and what follows ran again (the stamps count content).

Global route (15:10 to 15:30): overflow 0. The sizing hook read -0.283 ns
(TNS -0.440 ns) on the global routes; after its sizing round and the
diodes, -0.184 ns (TNS -0.228 ns), hold +0.054 ns, the release slice's
figures at this stage (runs/release-1.0.rst). 1,116 diodes: 924 at SRAM
inputs (308 a SRAM) and 192 beside the cells that the SRAMs' outputs drive.
887 stand more than 20 um from their pin, the farthest 248.4 um
(``u_domain_b/u_sram/u_macro/A_BM[31]``). Read on a trial of the same call
on the clock-tree database: the SRAMs' 10 um keep-out rings put every diode
at least 10 um out, and the pins on SRAM ``b``'s ends lie over columns
``a`` and ``c`` (x 374.9 to 505.4 um and 930.7 to 1,077.7 um) and the top
fifth of SRAM ``a``'s and ``c``'s pins beside the unfenced strips above
the fences (y above 926.1 um), so the diodes of those pins stand at the
nearest edge of their own domain's region, 100 to 248 um off.

Detailed route (8 threads, from 15:30): 36,954 violations after the first
pass, 1,421 after the fourth, 100 after the twelfth (17:19). From the
thirteenth pass the router switched to guide-tile passes, which ran on one
thread at about 35 minutes each: 85 violations after the thirteenth, 80
after the fourteenth and 76 after the fifteenth (19:10). The run stops
with the session in the sixteenth; at this pace the router's cap of 30
passes would take about 8 more hours. The
release slice's detailed route took 2 h 15 min in all. The router's
reports after the fifth and tenth passes place the violations: after the
fifth, 248 of 392 lie in column ``b``'s corner by the port edge (x 600 to
900 um, y below 200 um) and 92 above y 359 um, where the SRAMs and their
diodes stand; after the tenth, 115 of 117 lie in that corner (57 shorts
and 60 Metal spacing, on Metal2 and Metal4, between the queue's voter and
clock-gate nets and port nets such as ``chan_b_data[24]``), none on a
diode's net and none near an SRAM; after the fifteenth, all 76 lie there. It is the corner where run 13's router
left its last two violations, beside the root nets of the queue's clock
gates (runs/slice-route-13.rst), which the route-fix stage after the router
routes again. In the twelfth pass the router's threads finished all but
one tile within two minutes, and that tile took 32 minutes on one thread.
The release run's router reports were not kept, so how long it spent there
is not known.

Slice run slice-diode-2
-----------------------

``make signoff`` of commit 51a23c5 on slice-diode-1's clone and build
folder (from 21:10 UTC on 2026-12-29). Commit 51a23c5 gives the clock gate
roots the default rule at the start of the detailed route
(``flow/pfb_slice/route.tcl``): 48 of the 76 violations that slice-diode-1's
router held after its fifteenth pass named a gate root, 32 of them
``clknet_0_clock_gate_b_5``, and the route-fix stage after the router had
already put those nets on the default rule. Only the detailed route and
what follows ran again; synthesis to global route are slice-diode-1's
(stamps unchanged).

* Detailed route (8 threads, 21:10 to 23:06): 36,067 violations after the
  first pass, 1,284 after the fourth, 64 after the eighth, 20 after the
  twelfth and 0 after the seventeenth, 1 h 16 min. The router's antenna
  round found 110 nets over the ratio and inserted 143 diodes; the route
  after them reached 0 violations after 7 passes (34 min).
* Route fix: no violation in the router's report, 2 nets over the antenna
  ratio; the 12 gate roots routed again, 0 violations after 7 passes; one
  antenna round (3 nets, 11 diodes), 0 violations after 6 passes, no net
  over the ratio. The open-net check routed one net again.
* Repair round 1: from -0.385 ns (TNS -2.733 ns, 7 capacitance pins over)
  to +0.057 ns before routing, 51 cells added or resized, 187 routed nets
  changed; routed to 0 violations, one more diode. The release slice's
  round went from -0.452 ns to +0.053 ns (runs/release-1.0.rst).
* Repair round 2: from +0.046 ns (one capacitance pin over) to +0.060 ns
  before routing, 3 cells, 11 routed nets changed.
* Fill and GDS at 01:37 UTC.

GDS antenna check (``make check-antenna-gds-slice``, 4 threads, 01:38 to
02:04 UTC): **fail**. 26 report items, 6 gates over a limit: 2 fail, 4
stand (a metal ratio up to 220)::

    FAIL Ant.b_Metal3: 256 against 200, gate at (1362.62, 746.08)
    FAIL Ant.b_Metal3: 256 against 200, gate at (1360.81, 746.08)
    stands Ant.b_Metal4: 202 against 200, gate at (140.15, 1055.64)
    stands Ant.b_Metal4: 202 against 200, gate at (138.34, 1055.64)
    stands Ant.b_Metal4: 200 against 200, gate at (525.07, 902.41)
    stands Ant.b_Metal4: 200 against 200, gate at (525.07, 900.78)

Both failing gates lie inside SRAM ``c`` (``u_domain_c/u_sram/u_macro``,
placed R270), 53 um in from its pin edge at x 1,308.9 um, level with the
pins ``B_ADDR[3]`` (y 746.485 um) and ``B_BIST_ADDR[3]`` (746.995 um); the
two at 202 lie inside SRAM ``a``. Which pin's net each gate hangs on was
not traced through the SRAM's layout. The two at 200 are the inputs of the buffer
``u_domain_b/u_sram/wire15718``. The layout of 3ec82ea had 4 nets over,
the worst at 269 on Metal4.

Sign-off (``signoff run signoff/pfb_slice.toml`` from ``make signoff``,
from 01:37 UTC): **electrical fails**, on transitions at two inputs of
SRAM ``c``, in both modes::

    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_domain_c/u_sram/u_macro/B_BIST_DIN[7] 0.5169 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_domain_c/u_sram/u_macro/B_BIST_DIN[7] 0.4569 ns (at most 0.38), u_domain_c/u_sram/u_macro/B_BM[3] 0.4062 ns (at most 0.38)

The SRAM's transition limit is lower at the typical and fast corners than
at slow, and the repair rounds read the slow corner only (``CORNERS=slow``),
so they do not see these pins; the diodes' capacitance and their joining
wire (a diode up to 248 um off) add to those nets' load. The release slice
passed this item. Every other check that had reported when the session's
work was landed passes: design, size, structure, placement, bench,
crossings, antenna, grid, equiv, coverage, parasitics, macros, slack,
corners, mutants, exceptions, clocks, constrained, sdc, rtl, gatesim,
routing, power, ir and lvs. DRC with the kit's extra rules was still
running at 02:33 UTC (50 minutes in; 29 minutes in the release run) and
had not reported when the work was landed, so the run has no verdict.

Top trial top-diode-trial-1
---------------------------

A second clone of commit 31f1415 with the slice placed (``make
slice-place``) and the views of the placed slice with its stand-in tree,
then ``make top-groute``. The views' timing differs from a routed slice's,
so the slack is for comparison only.

========================  ==========================  =====================
Figure                    with the diodes             without (control)
========================  ==========================  =====================
diodes                    1,374: 834 at block inputs, none
                          540 beside driven cells
over 20 um from the pin   128, farthest 152.5 um      -
                          (``u_slice_nw/scan_in[2]``)
setup before the hook     -0.341 ns                   -0.341 ns
setup after the hook      -0.727 ns (TNS -1.206)      -1.162 ns (TNS -1.238)
hold stage, fast          -0.037 to +0.051 ns         -0.037 to +0.051 ns
========================  ==========================  =====================

The control is the same clone with the diode call commented out, the
global-route stage run again. The hook's setup figure moves by 0.4 ns
between the two without a diode on the worst path, as the top's global
route did between runs before (runs/release-1.0.rst); the diodes cost no
measurable slack there. Both runs end the hook's incremental route with
the router's congestion warning (GRT-0115), as the flow allows.

The same clone then ran the global-route stage again with the diode call
back in (the figures above, to the last digit) and ``make top-route``
(6 threads, from 18:38 UTC): 18,862 violations after the first pass, 135
after the fourth, 6 after the fifth, 5 after two guide-tile passes and 0
after the first stubborn-tile pass (35 minutes), about 70 minutes in all.
The router's antenna round then found 106 nets over the ratio on the
abstracts and inserted 149 diodes, and its route after them read 654
violations after its first pass and 12 after its third (19:40); the run
stops with the session there, before the repair rounds, so the trial
has no GDS. The top therefore routes with the block-pin diodes in about
the time of release 1.0's top (1 h 09 min on 6 threads, runs/reset-mend.rst).

Not done
--------

* The slice: a repair of the transitions at SRAM ``c``'s two inputs on the
  typical and fast corners, and of the two gates inside SRAM ``c`` at 256
  on Metal3 (which pins they hang on is to be traced first); then its
  sign-off and GDS check again.
* The top's layout on slice-diode-2's views (``make signoff`` goes on to
  it after the slice's sign-off), its sign-off and GDS antenna check, and
  the EM ``tool:`` row tried again on that top.
