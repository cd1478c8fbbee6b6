slice runs 10: the MAC product as Booth carry-save rows
=======================================================

Run 10 takes up the setup miss of run 9, the MAC product halves at -1.671 ns
on the global routes of slice-groute-9. Its RTL change is the reason for the
run (commit 3a95600).

Cause
-----

Read cell by cell, the worst path of slice-groute-9 spent 0.8 ns in the
column crossing and the voter, 3.9 ns in the partial products of a 6 x 16
half and 2.2 ns in a chain of about twenty ``nand2`` cells, the carry of its
final adder. The 32-bit accumulator, at -0.355 ns, was the same kind of
chain::

    u_domain_a/u_mac/_6538_ ... _7345_  nand2/nand3, about 28 cells  3.48 -> 9.30 ns

The flow maps with its area-oriented ABC script, which folds an adder into
a ripple chain whatever structure synthesis gave it. Trials on single stages,
mapped as the flow maps them and timed at the slow corner without wires:

==============================================  =========
Stage                                           Data path
==============================================  =========
32-bit accumulator, plain adder                 4.03 ns
the same, prefix adder written out              3.98 ns
the same, Kogge-Stone levels kept (``keep``)    1.71 ns
two 6 x 16 product halves                       4.00 ns
radix-8 Booth, two carry-save rows              2.26 ns
==============================================  =========

The Booth trial recoded its digits a stage earlier; in the design the
product stage recodes them itself, and the whole slice's netlist, voter
included, gives 3.11 ns for that stage. The design's adder is a Sklansky
tree, which needs half the merge cells of a Kogge-Stone tree.

Fix
---

The product stage now recodes the 12-bit sample into four radix-8 Booth
digits, selects multiples of the coefficient (its triple is registered
beside the operands) and reduces them to two carry-save rows. The next stage
adds the rows and the accumulator adds the product, both through a Sklansky
adder whose prefix levels are kept as nets (``pfb_prefix_add``). The
schedule, the bench and the model are unchanged, and the bench, coverage,
mutants and the own simulations pass.

==========================================  ===============  ================
Figure                                      slice-synth-8    slice-synth-10
==========================================  ===============  ================
Cells with buffers                          47,197           51,812
Cell area with the SRAMs                    827,504 um2      863,741 um2
Product stage, no wires                     5.22 ns          3.11 ns
Worst stage, no wires                       product          SRAM read capture
==========================================  ===============  ================

Run 10 through global route
---------------------------

On 4 threads, with run 9's settings:

==================  ===============  ===============
Step                run 9            run 10
==================  ===============  ===============
Tree step           -0.382 ns        +0.026 ns
Global route        0 overflow       2 overflow
Before repair       -1.394 ns        -1.852 ns
After repair        -0.774 ns        -0.022 ns
Global route, end   -1.671 ns        not reached
==================  ===============  ===============

After repair the figures count against the 0.1 ns setup margin, so run 10
ended about 0.08 ns above zero, its worst endpoint the enable of a queue
clock gate. The global router then stalled: after the antenna repair put in
298 diodes, its reroute of the nets around them ran for over an hour in
maze routing, and the run was stopped without a global-route database. The
two overflows and the router's trouble sit at x 880 um by the port edge,
where the via stacks of a VDD strap of TopMetal1 cross column ``b`` beside
its output queue, the spot where runs 8 and 9 also kept their last router
violations.

The flow now repairs antennas after detailed routing only, in one round,
with the fences released for the diodes (commits 633120f and b484fa2).

Run 10b
-------

Run 10b repeats run 10's global route from its tree database with that
setting. Its repair ended exactly where run 10's did, and the stage ended at
-0.484 ns (slice-groute-10b), with 2 overflows and the flow's utilisation
figure at 69% (979,816 um2 with the SRAMs). The MAC is no longer the worst:

==================================  ==========  =========
Endpoint group                      run 9       run 10b
==================================  ==========  =========
MAC product stage                   -1.671 ns   -0.069 ns
MAC accumulator                     -0.355 ns   passes
FFT butterfly sum (``sum_im_q``)    passes      -0.484 ns
FFT twiddle products                -0.062 ns   -0.087 ns
Endpoints below zero                155         88
==================================  ==========  =========

The butterfly sum's path starts at the hold register of word a in column
``b`` (clock to output 1.65 ns into an unbuffered 530 um net), crosses into
column ``a``'s voter and adds in a 17-bit ripple chain of about 3 ns. Setup
repair had taken the stage to +0.08 ns before legalisation pulled its
buffers into the regions of the copies they carry (87 cells by up to 472 um
after the slew repair, 15 by up to 343 um after the setup repair).

