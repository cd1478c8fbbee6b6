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

**The block is not signed off.** Both levels of the present RTL are routed
and have whole sign-off runs. The slice (slice-final-14) is SIGNOFF OPEN:
it misses setup by 0.271 ns on 6 endpoints and 2 capacitance pins by up to
2%; every other check passes, DRC and LVS included. The top (top-final-15,
the first top built on views of the routed slice) is SIGNOFF FAIL; its
repair stage has since been fixed at the causes of most of its misses and
rerun on the same routed database (top-final-15d, sign-off's timing,
electrical, routing and antenna checks), but no top has yet been built on
the views of slice-final-14. Every miss is on the pending list
(`signoff/pending`). The open items with their best figures:

* slice setup -0.271 ns (6 endpoints, TNS -0.58 ns), the FFT butterfly sum
  behind a twiddle step copied across the columns; 2 capacitance pins at
  306.6 and 302.8 fF against 300;
* top setup -0.308 ns on 9 endpoints (top-final-15d; -1.175 ns on
  top-final-15), flat across both levels -0.144 ns on 2 endpoints, hold
  passes;
* top slew: 169 pins, most of them antenna diodes on the scan enable trees
  and reset nets, which the flow's repairs saw as constant;
* top DRC: 143 markers where cells abut the store SRAMs (fixed in the grid
  script, verified at placement only); top EM: one slice VSS strap on
  TopMetal1 at 32.19 mA against 30 mA;
* TMR region check: 132 antenna diodes of the slice, 1,569 cells at the
  top (run 9, not rerun).

![pfb_slice routed: the GDS of slice-final-14](doc/images/pfb_slice_final.png)

![pfb_top routed, with its four slices: the GDS of top-final-15d](doc/images/pfb_top_final.png)

## Results

Each figure comes from the run named; `runs/runs.csv` gives each run's
commit and `runs/` its record. Slice-final-14 and top-final-15 are the
levels' last whole sign-off runs, recorded in `runs/signoff.csv`;
top-final-15 was built on views of slice-final-13, of which slice-final-14
is the repaired copy (the same placement and routes except 35 resized
cells and 136 nets). Since top-final-8 the RTL changed for timing, each
change with the report that is its reason: the FFT twiddle products by
shifts and adds, `PIPE_STAGES` 13, the MAC product as Booth carry-save rows
with kept prefix adders (commit 3a95600), the top's counter events
registered at their source, its counter reset ahead of the increment, and
its register map's request address registered on the core clock (commit
6c081cc). The slice outline is 1,452.00 x 1,077.30 um and the top's
3,004.32 x 2,812.32 um (commit 1c704ee). Timing is at the slow corner
(1.08 V, 125 C) in `func` mode with 5% derate and 0.2 ns setup
uncertainty; sign-off reads the slow corner with 1.12 times the extracted
capacitance.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice setup WNS / TNS, sign-off | 0 | -0.271 / -0.58 ns (6 of 5,976 endpoints; slice-final-13: -0.452 / -3.08 over 37) | slice-final-14 |
| Slice hold WNS, fast corner, sign-off | 0 | +0.062 ns in func and shift | slice-final-14 |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 2 (306.6 and 302.8 fF against 300) | slice-final-14 |
| Slice router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | slice-final-14 |
| Top setup WNS / TNS, sign-off | 0 | -0.308 / -0.82 ns (9 endpoints; whole run top-final-15: -1.175 / -132.8 over 250) | top-final-15d |
| Top hold WNS, fast corner, func and shift, sign-off | 0 | +0.014 ns (top-final-15: +0.019 func, +0.041 shift) | top-final-15d |
| Top clock slew at typ, sign-off | 150 ps | 88 ps | top-final-15 |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 169 / 3 (top-final-15: 168 / 4) | top-final-15d |
| Top routing and antennas, sign-off | none | pass (top-final-15: 6 shorts at the slice clk pins, 8 antenna nets) | top-final-15d |
| Top DRC (main rules), LVS | none | 143 markers at the store SRAMs' sides; LVS pass | top-final-15 |
| Flat setup / hold across both levels (own script) | 0 | setup -0.144 ns at slow (2 endpoints), hold +0.035 ns at fast | top-final-15d with slice-final-13 |
| Global route overflow, slice / top | none | 0 / 15 (left to the detailed router) | slice-groute-13, top-groute-15 |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,809 | slice-final-14 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 31,143 | top-final-15 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.50% | slice-final-14 |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 1,077.30 um (1,564,200 um2), 1.35 | slice floorplan |
| Top outline | | 3,004.32 x 2,812.32 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power at the peak window, slice / top | | 65.6 mW / 306.1 mW (the four slices 264.6 mW of it) | slice-final-14, top-final-15 |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice VDD 0.078%, VSS 0.152%; top VDD 0.613%, VSS 0.770% | slice-final-14, top-final-15 |
| IR drop of both levels at 1.25 x power | 2% | VDD 0.864%, VSS 1.153% (own check) | slice-final-13 with top-final-15 |
| EM at 1.25 x current against half the DC limit | positive margin on every strap and via | slice: all 21,943 items pass, least margin 33.2% (a VSS Metal1 rail); top: 1 of 51,768 fails, a slice VSS strap on TopMetal1 at 32.19 of 30 mA; taps at most 143.8 of 160 mA | check_em on slice-final-14, top-final-15 |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice OPEN (slice-final-14); top FAIL (top-final-15) | slice-final-14, top-final-15 |

