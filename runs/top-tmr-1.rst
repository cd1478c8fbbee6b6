top TMR trials 1 to 7: domain regions held at the top
=====================================================

The top released its domain fences before legalisation. The region check
failed 1,450 cells of top-final-27, and 1,062 of run 25's global route
database (520 in a channel, 527 outside the region of their copy, 15
outside the region they serve). These trials hold the fences through
legalisation, the tree and global route, as the slice does. They use the
floorplan that the specification derives (Floorplan, Domain regions at the
top): the three bands stay, and each copy gets a strip of four rows along
every slice port edge under its own stretch of pins. The ``buf_8`` at each
slice output and the last cell of each input stand in that strip.

All trials ran on the release run's slice views (commit 1d79da5, copied)
with 4 threads, on branch ``tmr-top``. They stop after global route and its
hold stage. The comparison is top run 25 (``make top-groute`` of commit
c4e301b), with its recorded figures and our own reads of its global-route
database.

Trials
------

* Trial 1 starts from the floorplan. The port strips are recorded by the
  floorplan and become fences ahead of the first legalisation
  (``flow/pfb_top/regions.tcl``). Every ``detailed_placement`` first
  assigns new cells (``pfb::hold_regions``), and cells of no domain (port
  buffers, the clock mux and trunk) join the nearest region of any domain.
  A first attempt stopped in global placement, which diverges on a fence
  that holds no cell (``GPL-0304``). The strips therefore become fences
  only once the slice output buffers are in.
* Trial 2 is trial 1 with each store SRAM moved clear of the other
  copies' crossings through its band and of the clk columns, again from
  the floorplan. It was stopped in global route.
* Trial 3 starts from trial 1's tree database and runs global route only.
  The die margins and the channel between the south slices are closed to
  the global router, so that no net can go round a slice.
* Trial 4 also starts from trial 1's tree database. The stage's hook
  routes the design afresh, repairs on that route and routes it afresh
  again (``groute.tcl``).
* Trial 5 is trial 4's flow from the floorplan, with the fix for cells of
  no domain (below), and with ``-critical_nets_percentage 10`` on the
  hook's routes. The option was taken out again afterwards.
* Trial 6 is the flow of commit 69dc570 from the floorplan, the fix for
  cells of no domain included, with SRAM ``b`` centred across the 69 um
  gap between the north-west slice's ``c`` stretch (to x 1,467.50 um) and
  the south-east slice's ``a`` stretch (from x 1,536.34 um). It stands at
  x 1,383.36 to 1,620.16 um, at the same height in band ``b``. The change
  was made in a copy of ``floorplan.tcl`` for the trial and is not in the
  flow.
* Trial 7 is the control for trial 6: the same flow, commands and thread
  count from the floorplan (commit 5c82f58), with SRAM ``b`` in its place
  in the flow's ``floorplan.tcl`` (x 1,108.8 to 1,345.6 um).

What the tools said
-------------------

Trial 1, placement and tree::

    [INFO FLW-0149] 12 port strips made fences
    [INFO FLW-0073] 667 cells pulled into their regions, the farthest by 1093.4 um
    [INFO FLW-0071] 3442 cells assigned to regions (273 of no domain to the nearest), 0 without a region
    final | 2 | 56 | 1 | 0 | 16 | +0.0% | -0.028 | -235.1 | -0.0 | 3 | u_domain_b/u_registers/response_data_q\[12\]...

The far pulls are port buffers that ``pfb_top_port_buffers_home`` has
moved to the spine point nearest their pin, such as the eastern slices'
scan ports, whose pins are on the west edge, and tie cells in the die
margins. The tree stage's repair ends at -0.028 ns (run 25: -0.145 ns).
The region check passes on the placed database.

