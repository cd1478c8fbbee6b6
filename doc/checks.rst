Layout checks
=============

Three targets of the specification are measured by our own scripts rather
than by sign-off: the separation of the redundant domains on the clock,
scan-enable and reset nets (design review R7), the utilisation as the
specification defines it (R12), and supply electromigration at the derated
limit. Each script reads an OpenROAD database and exits non-zero when the
design misses its target or when the check cannot run, for example on a
missing database, a LEF layer without a limit, or a grid that the model
cannot solve.

All three run from the project root. Without arguments the Make targets take
the latest database of each level (``2_floorplan`` up to ``6_final``), and
``CHECK_SLICE_DB=...`` or ``CHECK_TOP_DB=...`` names another one.

======================  =================================================  ==========================
Target                  Script                                             Level
======================  =================================================  ==========================
``check-domains``       ``scripts/check_domains.tcl``                      slice and top
``check-utilisation``   ``scripts/check_utilisation.tcl``                  slice
``check-em``            ``scripts/check_em.py``                            slice, top and IR budget
``check-trunk``         ``scripts/check_trunk.tcl``                        routed slice and top
``flat-timing``         ``scripts/flat_timing.tcl`` (``tests/flat.mk``)    both levels, routed
``check-antenna-gds``   ``scripts/check_antenna_gds.py``                   slice and top GDS
``checks-selftest``     the three self-tests below                         slice and top floorplans
======================  =================================================  ==========================

Domain separation
-----------------

A transient on a buffer that drives cells of two domains corrupts two copies
of a register, and the vote then passes the error on. The specification
(Redundancy, Clocks) therefore splits every net that reaches all three domains
inside each level. The check traces each such net from its port through
buffers, inverters, clock gates (from their clock pin) and the clock mux, and
stops at flops, latches, macros, logic gates and output ports. A cell belongs
to the domain of its hierarchy (``u_domain_a/`` and so on). At the top, a
slice pin belongs to the domain in its name (``rst_b_n``), and the slice's
``clk``, ``scan_en`` and ``test_mode`` pins count as reaching all three
domains of that slice.

The shared part that each net may have follows from the specification:

==========================  ===========================================================
Net                         May reach several domains
==========================  ===========================================================
``clk``, ``scan_clk``       the port net only, and at the top the trunk to the slice
                            clock pins, with one branch per domain below them
``scan_en*`` ports          the port net and the buffers in front of the per-domain
                            gates that AND it with ``test_mode``, provided that each of
                            them reaches at most one domain without passing such a gate
``rst_n``, ``axi_rst_n``    at the top, the port net and the buffers in front of the
                            per-domain synchronisers, on the same proviso, because the
                            filter behind each synchroniser ignores a one-cycle glitch
per-domain resets           no part, since ``rst_a_n`` to ``rst_c_n`` of the slice and
                            the nets that drive the slice reset pins at the top stay in
                            their own domain, port net included
==========================  ===========================================================

Every other net in the cone must reach one domain. The check prints every
traced net with the sinks it reaches in each domain, and fails on any net that
breaks the rule. Each root must also reach the domains it is meant to reach,
so a tracing fault shows as a failure rather than as an empty pass.

``test_mode`` is not traced. It reaches every domain through the clock mux at
the top and the scan gates, by design.

::

    make check-domains
    PFB_DB=build/.../4_cts.odb openroad -no_init -exit scripts/check_domains.tcl

Utilisation
-----------

The specification (Floorplan) defines utilisation as the standard-cell area
over the core area outside the macro outlines. We count logic, flops, tie
cells, antenna diodes, and clock and repair buffers. Fill and decap cells
(LEF class ``CORE SPACER``) and well taps are not counted. IHP needs no taps,
so none are placed. The macro outlines are taken without their halos. The
script prints the figure beside sign-off's ``utilisation_pct``, which counts
cells, taps and macros over the whole core.

For the current slice outline (core 1,626,176 um2, SRAM outlines 288,800 um2)
a figure of 56% corresponds to 63.8% in sign-off's terms (computed from the
outline, not measured).

The target is 56% within 2 points on the final database. A placed database
has no clock tree and fewer repair buffers, so it reads lower. The figure is
therefore judged only with ``PFB_FINAL=1``, which the Make target sets when
the database is ``6_final.odb``. Otherwise a figure outside the band is
printed as a note.

::

    make check-utilisation
    PFB_DB=build/.../6_final.odb PFB_FINAL=1 openroad -no_init -exit scripts/check_utilisation.tcl

Supply electromigration
-----------------------

Every supply strap, rail and via array must carry 1.25 times the peak
workload's current within half the technology LEF's ``DCCURRENTDENSITY``,
read as mA per um of width for wires and mA per cut for vias (specification,
Power grid). The limit of each layer is read from the LEF and halved. An item
on a layer that the LEF gives no limit fails the check and is listed with its
count, so a LEF without one of its limits can never pass.

The current comes from sign-off's IR run of the level (``ir/`` of its
sign-off folder), which solves each rail at the power of sign-off's power
check. Its deck of each rail (``ir/NET.tcl``) lists the power of every
instance, and the run writes the current of every resistor of its solve
(``ir/NET.current.csv``). The script uses both, scaled by 1.25:

* Its own network of each rail, built from the database, is loaded with each
  instance's power from the deck: a cell at its own position on its rail, a
  macro along its supply pins. Every via array is one resistor at its origin
  (a TopVia2 array longer than 20 um is split into pieces of 10 um), every
  wire a chain through the points where vias and other shapes meet it, and
  every feed is held at the supply. Each wire is reported at the larger of
  the currents at the two ends of each segment.
* Each of sign-off's resistors is laid on an item of that network. A via
  resistor goes to the nearest via array of its layer pair, and parallel
  resistors add. A wire resistor goes to the widest shape of its layer that
  holds both of its ends, or to the shapes holding each end where it crosses
  from one shape to the next. A feed delivers what crosses its outline.

Each item is judged at the larger of the two currents, and the report shows
both. The two models differ where sign-off holds a shape ideal: in the slice
the whole TopMetal1 straps are its sources, so only the own model gives them
a current. Resistors that lie on no item are counted in a note and not
judged. Most are Metal1 resistors whose ends lie off the rails, in the rows
where the cells' own supply pins are (about 13,000 a rail in the slice and
7,000 at the top). The rest are 96 to 128 Metal5 resistors a rail in the
slice, inside the via stacks from the TopMetal1 straps down to the upright
SRAMs' pins, and at the top about 6,000 a layer on Metal2 to Metal4 along
the rails at the via stacks. None carries more than 0.06 mA.