### Closed

* Specification, interface, design review table with a status per finding,
  reference model, RTL of both levels at full size, self-checking testbench
  with a peak-power window and reset-copy checks; coverage and mutants in
  CI (slice 29 of 30 and 16 of 20 control, top 30 of 30 and 20 of 20).
* Upset injection, SRAM port collision and four-state reset simulations of
  the project's own, each shown to fail on a bad input; the four-state reset
  run (816 flops unknown at the release, none at the end) and upset
  injection (14 cases) pass on the netlists of the repaired routed top
  top-final-15d with slice-final-13.
* Constraints per level and mode, `axi_phase` with an output delay whose
  minimum checks hold at the AXI master; `signoff run --early` PARTIAL on
  both levels.
* Scan chains stitched by placement: six in the slice and six of the top's
  own, every chain on its own pair of ports.
* One clock root and tree per domain below the clock pin in the slice and
  below the trunk at the top (design review R7).
* Slice of the present RTL routed without violation, repaired on its
  routed database and signed off as a whole (slice-final-14, OPEN): DRC,
  LVS, antennas, routing, parasitics, power, IR, hold, clocks, crossings,
  equivalence, gate-level simulation, bench, coverage and mutants pass;
  utilisation 55.50%, domain, trunk and flat TMR netlist checks pass (own
  checks); EM at the peak window passes every strap, rail and via with
  33.2% margin at worst.
* The slice outline gives the voter fabric the horizontal tracks it needs:
  the global route has no overflow, and the router converges (runs/
  slice-route-13.rst). A repair stage after the router routes its last
  violations again, with the clock gates' root nets on the default rule,
  and routes again any net that the extraction finds open. A second
  stage repairs setup on the routed slice by sizing only, and holds every
  cell on a net over 500 um so that no voter fabric net is routed again
  (runs/slice-route-14.rst).
* Repair on parasitics fitted to sign-off's extraction, with 20% slew and
  capacitance margins and 0.1 ns setup margin, on both levels, and a sizing
  round after the slice's last legalisation at global route; hold repaired
  at the top in a session with the fast corner alone.
* Top clock trees: one per domain below the trunk, no leaf behind a store
  SRAM; the top's clock slew (88 ps), port skews and clock checks pass on
  top-final-15.
* Top LVS passes with the slices and SRAMs as black boxes, and the top's
  IR drop at the peak window with the slices at their measured power
  (top-final-15: VDD 0.613%, VSS 0.770%); the IR budget of both levels is
  met (own check).
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars; every tap within its EM limit at the
  peak window (top-final-15, least margin 10.1%).