Trial 1, global route. The first route needed two rounds of 30 extra
passes and dropped the non-default rule of ``clock_root_b_out``
(``GRT-0273``), then ended with no overflow::

    Metal2      252533     93066    36.85%    0 / 0 / 0
    Metal3      444031    184182    41.48%    0 / 0 / 0
    Metal4      429693    117387    27.32%    0 / 0 / 0
    Metal5      538083    151979    28.24%    0 / 0 / 0
    TopMetal1    65997      6893    10.44%    0 / 0 / 0
    0*    | ... | -2.665 | -328.3 | -123.6 | 360 | u_domain_b/u_registers/counter_q\[16\]\[3\]...
    final | ... | -0.217 | -235.6 |   -0.3 |   9 | u_domain_b/u_registers/...
    [INFO FLW-0060] 234 repeaters over 100 um off their nets
    worst slack max -3.524
    [INFO FLW-0061] 270 repeaters over 100 um off their nets after repair
    worst slack max -3.253
    tns max -41.643

The flow's repair reached -0.217 ns. Its last legalisation and
incremental route then took the design to -3.524 ns. A fresh global route
of the final database in a scratch session (the flow's layers and
capacities) read -1.105 ns (TNS -6.23 ns). Its worst paths run through
domain ``b``'s register-map read mux. ``u_domain_b/u_registers/_3709_``
(``inv_1``) drives 296 fF at 1.52 ns of slew, and ``_3934_`` (``nor2_1``)
drives 225 fF at 2.86 ns. Their pins lie within 740 um along band ``b``,
but their routes go 250 um south into band ``c`` and back (net ``_1529_``
is routed from y 1,145 um, with its pins at y 1,401 to 1,431 um). The
region check leaves 4 cells: leaf buffers of tree ``c`` that stand in band
``b``.

Trial 2 put the SRAMs at x 315.28 um (``a``), 792.88 um (``b``, 34 um
under the north-west ``c`` stretch, the least that band allows) and
1,281.52 um (``c``). Placement read -0.175 ns after its repair (trial 1:
+0.007 ns). The first global route ran 140 extra passes in five rounds
and dropped the rule of four clock nets. At its last report it still held
96 gcells over capacity (169 in all), at the east edge of SRAM ``a`` (x 500
to 560 um, y 1,483 to 1,519 um) and at the west edge of SRAM ``b``. It was
stopped there. With all three SRAMs in the west half, the capture, the
west end of the store and three blockages share 1.3 mm of spine.

Trial 3::

    [INFO FLW-0152] 14 margin and channel areas closed to the global router
    Metal3      387142    200415    51.77%    2 / 0 /  9
    Metal4      369480    117723    31.86%    1 / 1 /  2
    Metal5      470298    154150    32.78%    2 / 0 / 11
    TopMetal1    61012      3153     5.17%    0 / 1 /  1
    Total                                     5 / 2 / 23
    0*    | ... | -7.353 | -331.2 | -230.9 | 507 | u_domain_b/u_registers/counter_q\[16\]\[3\]...
    worst slack max -3.041
    tns max -471.753

Without the loops, the router kept 23 overflows after 30 passes and the
total wire grew from 4.70 to 4.84 m. The nets that went round a slice now
detour inside the spine, through the other bands. The change was taken
out again.

