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

**The block is not signed off.** The slice is routed, streamed and through a
whole `signoff run` (27 checks pass; setup timing and the electrical limits
fail). The top is routed only as a rehearsal on an older database; its final
run with scan chains was stopped at global route. The table below gives
each figure with the run that made it.

The RTL is frozen at commit 60361c2. From there on an RTL change needs a
reason from a report, a review or a failing test.

![pfb_slice routed: Metal2 to TopMetal1 of the final GDS](doc/images/pfb_slice_final.png)

## Results

Each figure comes from the run named; `runs/runs.csv` gives each run's
commit and `runs/` its record. The slice's RTL is that of commit 248f871
(unchanged since), the top's placed and routed figures come from commit
248f871 too. Timing is at the slow corner (1.08 V, 125 C) in `func` mode with
5% derate and 0.2 ns setup uncertainty.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice placed WNS / TNS | WNS at least -0.376 ns | -0.278 / -5.34 ns | slice-place-5 |
| Slice WNS / hold after the clock tree | | -0.493 / +0.052 ns | slice-cts-5 |
| Top placed WNS / TNS | WNS at least -0.376 ns | -0.366 / -1.44 ns (estimate: slice views from an unrouted slice) | top-place-1 |
| Top WNS / hold at global route | | -0.576 / +0.016 ns (estimate) | top-groute-1 |
| Slice global route overflow | none | 0 (route guides at 102% of Metal3 across the middle of column `b`) | slice-groute-5 |
| Slice routed: router violations, DRC, LVS | none | 0, clean, clean | slice-final-5 (`signoff run`) |
| Slice WNS / TNS / hold, routed and extracted | 0 | -1.683 / -256.1 / +0.066 ns (643 of 5,406 endpoints) | slice-final-5 |
| Slice cells and cell area, final | | 60,624 cells, 740,680 um2 (fillers aside) | slice-final-5 |
| Slice power at the workload | | 51.7 mW | slice-final-5 |
| Top global route overflow | none | 0 | top-groute-1 |
| Slice cells (synthesis, with buffers) | about 18,000; size check 54,000 | 53,183 (51,279 without buffers and ties) | slice-synth-3 |
| Top cells (synthesis, with buffers) | about 10,000; size check 30,000 | 29,704 (28,280 without buffers and ties) | top-synth-1 |
| Cells in all | about 82,000 | 242,436 (4 slices and the top, synthesis) | slice-synth-3, top-synth-1 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.4% final (sign-off's utilisation_pct 63.3%) | slice-final-5, check_utilisation |
| Slice outline, aspect | | 1,530.00 x 1,077.30 um, 1.42 | slice floorplan |
| Top outline | | 3,160.32 x 2,812.32 um | top floorplan |
| Channel between slice columns | 30 um | 30.00 um | top floorplan |
| IR drop, slice / top | 0.6% / 1.0% | slice 0.09% (VDD and VSS); top not run on a final database | slice-final-5 |
| EM, worst margin at 1.25 x current against half the DC limit | positive on every strap and via | slice 92.3%, top 56.7% (VDD tap at x 955 um, 34.6 of 80 mA); estimates at the specification's first power figures | check_em on slice-groute-5, top-groute-1 |
| bench_frame_cycles | at most 256 | 256 | `signoff run --only bench`, both levels |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | top 29 / 18, slice 28 / 14 | tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 98.9%, slice 100% / 97.9% | tb/survivors.rst |
| Sign-off verdict | SIGNOFF PASS | slice FAIL (slack, electrical, record; listed in `signoff/pending`); top not run on a final database | slice-final-5 |

### Closed

* Specification, interface, design review table with a status per finding,
  reference model, RTL of both levels at full size, self-checking testbench
  passing `signoff run --only lock,design,bench` on both levels.
* Upset injection, SRAM port collision and four-state reset simulations of
  the project's own, each shown to fail on a bad input.
* Constraints per level and mode; `signoff run --early` PARTIAL on both
  levels.
* Both levels synthesised, placed within 5% of the period and globally
  routed without overflow on their designed floorplans; the slice's scan
  chains stitched by placement (six chains, two per domain).
* Own checks of the TMR netlist structure, the floorplan, clock, scan-enable
  and reset domain separation, utilisation and supply EM, each with a
  self-test.
* The slice detail-routed with no violation, streamed, and through a whole
  `signoff run`: DRC, LVS, routing, antennas, IR, power, equivalence,
  crossings and gate-level simulation pass (slice-final-5).
* Flat TMR check, flat timing, trunk check, and scan shift and four-state
  simulations of the final netlists, each with a self-test; `make signoff`
  and `make handoff`.

### Open

* Slice setup misses by 1.683 ns, with 190 slew and 159 capacitance pins over
  their limits. The worst nets are input port buffers (`buf_1`) and voter
  nets that cross the three columns; the flow skipped repair on the global
  routes, so nothing sized them on routed lengths (runs/slice-route-5.rst).
  Repair on the global routes is the next slice run's change.
* The top's final run (scan chains stitched, rows cut under the store SRAMs,
  repair on the global routes) reached global route and was stopped. The
  top has no final database, GDS, sign-off run or IR figure. The rehearsal
  on an older top is recorded in runs/top-route-1.rst.
* Flat timing across the hierarchy (`make flat-timing`) read -1.963 ns at slow
  on the slice's final netlist and the rehearsal top, and its input check
  failed on the 438 slice nets that shared their buffer's name, since fixed
  in the final slice database. It has not run on a final top.
* The project's own checks on final netlists: the scan shift and four-state
  reset simulations pass on the slice (six chains of 428 and 429 flops) and
  have not run on a final top. The flat TMR check finds no cell that
  combines copies of two domains, and 430 repair and port buffers on the
  slice that carry one domain's copy into the voters of two or three
  domains; it fails on those, four of which sit in a third domain's column
  (design review R1 and R7).
* The slice's clock tree is the stock one, and the domain check fails it:
  its buffers drive cells of two and three domains (design review R7). The
  top's register tree is shared by the three domains in the same way.
* The trunk check (`check_trunk.tcl`) has only run on its own test cases; the
  slice's trunk from its clock pin has no rule yet.
* EM at the measured power has not run: the check now reads sign-off's
  power figure, and the EM figures above rest on the specification's
  estimates.
* Cell counts are about three times the plan's (the specification, section
  Main size parameter, gives the cause).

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
  reset run and the self-test of the TMR netlist check;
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
