Top grid: every TopMetal2 strap joined to its south bar in sign-off's IR solver
===============================================================================

Sign-off's IR solver (PDNSim) left each of the top's 75 TopMetal2 straps
unjoined to its south collector bar (runs/em-top-1.rst), although every strap
is one shape with its TopVia2 array into the bar. This record gives the
cause, found in PDNSim's network builder and reproduced on small layouts,
and the grid change that PDNSim models as drawn. Everything here is on the
top's floorplan (``make top-floorplan``) with the release slice's views,
before the change (commit dbcb159) and after it (commit a1dc3ac). The
netlists are PDNSim's own (``write_pg_spice`` on the floorplan database),
counted with the ``--find-cuts`` rule of ``scripts/pdnsim_netlist.py``.

Cause
-----

PDNSim merges a rail's TopMetal2 into polygons and slices them into
vertical rectangles, so a strap is one rectangle from its south bar to its
north bar, and each cover beside it is another. It puts a node every 10 um
on the rectangle's centre line, merges every other node within 5 um into
them, and then joins the rectangle's nodes in order of x and then y, each to
the nearest node not yet joined. On a 16 um strap two kinds of node stood
east of the centre line over the south bar: the outer column of the strap's
TopVia2 array (6.86 um off the line, beyond the 5 um merge) and the node
where the cover meets the strap's east side (8 um off). The strap's last
node over the bar was nearer to one of them than to the next node up, so it
joined east, the east nodes joined on along the strap's edge, and the next
node up was never joined from below. At the north end the same break comes
after the last node of the strap, so it cuts nothing. The strap at x 877 um
before the change::

    R131100 Node_TopMetal2_877000_18000 Node_TopMetal2_883860_17880 R=3.540714e-05
    R131382 Node_TopMetal2_883860_17880 Node_TopMetal2_885000_11500 R=5.781875e-03
    R131386 Node_TopMetal2_885000_11500 Node_TopMetal2_885000_2791140 R=2.519049e+00
    R131101 Node_TopMetal2_877000_28000 Node_TopMetal2_877000_38000 R=9.062500e-03

So the south end reaches the strap only through a resistor along its edge
to the north end, 2.52 Ohm, the whole strap's length. After the change::

    R130054 Node_TopMetal2_877000_8000 Node_TopMetal2_877000_18000 R=6.904762e-03
    R130055 Node_TopMetal2_877000_18000 Node_TopMetal2_877000_28000 R=6.904762e-03

We built small layouts of both margins in Python (two rails, a TopMetal1
bar and its covers at each end, straps crossing the other rail's bar, one
tap a rail at each edge) and wrote PDNSim's netlist of each. They are not
kept in the repository.

=====================================================  ===================  ===================
Small layout                                           VSS straps cut (2)   VDD straps cut (3)
=====================================================  ===================  ===================
as drawn (16 um straps, 20 um taps)                    2                    3
south arrays as sub-arrays under 10 um                 2                    3
21 um straps and 21.4 um taps, arrays whole            2                    3 (4 pieces)
21 um straps, sub-arrays, 21 um taps on the centre     1 (the tapped one)   1 (the tapped one)
21 um straps, sub-arrays, 21.4 um taps (the change)    0                    0
=====================================================  ===================  ===================

The north ends are joined in every case.

Change
------

The change is in ``flow/pfb_top/pdn.tcl``:

* The straps are 21 um wide instead of 16, so that a cover abutting a
  strap's side stands 10.5 um from its centre line and is never the nearest
  node.
* The arrays of the straps and taps into the south bars are laid as
  sub-arrays of at most 5 x 5 cuts on the same cut positions. PDNSim takes a
  via under 10 um as one node at its centre, 4.9 um from the line, which it
  merges into the strap's own node.
* The taps are 21.4 um wide with their east edge on their strap's east
  edge. The pin's centre then stands 0.2 um west of the line. PDNSim puts a
  node at each pin's centre; on the line it displaced the strap's own nodes
  and left the tapped straps cut.
* The covers stand 2.5 um from the other rail's straps and taps instead of
  5 um, so their ends stay where they were. A cover's end faces a strap over
  its 17 um only, so TM2.b (2.0 um) applies and TM2.bR (5.0 um over more than
  50 um) does not.
* A cover's cuts stand 0.1 um further in than its enclosure instead of
  0.6 um. With the abutting array's enclosure they keep at least 1.1 um from
  its cuts (TV2.b 1.06 um). With 0.6 um the two outer bars lost cuts
  (VDD north -194, VSS south -180).

Results
-------

Own model: ``check_em.py --power-mw 152 --macro-mw pfb_slice=35 --estimate``
on the floorplan, at 1.25 times. PDNSim netlist: its netlist of the
floorplan solved with ``pdnsim_netlist.py`` with the four slices drawing
65.6 mW each and nothing else.