The report gives, per rail, the worst item of each layer and kind with its
current, limit and margin, the current of each feed with both models, and the
count of items checked. Kinds are rails, straps, bars (straps outside the
core, the collector bars and tap stubs at the top), via arrays, via arrays on
macro pins (the stacks to the SRAMs) and macro pins. The SRAMs' pins are the
kit's metal and are not judged. At the top the slices' TopMetal1 pins are
judged with the grid (``--judge-macro pfb_slice``), since they are the
slice's own straps. A feed at the die edge takes its limit across its length
along the edge. In the slice the feeds are the TopMetal1 straps themselves,
judged across their width.

At the top the own network holds each slice as its routed grid
(``--flatten pfb_slice=DATABASE,IR_DIR``): the slice database's rails, via
stacks, Metal5 straps and TopMetal1 straps, placed by the instance's
transform, with each slice cell drawing its power from the slice's own deck
at its place, scaled to the instance's power in the top's deck. The script
fails if a pin shape of the instance lies on no strap of the placed grid, or
if a deck names cells that the slice database does not hold, and it prints
each slice's balance (current drawn, and current passed down by its TopVia1
arrays).

Sign-off's IR solve (PDNSim) draws the top otherwise, in two ways
(runs/em-top-1.rst). It links the centre of every pin shape of a slice's
supply terminal through 1 mOhm to one node at the slice's centre and draws
the slice's whole current there, so a slice is a near short between the
ends and middles of its straps. And it leaves each of the top's TopMetal2
straps unjoined to its south collector bar, although the layout draws each
strap as one shape with its TopVia2 array into the bar: the 37 VSS straps
start 7 um above the bar at a node whose one resistor carries no current in
sign-off's own current file, and the 38 VDD straps reach their bar only
through the south slices' pin shapes. Its solve therefore feeds 81% of VSS
and 89% of VDD from the north taps, against 37% and 63% in the own model,
and puts 33.63 and 30.49 mA (at 1.25 times) into the slices' VSS straps
below the north VSS taps, where the own model has 2.05 and 1.76 mA. Those
currents still map onto the slices' straps and are still judged, so the
check is as strict as it was without the flattening, and a note gives the
own model's figure beside each such item. The two items are on the pending
list with a ``tool:`` reason.

``make em-probe`` shows this on the recorded top. It runs PDNSim on the
sign-off database with sign-off's instance powers (``scripts/pdnsim_probe.tcl``),
once as it is and once with the slices taken out, writes PDNSim's netlist,
and solves that netlist again with the slices' links left out or with the
missing strap pieces put back (``scripts/pdnsim_netlist.py``). With the
pieces back the two models agree within 1.3 mA a tap with the slices out,
and the two straps carry 11.92 and 10.44 mA with the slices joined. Two
options of ``check_em`` serve these comparisons and are not used by the
check: ``--join MASTER`` draws a macro as PDNSim does, and ``--zero MASTER``
lets it draw nothing. ``make check-em-hand`` holds the own model to a strap
worked by hand (two feeds, two loads, ``tests/cases/checks/em_hand.py``) and
sees the comparison fail with one feed moved off the strap. It runs in CI.

The IR budget is checked by the same script with ``--ir-budget``. It reads the
worst node of each rail from each level's ``ir/NET.voltage.csv``, holds each
drop to its share (slice 0.6%, top 1.0% at 1 times the power) and their sum at
1.25 times to 2.0%.

::

    make check-em                      # slice, top and the IR budget
    openroad -python -exit scripts/check_em.py --db build/.../6_final.odb \
      --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --ir-dir build/signoff/pfb_slice/ir

``SLICE_IR_DIR`` and ``TOP_IR_DIR`` name other sign-off folders. Without a
sign-off run, ``check-em-estimate`` spreads the specification's first power
estimate (35 mW a slice, 152 mW at the top) by area, and every report then
says it is an estimate.

The figures below come from sign-off's IR runs of slice-final-17 and
top-final-25 at the peak window (65.6 mW a slice, 306.9 mW at the top with
its slices), with the slices flattened into the top's own model. Currents
are at 1.25 times that power.

==========  ====  ==================================  ==========  =========  =======  ======================================
Level       Rail  Worst item                          Current mA  Limit mA   Margin   Where
==========  ====  ==================================  ==========  =========  =======  ======================================
slice       VSS   Metal1 rail (own model)             0.147       0.220      33.2%    y 427 um
slice       both  Via1 to Via4 stacks                 0.131       2.000      93.4%    10 cuts
slice       VSS   Metal5 straps over SRAM ``b``       0.092       2.000      95.4%    2 um wide
slice       both  TopVia1 arrays                      0.132       2.800      95.3%    4 cuts
top         VDD   Metal1 rail (own model)             0.158       0.220      28.0%    x 1,506 to 1,537 um, y 1,682.10 um
top         VSS   Metal1 rail (own model)             0.160       0.220      27.1%    x 796 to 874 um, y 1,353.24 um
top         VSS   TopMetal1 collector bar             39.1        135        71.0%    north bar
top         VSS   TopVia2 on a slice strap            19.5        30.0       35.1%    6 cuts at x 877 um (sign-off)
top         VSS   TopMetal2 strap                     62.0        128        51.6%    x 869 to 885 um (sign-off)
top         VSS   TopMetal2 tap                       136.1       160        14.9%    north, x 867 um (sign-off)
top, slice  VSS   slice TopVia1 arrays (flattened)    0.939       2.800      66.5%    ``u_slice_nw``, x 877 um
top, slice  both  slice Metal5 straps (flattened)     0.480       2.000      76.0%    below the north VSS taps
top, slice  VSS   slice TopMetal1 strap (own model)   2.04        30.0       93.2%    ``u_slice_nw``, x 877 um
top, slice  VSS   slice TopMetal1 strap (sign-off)    33.60       30.0       -12.0%   ``u_slice_nw``, x 877 um: FAIL
top, slice  VSS   slice TopMetal1 strap (sign-off)    30.49       30.0       -1.6%    ``u_slice_ne``, x 2,125 um: FAIL
==========  ====  ==================================  ==========  =========  =======  ======================================