Trial 4::

    worst slack max -3.524      (the flow's last incremental route, as in trial 1)
    [INFO FLW-0062] fresh route
    worst slack max -1.108
    tns max -30.102
    0*    | ... | -0.121 | -233.5 | -0.4 | 26 | u_domain_b/upset_flag_q$_DFF_P_/D
    final | ... | -0.067 | -233.5 | -0.1 |  5 | u_domain_b/u_merge/merge_data_q\[8\]...
    worst slack max -0.904
    tns max -7.779

After the repair on the fresh route (63 buffers, 28 cells resized, then
the setup repair), the session read -0.067 ns. The second fresh route,
after legalisation, read -0.904 ns. Each fresh route detours other nets.

Trial 5: the first route ended with 7 overflows (Metal3 1, Metal5 6)
after 59 extra passes. The flow's repair went from -11.100 to -0.963 ns,
and its last incremental route read -4.056 ns. The hook's fresh route read
-0.714 ns (TNS -6.81 ns), and its repair reached -0.158 ns in the session.
Legalisation then pulled 35 cells into their regions, the farthest by
1,164.2 um, and the second fresh route read -9.008 ns (TNS -143.5 ns). The
paths of that route were not read. The region check leaves two leaf
buffers of tree ``c`` in band ``b``.

Those leaf buffers, and trial 1's four, came from the assignment of cells
of no domain. The clock mux joins band ``b``'s capture section, and the
trunk buffers, assigned in the same pass, traced their copy back to it
and took domain ``b``. A cell of no domain now counts as such from the
moment it joins a region (block property ``pfb_shared``). The tree stage
run again on trial 5's placement with that fix passes the region check (0
failures of 35,461 cells). Global route was not run again after it.

Congestion and detours
----------------------

The congestion map (``flow/common/congestion.tcl``) now lets the route end
congested, because the map is wanted most where it does. Outside the
slices it gives the figures below. Inside the slices every gcell reads
full, since the abstract blocks every layer.

====================================  ==========  ==========
Spine gcells of 7.2 um                run 25      trial 1
====================================  ==========  ==========
over 90%                              3,698       5,228
over 100%                             0           26
mean, band ``b``                      58.3%       64.0%
mean, lanes between bands             53 to 58%   60 to 63%
====================================  ==========  ==========

Both maps are hottest where a store SRAM blocks Metal1 to Metal4 under
vertical traffic. In run 25, 100 um windows over 90% lie along the north
edge at x 400 to 1,000 um, in bands ``b`` and ``c`` at x 1,000 to
1,300 um, and along the south edge at x 900 to 1,300 and 1,800 to
2,000 um. In trial 1 they lie along the north edge at x 400 to 700 and
1,300 um, and from x 1,000 to 1,400 um in every band and along both
edges. SRAM ``a`` (x 441 to 678 um) lies under the north-west ``a`` and
``b`` stretches, and SRAM ``b`` (x 1,109 to 1,346 um) sits in the middle of
band ``b`` under the north-west ``c`` crossing. Trial 1 adds the strips,
which make the bands 147 um high instead of 171 um. It also keeps inside
the bands the 520 cells that run 25 had in the lanes.

The global router detours single nets for the same reason. In the route
guides of run 25, 84 nets run more than 1 mm beyond their pins' half
perimeter; in trial 1, 93 do. Most of them go round a slice, either from
the spine up the channel between the north slices, along the north die
margin and down the west margin, or round a south slice. For example,
``u_domain_a/u_coef_store/u_vote/net5137`` of run 25 has its pins within
x 266 to 633 um, but its route spans x 0 to 1,519 um and reaches y
2,786 um. ``chan_data_a[71]`` of trial 1 has pins 46 um apart and is
routed over 5.8 mm. The margins are empty, so once the gcells on the
direct path are at capacity such a loop is the router's cheapest way,
whatever its length. The release run's
``u_domain_c/u_coef_store/capture_q[8]`` reads 1.28 pF between cells
430 um apart. That is about 6 mm of wire, the length of such a loop, but
that database was not read here. Closing the loops (trial 3) does not
make room, because the same nets then detour inside the spine. The
incremental routes after each repair are where the detours cost most:
-3.524 ns against -1.105 ns for a fresh route of the same database.

Results
-------

At global route, slow corner, the flow's report after the stage's hook,
and hold in the fast-corner session:

=============================  ===========  ===========  ==========  ===========  ===========  ===========
Figure                         run 25       trial 1      trial 2     trial 3      trial 4      trial 5
=============================  ===========  ===========  ==========  ===========  ===========  ===========
Region check failures          1,062        4            not run     4            4            2
Setup WNS / TNS (ns)           -0.122 /     -3.253 /     stopped     -3.041 /     -0.904 /     -9.008 /
                               -0.43        -41.64                   -471.75      -7.78        -143.50
