# garganey-pfb

garganey-pfb is a triple-modular-redundant polyphase channelizer for the four
beam feeds of a payload processor, in IHP SG13G2 at a 133 MHz core clock
(7.518 ns). Each of four hardened `pfb_slice` partitions splits one feed of
24-bit complex samples into 16 channels with a 128-tap polyphase filter and a
16-point FFT. The top, `pfb_top`, holds the triplicated coefficient store, the
AXI4-Lite control port, the frame sequencer and the merge onto one output
stream. Every register exists three times, once in each redundant domain
(`a`, `b`, `c`), and is voted every cycle. The design has 15 SRAMs: three
`RM_IHPSG13_2P_256x32_c2_bm_bist` in each slice and three
`RM_IHPSG13_1P_256x16_c2_bm_bist` at the top.

The design is described in `doc/`: the specification, the interface document
(ports, registers and the outcome of every collision), the design review table
and the integration notes for the chip team.

**The block is not signed off.** The last whole sign-off runs (slice-final-6 and
top-final-8, on the earlier RTL) are OPEN, every miss on the pending list
(`signoff/pending`). No slice of the present RTL has finished detailed
routing: the slice's figures below are from global routing. The top of the
present RTL is routed (top-final-9r, 27 router violations left) and was
judged by sign-off's timing, electrical and clock checks on slice views
estimated from a global route, and by sign-off's power and IR checks with
an older slice's power, so its power, IR and EM figures are estimates.
The open items with their best figures:

* slice setup -1.671 ns at global route (MAC product halves), -1.104 ns at
  the last sign-off on the earlier RTL;
* top setup -2.153 ns (43 endpoints, the upset flag of the register map),
  `axi_phase` output -0.193 ns, 113 slew and 15 capacitance pins, clock
  slew 199 ps against 150, 27 router violations (DRC and LVS not run;
  they would fail on them);
* slice utilisation 60.8% against 56 +/- 2, the TMR region check at both
  levels, flat timing and the netlist runs not yet on the present RTL.

![pfb_top routed: Metal2 to TopMetal2 of the GDS of top-final-8](doc/images/pfb_top_final.png)

## Results