The slice passes with 21,943 items checked. The top fails 2 of 139,025
items, both on sign-off's currents in the slices' straps below the north
VSS taps (see above for why its solve loads those straps). With the slices
flattened in, the top's current passes through the slices' own grids as
well: the slice TopVia1 arrays and Metal5 straps below the taps carry about
seven and five times what they carry in the slice's own run, and still
keep 66% and 76% margin. Each slice draws 68.31 mA a rail at 1.25 times,
and its TopVia1 arrays pass exactly that down. The top's own Metal1 rails
keep the least margin of the top's passing items (27.1% on VSS, 28.0% on
VDD), in the own model; on top-final-23 the rails near store SRAM ``a``
had kept 7.5%.

IR budget from the same runs (``ir_budget.txt`` of the hand-off):

====  ========  ======  ======  ==============  ======
Rail  Slice %   Top %   Sum %   1.25 x sum %    Margin
====  ========  ======  ======  ==============  ======
VDD   0.078     0.636   0.714   0.892           55.4%
VSS   0.152     0.714   0.866   1.083           45.8%
====  ========  ======  ======  ==============  ======

Self-tests
----------

``make checks-selftest`` writes bad copies of the floorplan databases into
``build/checks/selftest`` with the generators in ``tests/cases/checks``. Each
check must pass the good database and fail every bad one with the failure
that it is written to find. A bad input that passes, or that fails for
another reason, fails the self-test.

====================  ===================================================  ==================================
Check                 Input                                                Must report
====================  ===================================================  ==================================
domains               slice floorplan as built                             pass
domains               a new buffer on ``clk`` clocks one flop of domain    ``FAIL`` on its output net
                      ``a`` and one of domain ``b``
domains               a new buffer on ``scan_en`` drives the scan enable   ``FAIL`` on its output net
                      of a flop in ``a`` and in ``b``, past their gates
domains               a gate of domain ``b`` takes its reset from          ``FAIL`` on ``rst_a_n``
                      ``rst_a_n``
domains, utilisation  a missing database                                   ``FAIL``
utilisation           core cut from the south edge to give 56%             pass with ``PFB_FINAL=1``
utilisation           core cut to give 66%                                 pass with a note without it,
                                                                           ``FAIL`` with ``PFB_FINAL=1``
em                    slice and top floorplans as built                    pass
em                    one VDD tap of the top and its TopMetal2 strap       ``FAIL`` on the tap
                      drawn 2 um wide instead of 20 and 16 um
em                    a copy of the technology LEF without                 ``FAIL``
                      ``DCCURRENTDENSITY``
em                    a copy of the technology LEF without the             ``FAIL`` on the Metal5 straps of
                      ``DCCURRENTDENSITY`` of Metal5                       both rails
em                    a power report without ``power_mw``                  ``FAIL``
em                    a missing sign-off IR folder                         ``FAIL``
em, IR budget         drops of 0.3% in the slice and 0.5% at the top       pass
em, IR budget         VDD drops of 0.5% in the slice and 1.2% at the top   ``FAIL`` on VDD at 2.125%
em, IR budget         a missing sign-off IR folder                         ``FAIL``
em, flattened slice   the top's database named as the slice's              ``FAIL``, it holds ``pfb_top``
em, flattened slice   a slice database that does not exist                 ``FAIL``
em, flattened slice   a slice deck whose instance is not in the slice      ``FAIL`` on the deck
====================  ===================================================  ==================================

The narrowed tap is drawn at the top, because at the estimated power no
item of the slice grid uses more than 10% of its limit, while a top tap
carries about a fifth of its rail. The strap below the tap is narrowed as
well, but the tap's own via array into its bar takes most of the current,
so the tap is the item that fails (29.2 mA against 16 mA). Up to the 16 um
straps the case expected the strap to fail, and its generator narrowed
only shapes exactly as wide as the tap, so from top run 18 it narrowed the
tap alone and the self-test failed on the message. The IR folders of the
budget cases are written by ``tests/cases/checks/em_ir_drop.py``.
``make check-em-selftest`` passed every EM case on the floorplans of
slice-final-6 and top-final-8 (``CHECKS_WORK`` moved to a folder of its
own), and again, with the narrowed-tap case and the three flattening
cases, on the slice and top floorplans of the present RTL.

Clock trunk
-----------

The specification routes the clock trunk at double width and double
spacing: at the top from the ``clk`` port to each slice's clock pin, and in
a slice from its pin to the first buffer level, which holds one root per
domain. ``check_trunk.tcl`` finds these nets on a routed database (at the
top by walking back from each slice clock pin through buffers and the clock
mux), and fails a net without a non-default rule, a layer below twice the
default spacing, or a segment below twice the default width farther than
3 um from a pin, where the router tapers the wire to reach the pin. In a
slice it also fails unless ``clk`` drives exactly three root buffers. Its
self-test routes the top's trunk nets alone with the rule, with double
spacing at the default width, and bare; on the slice of run slice-final-5,
whose stock tree had one shared root, it fails as it must.

Flat timing across the levels
-----------------------------

Sign-off times the top with each slice as its Liberty view, so no sign-off
run sees a path from a slice register through the top into another
register as one path. ``make flat-timing`` (``tests/flat.mk``,
``scripts/flat_timing.tcl``) writes both levels' netlists from their final
databases, links the four slice copies into the top, and times every mode
at the slow and the fast corner in OpenSTA, one session a mode and corner.
Each session reads the sign-off extraction of its corner for each level
(maximum RC at slow, minimum at fast), each slice copy under its own path,
after a check that both sign-off runs read the databases whose netlists it
times (``scripts/signoff_input.py``, on the input checksums in each run's
report). It reads the top's SDC of the mode. The SDC counts every port
budget from the register clock pin nearest the mean clock arrival; sign-off
of the top takes that mean over the top's own registers, and in the flat
netlist the same call would take in the slices' 11,496 registers as well
(0.42 ns later at slow on top-final-23). The session therefore answers the
SDC's reference calls over the registers outside the slices, leaving out
clock gates and the registers of clocks generated inside the tree, and
prints the pin it chose: on top-final-23 its mean was 2.807 ns at slow,
where sign-off's was 2.803 ns. A session fails on a setup or hold slack
below the limits' margins, on a slice copy or cell that does not link, on
more than 10 loaded drivers without parasitics, on an SDC warning, and on
anything it cannot read. Each session also holds every pin of the flat
design to its Liberty and SDC transition limits, since the slice's views
give their input pins none and the top's sign-off therefore checks no
slew at a slice pin (row ``slew``).