Before the hook (ns)           -0.986       -3.524                   -2.655       -3.524       -4.056
Hold (ns)                      +0.050       +0.045                   +0.044       +0.042       +0.077
First-route overflow           0            0            169         23           0            7
Repeaters over 100 um off      not kept     234, 270                 301, 344     234, 272     327, 365
Placed setup, after repair     +0.003       +0.007       -0.175      trial 1's    trial 1's    +0.007
=============================  ===========  ===========  ==========  ===========  ===========  ===========

Run 25's timing and overflow rows are from its record (top-groute-25) and
the release run's record (its figure before the hook); its region check is
our own read of its database. Repeaters are counted before and after the
hook.

Holding the regions works at placement and the tree: the check passes
there, and the placed and tree slack are as good as run 25's. The cost
lies in global route. The spine is fuller (5,228 gcells over 90% against
3,698), and the router's detours move the slack by several nanoseconds
from one route to the next. The best of trials 1 to 5, -0.904 ns (trial
4), is 0.78 ns short of run 25's. Trial 6, with SRAM ``b`` moved between
the crossings, read -0.034 ns with the region check at zero, 0.09 ns
better than run 25 (below). Trial 7, the same flow with SRAM ``b`` in its
old place, read -3.059 ns.

Failing paths of trial 4
------------------------

We read trial 4's saved global-route database, after its hold stage, at the
slow corner with the flow's layer values (``flow/common/parasitics.tcl``)
and the global routes stored in the database. The session reads the same
-0.904 ns and -7.779 ns of TNS as the stage's report. Every endpoint within
0.5 ns was put into a group by its start and end point, and the worst path
of each group was also looked for directly:

=========================  ==========  =========  ========  ============================================
Group                      Worst       Failing    TNS       Where the worst paths run
                           slack (ns)  endpoints  (ns)
=========================  ==========  =========  ========  ============================================
Coefficient broadcast      -0.904      3          -2.37     One net, ``coef_data_b[13]``, routed round
                                                            the north-west slice; its repeater stands in
                                                            that slice's ``b`` strip, 1.3 mm from the
                                                            slice pins it drives. Not at SRAM ``b``.
Voter fabric               -0.417      29         -4.56     Register maps (21 counters, 4 response
                                                            data, 3 AXI read data, 1 upset flag); 28
                                                            paths run through the column of SRAM ``b``
                                                            under the north-west ``c`` crossing.
Slice outputs to the       +0.049      0          0         North-west ``chan_b_data[30]`` to domain
merge voters                                                ``b``'s upset flag; into a merge register
                                                            +0.066 ns.
Slice inputs               +0.282      0          0         ``rst_b_n`` of the north-east slice.
Store read capture         +1.337      0          0         SRAM ``c``; SRAM ``b`` +1.889 ns.
AXI ports (no group)       -0.262      6          -0.84     ``s_axi_wvalid`` to domain ``b``'s write
                                                            data and strobe registers; not traced.
All                        -0.904      38         -7.78
=========================  ==========  =========  ========  ============================================

The coefficient broadcast alone sets the -0.904 ns, through a single net.
``u_domain_b/u_coef_store/broadcast_q[13]`` stands at the south edge of band
``b`` (x 714, y 1,333 um), and every load of its net lies within x 706 to
983 um: the ``b`` pins of the two west slices at x 769 um, the store voters
of the three domains, a scan input and the repeater ``wire4844``. The global
route of the net runs 5.9 mm. It goes west along band ``b`` to the die
margin, up the west margin, east along the north margin, down the channel
between the north slices and back west along the north strips (2.9 mm in
the margins), so the register drives 1.3 pF::

    9    1.302    3.978    2.468    5.742 ^ u_domain_b/u_coef_store/broadcast_q[13]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)
    3    0.490    0.388    2.863    8.605 ^ wire4844/X (sg13g2_buf_8)
                   0.596    0.231    8.836 ^ u_slice_se/coef_b_data[13] (pfb_slice)
                                    -0.904   slack (VIOLATED)

