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
present RTL is routed and repaired on its routed database (top-final-9e, no
router violations) and was judged by sign-off's timing, electrical, clock
and parasitics checks on slice views estimated from a global route, and by
sign-off's power and IR checks with an older slice's power, so its power,
IR and EM figures are estimates. The open items with their best figures:

* slice setup -0.484 ns at global route (FFT butterfly sum; the MAC, now a
  Booth product stage, -0.069 ns), -1.104 ns at the last sign-off on the
  earlier RTL;
* top setup -1.093 ns (18 endpoints, the register map's read in domain
  `a`), 76 slew and 7 capacitance pins, clock slew 196 ps against 150; DRC
  and LVS not run on the repaired top;
* slice utilisation 61.2% at global route against 56 +/- 2, the TMR region
  check at the top, flat timing and the netlist runs not yet on the present
  RTL.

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
9 adds timing-driven global placement. Slice run 10 forms the MAC product as
Booth carry-save rows and adds the rows and the accumulator through adders
whose prefix levels are kept (commit 3a95600); the top's RTL is unchanged,
and top run 9e is run 9 repaired on its routed database. Timing is at the slow corner (1.08 V, 125 C) in
`func` mode with 5% derate and 0.2 ns setup uncertainty; sign-off reads the
slow corner with 1.12 times the extracted capacitance.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice setup WNS / TNS, sign-off | 0 | -1.104 / -264.5 ns (783 endpoints), earlier RTL | slice-final-6 |
| Slice setup WNS / TNS, global route after repair (flow, fitted parasitics) | 0 | -0.484 / -3.98 ns, worst the FFT butterfly sum, MAC -0.069 ns (slice-groute-9: -1.671 / -32.8 on the MAC product halves) | slice-groute-10b |
| Slice hold WNS, fast corner | 0 | +0.083 ns sign-off; repaired to the 0.05 ns margin at global route | slice-final-6, slice-groute-10b |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 102 / 126 on nominal-parasitic repair | slice-final-6 |
| Top setup WNS / TNS, sign-off (slice views estimated) | 0 | -1.093 / -8.70 ns (18 endpoints; top-final-9r: -2.153 / -14.06 over 43) | top-final-9e |
| Top `axi_phase` output setup, sign-off | 0 | +0.326 ns (top-final-9r: -0.193) | top-final-9e |
| Top hold WNS, fast corner, func and shift, sign-off | 0 | +0.034 ns (top-final-8: -0.099) | top-final-9e |
| Top clock slew at typ, sign-off | 150 ps | 196 ps at 5 of 2,346 pins (top-final-8: 959 ps); axi_clk_a port skew passes | top-final-9e |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 76 / 7 (top-final-9r: 113 / 15) | top-final-9e |
| Flat setup / hold across both levels (own script) | 0 | setup -1.416 ns at slow, hold -0.146 ns at fast | top-final-8 with slice-final-6 |
| Global route overflow, slice / top | none | 2 / 22 (left to the detailed router) | slice-groute-10b, top-groute-9 |
| Router violations, DRC, LVS | none | slice 0, clean, clean (earlier RTL); top 0 after the repair on the routed database, DRC and LVS not run | slice-final-6, top-final-9e |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,812 | slice-synth-10 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 30,741 | top-synth-9 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 61.2% at global route (not final) | slice-groute-10b |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 990.36 um (1,438,000 um2), 1.47 | slice floorplan |
| Top outline | | 3,004.32 x 2,638.44 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power, slice / top | | slice 50.9 mW (workload average, earlier RTL); top 248.8 mW over the peak window, slices counted at 50.9 mW each (estimate) | slice-final-6, top-final-9e |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice 0.083% / 0.081% (earlier RTL); top VDD 0.76%, VSS 0.65% at the peak window (estimate; top-final-8: VDD 1.27%) | slice-final-6, top-final-9e |
| EM, worst margin at 1.25 x current against half the DC limit | positive on every strap and via | slice 55.0% (Metal1 rail, earlier RTL); top 6.5% (a slice's VSS pin on TopMetal1), taps at most 118.0 of 160 mA, all 50,141 items pass (estimate; top-final-8 failed at its taps) | check_em on slice-final-6, top-final-9e |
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
  the TMR region check went from 690 failures on slice-final-6 to none on
  the global routes of slice run 10b, whose antenna diodes come only after
  detailed routing.
* Repair on parasitics fitted to sign-off's extraction, with 20% slew and
  capacitance margins and 0.1 ns setup margin, on both levels; hold repaired
  at the top in a session with the fast corner alone, which sign-off passes
  on the routed top of run 9 (+0.025 ns in func and shift).
* Top clock trees: one per domain below the trunk, and no leaf behind a
  store SRAM. On the routed top of run 9, check_domains and check_trunk
  pass and sign-off's port skew of `axi_clk_a` passes.
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars. At the peak window the top's drop is
  0.76% (VDD) and every strap, via and tap passes the EM check, with the
  slices' power estimated (top-final-9r and top-final-9e).
* A repair stage on the routed top (`flow/pfb_top/eco.sh`): extraction as
  sign-off extracts, slew, capacitance and setup repair, routing of the
  changed nets and of any net that the extraction finds open. On the routed
  top of run 9 it took setup from -2.153 to -1.093 ns and the router's 27
  violations to none (runs/top-route-9e.rst).
* Own checks of what sign-off does not measure, each with a self-test:
  domain separation, trunk rule, utilisation, EM per strap and via at
  sign-off's currents, IR budget of both levels, TMR structure and regions,
  flat timing, scan shift and four-state reset simulations.

### Open

* No slice of the present RTL is routed. The router of slice run 10b had
  213 violations after 14 of its 30 passes when this state was recorded,
  slower than runs 8 and 9 (runs/slice-route-10.rst); runs 8 and 9 of
  the earlier split product held their last violations, and run 8c after
  its antenna round about 50, around the clock pin and the VDD strap at
  x 880 um by the port edge, where the via stacks of the TopMetal1 strap
  cut the horizontal tracks of column `b`. The router ends after 30 passes
  with one antenna round, and sign-off's DRC judges what is left.
* Slice setup. The MAC product stage now reads -0.069 ns at global route
  (-1.671 ns before, runs/slice-route-10.rst). The worst path is the FFT
  butterfly sum at -0.484 ns: a ripple adder of about 3 ns behind an
  unbuffered hold-register net into another column, after legalisation
  moved repair buffers up to 472 um into the regions of the copies they
  carry. Kept prefix adders in the butterfly fixed the sum, but the trial
  (slice-groute-10c) came out worse elsewhere for the same reason and was
  not kept. On an outline one strap pitch wider (1,530 um), a sizing-only
  repair after the last legalisation took the stage from -1.570 to
  -0.298 ns (slice-groute-12w); on the present outline the same round
  stalled in the incremental global router around its two overflows.
* Slice utilisation is 61.2% at global route against 56 +/- 2: the Booth
  stage and the repair margins added cells after the outline was set from a
  placement at `PIPE_STAGES` 12. The 1,530 um outline gives 57.64% and no
  global-route overflow (slice-groute-11w). Adopting it, with the sizing
  round, is the next change; it moves the top's slice and tap positions.
* The slice's global route needs nearly all of Metal3 and Metal5 across
  column `b` (adjustments 0.05 and 0).
* The repaired top of run 9 (top-final-9e) misses setup by 1.093 ns on the
  register map's read in domain `a` (request to `response_data_q`), whose
  multiplexer and address path run back and forth over about 1.2 mm of
  spine; repair on extracted parasitics can size but not buffer it. 76 slew
  and 7 capacitance pins are over, the worst an antenna diode on a reset
  net and a register-map voter output, and the clock slew is 196 ps at 5
  pins. Its figures use slice views estimated from a global route, and its
  power, IR and EM figures count the slices at an older slice's power. DRC
  and LVS were not run on it.
* The top's cells are not kept in their domain regions through
  legalisation: the TMR region check fails 1,569 cells of the routed top of
  run 9. Holding the regions on the present floorplan sent repeaters round
  the store SRAMs and cost over 6 ns of setup at global route (top runs 10,
  reverted). In the slice the antenna diodes, which the router's antenna
  repair places with the fences released, are not yet judged on a routed
  database.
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
* Slice mutants 6, 91, 104, 105 and 107 (4 for 6 in the earlier draw) are not visible at the top's ports,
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
  its self-test, the self-tests of the utilisation check and of the
  open-net check of the top's repair stage, `signoff run --early` on the
  placed slice, the TMR netlist check on both synthesised levels, and
  `signoff run --early` on the synthesised top.

Any failed step fails the run. `.ci/run` installs the Debian packages that
the checks use and calls `make ci`.

Other targets: `make slice-place`, `slice-groute`, `slice-final`, `top-place`,
`top-groute`, `top-final` (stages saved under `build/`, rerun when their
inputs' content changes), `make upset`, `make ports`, `make xstate`,
`make check-tmr`. `top-final` includes the repair on the routed top
(`flow/pfb_top/eco.sh`) ahead of the final report and the GDS.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then the top, writes the hand-off views (`make handoff`: GDS, SPEF,
constraints and netlists of both levels, the slice's abstract and timing
views, sign-off's IR reports) and runs the project's own checks: flat TMR
check, domain separation, utilisation, EM at the measured power, clock
trunk rule, flat timing, scan shift and four-state reset simulations of the
final netlists, and the self-tests of all of these. It takes hours and runs
outside CI.