Its self-test (``make flat-timing-selftest``) runs one good session and
eight bad inputs, each of which must fail for its own reason: a period cut
to 3 ns (a WNS at least 4 ns worse), a slice SPEF of the clock net alone,
a netlist without the slice module, a missing file, a limits line that
cannot be read, a sign-off run of another database, a port budget
against a virtual clock, and a transition limit of 50 ps on the design
(more pins over their limit than in the good session).

Antennas on the GDS
-------------------

OpenROAD's ``check_antennas`` and sign-off's antenna check read each block
through its abstract: an SRAM's LEF in the slice, the slice's own abstract
at the top. Neither holds the block's gates or its inner wire, so a net
across a block's edge is judged on the outside wire alone. The kit's
KLayout antenna deck reads the GDS with everything inside, but counts a
diode, or a driver's diffusion, on every layer as soon as any metal joins
it, also where only a metal above the layer being judged joins it.

``make check-antenna-gds`` (``scripts/check_antenna_gds.py``) runs a
stricter copy of the kit's deck on the GDS that sign-off reads at each
level (``build/pfb_slice/signoff/final.gds``, ``build/pfb_top/signoff/final.gds``).
The copy is made at run time from the kit's file: on each metal and via
layer a diode or driver counts only where the metal up to that layer
joins it to the gate, and no net counts as protected as a whole. Every
gate over a ratio limit is listed with its cumulative ratio and place.
The metal ratio (rule Ant.b, 200) may stand up to 220; any other item,
and any item over that, fails. The check also fails when the kit's deck
no longer has the lines that the copy changes, when KLayout fails, runs
over its time-out or writes no report, and on a report line that it
cannot read. The deck took 26 minutes on 4 threads on the slice
(slice-diode-2) and takes about half an hour at the top.

Its self-test (``make check-antenna-gds-selftest``, in CI) writes three
small layouts (``tests/cases/antenna/make_case.py``), each with gates of
0.065 um2 under a Metal2 plate: a net at a ratio of 210 must be listed as
standing and one at 300 with a diode joined on Metal1 must pass; a net at
300 with no diode must fail, and so must a net at 300 whose diode only
Metal3 joins, which the kit's deck as shipped passes; a missing GDS must
fail.

Redundant domains after place and route
---------------------------------------

Place and route can undo the separation that synthesis kept, in two ways. A
repair step can merge or share logic between the domains, and the legaliser
can put a cell of one domain where a single strike also reaches another
domain's copy. ``make check-tmr-final-slice`` and ``check-tmr-final-top``
therefore run two checks on each final level, and fail when either fails.

``check_tmr.py --flat`` reads the flat netlist (``6_final.v``) and holds its
structure: three copies of every register, clock gate and macro, each read
through a voter of all three copies, and no cell that combines two domains'
copies reaching data pins of more than one domain. A buffer or inverter that
carries one domain's copy into the voters of several domains is only counted
there, because whether it is harmless depends on where it stands.

``check_tmr_regions.py`` reads the final database and judges where every
standard cell stands. Region ``a``, ``b`` or ``c`` is the bounding box of that
domain's fences (``domain_a`` in the slice, ``domain_a_capture``, ``_store``
and ``_merge`` at the top), so the SRAM keep-outs inside a column and the
lanes between the sections of one band count as the domain's own. The fences
are removed before legalisation, so the check reads them from the database
when present and otherwise from the record that the floorplan keeps in it
(block properties ``pfb_fence_NAME``). A channel is the gap between two
regions that face each other. The top's ``ports_east`` and ``ports_west``
fences are its port strips.

.. figure:: images/pfb_slice_final.png
   :width: 600px
   :alt: pfb_slice routed, the GDS of slice-release-1.0

   The routed slice of slice-release-1.0 (GDS), port edge at the bottom.
   SRAM ``a`` and ``c`` stand against the west and east edges and SRAM ``b``
   lies along the far edge, so columns ``a``, ``b`` and ``c`` run from west
   to east between them.

A cell under ``u_domain_a/`` carries copy ``a``. Any other cell carries the
copy that its input carries, traced back through buffers and inverters to the
first other driver. That driver is a cell of a domain, a port, a pin of a
macro, a tie cell, or a cell outside the domains, which carries what its
inputs carry together. Ports belong to domains as follows:

======================  ==========================================================
Level                   Port domain
======================  ==========================================================
``pfb_slice``           the letter in ``smp_``, ``coef_``, ``chan_`` and ``rst_``
                        names, and chain ``n / 2`` for ``scan_in[n]`` and
                        ``scan_out[n]``; ``clk``, ``scan_en`` and ``test_mode`` are
                        shared
``pfb_top``             ``scan_in[n]`` and ``scan_out[n]`` by ``(n mod 6) / 2``,
                        because each slice takes six chains and the top's own six
                        follow the same order; every other port exists once and is
                        shared
slice pins at the top   as the slice's own ports
======================  ==========================================================

A cell that carries no copy (a shared input or a constant) or carries all of
them through a port voter is judged by the domains of the final sinks that it
drives, through further buffers and inverters:

====================================  ===================================================
Cell                                  Must stand
====================================  ===================================================
carries copy X                        in region X; or in region Y, when every final sink
                                      is in domain Y; or in a port strip, when every final
                                      sink is a port voter
shared or voted, drives one domain Y  in region Y (a domain's clock branch, its scan
                                      enable buffers)
shared or voted, any other            anywhere outside the channels
any                                   never in a channel
====================================  ===================================================

Fill and decap cells (LEF class ``CORE SPACER``) are not judged. The kit
needs no tap cells. An antenna diode is judged with the net that it sits on,
because its junction collects charge as the driver's drain does. Macros are
not judged, since the floorplan check holds the SRAMs, and the slices are the
top's macros.

The check fails, with a message, on a database that cannot be read, on a
level without fences or their record, on a domain without a fence, on
overlapping regions, on an unplaced cell, on a cell type without a Liberty
view, and on a cell whose copy cannot be decided (an open input, a net with
no driver or with two, a loop, a macro output of no domain). It prints the
regions and channels, one summary line with the cells checked in each place,
the copies carried and the failures by kind, then the first 20 failures
(``--all`` lists every one).

::

    make check-tmr-final-slice TMR_SLICE_DB=build/.../6_final.odb TMR_SLICE_NETLIST=build/.../6_final.v
    openroad -python -exit scripts/check_tmr_regions.py --db build/.../6_final.odb