``wire4844`` stands in the ``b`` strip of the north-west slice (x 952.6,
y 1,676.4 um) and drives the ``b`` pins of both east slices at x 2,251 um,
across all three bands. The same net ends the group's third failing path,
into domain ``a``'s upset flag (-0.587 ns). Where repair first put the
repeater, and why the router took the net round the slice, was not traced.
In trial 6 the same net is routed over 1.5 mm.

Without that net the top would stand at the voter fabric's -0.417 ns. Of
its 29 failing paths, 28 pass through cells at x 1,050 to 1,400 um, where
the placer put the register maps of all three domains. That is the column
of SRAM ``b`` (x 1,109 to 1,346 um), under the north-west ``c``
crossing. The SRAM blocks Metal2 and Metal4, so a voter net between bands
``a`` and ``c`` crosses band ``b`` only west of x 1,087 um or east of x
1,505 um. ``net4490`` (a ``buf_1`` repeating ``state_c[235]``, loads in all
three bands within x 1,079 to 1,202 um) is routed over 2.95 mm, and its
buffer takes 2.79 ns; it is on 13 of the failing paths. ``state_a[258]``
(loads within x 989 to 1,171 um, 2.59 mm of route) is on 8. Domain ``b``'s
own voter nets cross over the SRAM on Metal5, about 300 um each, on the
group's worst path::

    7    0.524    3.288    2.399    5.871 ^ u_domain_b/u_registers/counter_q[11][1]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
    1    0.083    1.074    1.055    7.535 ^ u_domain_b/u_registers/u_vote/_3953_/Y (sg13g2_nor2_1)
    1    0.079    0.519    0.444    8.578 ^ u_domain_b/u_registers/u_vote/_3975_/Y (sg13g2_nor2_2)
                                    -0.417   slack (VIOLATED)

The slice inputs and outputs and the store reads pass. The AXI write
ports are outside the five groups, and their paths were not traced
against the strips.

Trials 6 and 7: SRAM ``b`` between the crossings
------------------------------------------------

In trial 4, SRAM ``b`` lay under 237 um of the north-west ``c`` crossing,
where only Metal5 and TopMetal1 pass over it. In trial 6 it lies under the
last 84 um of that crossing and the first 84 um of the south-east ``a``
crossing, with the 69 um gap between them in its middle. Trial 7 runs
trial 6's flow with SRAM ``b`` where trial 4 had it, so the two differ in
that place alone. The figures of trials 6 and 7 are from their own logs
and from the same reads as trial 4's (path groups, region check,
congestion map):

====================================  ===================  ===================  ===================
Figure                                trial 4              trial 6              trial 7
====================================  ===================  ===================  ===================
SRAM ``b`` (x, um)                    1,108.8 to           1,383.36 to          1,108.8 to
                                      1,345.6              1,620.16             1,345.6
Placed setup, after repair (ns)       +0.007 (trial 1)     +0.037               +0.007
Tree stage, after repair (ns)         -0.028 (trial 1)     +0.100               +0.044
First route: extra passes, overflow   48, 0                22, 0                46, 0
First route: wire length              4.70 m               4.46 m               4.71 m
Clock nets losing their rule          2                    0                    2
Before the hook (ns)                  -3.524               -2.991               -8.918
Hook's first fresh route (ns)         -1.108 / -30.10      -0.789 / -3.73       -2.645 / -35.02
Setup WNS / TNS (ns)                  -0.904 / -7.78       -0.034 / -0.034      -3.059 / -89.22
Failing endpoints                     38                   1                    192
Hook's last route, gcells over        not kept             19 (each by 1),      34 (each by 1),
capacity                                                   11 within 50 um of   17 within 50 um of
                                                           SRAM ``b``           SRAM ``b``
