Integration notes
=================

``pfb_top`` is placed in the payload processor as one hard block of
3,004.32 by 2,812.32 um. It holds the four hardened slices, the three
coefficient store SRAMs and the top's own logic, and needs from the chip a
133 MHz clock, two resets, the four sample feeds, the output stream, the AXI
port and ten supply taps from the core ring. The block's behaviour is in the
specification and the interface document. These notes cover what the chip
needs around the block. Figures name the run that made them. The
hand-off described here is that of release 1.0, the second release run
of ``make signoff`` on a clean clone of commit 0e11041: its slice
(slice-release-1.0b, SIGNOFF PASS) and its top (top-final-release-1.0b,
SIGNOFF PASS on the run that recorded its figures). The power, IR and EM
figures are at the peak workload. Some figures below were measured on
top-final-27, the first release run's top after the last repair stage,
which differs from the release top in two buffers and the nets that its
second repair round routed again. The release top's ``check_em`` gives the
same strap and tap currents to the last digit and its IR drop is 0.635%
(VDD) and 0.634% (VSS); the clock latencies were not measured on it.

The present RTL (the reset filter change) has its own hand-off, written by
the same steps in the ``make signoff`` run of commit 1938c7f (slice-mend-2,
SIGNOFF PASS; top-mend-2, SIGNOFF PASS; runs/reset-mend.rst). Its slice
is the release slice; its top differs by the change and by the fix stage.
Of the figures below only these were read on it: the top's two failing
slice straps at 33.53 and 30.49 mA on sign-off's currents (2.04 and
1.76 mA on our model), the worst tap at 135.84 of 160 mA, and the IR
budget at 0.838% (VDD) and 1.175% (VSS) at 1.25 times the power
(306.54 mW). The rest were not measured again.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. Every
signal pin sits on the west, north or east edge. The south edge carries only
supply taps.

=====  =========  =====  ===================================================================
Edge   Layer      Pins   Ports
=====  =========  =====  ===================================================================
west   Metal3     165    ``clk``, ``rst_n``, ``sample0_*`` to ``sample3_*``, ``test_mode``,
                         ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
north  Metal2     108    ``s_axi_*``, ``axi_rst_n``, ``axi_phase``
east   Metal3     40     ``out_data``, ``out_chan``, ``out_valid``, ``out_ready``
=====  =========  =====  ===================================================================

Signals use Metal1 to TopMetal1 inside the block. TopMetal2 carries the
block's supply straps, 16 um wide, north to south over the whole block at a
pitch of 78 um for each net, so chip routing over the block on TopMetal2 must
keep clear of them. We recommend that the chip routes nothing over the block.

Supply
------

Five VDD and five VSS taps on TopMetal2 must each be joined to the chip's core
ring over the full width of the tap. The taps are 20 um wide and stand on
TopMetal2 laid over their collector bars, with 90 TopVia2 cuts each. The
south VDD and north VSS taps run 42.36 um into the block, the others 21 um.

