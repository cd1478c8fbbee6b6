top runs 9: fitted parasitics, one clock tree per domain, a hold stage, a new grid
==================================================================================

Run 9 rebuilt the top from the RTL of commit d52e452 (counter events
registered at their source, counter reset ahead of the increment) on the new
outline of 3,004.32 x 2,638.44 um, with the flow of the commits up to the
run's own in ``runs/runs.csv``. Its slice views came from the slice's global
route of run 8 (``slice-groute-8``), because the top had to start before the
slice was routed. The run was in detailed routing when this record was
written, so its figures are from the flow's own stages.

==========================  ==========  ==========  ==========  ====================
Stage                       WNS (ns)    TNS (ns)    Hold (ns)   Overflow, violations
==========================  ==========  ==========  ==========  ====================
Placement (top-place-9)     -0.002
Tree (top-cts-9)            -0.971      -40.7
Global route, repair        -1.195      -21.3                   22
Hold stage, fast alone                              +0.051
Detailed route, 6th pass                                        152 violations
top-final-8, sign-off       -2.060      -274.6      -0.099
==========================  ==========  ==========  ==========  ====================

The global-route figures are on the fitted parasitics at slow; those of
top-final-8 are sign-off's. The tree step reads placement parasitics; its
worst endpoint is ``u_domain_a/u_registers/response_data_q[14]``, the AXI
read data, and its TNS is the repair's end-point sum.

Where the 1.8 ns of top-final-8 came from
-----------------------------------------

Before naming a cause, the worst path of top-final-8 (``frame_cycle_q[5]`` to
``counter_q[16][9]``) was read net by net on its global-route database and
on its routed database. Drivers, sizes and positions were the same in both.
The arrival grew from 8.883 to 12.088 ns on four nets, for example::

    net                         global-route estimate   sign-off
    u_domain_b/extra[3]         0.076 pF                0.202 pF   (nor2_1, 886 um of Metal5)
    frame_cycle[5]              0.029 pF                0.084 pF

Fitted over 12,602 routed nets against sign-off's slow extraction, Metal5
carries 0.213 fF/um there against the platform's 0.086, about 2.2 times;
the other layers are within about 10%. Sign-off's 1.12 times capacitance
was worth 0.74 ns of the rest. The flow now estimates with the fitted values
at every stage of both levels (``flow/common/parasitics.tcl``). On the
global routes of top-final-8 the design read -1.625 ns with them where the
platform's values read -0.431, and repair with 20% slew and capacitance and
0.1 ns setup margins took it to -0.781 ns, with 45 slew and no capacitance
pins over (own session, not signed off).

Repeaters that legalisation put far from their nets were counted too: 141
of them lie over 100 um off, and one more ``repair_design`` after the last
legalisation does not bring them back (``flow/pfb_top/groute.tcl``).

Clock trees
-----------

The top's registers now have one ``sg13g2_buf_16`` root and tree per domain
below the trunk to the slices, as the slice does. A halo covers the strip
between each store SRAM and its band's edge, where on top-final-8 the AXI
clock of domain ``a`` had one leaf below SRAM ``a`` and its registers above
it (959 ps of clock slew at sign-off). The tree step reports the worst clock
slew of each clock with its leaf and any sink across a macro from its
driver::

    FLW-0029 clock axi_clk_a: worst clock-pin slew 0.062 ns ... leaf clknet_4_11__leaf_u_domain_a/axi_clk
    FLW-0029 clock core_clk: worst clock-pin slew 0.218 ns ... leaf clknet_4_9__leaf_clock_root_c_out_regs
    FLW-0032 327 clock leaf nets, 0 sinks across a macro from their driver