``make check-tmr-selftest`` also writes a small slice database with
``tests/cases/tmr/regions_case.py``: three columns of 80 um with 15 um
channels, a register, voter, clock root, tie cells and port buffers per
domain, and repair buffers that carry copy ``a`` into voter ``b`` from
column ``b`` and into voter ``c`` from column ``a``. Each broken copy must fail
with its message:

=========================================  ===========================================================
Case                                       Must report
=========================================  ===========================================================
every cell in its place                    ``PASS``
the repair buffer of copy ``a`` for voter  ``region rebuffer2 ... stands in region b (sinks c)``
``c`` moved into column ``b``
clock root ``b`` moved into channel a|b    ``channel clock_root_b ...``
clock root ``c`` moved into column ``b``   ``serves clock_root_c ... to domain c alone``
a repair buffer with its input open        ``undecided rebuffer1 ...``
the scan enable buffer unplaced            ``unparsed input1 (sg13g2_buf_4): not placed``
no record of fence ``domain_c``            ``FAIL: no fence of domain c``
no fences and no record                    ``FAIL: the database has no domain fences``
a text file, a missing file                the reader's ``not an OpenDB Database``, ``FAIL: database``
=========================================  ===========================================================

The flat netlist case ``flat_shared_buffer.v``, a buffer of copy ``b`` that
feeds the voters of ``a`` and ``c``, now must pass the netlist check.

On the final databases (runs slice-final-6 and top-final-8), both built before
the fences were kept through legalisation:

==============================  ===============================  ===============================
Figure                          slice ``6_final``                top ``6_final``
==============================  ===============================  ===============================
cells checked                   60,979                           35,350
in region a / b / c             20,277 / 20,057 / 20,145         11,285 / 11,714 / 11,626
in a channel                    442                              560
in a port strip                 none                             135
outside the regions             58                               30
copies a / b / c                20,212 / 19,892 / 20,066         11,374 / 11,202 / 11,754
shared / voted                  809 / none                       722 / 298
fail: in a channel              442 (400 domain cells, 38        560 (368 domain cells, 42 port
                                buffers, 4 diodes)               voter cells, 64 buffers, 86
                                                                 diodes)
fail: outside own region        248 (178 domain cells, 17        1,190 (831 diodes, 284 buffers,
                                buffers, 53 diodes)              40 port voter cells, 35 domain
                                                                 cells)
fail: outside served region     none                             3 (register clock buffers)
netlist check                   pass, 479 buffers carry one      pass, 538 such buffers
                                copy into several domains
time (make target)              9.9 s                            8.5 s
==============================  ===============================  ===============================

In the slice most failures are domain cells that legalisation, with the
fences gone, pushed into the 15 um channels. At the top most are antenna
diodes and repair buffers on the copies that run north and south across the
other bands to the slice pins, and cells in the 20 um lanes between the
bands.

Not checked: wires, since a strike on metal collects no charge; the distance
between two domains' cells at the edges of facing regions, which is the
channel width; the strips of the slice above the fences beside SRAM ``b``,
which count as outside the regions.

Flow
----

Each level is built by make with OpenROAD-flow-scripts and our own stage
scripts in ``flow/pfb_slice``, ``flow/pfb_top`` and ``flow/common``. A stage
is kept under ``build/`` and built again only when the content of its inputs
changes. The slice comes first, because the top reads its views.

==================  ===========================================================
Make target         Stages
==================  ===========================================================
``slice-groute``    synthesis, floorplan, placement with six scan chains
                    stitched by placement, a clock tree with one root per
                    domain below ``clk`` (design review R7), and global route
                    with a sizing round after its last legalisation
``slice-final``     detailed route with the clock gate roots on the default
                    rule (``flow/pfb_slice/route.tcl``), the router's last
                    violations routed again
                    (``flow/pfb_slice/route_fix.tcl``), the open-net check, two
                    rounds of repair on the routed slice
                    (``flow/pfb_slice/eco.tcl``), fill, report and GDS
``top-views``       the slice's abstract and one timing view per corner
                    (Integration notes, section Hand-off views)
``top-groute``      synthesis, floorplan, placement with the top's own six
                    scan chains and a ``buf_8`` at the pin of each slice
                    output net longer than 100 um, one clock tree per domain
                    below the trunk, and global route with a hold repair at
                    the fast corner alone
``top-final``       detailed route, two repair rounds on the routed top
                    (``flow/pfb_top/eco.sh``), the last repair
                    (``flow/pfb_top/eco_last.sh``), report and GDS, then
                    the fix stage (``flow/pfb_top/eco_fix.sh``), report and
                    GDS again
==================  ===========================================================

Each level's global-route stage puts an antenna diode (``sg13g2_antennanp``)
beside every input pin of each hardened block, signal or clock, and beside
every standard-cell input that a block's output drives
(``flow/common/diodes.tcl``): the SRAMs in the slice, the slices and the
store SRAMs at the top. The blocks' abstracts hold none of their gates or
inner wire, so neither the router's antenna repair nor sign-off sees those
nets' ratios (section Antennas on the GDS). A diode counts only from the
metal that joins it, so each stands at its pin, where a short wire joins
it. In the slice each joins the region of the cell it protects, or of the
net's driver. The stage legalises them and routes their nets in its last
incremental route. The repairs on the routed top take every diode off its
net while they repair slew and capacitance and put it back on the net of
the gate or block pin that stood nearest to it, so a diode stays with its
pin when a buffer goes in front of that pin.

Before routing, repair times the design on parasitics fitted to sign-off's
extraction. On a routed database it reads an extraction made as sign-off
makes it. Both levels repair with margins of 20% on slew and capacitance and
0.1 ns on setup. The open-net check extracts the routed database and routes
every open net again. A net that the extractor could not order in the SPEF
counts as open (``flow/common/spef_opens.py``).

The repair on the routed slice sizes cells and reads the extraction again
after each pass. It releases the drivers of held long nets on failing paths
and upsizes flops over their capacitance limit. Its one kind of new cell is
a ``buf_4`` beside a slow driver on a failing path that has no larger size
(runs/slice-route-15.rst).