The table gives each tap's current at 1.25 times the power of
top-final-27 over the peak window (307.0 mW; the four slices draw 273.3 mA
of the 319.8 mA a rail at 1.25 times, at the 65.6 mW each of the release
slice's sign-off run), from check_em with the currents of the top's
sign-off IR run (the hand-off's ``em.txt``). Two figures are given, because sign-off's IR run and
our own grid model share out the rail differently. The electromigration
limit of a tap is 160 mA at 1.25 times the peak current.

=====  ====  ============  ==================  ==================
Edge   Net   x (um)        Sign-off's IR (mA)  Own model (mA)
=====  ====  ============  ==================  ==================
north  VDD   282 to 302    106.0               70.1
south  VDD   906 to 926    20.2                62.9
north  VDD   1530 to 1550  94.2                71.9
south  VDD   2076 to 2096  16.3                54.4
north  VDD   2700 to 2720  83.1                60.5
south  VSS   321 to 341    18.4                69.2
north  VSS   867 to 887    136.3               62.6
south  VSS   1491 to 1511  24.0                71.3
north  VSS   2115 to 2135  123.5               55.3
south  VSS   2661 to 2681  17.7                61.4
=====  ====  ============  ==================  ==================

Every tap passes in both models; the north VSS tap at x 867 um has the
least margin (14.8%) on sign-off's currents; on our own model the least is
55.0% (the north VDD tap at x 1,530 um). In sign-off's solve the north taps
carry most of each rail, because its solver (PDNSim) leaves each TopMetal2
strap unjoined to its south collector bar, which the layout joins, and links
every pin shape of a slice's supply terminal to one node (runs/em-top-1.rst).
Our own model holds each slice as its routed grid, with its cells drawing
their current where they stand. On sign-off's currents two of the 139,025
items fail: the slices' 4 um VSS straps on TopMetal1 of ``u_slice_nw`` at
x 877 um and ``u_slice_ne`` at x 2,125 um, below the north VSS taps, carry
33.63 and 30.49 mA against their 30 mA limit (top-final-27 and the
release run; top-final-25: 33.60 and 30.49). Our own model gives the same
straps 2.05 and 1.76 mA, and PDNSim's own netlist with the strap pieces put
back 11.92 and 10.44 mA. The EM sign-off of these two straps therefore
rests on our own model (see Not signed off).

Static IR drop is shared between the levels: 0.6% in each slice and 1.0% at
the top at 1 times the power, which is 2.0% in all at 1.25 times. The budget
assumes each tap is held at the nominal 1.2 V by the core ring. At the
peak window sign-off measured 0.078% (VDD) and 0.152% (VSS) in the slice
at 65.6 mW (slice-release-1.0) and 0.634% on each rail at the top with the
slices at that power (top-final-27). Together that is 0.890% and 0.983%
at 1.25 times, within 2%, and each level is within its share
(``check_em --ir-budget``).

Clock
-----

``clk`` enters on the west edge at y 1,406.58 um, the middle of the spine,
and is the clock root of the block. The chip drives it from the clock pad
through its own tree to this pin. In test mode the clock mux
(``u_clock_mux``) selects ``scan_clk``. The trunk runs along the spine to its
middle, where it branches to the four slice clock pins. The whole trunk,
the two branches into the slices' clock pins included, is routed at double
width and double spacing (top-final-27); the slice abstract's clock pin
carries the first 0.5 um of the slice's own trunk wire, so that the wide
wire can land on it (see Hand-off views).

The latency from the ``clk`` pin to each slice's clock pin was measured in an
OpenSTA session on the final database of top-final-27, with sign-off's SPEF and
the functional constraints of each corner (``report_checks -from`` each
slice's ``clk``). The session is not kept in the repository. Figures
include the 5% derate.

================  ===============  ===============  ================
Slice             Slow, max (ns)   Fast, min (ns)   Slow slew (ns)
================  ===============  ===============  ================
``u_slice_nw``    2.262            0.877            0.571
``u_slice_ne``    1.991            0.690            0.553
``u_slice_sw``    2.249            0.867            0.565
``u_slice_se``    1.995            0.693            0.555
================  ===============  ===============  ================

The chip does not balance against these figures. The port budgets below
count from the mean arrival of ``clk`` at the block's own registers, and the
resolved constraints in the hand-off name a register clock pin as the
reference for each budget. The chip's clock tree must therefore bring
``clk`` to the block pin aligned with the chip's registers at the feeds, the
payload switch and the AXI master, less the block's mean register latency.

Port budgets
------------

Each budget is the part of the 7.518 ns core period (or the 15.036 ns AXI
period) that lies outside the block. Every input is driven by a
``sg13g2_buf_2`` in the block's constraints and every output sees 0.02 pF.

=========================  ==================  ============  =============================
Interface                  Ports               Clock         Outside the block
=========================  ==================  ============  =============================
Sample feeds               ``sample*``         ``clk``       3.0 ns input delay
Output stream              ``out_data``,       ``clk``       3.4 ns output delay
                           ``out_chan``,
                           ``out_valid``
Output stream ready        ``out_ready``       ``clk``       3.4 ns input delay
AXI phase                  ``axi_phase``       ``clk``       3.4 ns output delay
AXI4-Lite                  ``s_axi_*``         ``axi_clk``   7.5 ns in and out
Resets                     ``rst_n``,          none          5.0 ns from the pin to the
                           ``axi_rst_n``                     synchronisers, no hold check
Scan chains, functional    ``scan_in``,        none          7.118 ns bound
mode                       ``scan_out``
Scan shift                 every data port     ``scan_clk``  29.8 ns bound; ``axi_phase``
                                                             10 ns output delay
=========================  ==================  ============  =============================

Every hold budget is 0 ns.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each may be
asserted and released asynchronously and must stay low for at least 16 core
cycles. The interface document defines each reset alone and both together,
and sets no order between their releases. Frame cycle 0 begins 8 core
edges after ``rst_n`` is first sampled high, and the feeds' slot boundaries
follow from it, so the digital front end should leave reset from the same
reset event. While the core is in reset the AXI slave holds AWREADY and
ARREADY low, and after ``axi_rst_n`` it raises its READY signals within four
``axi_clk`` edges. The master must therefore wait for READY after either
reset. A core reset alone leaves ``axi_clk``, ``axi_phase`` and the AXI
channel state running, and an AXI reset alone leaves filtering running. In
shift mode ``test_mode`` holds both resets off.

AXI clock
---------

``axi_clk`` is ``clk`` divided by 2 inside the block, 66.5 MHz. Its phase
after an AXI reset depends on the reset synchroniser, so the block drives
``axi_phase``, which is high in each core cycle that ends on an ``axi_clk``
rising edge. A master on ``clk`` drives and samples ``s_axi_*`` only at core
edges where ``axi_phase`` was high in the cycle before. ``axi_phase`` stays
high while the AXI reset is active and starts toggling one core cycle after
the release.

Output stream
-------------

The ``out_ready`` patterns under which no result is lost are given in the
garganey-pfb interface, section Output stream. Under any other pattern a
slice's dropped words are counted in its ``DROPPED`` register.

Scan
----

The block has 30 scan chains, each on its own pair of ports: slice ``s`` (feed
order NW, NE, SW, SE) uses ``scan_in[6s+5:6s]`` and ``scan_out[6s+5:6s]``, and
the top's own six chains use ``[29:24]``. The gate-level shift simulation of
the final netlists (slice-release-1.0, top-final-27) traced 478 flops in each slice
chain and 396 in each of the top's, three of which also hold a lockup
latch.

To shift, hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at
up to 25 MHz. ``test_mode`` selects ``scan_clk`` as the clock of every
register, holds both resets off and opens the AXI clock gates. The tester
drives ``scan_in`` a quarter period after the ``scan_clk`` rising edge and
samples ``scan_out`` a quarter period before it. A full load takes 478
``scan_clk`` cycles, the length of the slice chains. Only the shift mode is timed, so capture with
``scan_en`` low is not signed off.

Hand-off views
--------------

``make handoff`` writes the views below into one folder per level, with a
checksum list of the whole hand-off. It ships only slice views whose
checksums match both the list that the view step wrote and the top's
synthesis stamp, so the top's final run is known to have read exactly these
views. It writes every view and then fails when the EM report or the IR
budget fails. The release run's ``make handoff`` wrote everything below
from its own databases. The hand-off described here was written the same
way from the release run's slice and top-final-27, with their sign-off
runs (top-final-27's recorded), and its checksums of the views agree with
the synthesis stamp of the release top, which top-final-27 shares. Both
failed at the end, on the top's EM report only (the two slice straps below
the north VSS taps, on sign-off's currents, see Supply).

=================================  =====================  ======================  ===============================================
View                               Made by                Run                     Checked against
=================================  =====================  ======================  ===============================================
``pfb_slice.gds``                  slice flow             slice-release-1.0b      sign-off DRC (with the kit's extra rules) and
                                                                                  LVS of slice-release-1.0b
``pfb_slice.lef``                  view step, slow        slice-release-1.0b      checksum in the top's synthesis stamp of
                                   session                                        the release run
``pfb_slice_{slow,typ,fast}.lib``  view step, one         slice-release-1.0b      the same stamp; the slice's sign-off extraction
                                   session a corner                               of the corner, a copy of the functional SDC
                                                                                  without the clock's driving cell, the clk
                                                                                  transition of the corner (below)
``pfb_slice.v``                    hand-off, from the     slice-release-1.0b      sign-off's gate-level bench and equivalence
                                   final database                                 (run on the flow's netlist)
``pfb_slice_<corner>.spef``        sign-off extraction    slice-release-1.0b      sign-off timing of slice-release-1.0b
``pfb_slice_<mode>_<corner>.sdc``  sign-off, resolved     slice-release-1.0b      sign-off timing of slice-release-1.0b
``pfb_top.gds``                    top flow and last      top-final-release-1.0b  sign-off DRC (without the kit's extra rules)
                                   repair                                         and LVS of the release top
``pfb_top.v``                      hand-off, from the     top-final-release-1.0b  sign-off's gate-level bench and equivalence
                                   final database                                 (run on the flow's netlist)
``pfb_top_<corner>.spef``          sign-off extraction    top-final-release-1.0b  sign-off timing of the release top
``pfb_top_<mode>_<corner>.sdc``    sign-off, resolved     top-final-release-1.0b  sign-off timing of the release top
``ir/`` of each level              sign-off IR run        both                    the locked limits of each level
``em.txt`` of each level           ``check_em.py``        both                    half the LEF's DC limits at 1.25 times
``ir_budget.txt``                  ``check_em.py``        both                    2% at 1.25 times and each level's share
=================================  =====================  ======================  ===============================================

The view step writes the slice views from the slice's final database, each
corner in its own session, because with several corners loaded every view
gets the slow clock-to-output. Each session reads the slice's sign-off
extraction of its corner (maximum RC at slow, minimum at fast), and the
step stops unless that sign-off run read the same database. The functional
SDC gives ``clk`` the port driver of the specification, and a timing model
written with it would count that driver's delay in every arc. Make
therefore writes a copy of the SDC without it for the views. In its place
each session sets the transition that the top's clock branch brings to the
slice's ``clk`` pin, since the view's arcs are tables over the output load
alone and would otherwise assume an ideal edge. The transitions are the
means of top-final-25's four pins; top-final-27's means differ from them
by at most 3 ps:

=======  ===========================  ==========================================
Corner   ``clk`` transition (ns)      Range over the four slice pins (ns),
                                      top-final-27, sign-off's extraction
=======  ===========================  ==========================================
slow     0.558                        0.553 to 0.571
typ      0.347                        0.340 to 0.356
fast     0.224                        0.215 to 0.231
=======  ===========================  ==========================================

Views written on the flow's nominal SPEF with an ideal edge gave the slow
arc of ``chan_a_valid`` 0.234 ns less (0.084 ns from the extraction, 0.150
ns from the edge), and sign-off of top-final-23 on them passed a
slice-to-top path that flat timing on sign-off's extraction fails by
0.117 ns; on the present views the same run reads -0.175 ns
(runs/top-route-24.rst). The figures above hold for the top's present
clock branches; a change there needs the views written again. The slice
SDCs of the hand-off are sign-off's resolved copies, which keep the driver,
as the slice was signed off with it.

The abstract obstructs each routing layer of the slice but its pins. At
``clk`` it also carries, as part of the pin, the first 0.5 um of the
slice's own trunk wire beyond the 0.28 um pin, and the obstruction is opened
around both by the trunk rule's 0.42 um spacing, so that the top's 0.40 um
trunk wire can land on the pin. The step checks that no other net's metal
lies in the opening. Each output pin carries the ``ANTENNADIFFAREA`` of the
cell that drives it, because without it a router above the slice takes
every slice output for an undriven net and loads it with antenna diodes
(up to 48 on one net in top run 18, runs/top-route-18.rst).

The timing views give the slice's input pins no transition limit, and
each input's setup and hold figures are scalars for the sharp edge of the
``sg13g2_buf_2`` that the slice's constraints put at every input. A top
that reads the views must therefore hold the transition at each slice pin
itself: behind the pin the slice's first cell allows 2.507 ns at slow
(Liberty), and a slower edge makes that cell slower than the view says.
The top's flow holds every slice input to 2.0 ns at slow on its own
extraction (the fix stage, Checks, section Flow), and flat timing holds
every pin of both levels to its Liberty limit. The release 1.0 top was
laid out and checked before either; its slice pins were not measured.

The netlists are written from the final databases with the antenna diodes
in, so that they match the SPEF. Sign-off checked the flow's own netlists,
not these copies.

Not signed off
--------------

The release run (``make signoff`` on a clean checkout of commit 1d79da5,
runs/release-1.0.rst) signed off the slice (SIGNOFF PASS) and not the
top: its top failed sign-off on one pin over its capacitance limit
(``hold5925/X``, a hold delay cell of the first repair round, 316.6 fF
against 300 fF at slow) and on the record check. Top-final-27 is the
release top after the flow's new last repair stage, which changed that one
net, and is SIGNOFF PASS; it was made from the release database, not by a
release run of a clean checkout. The block is not released. Two of the
project's own checks of what sign-off does not measure fail:

* the EM of the slices' two VSS straps below the north VSS taps on
  sign-off's currents (see Supply), for which our own model with the slices
  flattened in stands in;
* the placement of the redundant domains in their regions at the top
  (1,450 cells of top-final-27 in a channel or outside their region) and of
  132 antenna diodes in the slice.

Flat timing across both levels, on each level's sign-off extraction, and
the trunk rule on every trunk net pass at top-final-27. Also not signed
off: the top's DRC with the kit's extra rules, which ran out of time and
memory at the top and which sign-off leaves out of a release of over
10,000 cells; the density rules at either level, since the block carries
no fill (a trial on slice-final-17 fails every layer's global minimum, so
fill is the chip's); and scan capture, which no mode times.
