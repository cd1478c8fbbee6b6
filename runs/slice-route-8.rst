slice runs 8: PIPE_STAGES 13
============================

Run 8 is the RTL with the MAC product in two registered halves (the reason
being the MAC product at -1.552 ns in slice-groute-7c), on the outline of run
7, with the slice flow of commit c4a1ff2. Its detailed routing was
stopped, see below.

=================  ==========  ==========  ==========  ==========  ================
Step               WNS (ns)    TNS (ns)    Hold (ns)   Overflow    Utilisation
=================  ==========  ==========  ==========  ==========  ================
slice-synth-8                                                      47,197 cells
slice-place-8      +0.004      0.000                               55.3%
slice-cts-8        -0.543      -1.2        +0.056
slice-groute-8a    (stopped)                           65
slice-groute-8     -2.585      -58.4       +0.065      0           60.7%
=================  ==========  ==========  ==========  ==========  ================

The split added 264 flops and 88 voted bits a domain, and the voter nets
of the product halves crossed column ``b`` with the others. With Metal3 at
0.1 and Metal5 at 0.05 the global router left 65 cells in the middle of
column ``b`` one track over after 30 passes and then began to drop the
clock trunk's non-default rule to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

That run was stopped. With 0.05 and 0.0 the route had no overflow after 16
passes, and the detailed router, 31,250 violations after its first pass,
was at 2 after 20 passes when this record was written.

The worst paths are still the MAC product, now its high halves in domain
``c``::

    u_domain_a/u_mac/operand_q_q[9]/Q             2.623
    rebuffer6062/X (buf_16, 0.207 pF)             2.798   copy a to column c
    u_domain_c/u_mac/u_vote/_1792_/Y (0.139 pF)   3.835   voter
    u_domain_c/u_mac/_6036_ ... _6404_            9.733   6 x 16 product, ripple carry
    u_domain_c/u_mac/_6405_/Y (0.072 pF)         10.510   long D net
    u_domain_c/u_mac/product_state_q[76]/D       -1.651   slack, own global route of the tree database, before repair

The half product is mapped with a ripple carry of about 20 cells, and its
register stands toward the columns of its peers, so the last net is long.
Repair on the global routes took TNS from -144 to -58 ns but not the worst
endpoint. Utilisation at global route is 60.7%, over the 56 +/- 2 band,
because the outline of run 7 was set at ``PIPE_STAGES`` 12.

Detailed route
--------------

Restarted from the global-route database (``slice-route-8b``), the router
reached 2 violations at its 28th pass and held them to its 53rd, one Metal2
spacing between a queue net of domain ``b`` and the root of one of its
clock gates::

    violation type: Metal Spacing
      srcs: net:u_domain_b/u_queue/net4821 net:clknet_0_clock_gate_b_4

It was stopped there, without a database, for run 9 (runs/slice-route-9.rst).
The router now ends after 30 passes and writes what it has, and sign-off's
DRC judges what is left (commit 2a023c1).

Not run: sign-off and the own checks on a final database of run 8.
