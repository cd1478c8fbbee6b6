slice run 14: a sizing repair on the routed slice
=================================================

Run 14 takes up the slice's setup miss on its routed database. Each trial
starts from the route-repaired database of run 13 (``5_2_route.odb`` after
``route_fix.tcl`` and the open-net check, the database of slice-final-13),
runs the new repair stage ``flow/pfb_slice/eco.tcl`` at the slow corner,
routes the changed nets, extracts the result and routes any open net again
(``flow/common/reroute_opens.sh``), then the flow's fill, final report and
GDS. The trials ran through a driver script with the commands of the
Makefile's ``route_eco.done`` rule (8 threads), not through make; the
Makefile rule came with commit a58d1df and has not yet run end to end
from a clean build.

Cause
-----

Slice-final-13 missed setup at sign-off by 0.452 ns on 37 endpoints (TNS
-3.08 ns), and two MAC flops drove 306.6 and 302.6 fF against 300 fF. The
flow's last repair is at global route; the router's detours and its antenna
diodes came after it. The stage's own extraction, as sign-off extracts
(``eco_extract.tcl``: the kit's rules and 1.12 times the capacitance), read
-0.452 ns and TNS -3.161 ns, the same as sign-off.

Trials
------

All figures from ``signoff run --only parasitics,electrical,slack`` on the
trial's final database, func mode, slow corner.

==========================  =========  =========  ==========  ===========  ==========
Trial                       WNS ns     Endpoints  TNS ns      Slew / cap   Hold fast
==========================  =========  =========  ==========  ===========  ==========
slice-final-13 (before)     -0.452     37         -3.08       0 / 2        +0.061
14a: repair_design, sizing  -1.087     162        -39.4       47 / 11      --
14b: load split, sizing     -0.585     81         -10.47      16 / 3       --
14c: sizing, nets < 250 um  -0.254     11         -1.10       0 / 2        +0.061
14e: sizing, nets < 500 um  -0.271     6          -0.52       0 / 2        +0.063
slice-final-14              -0.271     6          -0.58       0 / 2        +0.062
==========================  =========  =========  ==========  ===========  ==========

The -1.087 ns of 14a is an output path (``chan_a_chan[3]`` from the
queue); its worst register path read -0.644 ns.

- 14a: ``repair_design`` at sign-off's limits found 12 nets over the fanout
  limit of 8 beside the 2 over capacitance: OpenROAD counts an antenna
  diode as a load, and sign-off does not. It put 20 buffers on 14 nets,
  the legaliser took them away from their loads, and one drove 572 fF
  into the queue's voters. ``repair_design`` is no longer in the stage.
- 14b: each driver over its limit kept its nearer loads and moved the
  farther half behind a ``buf_4`` at their centre. The far loads of both
  flops are voters in two other columns, so the new net ran 998 um and the
  flop drove 379 fF at sign-off. Nets that the sizing had changed came back
  from the router longer: the voter fabric's nets across the columns
  (``state_c[883]`` 998 -> 2,145 um, ``state_c[165]`` 973 -> 2,016 um),
  since their tracks had been taken. Every net that came back over 50 um
  longer had been routed over 670 um or more.
- 14c: no buffering; every cell on a net whose pins span over 250 um is held
  (``dont_touch`` for the repair only), 17,592 cells. 47 cells resized, 35
  pin swaps, 169 nets routed again.
- 14e: the same with 500 um, which still holds every net of the fabric that
  came back longer in 14b: 14,337 cells held, 35 resized, 136 nets routed
  again. The worst endpoint read 17 ps worse than 14c, the TNS half. One
  upsized ``nor3_2`` of domain ``b`` was legalised into the channel between
  columns ``b`` and ``c``, where the fences no longer hold it (TMR region
  check: 5 in a channel, was 4).
- slice-final-14: 14e with placement blockages over the two channels for the
  stage's legalisation, from the floorplan's record of the fences. The TMR
  region check is back to slice-final-13's 132 antenna diodes and nothing
  else. This is the committed stage (commits a58d1df and a81f5c9).

In every trial the stage's estimate before routing read +0.023 to +0.059 ns
on the changed nets; sign-off read 0.3 ns less, on the nets that the router
rebuilt.

The router (8 threads) took 2 to 3 minutes a pass on the changed nets and
ended with 0 violations in every trial; the antenna round found 0 to 2 nets
(5 diodes in 14a). The stage took 14 minutes, extraction and the open-net
check 1, the final report and GDS 4. No open net was found after any trial.

What is left
------------

Setup at sign-off, slice-final-14::

    -0.271  u_domain_a/u_fft/step_q[5]      ->  u_domain_c/u_fft/sum_im_q[13]
    -0.193  u_domain_a/u_readout/active_q   ->  SRAM c
    -0.114  coef_c_start (port)             ->  domain c's coefficient load
    -0.110  u_domain_c/u_mac/product_state_q[173]

The worst is the FFT butterfly sum: a twiddle step copy from column ``a``
through domain ``c``'s voter and six ``buf_16`` repeaters (0.7 ns) into a
16-bit ripple-carry sum of alternating ``nand2`` and ``o21ai`` cells
(2.6 ns). Sizing has nothing left on it; the sum needs a faster adder
structure in the RTL, or the step copy a register nearer its loads. The
butterfly prefix adders tried in run 10c read -1.306 ns at global route and
were not kept, so the next attempt is a registered copy of the step
beside each column's butterfly.

The two capacitance pins are unchanged (306.6 and 302.8 fF): both flops
drive voters in other columns over nets that the stage holds, and a buffer
on such a net reroutes it (14b).

Sign-off of the final database
------------------------------

A whole run on slice-final-14 (``signoff run signoff/pfb_slice.toml``, its
own output folder, then again with ``--record``): 27 checks pass, DRC, LVS,
antennas, routing, parasitics, power, IR, equivalence, gate-level
simulation, bench, coverage and mutants among them; slack and electrical
are open (both on the pending list). The first run also failed ``record``,
whose figures then still were slice-final-13's; the recorded run replaces
them.

==================================  ==================  ==================
Item                                slice-final-13      slice-final-14
==================================  ==================  ==================
Setup func slow                     -0.452 ns, 37       -0.271 ns, 6
Setup TNS                           -3.08 ns            -0.58 ns
Setup func typ / fast               +1.425 / +2.251     +1.464 / +2.275
Setup shift slow                    +25.41 ns           +25.41 ns
Hold func and shift, fast           +0.061 ns           +0.062 ns
Slew / capacitance pins             0 / 2               0 / 2
Router violations, DRC, LVS         0, pass, pass       0, pass, pass
Power, peak window                  65.6 mW             65.6 mW
IR drop VDD / VSS                   0.08% / 0.15%       0.078% / 0.152%
EM at 1.25 x, least margin          33.2%               33.2% (VSS Metal1 rail)
Utilisation (own check)             55.49%              55.50%
TMR region check                    132 diodes          132 diodes
==================================  ==================  ==================

The EM figures are ``check_em`` on the final database with the currents of
that run's IR check (all 21,943 straps, rails, via arrays and feeds within
the limit). The utilisation is ``check_utilisation`` on the same database.

TMR regions: jumpers measured at global route
---------------------------------------------

The 132 antenna diodes that fail the TMR region check sit on 91 nets, each
beside a voter input of another copy. On the global route of slice run 13
(``5_1_grt.odb``), ``check_antennas`` finds 358 nets over the ratio; 72 of
them carry a failing diode in the final database. ``repair_antennas
-jumper_only`` (layer hops in place of diodes) cleared 118 of the 358 in
31 seconds, and 33 of the 72. It was measured only, in a scratch session,
not routed, and is not in the flow: at best it would take about a third of
the failing diodes away.
