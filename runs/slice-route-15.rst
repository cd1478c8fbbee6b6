slice runs 15 to 17: the repair stage on the routed slice, redone
===================================================================

Each run starts from the route-repaired database of slice run 13 (the
input of slice-final-14's repair stage) and runs the repair stage
``flow/pfb_slice/eco.tcl`` at the slow corner, then the open-net check
(``flow/common/reroute_opens.sh``), the flow's fill, final report and GDS.
The runs went through driver scripts with the commands of the Makefile's
``route_eco.done`` rule as it stood at each run (8 threads), not through
make. Figures are ``signoff run --only parasitics,electrical,slack`` on the
run's final database, func mode, slow corner, unless named otherwise.

Cause
-----

Slice-final-14 missed setup by 0.271 ns on 6 endpoints and two flops drove
306.6 and 302.8 fF against 300. Its repair stage held every cell on a net
over 500 um, so the two flops (on voter nets into the other columns) and
the ``coef_c_start`` input buffer (a ``buf_1`` into the voters of all three
columns, 257 fF, 1.28 ns) were out of its reach. The worst path ends in the
FFT butterfly sum's last gate, an ``xnor2_1`` (the kit's only ``xnor2``),
which drives its flop 230 um away over 107 fF: 1.10 ns, and 0.62 ns of
setup at the flop for its 1.39 ns slew.

The stage's own view of timing was also wrong. Its estimate before routing
read +0.057 ns on slice-final-14, where sign-off read -0.271 ns. A probe
that repaired as the stage does and then read the extraction again showed
why: the repair's pin swaps change a net's pins, the resizer then times
that net on its own estimate (15 fF where the extraction has 10 to 15 fF
more), and the FFT sum read -0.006 ns in the session and -0.224 ns with
the extraction read again.

Runs
----

=====================================  =========  =========  ==========  ===========
Run                                    WNS ns     Endpoints  TNS ns      Slew / cap
=====================================  =========  =========  ==========  ===========
slice-final-14 (before)                -0.271     6          -0.58       0 / 2
15: drivers of long nets released      -0.271     6          -0.55       0 / 0
15, second round                       -0.215     1          -0.22       0 / 0
16: sizing only, extraction re-read    -0.238     1          (stage)     (stage)
17: and a buffer on weak drivers       +0.058     0          0           0 / 0
=====================================  =========  =========  ==========  ===========

- 15: after the held repair, the driver of a held long net on a path short
  of the margin is released for a second repair, and each held flop over
  its capacitance limit takes its ``_2`` twin (0.6 pF limit). The two flops
  were upsized and both capacitance pins pass; the setup paths were
  unchanged, since the stage's own view read all of them above the margin.
- 15, second round: the stage run again on the first round's routes and
  extraction. Only the ``coef_c_start`` paths were fixed (its input buffer
  ``buf_1`` to ``buf_2``, three ``nor3_1`` to ``nor3_2``). The second
  round's router took the ``clk`` net off its pin: the extraction wrote it
  with wires and no pin, the open-net check skipped such a net, and the
  flow's final report stopped on the SPEF. The check now counts such a net
  as open (commit f0d8861, with a self-test case); routed again, the run
  finished.
- 16: the repair sizes only, and each pass reads the extraction again (up
  to three passes, stopping at the margin or under 5 ps of gain). First
  round, in the stage: -0.452, then -0.203, -0.191, -0.172 ns with the
  cells held, -0.060 ns with 9 drivers released; after routing and
  extraction, -0.238 ns on one endpoint, the FFT sum behind its
  ``xnor2_1``, the next at +0.058 ns. Stopped in its second round.
- 17: 16 with one more step: a driver on a path short of the margin that
  has no larger twin, more than 0.5 ns of output slew and a single load
  gets a ``buf_4`` beside it, which takes the wire. It buffered the FFT
  sum's ``xnor2_1``. First round: 46 cells resized and one buffer, 159 nets
  routed again; after routing and extraction, +0.053 ns. The second round
  found nothing to do. Its router, run on the unchanged database, again
  took ``clk`` off its pin; the open-net check found it and it was routed
  again. The stage now leaves the routes alone in a round that changed no
  net (commit 3bf0567 and its successor); run 17 ran before that change.

The stage as committed in 3bf0567 had one fault, found on the top's
repair stage, which shares the code: it passed a family's list of library
cells to ``get_name`` as one object, which stops the stage on the first
family with several sizes. On run 17 the weak-driver step met only the
``xnor2`` family, which has one size, so the run is unaffected; fixed in
commit 4e53ef0.

The run 17 stage is the committed one (commit 3bf0567; the Makefile rule
runs it twice, the second time on the first round's routes and
extraction). Sign-off on its final database, ``--only
parasitics,electrical,slack``: setup +0.058 ns at slow in func, hold
+0.062 ns at fast, no slew or capacitance pin over, parasitics pass.

Sign-off of the final database
------------------------------

A whole run on slice run 17 (``signoff run signoff/pfb_slice.toml
--record``, after the two pending rows of the slice's slack and electrical
checks were dropped; a first whole run failed both checks only because the
rows had nothing left to cover): SIGNOFF PASS, 29 checks pass, DRC with the
kit's extra rules, LVS, antennas, routing, parasitics, power, IR,
equivalence, gate-level simulation, bench, coverage and mutants among them.
This is slice-final-17.

==================================  ==================  ==================
Item                                slice-final-14      slice-final-17
==================================  ==================  ==================
Setup func slow                     -0.271 ns, 6        +0.058 ns
Hold func and shift, fast           +0.062 ns           +0.062 ns
Slew / capacitance pins             0 / 2               0 / 0
Router violations, DRC, LVS         0, pass, pass       0, pass, pass
Power, peak window                  65.6 mW             65.6 mW
IR drop VDD / VSS                   0.078% / 0.152%     0.08% / 0.15%
EM at 1.25 x, least margin          33.2%               33.2% (VSS Metal1 rail)
Utilisation (own check)             55.50%              55.51%
TMR region check                    132 diodes          132 diodes
Cell area                           696,116 um2         696,169 um2
==================================  ==================  ==================

The EM figures are ``check_em`` on the final database with the currents of
the run's IR check (all 21,943 items within the limit); utilisation is
``check_utilisation``; the TMR checks are ``make check-tmr-final-slice``
(flat netlist check passes; the region check fails the same 4 diodes in a
channel and 128 outside their copy's region as slice-final-14, and the new
buffer passes).