=====================================================  =====================  =====================
Floorplan                                              before (dbcb159)       after (a1dc3ac)
=====================================================  =====================  =====================
PDNSim netlist, cut straps at the south, VSS / VDD     37 / 38                0 / 0
PDNSim netlist, dead-end pieces at the north           5 / 2                  5 / 2
TopVia2 cuts VDD: south bar, north bar, all            7,596 11,766 134,661   7,668 11,844 134,811
TopVia2 cuts VSS: south bar, north bar, all            11,758 7,476 132,232   11,842 7,562 132,402
TopMetal2 VDD / VSS (mm2)                              1.756 / 1.712          2.279 / 2.221
PDNSim netlist, north taps' share, VDD / VSS           88.9% / 78.5%          71.4% / 48.0%
PDNSim netlist, largest drop, VDD / VSS (mV)           3.968 / 6.486          2.306 / 2.370
own model, largest drop, VDD / VSS (mV)                7.504 / 4.202          7.115 / 3.646
=====================================================  =====================  =====================

Worst item of each class in the own model (mA, margin):

===================  =================  =================  =================  =================
Class                VDD before         VDD after          VSS before         VSS after
===================  =================  =================  =================  =================
TopMetal2 straps     9.90 (92.3%)       10.18 (93.9%)      9.56 (92.5%)       9.76 (94.2%)
TopMetal2 bars       14.80 (89.1%)      14.89 (89.1%)      14.61 (89.3%)      14.67 (89.2%)
TopMetal1 bars       12.74 (90.6%)      12.11 (91.0%)      12.60 (90.7%)      11.85 (91.2%)
TopVia2 arrays       7.50 (97.3%)       7.02 (97.5%)       7.46 (97.3%)       7.07 (97.5%)
taps                 37.45 (76.6%)      37.85 (77.9%)      36.76 (77.0%)      37.34 (78.2%)
Metal5 straps        0.0770 (97.4%)     0.0784 (97.4%)     0.0631 (97.9%)     0.0637 (97.9%)
Metal1 rails         0.1065 (51.6%)     0.1067 (51.5%)     0.0171 (92.2%)     0.0166 (92.5%)
===================  =================  =================  =================  =================

Every strap, bar, via array and tap has more margin, except the worst cover
segment (beside the north VDD tap at x 1,530 um and the south VSS tap at
x 1,491 um, 0.6% and 0.4% more current), the worst Metal5 strap (1.8% and
0.9%) and the worst VDD Metal1 rail (0.2%). So the rule that no item gets
worse is missed by those three classes, by at most 0.1 percentage points
of margin.

Tried and dropped
-----------------

* Covers that stop 2 um short of each strap's and tap's east side in the
  south margin (with the sub-arrays and taps flush with the strap): PDNSim
  joins every strap, but the covers no longer run on past the straps in
  TopMetal2. The own model's drop rose to 7.587 mV (VDD) and 4.547 mV (VSS),
  the worst TopMetal1 bar to 15.54 mA, and the VSS south bar lost 56 cuts.
  Two variants of it (with whole arrays, or with the taps flush at both
  edges and 2.5 um from the other rail) made PDNSim slice the rail's whole
  TopMetal2 into one rectangle, so that every cut stayed a node of its own.
  We did not find why.
* A 4 um TopMetal2 bridge at the south side of that gap: its node stood
  beside the strap's lowest node, and ``--find-cuts`` found a missing piece
  on every strap again. The own model judged the bridge at 10.7 mA of
  16 mA.
* The first 21 um trial drew each tapped strap's own array under its tap as
  well, because the list of tapped bars used the tap's centre. A spacing
  check found 900 overlapping cuts, and it was fixed before the commit.

Not checked
-----------

* Only the floorplan was built. The change has not been placed, routed or
  signed off, and sign-off's IR, EM, DRC and LVS have not seen it. The
  kit's DRC deck was not run. A scratch check of TM1.b, TM2.a, TM2.b,
  TM2.bR, TV2.b, TV2.c and TV2.d on the supply shapes of both floorplans
  found nothing. It is not kept.
* PDNSim's own solve (``analyze_power_grid``) stops on the floorplan
  (PSM-0069, unplaced cells), so its netlist was solved instead, with the
  slices joined at one node as PDNSim joins them.
* The own model ran on the 152 mW estimate only. The run with sign-off's
  currents needs a routed top.
* The cause was read in PDNSim's source at a commit that may not be the
  installed OpenROAD 26Q2, and was confirmed on the small layouts and the
  floorplan. The change rests on PDNSim's 10 um node pitch and its order of
  joining. ``make em-probe`` (``--find-cuts``) shows whether another
  version needs it again.
* The taps moved. Each tap's east edge is now 0.5 um east and its west edge
  0.9 um west of where they were. The specification (16 um straps), the
  integration notes (taps 20 um wide, their x) and the checks document still
  describe top-final-27's grid, and change when a top with this grid is
  recorded.
* TopMetal2 density: globally 41% before and 53% after (TM2.c and TM2.d:
  25% to 70%). In 200 um windows we estimate at most about 61%, at the
  margins. This was not measured.
* ``scripts/check_floorplan.tcl`` is the slice's check. On the top it fails
  the same six slice items before and after, and CI runs no floorplan check
  of the top. The narrowed-tap case of ``check-em-selftest`` still fails as
  it must on the new floorplan (``FAIL: VDD feed (290.80 2791.32) - (292.80
  2812.32): 30.9613 mA over 16.000 mA``). The rest of that self-test needs
  the slice's floorplan and was not run.
