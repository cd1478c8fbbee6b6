slice runs 9: the MAC product half, synthesis trials and timing-driven placement
==============================================================================

Run 9 takes up the setup miss of run 8, the high MAC product halves of
domain ``c`` at -2.585 ns on the global routes of slice-groute-8. It keeps
the RTL, the synthesis and the floorplan of run 8 and changes one setting of
global placement. Synthesis trials came first, to see whether a different
mapping of the product would shorten it.

Where the time goes
-------------------

The worst path of slice-groute-8, cell by cell with the positions of the
cells (own session on the global-route database, fitted parasitics)::

    u_domain_a/u_mac/operand_coefficient_q[1]/Q   (487, 204)    2.624
    u_domain_c/u_mac/u_vote/_1892_/Y  nor2b_2     (983, 208)    3.427   copy a voted in column c
    u_domain_c/u_mac/fanout4741/X                 (1289, 227)   3.851   300 um to the product
    u_domain_c/u_mac/_6010_ ... _6053_  xnor2_1   (1280, 310)   7.007   partial products
    u_domain_c/u_mac/_6092_ ... _6404_  nand2     (1290, 300)  10.199   carry chain, about 20 cells
    u_domain_c/u_mac/_6405_/Y  xnor2_1            (1363, 257)  11.350   0.11 pF to the register
    u_domain_c/u_mac/product_state_q[76]/D        (1270, 408)           -2.585

Of the 8.7 ns from the clock pin of the launching register to the D pin,
the same path in the synthesised netlist without wires takes 5.2 ns. The
rest is the column crossing and the voter's weak drive (0.8 ns), the last
net from an ``xnor2_1``, which has no stronger size, to a register that
stands 244 um away toward its peers' columns (1.15 ns), and about 0.05 to
0.1 ns a cell along the product on the global-route estimate. Repair on the
global routes took the endpoint from -3.519 to -1.597 ns and stopped there
(RSZ-0062); the legalisation and the incremental routes after it gave back
1 ns.

Synthesis trials
----------------

Each trial is the whole slice synthesised with the flow's script and one
setting changed, timed in OpenSTA at the slow corner without wires, the
product halves' endpoints against the same constraints.

===============================================  ========  ===============
Synthesis                                        Cells     MAC product (ns)
===============================================  ========  ===============
slice-synth-8 (ABC_AREA 1, target 7,518 ps)      47,197    5.22
slice-synth-9a, yosys Booth mapping              46,465    5.22
slice-synth-9b, the flow's speed ABC script      45,066    6.18
slice-synth-9c, Booth with the speed script      46,685    5.30
slice-synth-9d, ABC target 3,000 and 2,000 ps    47,197    identical netlist
===============================================  ========  ===============

A 6 x 16 product alone, register to register, takes 3.33 ns as mapped by
the flow, 3.67 ns with Booth and 3.30 ns written as a balanced tree of
partial-product adders. No mapping shortens the product by more than a few
hundredths of a nanosecond, so the loss lies in the layout, not in the
logic. The synthesis of run 8 stays.

Timing-driven global placement
------------------------------

The slice placed without timing-driven global placement, because the
placer's trial buffers, kept by default, join no fence and crowded the
channels. With ``GPL_KEEP_OVERFLOW`` at 0 every trial repair is undone and
the placer only weights the nets of the failing paths::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
    [INFO GPL-0106] Timing-driven: worst slack -2.9999998e-09

==================  ===============  ===============
Step                run 8            run 9
==================  ===============  ===============
Placement           +0.004 / 0.000   +0.001 / 0.000
Tree step           -0.543 / -1.249  -0.382 / -0.449
Global route        -2.585 / -58.36  -1.671 / -32.77
Hold, global route  +0.065           +0.07
Overflow            0                0
==================  ===============  ===============

WNS / TNS in ns at slow. The tree step is on placement parasitics, the
global route on the fitted ones after repair. The worst endpoint is the same
register, now 0.60 ns behind its ``xnor2_1`` instead of 1.15 ns, and the
repair on the global routes ended at -0.774 ns (run 8: -1.597) before the
legalisation gave some back. Cell area and wirelength are within 0.2% of
run 8's. The setting is in the flow from commit 349864f, with the thread
count of the trial (2) pinned in the configuration.

Detailed route
--------------

The router on 8 threads found run 9 harder than run 8:

=======  ==========  ==========
Pass     run 8       run 9
=======  ==========  ==========
1        38,448      37,422
4        2,366       2,663
11       91          212
14       56          104
=======  ==========  ==========

Run 9 took about 10 minutes a pass from the 11th on and was stopped after
its 14th for the session's time, so it has no routed database and no
sign-off figures. Its violations gathered on Metal2 around the clock pin in
the middle of the port edge (x 700 to 900 um, y 0 to 400 um)::

    violation type: Short
      srcs: net:clk net:clknet_0_clock_gate_b_4 ...

the slice's clock root, the roots of two of domain ``b``'s queue clock
gates, the supply rails and the voter nets of copies ``a`` and ``b``.
Timing-driven placement drew the output queues toward the port edge, and
with them their clock gates, so the roots there crowd Metal2. Routing this
run needs room at the clock pin first, for example a placement blockage
around the pin or the queue gates held back from the edge.

What is left
------------

The voter of domain ``c`` still stands at the west edge of column ``c``,
300 um from the product that it feeds, and the product keeps its carry
chain. Both levels of the design vote every register's copies in every
domain, so each stage pays one column crossing, and the product half of 6 x
16 plus that crossing fills the 7.518 ns period. The next change is in the
RTL: a shorter product per stage (``PIPE_STAGES`` 14, with the schedule and
its tests) or the voter moved to the product's side of the crossing.