Each figure comes from the run named; `runs/runs.csv` gives each run's
commit and `runs/` its record. Runs slice-final-6 and top-final-8 are the
last levels signed off as a whole, on the earlier RTL (frozen at 60361c2,
slice of commit 248f871). Since then the RTL changed for timing, each change
with the report that is its reason: the FFT twiddle products by shifts and
adds, `PIPE_STAGES` 13 (the MAC product in two registered halves), the top's
counter events registered at their source and its counter reset ahead of
the increment. Slice runs 8 and 9 and top run 9 are that RTL; slice run
9 adds timing-driven global placement. Timing is at the slow corner (1.08 V, 125 C) in
`func` mode with 5% derate and 0.2 ns setup uncertainty; sign-off reads the
slow corner with 1.12 times the extracted capacitance.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice setup WNS / TNS, sign-off | 0 | -1.104 / -264.5 ns (783 endpoints), earlier RTL | slice-final-6 |
| Slice setup WNS / TNS, global route after repair (flow, fitted parasitics) | 0 | -1.671 / -32.8 ns with timing-driven placement (-2.585 / -58.4 before), worst the MAC product halves | slice-groute-9, slice-groute-8 |
| Slice hold WNS, fast corner | 0 | +0.083 ns sign-off; +0.07 ns at global route | slice-final-6, slice-groute-9 |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 102 / 126 on nominal-parasitic repair | slice-final-6 |
| Top setup WNS / TNS, sign-off (slice views estimated) | 0 | -2.153 / -14.06 ns (43 endpoints; top-final-8: -2.060 / -274.6 over 551) | top-final-9r |
| Top `axi_phase` output setup, sign-off | 0 | -0.193 ns | top-final-9r |
| Top hold WNS, fast corner, func and shift, sign-off | 0 | +0.025 ns (top-final-8: -0.099) | top-final-9r |
| Top clock slew at typ, sign-off | 150 ps | 199 ps at 5 of 2,346 pins (top-final-8: 959 ps); axi_clk_a port skew now passes | top-final-9r |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 113 / 15 (top-final-8: 663 / 146) | top-final-9r |
| Flat setup / hold across both levels (own script) | 0 | setup -1.416 ns at slow, hold -0.146 ns at fast | top-final-8 with slice-final-6 |
| Global route overflow, slice / top | none | 0 / 22 (left to the detailed router) | slice-groute-9, top-groute-9 |
| Router violations, DRC, LVS | none | slice 0, clean, clean (earlier RTL); top 27 after 30 passes, DRC and LVS not run | slice-final-6, top-route-9r |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 47,197 (45,575 without buffers and ties) | slice-synth-8 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 30,741 | top-synth-9 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.3% legal placement, 60.8% at global route (not final) | slice-place-8, slice-groute-9 |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 990.36 um (1,438,000 um2), 1.47 | slice floorplan |
| Top outline | | 3,004.32 x 2,638.44 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power, slice / top | | slice 50.9 mW (workload average, earlier RTL); top 248.7 mW over the peak window, slices counted at 50.9 mW each (estimate) | slice-final-6, top-final-9r |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice 0.083% / 0.081% (earlier RTL); top VDD 0.757%, VSS 0.650% at the peak window (estimate; top-final-8: VDD 1.27%) | slice-final-6, top-final-9r |
| EM, worst margin at 1.25 x current against half the DC limit | positive on every strap and via | slice 55.0% (Metal1 rail, earlier RTL); top 6.5% (a slice's VSS pin on TopMetal1), taps at most 118.0 of 160 mA, all 50,141 items pass (estimate; top-final-8 failed at its taps) | check_em on slice-final-6, top-final-9r |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice OPEN, top OPEN (earlier RTL); the current RTL has not had a whole sign-off run | slice-final-6, top-final-8 |

### Closed

* Specification, interface, design review table with a status per finding,
  reference model, RTL of both levels at full size, self-checking testbench
  with a peak-power window and reset-copy checks; coverage and mutants in
  CI (slice 29 of 30 and 16 of 20 control, top 30 of 30 and 20 of 20).
* Upset injection, SRAM port collision and four-state reset simulations of
  the project's own, each shown to fail on a bad input; the four-state reset
  run now passes on the top's synthesised netlist as well.
* Constraints per level and mode, `axi_phase` with an output delay whose
  minimum checks hold at the AXI master; `signoff run --early` PARTIAL on
  both levels.
* Scan chains stitched by placement: six in the slice and six of the top's
  own, every chain on its own pair of ports.
* One clock root and tree per domain below the clock pin in the slice and
  below the trunk at the top (design review R7).
* Domain regions held through every legalisation of the slice, each repair
  and clock buffer in the region of the copy it carries (design review R1):
  the TMR region check went from 690 failures on slice-final-6 to 41 on the
  global routes of slice run 9, all antenna diodes.
* Repair on parasitics fitted to sign-off's extraction, with 20% slew and
  capacitance margins and 0.1 ns setup margin, on both levels; hold repaired
  at the top in a session with the fast corner alone, which sign-off passes
  on the routed top of run 9 (+0.025 ns in func and shift).
* Top clock trees: one per domain below the trunk, and no leaf behind a
  store SRAM. On the routed top of run 9, check_domains and check_trunk
  pass and sign-off's port skew of `axi_clk_a` passes.
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars. At the peak window the top's drop is
  0.757% (VDD) and every strap, via and tap passes the EM check, with the
  slices' power estimated (top-final-9r).
* Own checks of what sign-off does not measure, each with a self-test:
  domain separation, trunk rule, utilisation, EM per strap and via at
  sign-off's currents, IR budget of both levels, TMR structure and regions,
  flat timing, scan shift and four-state reset simulations.

### Open

* No slice of the present RTL is routed. Slice run 8 held 2 router
  violations from its 28th pass to its 53rd and was stopped; slice run 9
  (timing-driven placement) had 104 after 14 passes, crowded around the
  clock pin, when the session's time ran out (runs/slice-route-9.rst). The
  router now ends after 30 passes, and sign-off's DRC judges what is left.
  `make signoff` from a clean checkout builds both levels.
* Slice setup. With the twiddle products fixed and the MAC product split
  (`PIPE_STAGES` 13), the worst paths at global route are still the MAC
  product halves of domain `c`: a voted operand from column `a`, the voter's
  drive across column `b`, a 6 x 16 product of about 5.2 ns in the netlist
  without wires, and its D net. Timing-driven placement took them from
  -2.585 to -1.671 ns at global route; four synthesis mappings gained
  nothing. Attempts are recorded in runs/slice-route-7.rst and
  runs/slice-route-9.rst; the next change is a shorter product per stage in
  the RTL.
* Slice utilisation is 60.8% at global route against 56 +/- 2: the split
  product and repair margins added cells after the outline was set from a
  placement at `PIPE_STAGES` 12. The outline between the first (44%) and the
  present one is the next change.
* The slice's global route needs nearly all of Metal3 and Metal5 across
  column `b` (adjustments 0.05 and 0).
* The routed top of run 9 keeps 27 router violations (shorts of domain `b`'s
  register-map voter nets to a VDD strap on Metal4 and Metal5), so its DRC
  and LVS fail; its setup misses by 2.153 ns on the upset flag of the
  register map, `axi_phase` by 0.193 ns, and 113 slew and 15 capacitance
  pins are over, the worst on antenna diodes that the router added after
  the last repair. Its figures use slice views estimated from a global
  route, and its power, IR and EM figures count the slices at an older
  slice's power.
* The top's cells are not kept in their domain regions through
  legalisation: the TMR region check fails 1,569 cells of the routed top of
  run 9. Holding the regions on the present floorplan sent repeaters round
  the store SRAMs and cost over 6 ns of setup at global route (top runs 10,
  reverted). In the slice the 41 cells left outside their region are
  antenna diodes, which the antenna repair places itself after the fences
  are released.
* Upset injection on the final netlists (`make netlist-upset`: one upset
  in each domain of each level, the AXI divider toggle in both phases)
  passes on the netlists of slice-final-6 and top-final-8. Flat timing and
  the netlist simulations have not run on the present RTL, which has no
  routed slice; the four-state reset run of the top passes on the
  synthesised netlist of the present RTL.
* The slice's power, IR and EM at the peak window have not been run through
  sign-off; the top's use the peak window with the slices estimated.
* The top's DRC leaves out the kit's extra rules (past two hours and out of
  memory at the top); they pass in the slice's run.
* Slice mutants 4, 91, 104, 105 and 107 are not visible at the top's ports,
  where the three copies agree; the upset bench catches them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronisers sit behind wrappers |
| `model/` | bit-exact reference model of the filter and FFT |
| `tb/` | self-checking top-level testbench, its model and AXI checker; `tb/survivors.rst` lists surviving mutants |
| `tests/` | vectors and their generator (`tests/cases/`), upset injection and SRAM port checks (`tests/upset/`), four-state reset run (`tests/xstate/`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS settings and stage scripts per level, with shared procedures in `flow/common/` |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Tools

The flow needs, on the PATH or as named:

* `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off)
* OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with the built-in
  slang front end, with the IHP SG13G2 PDK under `PDK_ROOT`
* Verilator 5, Icarus Verilog 13, KLayout with its Python module
* GNU make, bash and Python 3

## Tests

The test command is

    make ci

It runs `scripts/ci.sh`, two lanes side by side:

* front end: `signoff run --only lock,design,bench,coverage,mutants` on both
  levels, the upset injection cases, the SRAM port check, the four-state
  reset run, the reset copy check over every bench run and the self-tests
  of the TMR netlist and region checks;
* flow: the slice from synthesis through placement, the floorplan check and
  its self-test, `signoff run --early` on the placed slice, the TMR netlist
  check on both synthesised levels, and `signoff run --early` on the
  synthesised top.

Any failed step fails the run. `.ci/run` installs the Debian packages that
the checks use and calls `make ci`.

Other targets: `make slice-place`, `slice-groute`, `slice-final`, `top-place`,
`top-groute`, `top-final` (stages saved under `build/`, rerun when their
inputs' content changes), `make upset`, `make ports`, `make xstate`,
`make check-tmr`.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then the top, writes the hand-off views (`make handoff`: GDS, SPEF,
constraints and netlists of both levels, the slice's abstract and timing
views, sign-off's IR reports) and runs the project's own checks: flat TMR
check, domain separation, utilisation, EM at the measured power, clock
trunk rule, flat timing, scan shift and four-state reset simulations of the
final netlists, and the self-tests of all of these. It takes hours and runs
outside CI.
