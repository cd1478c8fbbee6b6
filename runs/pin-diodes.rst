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
levels before routing (Checks document, section Flow). The slice was
global-routed with them and its detailed route held 76 violations after
15 passes when the session ended; the top was routed with them on a
placed slice's views, as a trial, to 0 violations before its antenna
round. No level with the diodes has been routed to GDS, so the GDS check
and sign-off have not run on one.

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

* The slice's detailed route to its end, repairs, GDS, sign-off and GDS
  antenna check with the diodes; then the top's layout on that slice's
  views, its sign-off and GDS antenna check, and the EM ``tool:`` row
  tried again on that top.
* A cap on the slice router's passes: the route-fix stage after the
  router routes the clock-gate roots of that corner again, but how long
  the release run's router spent there is not known, so the cap was not
  changed.
* The region check on the diodes: those of SRAM pins over another column
  stand in their own domain's region, so they are far from their pin, and
  whether their joining wire is low enough to protect the gate is what the
  GDS check will show.