At the top, each round of ``eco.sh`` extracts as sign-off does and repairs
slew, capacitance and setup with the antenna diodes off their nets. The
drivers of overloaded nets are upsized once the diodes are back, and an
overloaded driver with no larger size gets a ``buf_8`` beside it. New
repeaters are ``buf_4`` or larger. The changed nets and the router's last
violations are routed again, followed by an antenna round, a hold repair at
the fast corner alone, the open-net check and a second antenna round. Clock
leaf buffers far from their flops are moved to them (runs/top-route-15.rst,
runs/top-route-18.rst, runs/top-route-20.rst). The clock tree stage gives a
leaf whose sinks lie on both sides of a store SRAM a second buffer on the
far side, and the rows are cut 4 um from the sides of the store SRAMs and
over their shadows. After the two rounds, ``eco_last.sh`` sizes or buffers
the driver of every net still over a slew or capacitance limit on the
extraction of the finished database, legalises only the changed cells and
routes only those nets (runs/release-1.0.rst).

The fix stage (``flow/pfb_top/eco_fix.sh``, with a stamp of its own) then
reads the last repair's database and its extraction, made as sign-off
makes it, and takes three kinds of item that the repairs leave
(runs/reset-mend.rst):

* a register clocked from a branch net of the clock tree, which the tree
  builder can leave there, moves to the nearest leaf net of the same
  branch with fewer than 8 loads;
* a net with more than 8 loads, counted as sign-off counts them (antenna
  diodes and slice pins aside), gets a ``buf_4`` in front of the loads
  with the most setup slack, as many as leave the driver 7;
* a slice input whose transition at the pin is over 2.0 ns at slow gets
  ``buf_4`` repeaters at most 600 um apart on the way from its driver.
  The slice's timing views give their input pins no transition limit,
  and their setup and hold figures are scalars for the sharp edge of
  the ``buf_2`` that the slice's constraints put at each input, so
  neither the repairs nor the top's sign-off see the slew that the
  slice's first cell takes behind the pin; that cell's Liberty limit is
  2.507 ns at slow, and the stage keeps a fifth of it for the change
  between its extraction and sign-off's.

It legalises only the new and moved cells, routes only the changed nets,
runs the open-net check and writes the filled database, the final report
and the GDS again.

``make signoff`` builds the slice to GDS and runs ``signoff run`` on it,
writes the slice views from that run's extraction, then builds the top on
them to GDS and runs ``signoff run`` on it. It then writes the hand-off
(``make handoff``) and runs the own checks: the TMR checks of both final
levels, domain separation, utilisation, EM and the IR budget, the trunk
rule, flat timing, and the scan shift, four-state reset and upset
simulations of the final netlists. The self-tests of each of them run as
well, and so does that of the view step's clk pin opening (``make
slice-views-selftest``). Every check runs, and the target fails at the end
if any failed. It takes hours, so it runs outside CI.

Last runs
---------

Each figure below comes from the named run, on the database named, with the
power estimate above where it applies.

=====================  ==========================================  =========================================  ======
Check                  Database                                    Result                                     Time
=====================  ==========================================  =========================================  ======
domains                slice ``2_floorplan``                       pass, 38 nets, 2 shared port nets          0.5 s
domains                slice ``3_place``                           pass, 83 nets, 2 shared port nets          0.4 s
domains                top ``3_place``                             pass, 47 nets, 14 shared (port nets,       0.5 s
                                                                   clock trunk and reset port buffers)