Run 10b went on to detailed routing (below).

Run 10c, not kept
-----------------

Run 10c tried both causes at once: the butterfly's sums and differences
through the kept prefix adder, and a second round of setup repair after the
last legalisation (a POST_GLOBAL_ROUTE hook). The butterfly sums passed
(+0.24 ns), but the whole run came out worse (slice-groute-10c):

* The new synthesis (54,371 cells) placed differently, and the flow's own
  repair, from -2.946 ns, ended at -0.056 ns, after which legalisation
  (24 cells pulled by up to 212 um) left -2.042 ns.
* The second round repaired that to -0.016 ns, but after its own
  legalisation and incremental routes an own session read -1.306 ns, the
  worst now at the output ports (``chan_a_chan[1]``, ``chan_b_data``) and
  the twiddle products of column ``c`` (-1.124 ns).

Neither change is kept, so that the RTL stays that of run 10b. Both
results point at the same cause: buffers placed by repair and then moved
hundreds of microns into their regions. The next step is to keep repair
from placing a buffer outside the region of the copy it carries, rather
than repairing again after the move.

Run 11w, a wider outline
------------------------

Run 11w places run 10b's synthesis on an outline one strap pitch wider,
1,530.00 x 990.36 um (1,515,300 um2, within the outline goal of
1,648,300 um2), from the floorplan to global route on 4 threads:

==============================  ================  ================
Figure                          slice-groute-10b  slice-groute-11w
==============================  ================  ================
Utilisation (own check)         61.22%            57.64%
Global-route overflow           2                 0
Metal3 usage                    72.5%             69.7%
Tree step                       +0.026 ns         +0.080 ns
Before repair                   -1.852 ns         -1.169 ns
After repair                    -0.022 ns         -0.035 ns
Largest pull into a region      472 um            264 um
End of the stage                -0.484 ns         -1.570 ns
==============================  ================  ================

The wider outline meets the utilisation band and routes globally without
overflow, but the stage ended worse: legalisation pulled 33 repair buffers
into their regions, and the worst path is again a MAC product bit of column
``c`` (-1.570 ns, 45 endpoints). Which endpoint loses depends on which
buffers are pulled, not on the outline. The outline stays as it is until
the repair keeps its buffers in their regions, because a wider slice also
moves every slice and tap position of the top.

Runs 12a and 12w, sizing after the last legalisation
----------------------------------------------------

A POST_GLOBAL_ROUTE hook repaired setup once more after the stage's last
legalisation, with sizing and pin swaps only (``repair_timing -sequence
sizeup,swap``), so that no new buffer has to be pulled into a region. Each
trial started from a tree database, on 3 threads:

====================  ================  ==============================
Trial                 Stage end before  After the sizing round
====================  ================  ==============================
12w, wide outline     -1.570 ns         -0.298 ns, TNS -0.45 ns
12a, present outline  -0.484 ns         stopped at -0.455 ns
====================  ================  ==============================

On the wide outline the round moved 4 cells by at most 5.8 um and took the
stage from -1.570 to -0.298 ns. On the present outline each sizing move
re-routed the nets around the two overflowing spots by the port edge
(``updateDirtyRoutes`` in the incremental global router), and the round had
not passed its third iteration after 15 minutes. Neither is in the flow
yet: the pair of changes, the wider outline and the sizing round, is the
next step, and the wider slice moves the top's slice and tap positions too.

Detailed route of run 10b
-------------------------

The router ran on 8 threads with at most 30 passes and one antenna round
afterwards. It had not finished when this record was written (about 10 to
15 minutes a pass from the 4th on):

=======  ========  ========  ==========
Pass     run 8     run 9     run 10b
=======  ========  ========  ==========
1        38,448    37,422    48,888
2                  16,904    24,261
3                  17,228    23,784
4        2,366     2,663     5,241
11       91        212       492
14       56        104       213
=======  ========  ========  ==========

(Passes counted from 1; run 8 and 9 from slice-route-8.rst and
slice-route-9.rst.) At the 10th pass the violations gathered at the port
edge of column ``b`` (x 800 to 900 um, y 0 to 200 um) and at the edge
between columns ``a`` and ``b`` (x 500 to 600 um, y 200 to 500 um), the
spots of runs 8 and 9. A router on the wide outline of run 12w (7 threads)
started from 45,718 and 22,774 violations in its first two passes, against
48,888 and 24,261, and was not taken further.