Map: spine gcells over 90%            3,828                2,559                5,227 (39 over 100%)
Map: gcells over 90% across the       1,514 of 3,713       669 of 3,713         2,195 of 3,713
spine within 50 um of SRAM ``b``
Map: margin and channel gcells over   426                  0                    1,050
70%
SRAM ``b`` read to capture (ns)       +1.889               +1.643               +1.996
Hold (ns)                             +0.042               +0.057               +0.056
Region check failures                 4                    0 of 35,698 cells    0 of 35,820 cells
Repeaters over 100 um off             234, 272             202, 218             273, 322
====================================  ===================  ===================  ===================

The maps are the congestion map's own route of each saved database (trial
1's map of the same procedure read 5,228 spine gcells over 90%, run 25's
3,698). Trial 6's single failing path runs from domain ``a``'s AXI slave
voters to its upset flag along band ``a`` (x 364 to 1,294 um). By group,
trial 6 reads +1.174 ns for the coefficient broadcast, -0.034 ns for the
voter fabric, +0.030 ns for the slice outputs into a merge register,
+0.372 ns for the slice inputs, +1.129 ns for the store reads (SRAM ``a``)
and +0.094 ns at the ports.

The voters of those nets again stand at x 1,070 to 1,135 um, where band
``b`` now has no SRAM, so the voter nets cross it directly.
``state_a[258]`` is routed over 418 um instead of 2,585 um and
``state_b[266]`` over 288 um instead of 2,542 um. The router needed less
than half the extra passes and kept every clock rule (``GRT-0273`` never
appears), and the map shows no margin or channel gcell over 70%. SRAM
``b``'s read to capture, now 275 um further east, loses 0.25 ns and keeps
1.6 ns.

Trial 6 differs from trial 4 in more than SRAM ``b``. It was placed afresh
and carries the fix for cells of no domain, while trial 4 reused trial 1's
tree database. Trial 7 is that flow with SRAM ``b`` in its old place. It
placed the design as trial 1 did (+0.007 ns, the same 667 cells pulled
into their regions by up to 1,093.4 um), passes the region check at
global route (0 failures of 35,820 cells), and read -3.059 ns (TNS -89.22 ns, 192 endpoints) at the stage's
end. The first route needed 46 extra passes in two rounds and dropped the
rule of ``clock_root_b_out``, as trial 1's did. Before the hook the flow
read -8.918 ns, and the hook's first fresh route -2.645 ns. The hook's
repair reached -0.135 ns in the session, after which legalisation pulled
55 cells into their regions, the farthest by 1,289.0 um, and the second
fresh route read -3.059 ns. Trial 5 failed the same way (35 cells, up to
1,164.2 um), while trial 6 pulled 11 cells by at most 79.4 um there.

We read trial 7's global-route database after its hold stage, as trial
4's (the session reads the same -3.059 ns and -89.218 ns):

=========================  ==========  =========  ========  ============================================
Group                      Worst       Failing    TNS       Where the worst paths run
                           slack (ns)  endpoints  (ns)
=========================  ==========  =========  ========  ============================================
Coefficient broadcast      -0.332      6          -1.13     Domain ``c``'s ``broadcast_q[12]``, ``[5]``
                                                            and ``[1]`` to the east slices' ``c`` pins
                                                            (x 812 to 2,708 um).
Voter fabric               -2.725      178        -75.82    Register maps and resets: domain ``b``'s
                                                            reset register ``core_delay_q`` into
                                                            registers of every domain (97), domain
                                                            ``c``'s counters (31); 112 paths pass
                                                            through x 1,050 to 1,400 um.
Slice outputs to the       -1.210      3          -2.54     South-west ``chan_b_data[24]`` to the upset
merge voters                                                flags of ``c`` and ``a`` (x 853 to
                                                            2,399 um); into a merge register -0.141 ns.
Slice inputs               -1.081      2          -2.16     ``rst_c_n`` of both east slices, from x
                                                            286 um.