domains                slice ``3_place`` with a stock tree built   fail, 88 of 779 nets                       0.7 s
                       by hand (``clock_tree_synthesis`` with the
                       flow's cluster size and buffer distance)
utilisation            slice ``2_floorplan``                       46.22% (sign-off figure 55.77%), not       1.4 s
                                                                   judged
utilisation            slice ``3_place``                           49.34% (sign-off figure 58.34%), not       0.9 s
                                                                   judged
em                     slice ``2_floorplan``, 35 mW estimate       pass, least margin 94.6% (Metal1 rail)     3.7 s
em                     slice ``3_place``, 35 mW estimate           pass, least margin 91.1% (Metal1 rail      7.1 s
                                                                   end on VSS)
em                     top ``3_place``, 152 mW estimate            pass, least margin 57.5% (VDD tap at x     13 s
                                                                   916 um and its strap, 34.0 mA of 80 mA)
checks-selftest        slice and top ``2_floorplan``               every case as listed above                 37 s
antenna-gds selftest   the three layouts of ``make_case.py``       every case as listed (commit 31f1415)      13 s
antenna-gds            slice ``final.gds`` of slice-diode-2        fail, 2 gates at 256 on Metal3 inside      26 min
                                                                   SRAM c; 4 standing at 200 to 202
=====================  ==========================================  =========================================  ======

The hand-built tree is not the project's clock tree, which did not exist yet.
It shows what the check reports on a tree built without regard to the
domains. The root buffer, every level above the split and 14 of the 393 leaf
buffers reach two or three domains. The leaf clusters that fail straddle a
column boundary (``clknet_leaf_0_clk`` clocks two flops of ``b`` and two of
``c``). The slice's own clock tree must split at the first buffer level, as
the specification requires.

At the top the lowest EM margin on a rail is 65.2%, on the Metal1 rail at
y 1455.30 um between x 1586.24 and 1615.00 um. The TopMetal1 strap in the
channel between the north slices has no TopVia2 to TopMetal2 and ends short of
the collector bar. The cells in that channel are therefore fed along that one
rail from the spine.

Routed databases of the earlier RTL
-----------------------------------

The same checks, and the other own checks of ``make signoff``, on the routed
slice of run slice-final-6 and the routed top of run top-final-8, which
reads that slice's views. EM takes its current from sign-off's IR run of
each level (``--ir-dir``).

=====================  ===================  ===============================================================
Check                  Database             Result
=====================  ===================  ===============================================================
domains                slice ``6_final``    pass, 1,213 nets; the clock has one root per domain
domains                top ``6_final``      fail, 77 nets of the register tree under ``clk`` and
                                            ``scan_clk`` reach two or three domains
trunk                  slice ``6_final``    pass, ``clk`` 1,479 um at double width and spacing
trunk                  top ``6_final``      pass, 16 nets from ``clk`` to the four slice clock pins
utilisation            slice ``6_final``    55.75% (sign-off figure 63.61%), within 56 +/- 2
em                     slice ``6_final``    pass with sign-off's IR run at 50.9 mW, least margin 55.0%
                                            (VDD Metal1 rail), 23,360 items
em                     top ``6_final``      fail with sign-off's IR run at 243.9 mW: the two south VDD
                                            taps and their straps carry 131.0 and 123.0 mA of 80 mA
                                            (see Supply electromigration); 53,821 items
IR budget              both ``6_final``     fail, top VDD 1.269% over its 1.0% share; sum at 1.25 times
                                            1.691% (VDD) and 0.737% (VSS) of 2%
TMR, flat netlist      slice ``6_final.v``  pass; 479 buffers carry one domain's copy into the voters of
                                            two or three domains, judged by placement; none combines
                                            copies
TMR, flat netlist      top ``6_final.v``    pass; 538 such buffers; none combines copies
TMR, placement         slice ``6_final``    fail, 690 of 60,979 cells: 442 in a channel, 248 outside
                                            their own region
TMR, placement         top ``6_final``      fail, 1,753 of 35,350 cells: 560 in a channel, 1,190
                                            outside their own region, 3 outside the region they serve
scan shift             slice ``6_final.v``  pass, 6 chains of 428 and 429 flops, lengths as traced
scan shift             top ``6_final.v``    pass, 30 chains, lengths as traced
four-state reset       slice ``6_final.v``  pass, 0 of 2,571 flops unknown at the end
four-state reset       top ``6_final.v``    fail, ``TOP_UPSETS`` reads unknown after the counters are
                                            cleared, 150 of 12,576 flops unknown at the end; four-state
                                            pessimism on one folded reset (tests/netlist/README.rst)
flat timing            both ``6_final``     setup at slow -1.416 ns (1,140 endpoints) in ``func``; hold at
                                            fast -0.146 ns (3 endpoints, AXI strobe registers across
                                            domains) in both modes; the other sessions pass
=====================  ===================  ===============================================================

Not checked: the trunk and domain checks on the top's clock tree below the
trunk, which is one register tree shared by the top's three domains.

Routed slice of the present RTL
-------------------------------

The own checks run on the routed slice of slice-final-17 (slice run 13's
routes after the two-round repair stage on the routed database), whose EM
takes its current from sign-off's IR run at the peak window:

=====================  ===================  ===============================================================
Check                  Database             Result
=====================  ===================  ===============================================================
domains                slice ``6_final``    pass, 1,260 nets
trunk                  slice ``6_final``    pass, ``clk`` at double width and spacing
utilisation            slice ``6_final``    55.51% (sign-off figure 63.83%), within 56 +/- 2
em                     slice ``6_final``    pass at 65.6 mW, least margin 33.2% (VSS Metal1 rail),
                                            21,943 items
TMR, flat netlist      slice ``6_final.v``  pass
TMR, placement         slice ``6_final``    fail, 132 of the router's 461 antenna diodes: 4 in a
                                            channel, 128 outside the region of the copy whose net they
                                            protect; every other cell passes, the repair stage's new
                                            buffer too
=====================  ===================  ===============================================================

The netlist runs and flat timing of this slice are in the section of the
top built on it.

Routed top of run 19
--------------------

The own checks on the top of run 19 (top-final-19), built on the views of
slice-final-17; flat timing and the netlist runs pair it with
slice-final-17's database and netlist:

=====================  =====================  =============================================================
Check                  Database               Result
=====================  =====================  =============================================================
flat timing            both ``6_final``       setup at slow -0.536 ns in ``func`` (23 endpoints, TNS
                                              -3.99 ns: a slice queue output into domain ``c``'s upset
                                              flag); hold passes, +0.074 ns at fast; ``shift`` passes;
                                              the flow's SPEF of each level
scan shift             both ``6_final.v``     pass: 6 chains in the slice, 30 through the top and its
                                              four slices
four-state reset       both ``6_final.v``     pass, slice and top
upset injection        top ``6_final.v``      pass, 14 cases; the output stream (209 samples), ``axi_phase``
                                              and the register copies equal the run without upsets
domains                top ``6_final``        pass, 1,445 nets
trunk                  top ``6_final``        fail: ``clock_branch_east_out`` and ``clock_branch_west_out``
                                              on the default rule (the repair stage takes the nets into the
                                              slices' clk pins off the trunk rule since top-final-15d)
TMR, flat netlist      top ``6_final.v``      pass
TMR, placement         top ``6_final``        fail, 1,218 cells: 544 in a channel, 651 outside the region
                                              of their copy, 23 outside the region they serve
em                     top-final-19           fail, 2 of 51,697 items: the slice VSS straps on TopMetal1
                                              below the north VSS taps at 33.66 and 30.45 of 30 mA; every
                                              tap passes, least margin 14.8%
IR budget              slice-final-17,        pass: VDD 0.902%, VSS 1.064% at 1.25 times, against 2%
                       top-final-19
=====================  =====================  =============================================================

The EM and IR figures use the currents of top-final-19's sign-off IR run.

Routed top of run 23
--------------------

The own checks on the top of run 23 (top-final-23, recorded), built on the
views of slice-final-17; flat timing and the netlist runs pair it with
slice-final-17's database and netlist:

=====================  =====================  =============================================================
Check                  Database               Result
=====================  =====================  =============================================================
flat timing            both ``6_final``       setup at slow -0.091 ns in ``func`` (2 endpoints, TNS
                                              -0.09 ns: ``out_ready`` into domain ``a``'s merge pointer,
                                              which sign-off's top run passes); hold passes, +0.034 ns
                                              at fast; ``shift`` passes; the flow's SPEF of each level
scan shift             both ``6_final.v``     pass: 6 chains in the slice, 30 through the
                                              top and its four slices
four-state reset       both ``6_final.v``     pass, slice and top
upset injection        top ``6_final.v``      pass, 14 cases; the output stream (209
                                              samples), ``axi_phase`` and the register copies equal the
                                              run without upsets
domains                top ``6_final``        pass, 1,464 nets
trunk                  top ``6_final``        fail: ``clock_branch_east_out`` and ``clock_branch_west_out``
                                              on the default rule
TMR, flat netlist      top ``6_final.v``      pass
TMR, placement         top ``6_final``        fail, 1,499 cells: 556 in a channel, 922 outside the region
                                              of their copy, 21 outside the region they serve
em                     top-final-23 with      fail, 2 of 139,025 items, on sign-off's currents: the slice
                       the slices flattened   VSS straps on TopMetal1 below the north VSS taps at 33.63 and
                                              30.49 of 30 mA (own model 2.05 and 1.76 mA); every tap
                                              passes, least margin 14.9%
IR budget              slice-final-17,        pass: VDD 0.869%, VSS 1.046% at 1.25 times, against 2%
                       top-final-23
=====================  =====================  =============================================================

The EM and IR figures use the currents of top-final-23's sign-off IR run.

Routed top of run 25
--------------------

The own checks on the top of run 25 (top-final-25, recorded before
top-final-27), built from empty on the views of slice-final-17 that the present view step writes;
flat timing and the netlist runs pair it with slice-final-17's database and
netlist:

=====================  =====================  =============================================================
Check                  Database               Result
=====================  =====================  =============================================================
flat timing            both ``6_final``       pass in both modes at both corners on each level's sign-off
                                              extraction: setup +0.058 ns at slow (a path inside a slice),
                                              hold +0.069 ns at fast; port budgets from
                                              ``u_domain_c/u_output/out_data_q[22]`` at 2.933 ns (sign-off's
                                              mean 2.934 ns)
scan shift             both ``6_final.v``     pass: 6 chains in the slice, 30 through the
                                              top and its four slices
four-state reset       both ``6_final.v``     pass, slice and top
upset injection        top ``6_final.v``      pass, 14 cases; the output stream (209
                                              samples), ``axi_phase`` and the register copies equal the
                                              run without upsets
domains                top ``6_final``        pass, 1,473 nets
trunk                  top ``6_final``        pass: all 8 trunk nets at twice the default width and
                                              spacing, the branches into the slices included (tapered
                                              for at most 3.78 um at a pin)
TMR, flat netlist      top ``6_final.v``      pass
TMR, placement         top ``6_final``        fail, 1,384 cells: 549 in a channel, 817 outside the region
                                              of their copy, 18 outside the region they serve
em                     top-final-25 with      fail, 2 of 139,025 items, on sign-off's currents: the slice
                       the slices flattened   VSS straps on TopMetal1 below the north VSS taps at 33.60 and
                                              30.49 of 30 mA (own model 2.04 and 1.76 mA); every tap
                                              passes, least margin 14.9%
IR budget              slice-final-17,        pass: VDD 0.892%, VSS 1.083% at 1.25 times, against 2%
                       top-final-25
=====================  =====================  =============================================================

The EM and IR figures use the currents of top-final-25's sign-off IR run.

Release run
-----------

The release run (``make signoff`` on a clean checkout of commit 1d79da5;
runs/release-1.0.rst) ran every own check of the recipe on its own
databases:

=====================  =====================  =============================================================
Check                  Database               Result
=====================  =====================  =============================================================
flat timing            both ``6_final``       pass in both modes at both corners: setup +0.058 ns at slow
                                              (inside a slice), hold +0.069 ns at fast
scan shift             both ``6_final.v``     pass: 6 chains in the slice, 30 through the top
four-state reset       both ``6_final.v``     pass, slice and top
upset injection        top ``6_final.v``      pass, 14 cases
domains                both ``6_final``       pass, 1,260 and 1,473 nets
utilisation            slice ``6_final``      pass, 55.51%
trunk                  both ``6_final``       pass, 1 and 8 trunk nets
TMR, flat netlist      both ``6_final.v``     pass
TMR, placement         slice ``6_final``      fail, 132 antenna diodes (4 in a channel, 128 outside their
                                              copy's region)
TMR, placement         top ``6_final``        fail, 1,449 cells: 556 in a channel, 876 outside the region
                                              of their copy, 17 outside the region they serve
em                     slice                  pass, all 21,943 items, least margin 33.2%
em                     top, the slices        fail, 2 of 139,025 items, on sign-off's currents: 33.63 and
                       flattened              30.49 of 30 mA (own model 2.05 and 1.76 mA); every tap
                                              passes, least margin 14.8% (136.26 of 160 mA)
IR budget              both levels            pass: VDD 0.890%, VSS 0.983% at 1.25 times, against 2%
self-tests             every own check        pass: each bad input fails as it must
=====================  =====================  =============================================================

The release top itself failed sign-off on one capacitance pin; the checks
above ran on it as built.

Status after the release run
----------------------------

Release run 1.0 signed off the slice and not the top (runs/release-1.0.rst),
so the block is not released. Top-final-27, the last repair stage run on the
release top's database, is SIGNOFF PASS, as top-final-25 was
(runs/top-route-24.rst), but neither is a release run of a clean checkout.

Closed are the specification, the interface document, the design review
table with a status for each finding, the reference model, the RTL of both
levels at full size and the self-checking testbench with its peak-power
window and reset copy checks. Coverage and mutants run in CI. The
constraints are written per level and mode, and ``axi_phase`` has an output
delay whose minimum checks hold at the AXI master. ``signoff run --early``
gives PARTIAL on both levels in CI. Our own simulations (upset injection,
SRAM port collision and four-state reset) are each seen to fail on a bad
input, and every own check of the release run (section Release run) passes
except the two below.

Open:

* The top's EM on sign-off's currents (section Supply electromigration). Its
  pending row has a ``tool:`` reason, and the own model with the slices'
  routed grids flattened in stands in (``make check-em-top``).
* The TMR region check at both levels. The top's flow releases the fences
  before legalisation, and the buffers at the slice output pins stand at the
  slice edge. Holding the fences cost over 6 ns at global route in top run
  10 (commit 9dbdcc0, runs/top-route-10.rst). That run was on the floorplan
  before commits 1c704ee, 90440bb and 57859af (taller top, halos lifted, rows
  cut over the SRAM shadows) and before the counter, address and slice view
  changes, and the fences were not tried since. Placing each slice output buffer
  inside its copy's region cost about 0.8 ns at global route for 98 fewer
  failures, since each slice output feeds the voters of all three domains
  (runs/top-route-24.rst). Jumpers in place of diodes, measured at global
  route, would clear about a third of the slice's (runs/slice-route-14.rst).
* The repair rounds' sessions read paths better than sign-off does once the
  changed nets are routed. The release run's first round read +0.101 ns in
  its session and -0.499 ns on the extraction after routing, where a hold
  delay cell of the round's hold stage, timed at the fast corner alone, took
  0.72 ns at slow on a setup path. Top run 22 read 0.16 ns better
  (runs/top-route-20.rst). The last repair stage changes no timing, so the
  rounds' own gap is not closed.
* The top's global route is sensitive to single cells. One cell of another
  size after the clock tree stage moved the release run's global-route slack
  to -0.480 ns, where top run 25 read -0.122 ns (runs/release-1.0.rst).
* The top's DRC with the kit's extra rules, the density rules at both levels
  and scan capture are not signed off (Integration notes, section Not signed
  off).
* A release run of a clean checkout with the last repair stage in the flow
  is still to be made. The release run took about eight hours of machine
  time, more than one working session.
