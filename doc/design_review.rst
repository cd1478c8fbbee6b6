Design review
=============

The design review of the plan reported twelve faults (R1 to R12), each shown
by a concrete case, and a second reading of the plan and the requirements added
five more (S1 to S5). Each row gives the failing case, its severity, the fix
and the test or run that covers it. The status is ``closed`` where that test
or run exists and passes on the design as it stands, ``partly`` where only
part of it has run, and ``open`` where it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Flat synthesis merges the three capture registers of a feed and the
       voters behind them, since they have equal inputs. The slice collapses
       to one copy, an upset reaches ``out_data``, and equivalence still
       passes.
     - high
     - Each domain is a kept instance (``keep_hierarchy``), with its own
       registers, voters and SRAM.
     - Netlist check of three registers and three voters per voted bit, each
       in its own domain; upset injection on RTL and on the final netlist.
     - partly: the netlist check passes on both synthesized levels and upset
       injection on RTL passes. The region check of the placed database
       (each cell in the region of the copy it carries) failed 690 cells of
       slice-final-6 and 1,753 of top-final-8; the slice now holds its
       regions through legalisation, and on the routed slice of the
       present RTL (slice-final-13 to slice-final-17) every cell passes except 132 of the
       router's 461 antenna diodes, which stand beside voter inputs in the
       region of another copy or in a channel. The top does not hold its
       regions: holding them cost over 6 ns of setup at global route in
       top run 10 (commit 9dbdcc0) and was reverted; that run was on the
       floorplan before commits 1c704ee, 90440bb and 57859af (taller top,
       halos lifted, rows cut over the SRAM shadows) and before the counter,
       address and slice view changes, and the fences were not tried
       since. The routed top of run 9 fails 1,569 cells, before and after its repair on the
       routed database (top-final-9e); top-final-25 fails 1,384 and the
       release run's top 1,449 (556 in a channel, and the buffers at the slice output pins, which stand at
       the slice edge; placing those in their copy's region cost about
       0.8 ns at global route for 98 fewer failures, in a trial recorded
       with top runs 24 and 25). Upset injection on the final netlists passes: slice-final-6
       with top-final-8 (one upset in each domain of each level, counted
       once, output stream unchanged; a double upset fails it), and
       top-final-23 with slice-final-17 and the release run's netlists (14
       cases)

   * - R2
     - With the readout in the same half as the next frame's branch writes,
       64 results had about 140 cycles to leave, so ``out_ready`` high one
       cycle in three dropped results.
     - medium
     - Readout in address order against branch writes in the same order, on
       port A; a four-word output queue per domain. The longest lost-free
       stall is derived in the specification (169 cycles, 160 specified).
     - Testbench: ``out_ready`` high about 30% of cycles with one 150-cycle
       pause a frame and no drop; a stall past the deadline with every result
       either received or counted.
     - closed: testbench backpressure and deadline-stall runs

   * - R3
     - The active-plan bit behind a clock gate that opens only on a write keeps
       an upset copy for months; a second upset flips the vote unseen.
     - medium
     - Every clock gate opens at least once per frame, on the frame strobe.
     - Upset injection on a clock-gated register, corrected within one frame.
     - closed: upset case ``queue_idle`` on RTL

   * - R4
     - Full-scale signs of a cosine on the branches give 41,183 in bin 1 with
       per-pass scaling by one half, which wraps to a sign error.
     - medium
     - Branch results within plus or minus 2^14 (one guard bit); every pass
       saturates.
     - Model and testbench cases with that vector and with full-scale noise,
       with no wrap.
     - closed: model and testbench overflow vectors

   * - R5
     - The AXI divider's phase after reset depends on the reset synchroniser,
       so the master can be one core cycle off while STA passes; an upset in
       one toggle slips the phase of every domain.
     - high
     - Voted divider with one clock gate per domain, and the output
       ``axi_phase``.
     - Testbench check of ``axi_phase`` against AXI edges after every reset;
       upset injection in one divider copy.
     - closed: testbench ``axi_phase`` checks, upset cases ``toggle_high`` and ``toggle_low``

   * - R6
     - A core reset alone cleared an accepted AXI read (RVALID never came) or
       paired an accepted write address with the master's next data.
     - high
     - AXI divider and channel state reset by ``axi_rst_n`` only; during a
       core reset AWREADY and ARREADY are low and accepted transfers complete
       with SLVERR.
     - Testbench: core reset asserted in each cycle of an AXI read and of a
       write; every accepted transfer completes once.
     - closed: testbench reset-in-transfer runs

   * - R7
     - A leaf clock buffer, a ``scan_en`` buffer or the raw reset shared by two
       domains corrupts two copies with one transient.
     - medium
     - One clock branch per domain below each slice's clock pin, per-domain
       scan enable and resets, reset asserted only after two low samples.
     - Routed-database check that no clock, scan-enable or reset buffer drives
       cells of two domains; testbench one-cycle reset glitch.
     - partly: the testbench glitch run passes, and the bench checks that the
       three reset copies of each level change on the same edge. check_domains
       passes the clock, scan-enable and reset nets of the routed slice
       (slice-final-6) and of the routed top of run 9 (top-final-9r), which
       builds one root and tree per domain below the trunk

   * - R8
     - A stall that ends in the cycle where the next frame writes word 0 reads
       the word in the same cycle; the macro has no collision handling, yet
       its model returns the old word.
     - medium
     - Readout and branch writes both use port A, so they never meet in one
       cycle; a word is dropped from the cycle before its rewrite.
     - Testbench stall that ends on that cycle; the drop count check.
     - closed: testbench stall ending on the rewrite cycle

   * - R9
     - With domains as horizontal bands, about 1,260 voted nets cross band
       ``b`` beside SRAM ``b`` through about 1,240 usable tracks.
     - high
     - Domains as columns normal to the port edge; SRAMs ``a`` and ``c``
       upright at the side edges, ``b`` flat along the far edge.
     - First global route of ``pfb_slice``: overflow and congestion at the
       column boundaries and the far edge.
     - partly: the slice's global route has no overflow (run
       slice-groute-5). Metal3 and Metal5 use 64 to 70% of their tracks at
       the column boundaries, but the route guides fill 102% of Metal3 across
       the middle of column ``b``, where the peer copies of ``a`` and ``c``
       meet (slice-groute-5, not measured again). Detailed routing ended
       with no violation (slice-route-5 and slice-route-6), and after repair
       on the global routes the voter nets across the columns no longer lead
       the slice's worst paths
   * - R10
     - A TopVia2 tap of seven cuts carrying 31 mA drops 0.8% of the supply,
       almost the top's whole share.
     - high
     - Taps of at least 5 um of TopMetal2 over at least 30 TopVia2 cuts;
       sub-budgets of 0.2% taps, 0.3% collector bars, 0.5% straps and spine.
     - Top IR run and EM check at the peak workload, with drop and current
       per tap.
     - closed for the taps and the drop: sign-off's IR drop at the peak
       window is 0.634% on each rail at 307.0 mW (the release run's top and
       top-final-27; top-final-25: 0.64% and 0.71%), and every tap is within
       its EM limit at 1.25 times in both models (least margin 14.8% on
       sign-off's currents, the north VSS tap at x 867 um, and 55.0% on the
       own model's, the north VDD tap at x 1,530 um). Sign-off's solve
       feeds most of each rail from the north taps because its solver
       leaves the straps unjoined to their south bars, which the layout
       joins with a TopVia2 array at each strap (runs/em-top-1.rst). Up to top-final-8
       the three north VDD taps were pin stubs with no node in sign-off's
       solve (1.27% on VDD); they are now 20 um of TopMetal2 over their bars
       with 90 TopVia2 cuts, and TopMetal2 covers the bars

   * - R11
     - 106 AXI signals and the AXI reset need 78% of a 30 um channel's tracks.
     - medium
     - Write channels down the channel between NW and NE, read channels down
       the west margin.
     - Top global route with the channel congestion.
     - partly: the final top's global route has no overflow (top-groute-25;
       top-groute-20 kept 11, which the detailed router cleared), and
       top-final-25 and top-final-27 route and pass sign-off. The west margin's Metal2 was last measured at 71%
       (top-place-1), above the 60% aimed for
   * - R12
     - 56% of the core outside the macros reads about 68% as sign-off's
       ``utilisation_pct``; read the other way the slice is 22% larger.
     - medium
     - The specification's figure is standard cells over the core outside the
       macro outlines, measured by the project's own script beside
       sign-off's.
     - Utilisation check on the placed and final slice.
     - closed: the final slice reads 55.51% by the specification's
       definition (slice-final-17 and the release run's slice, the own check
       passes on the final database). The slice of the earlier RTL read 55.75% (slice-final-6),
       and the global route of slice-groute-8 had reached 60.7% before the
       outline was set again

   * - S1
     - Three different store copies are voted by the scrubber; an AXI load of
       that word between the scrub read and its rewrite is then overwritten
       by the stale vote, and all copies agree on the wrong tap.
     - medium
     - Fixed store phases: AXI accesses at phase 8, scrub read at 10 and
       rewrite at 13, so no write falls between a scrub's read and rewrite.
     - Testbench: repeated loads of one word while the scrubber runs; the
       loaded value survives.
     - closed: upset case ``store_write``

   * - S2
     - One transient on the shared ``scan_en`` net in functional mode makes
       flops of all three domains load their scan neighbours.
     - high
     - Each domain forms its scan enable as ``scan_en`` AND ``test_mode``
       after the last shared buffer.
     - Upset injection with a pulse on the shared ``scan_en`` net.
     - closed: upset case ``scan_en``

   * - S3
     - A one-cycle frame strobe of even period never meets an ``axi_clk``
       edge in one divider phase, so gated AXI registers are never refreshed
       and upsets of one core cycle go uncounted.
     - medium
     - No clock gate below ``axi_clk``; every upset counter runs on
       ``core_clk`` and the AXI slave reads it.
     - Upset injection of one core cycle in both divider phases.
     - closed: upset cases ``toggle_high`` and ``toggle_low``, counters on ``core_clk``

   * - S4
     - With branch results 16 cycles apart and the FFT ending near cycle 148
       after the last one, word 0 has about 124 cycles before its rewrite,
       so a stall within the stated mean rate drops results.
     - medium
     - The frame schedule in the specification (FFT from slice cycle 16 to
       159, readout on port A, four-word queue); the longest stall is
       derived and specified as 160 cycles.
     - Testbench: a 160-cycle stall at each of the 16 slot phases, no drop.
     - closed: testbench 160-cycle stall at each slot phase

   * - S5
     - AWREADY as an ``axi_clk`` register stays high one edge into a core
       reset, so a waiting AWVALID is accepted while the core is in reset.
     - medium
     - The filtered reset request takes READY low at the next ``axi_clk``
       edge and the core logic resets four core cycles later.
     - Testbench: core reset asserted in each cycle of an AXI transfer, with
       no address accepted while the core is in reset.
     - closed: testbench core reset in each cycle of an AXI transfer