* A repair stage on the routed top (`flow/pfb_top/eco.sh`): extraction as
  sign-off extracts, slew, capacitance and setup repair with the antenna
  diodes off their nets, routing of the changed nets, of the router's last
  violations and of the slice clock branches on the default rule, an
  antenna round, and routing of any net that the extraction finds open
  (runs/top-route-9e.rst, runs/top-route-13.rst, runs/top-route-15.rst).
* Own checks of what sign-off does not measure, each with a self-test:
  domain separation, trunk rule, utilisation, EM per strap and via at
  sign-off's currents, IR budget of both levels, TMR structure and regions,
  flat timing, scan shift and four-state reset simulations.

### Open

* Slice setup, -0.271 ns on 6 endpoints at sign-off (slice-final-14). The
  worst is the FFT butterfly sum: a twiddle step copy from column `a`
  through domain `c`'s voter and six repeaters into a 16-bit ripple-carry
  sum; the readout into SRAM `c` (-0.193 ns), the `coef_c_start` port
  (-0.114 ns) and a MAC product (-0.110 ns) follow. Sizing on the routed
  database has nothing left on the sum; a registered copy of the step
  beside each column's butterfly is next.
* Slice electrical: two MAC flops drive voters in the other columns at
  306.6 and 302.8 fF against 300 fF; a buffer on those nets rerouted them
  longer (runs/slice-route-14.rst).
* The TMR region check fails 132 antenna diodes of the slice: the router's
  antenna repair puts a diode beside the voter input it protects, in
  another copy's region or in a channel. Jumpers in place of diodes,
  measured at global route, would clear about a third of them.
* The top of the present RTL has no whole sign-off run that passes. Its
  last whole run (top-final-15) fails setup (-1.175 ns), routing, antenna,
  DRC and electrical checks; the repair stage, fixed at the causes, read
  -0.308 ns with routing and antennas passing on the same routed database
  (top-final-15d). The store SRAMs' rows are now cut with 4 um on every
  side (verified at placement); the top run on the views of slice-final-14
  (run 17) stopped at global route on congestion after the hook's repair,
  so no top is yet built on the repaired slice.
* Top electrical: 169 slew pins, 135 of them antenna diodes on the scan
  enable trees and reset nets, which the flow's repairs saw as constant;
  the repair stage now repairs them with the scan controls free, not yet
  run.
* Top EM: the slices' 4 um VSS straps on TopMetal1 carry up to 32.19 mA
  against 30 mA at 1.25 times the peak (top-final-15); the straps must be
  widened in the slice.
* The top's cells are not kept in their domain regions through
  legalisation (1,569 cells on the routed top of run 9); holding them on
  the present floorplan cost over 6 ns at global route (top run 10).
* The top netlist's scan shift run, and the top's domain, trunk and TMR
  region checks, have not run on the present RTL's routed top.
* The top's DRC leaves out the kit's extra rules (past two hours and out of
  memory at the top); they pass in the slice's run.
* Slice mutants 6, 91, 104, 105 and 107 are not visible at the top's ports,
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
`make check-tmr`. `slice-final` includes the repair after the slice's
router (`flow/pfb_slice/route_fix.tcl` and the open-net check,
`flow/common/reroute_opens.sh`) and the sizing repair on the routed slice
(`flow/pfb_slice/eco.tcl`), and `top-final` the repair on the routed top
(`flow/pfb_top/eco.sh`), ahead of the final report and the GDS.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then the top, writes the hand-off views (`make handoff`: GDS, SPEF,
constraints and netlists of both levels, the slice's abstract and timing
views, sign-off's IR reports) and runs the project's own checks: flat TMR
check, domain separation, utilisation, EM at the measured power, clock
trunk rule, flat timing, scan shift and four-state reset simulations of the
final netlists, and the self-tests of all of these. It takes hours and runs
outside CI.