Store read capture         +1.355      0          0         SRAM ``c``; SRAM ``b`` +1.996 ns.
AXI ports (no group)       -3.059      3          -7.57     ``s_axi_awaddr[7]`` to the write address
                                                            registers; not traced.
All                        -3.059      192        -89.22
=========================  ==========  =========  ========  ============================================

The worst voter path starts at domain ``b``'s ``address_q[1]`` (x 583 um)
and crosses into domain ``c``'s read mux, where one repeated net,
``u_domain_c/u_registers/net5494``, runs from x 801 to 1,645 um along
band ``c`` and takes 2.95 ns in its two stages. Why the port path and
that net are so slow was not traced further.

So the move of SRAM ``b`` alone takes the top from -3.059 ns to
-0.034 ns on the same flow, and trial 7 is worse than trial 4 (-0.904 ns),
which had SRAM ``b`` in the same place on trial 1's tree. Trial 7 places
the design as trial 1 did, so against trial 4 it adds only the fix for
cells of no domain and its own routes. On these routes the fix gained
nothing without the move, and trial 6's 0.87 ns over trial 4 comes from
the SRAM. The size of the gain rests on one route of each place. The
figures that do not depend on the repairs point the same way: with SRAM
``b`` under the crossing the first route needs twice the extra passes,
drops clock rules, and leaves more overflow in the hook's last route
near the SRAM. The map's own route of trial 7 ended congested
(``GRT-0115``), with 2,195 gcells over 90% within 50 um of SRAM ``b``
where trial 6 had 669, and 1,050 margin and channel gcells over 70%
where trial 6 had none, so nets again go round the slices. The other place that the review named, SRAM ``b`` between
the south-west ``a`` and north-west ``c`` crossings, was not tried.

What is unchecked
-----------------

* Nothing past global route was run: no detailed route, repair stage,
  sign-off or own check on a routed database of these trials.
* Trials 6 and 7 are one route each. The same flow can move the slack
  by several nanoseconds from one route to the next (trials 4 and 5), so
  the 3.03 ns between them is a single sample of the SRAM's effect.
* Trial 6's SRAM place is in a copy of the floorplan script, not in the
  flow, and the specification (Floorplan, Domain regions at the top) still
  keeps the SRAMs where they were. The review's second place for SRAM
  ``b`` was not tried.
* In trial 4, where repair first put ``wire4844`` and why the router took
  ``coef_data_b[13]`` round the north-west slice were not traced, nor were
  the AXI write port paths. Trial 4's paths were read after its hold
  stage, which gives the stage's own -0.904 ns and -7.779 ns.
* The hook's last route of trial 4 left no congestion report, so its
  overflow is not known. The maps of trials 4, 6 and 7 come from the map's
  own route of each database, not from the stage's routes.
* In trial 7, the port path from ``s_axi_awaddr[7]``, the slow repeated
  net of domain ``c``'s read mux and the far pulls of the last
  legalisation were not traced. 31 of its 791 paths within 0.5 ns could
  not be dumped point by point (``STA-2204``) and count in the groups by
  start and end point only.
* Trial 5's -9.008 ns was not traced beyond the legalisation line above.
* The slice flow was not run again with the changes to
  ``flow/common/regions.tcl`` (the domain of a slice pin, and cells of no
  domain). The slice has no cell of no domain, and its only block drivers
  are its SRAMs, which take their domain from their name, so nothing
  should change there.
* The congestion maps were made with ``setup.tcl`` sourced into the map
  session, which moves a few port buffers. The horizontal and vertical
  dumps came out identical, so each map shows both directions together.
* The trunk rule was not checked after ``GRT-0273`` dropped the
  non-default rules of domain clock roots (run 25's map session does the
  same). The scan port buffers that stand at the west edge, with 2 mm nets
  to the eastern slices, were not looked at further.
* ``regions.tcl`` was changed while trial 5's global route stage was
  running. That stage had already read the old file; only its hold stage
  read the new one.
