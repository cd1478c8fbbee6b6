top runs 10: domain regions held through legalisation
=====================================================

Run 10 tried to close the top's share of the placement-aware TMR check
(1,753 failures on top-final-8) at its cause: the top released its domain
fences before the first legalisation, so repair buffers and legalised cells
stood in the lanes between the bands and outside their copy's region. The
flow of commit 9dbdcc0 kept the fences through every legalisation with the
top's own region procedures, on the RTL of run 9 and slice views from the
global route of slice run 9 (``slice-groute-9``).

A trial on run 9's databases, rerun from global placement on 2 threads, had
shown the check passing::

    run 9 3_place    33,967 cells   883 failures (466 in a channel, 417 outside their region)
    trial 3_place    33,964 cells   0
    run 9 4_cts      34,601 cells   997 failures
    trial 4_cts      34,562 cells   0

at a cost of 0.18 ns of WNS at the tree step (-0.492 against -0.316 ns on
placement parasitics).

What happened
-------------

The run went through placement (WNS -0.151 ns, TNS -0.767 after the
placement repair) and the tree step, but the global route went wrong::

    [INFO FLW-0076] 34 cells pulled into their regions, the farthest by 393.6 um
    Total          1713985        632504           36.90%             3 /  3 / 53
       0* | ... |   -6.217 |  -295.9 | ... | u_domain_b/upset_flag_q/D
    final | ... |   -2.917 |  -254.2 | ... | u_domain_a/u_sram/u_macro/A_MEN
    [INFO FLW-0060] 264 repeaters over 100 um off their nets
    worst slack max -7.446

==============================  ==========  ==========
Global route                    run 9       run 10
==============================  ==========  ==========
Overflow, first route           22          53
Repair start, WNS (ns)          -1.397      -6.217
Repair end, WNS (ns)            -0.801      -2.917
After the last routes (ns)      -0.829      -7.446
Repeaters over 100 um off       220         264
==============================  ==========  ==========

Run 9's figures are from its own log. Its extra repair after the last
routes then read -1.195 ns. Run 10 was stopped in that extra repair, and
the change was reverted (commit 117eb06).

Cause
-----

Store SRAMs ``a`` and ``c`` stand at the inner edges of their bands (top
runs 7), and a halo covers the strip between each SRAM and its band's edge
(top runs 9). Over the SRAM's width a band so has no free rows, and the
lanes beside it belong to no domain. With the fences held, every repeater
that repair drops on the nets passing the SRAM must legalise into its own
band, round the SRAM, up to 394 um from where repair put it. The long wires
that this leaves are what the global-route repair met.

Holding the regions needs a floorplan that gives each band free rows beside
its SRAM, or lanes that belong to the band they border, before the
procedures of 9dbdcc0 go back in. The top's TMR region check stays open.

Not run: detailed routing, sign-off and the own checks of run 10.