The figures are at slow on placement parasitics (run 9's tree step);
sign-off judges 150 ps at typ.

Hold
----

An ECO on the routed top-final-8 database stopped in the router on wires it
had not touched (``DRT-1010``, non-orthogonal wire) and, with those wires
routed again, ended its first pass with over 500,000 violations. Hold is
now repaired before detailed routing instead, in a session with the fast
corner alone (``flow/pfb_top/hold.tcl``), since with both corners loaded
the AXI clocks carry the slow latency up to their gates and repair chases
misses that sign-off does not see. On the global routes of run 9 it found the worst hold
slack at -0.080 ns (TNS -1.855) and left +0.051 ns.

Power grid
----------

The three north VDD taps of top-final-8 were 3 um pin stubs that held no
node of the IR solve, so the two south VDD taps carried the whole rail
(104.8 and 98.4 mA), which is most of the 1.27% drop. The taps are now
20 um of TopMetal2 over their bar with 90 TopVia2 cuts, and TopMetal2 is
laid over the collector bars. On top-final-8's database and currents our own
solve went from 1.27% to 0.46% on VDD and from 0.51% to 0.63% on VSS
(estimates, not sign-off). Sign-off has not read the new grid yet.

What failed
-----------

A trial of the new floorplan on placed slice views stopped twice: the east
slice column, 19 pitches of 78 um from the west one, was half a site off
the 0.48 um grid (``FLW-0012``), and after the global route's antenna repair
the global routes were lost (``EST-0005``). The east column now stands one
half site short, and antennas are repaired in detailed routing only.

The incremental global routes after repair, which keep their overflow for
the detailed router, dropped the non-default rule of five clock nets to make
room (``GRT-0273`` on ``clock_root_a_out``, ``clock_root_b_out``,
``clknet_0_clock_root_c_out``, ``clknet_0_clock_root_c_out_regs`` and the
trunk net ``clock_trunk_2_out``), so the trunk check is expected to fail on
this run. The second ``repair_design`` after the last legalisation took the
global-route slack from -0.829 to -1.195 ns.

Detailed route and final database
---------------------------------

The first detailed route of run 9 was stopped at 152 violations after six
passes. Restarted from the same global-route database, it held about 150
violations from its 6th pass to its 15th (``top-route-9b``, stopped), and
with the router ending after 30 passes (commit 2a023c1) it ended at 27
(``top-route-9r``): 18 shorts, 8 metal spacings and one cut spacing, all
within 60 um of x 1,230, y 1,290 um on Metal4 and Metal5, where the voters
of domain ``b``'s register map take copies of ``a`` and ``c`` beside a
power strap::

    violation type: Short
      srcs: net:state_b\[324\] net:VDD
      bbox = (1238.7750, 1282.1150) - (1238.9850, 1282.4050) on Layer Metal4

The final database of this route holds run 9's top with the slice views of
slice-groute-8; its GDS takes the slice of slice run 9, whose pins and
outline are the same (compared pin by pin on both global-route databases).
On it, check_domains and check_trunk pass (the trunk nets keep their rule:
the global router's GRT-0273 drops it in its own routes only, and the
database still holds it), the flat TMR netlist check passes, and the TMR
region check fails 1,569 cells (590 in a channel, 962 outside their own
region, 17 outside the region they serve), as the top releases its fences
before legalisation (runs/top-route-10.rst).

Sign-off of the routed top
--------------------------

No slice of the current RTL is routed, so the top of run 9 was judged by
``signoff run --only`` with the slice's views estimated from the global
route of slice run 8 (pins and outline as in every run on this floorplan),
and power and IR in an own run of sign-off's checks that adds 50.9 mW a
slice (slice-final-6's power) through ``power.macro_mw``. DRC and LVS were
not run: the slice has no routed GDS, and the 27 router violations fail
them anyway.

==========================================  =================  ===================
Item                                        top-final-8        top-final-9r
==========================================  =================  ===================
Setup WNS / TNS, func, slow (ns)            -2.060 / -274.6    -2.153 / -14.06
Setup endpoints missing                     551 of 5,288       43 of 5,379
Hold WNS, func and shift, fast (ns)         -0.099             +0.025
axi_phase output setup (ns)                 max delay only     -0.193
Slew / capacitance pins over, slow          663 / 146          113 / 15
Clock slew at typ, worst pin                959 ps             199 ps
Port skew, axi_clk_a                        0.554 ns           passes
Power (mW)                                  243.9, average     248.7, peak window
IR drop VDD / VSS                           1.27% / 0.51%      0.757% / 0.650%
EM at 1.25 times, worst margin              fails (taps)       6.5% (slice VSS pin)
==========================================  =================  ===================

The power, IR and EM figures of top-final-9r are estimates, because the
slices count at an older slice's average power. The worst setup path is now
the upset flag of domain ``c``, the OR of every upset detector of the
register map (``command_data_q[2]`` to ``upset_flag_q``), and the worst
slew is an antenna diode on a reset net of domain ``a`` that the router's
antenna repair added after the flow's last repair (4.35 ns against 2.51).
The taps carry 88.7 mA (VDD, north) and 118.0 mA (VSS, north) at the most
against 160, and every one of the 50,141 straps, rails, via arrays and
feeds is within half its DC limit.

.. image:: ../doc/images/pfb_top_run9.png
   :alt: pfb_top of run 9, Metal2 to TopMetal2

The routed top of run 9, Metal2 to TopMetal2, drawn by
``flow/common/gds_picture.py`` from a GDS whose slices are the placed slice
of slice-groute-8 with its grid and no signal routes (no routed slice of
this RTL exists): the spine's routing between the slices, the TopMetal2
straps over the slices, the collector bars and the ten taps on the north
and south edges.
