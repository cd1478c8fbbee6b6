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

**Both levels pass sign-off; the block is not released.** Slice-final-17
and top-final-23, the top built on the slice's views, are SIGNOFF PASS,
recorded in `runs/signoff.csv` (top setup +0.105 ns, hold +0.072 ns, DRC,
LVS and every other check). The project's own checks of what sign-off does
not measure still fail on four items, each on the pending list
(`signoff/pending`) with its best figure:

* flat timing across both levels, setup -0.091 ns on 2 endpoints
  (`out_ready` into domain `a`'s merge pointer), a path that the top's own
  sign-off run passes;
* top EM: on sign-off's currents the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps carry 33.63 and 30.49 mA against 30 mA.
  Sign-off's IR solver joins each slice's supply pin shapes at one node,
  which sends the slice's whole current through the straps nearest a tap;
  our own model with the slices' routed grids flattened in gives them about
  2 mA and passes every item. The item stays open with a `tool:` reason,
  and the flattened model stands in;
* the clock trunk rule, broken on the two branches into the slices;
* the TMR region check: 132 antenna diodes of the slice, 1,499 cells at the
  top.

No release run (`make signoff` from a clean checkout) has been made.

![pfb_slice routed: the GDS of slice-final-17](doc/images/pfb_slice_final.png)

![pfb_top routed, with its four slices: the GDS of top-final-23](doc/images/pfb_top_final.png)

## Results

Each figure comes from the run named; `runs/runs.csv` gives each run's
commit and `runs/` its record. Slice-final-17 and top-final-23 are the
levels' last whole sign-off runs, recorded in `runs/signoff.csv`;
top-final-23 was built on the views of slice-final-17, and the hand-off
(`make handoff`) ships the two together. Top-final-23 is top run 20's
placement and routes after four rounds of the repair stage on the routed
database, each with the stage as committed at the time; the Makefile runs
two (runs/top-route-20.rst). Slice-final-17 is slice run 13's
placement and routes after the two-round repair stage on the routed
database (46 resized cells and one buffer, 159 nets routed again; runs/
slice-route-15.rst). Since top-final-8 the RTL changed for timing, each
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
| Slice setup WNS, sign-off | 0 | +0.058 ns at slow (typ +1.509, fast +2.302; shift +25.57); slice-final-14: -0.271 ns over 6 endpoints | slice-final-17 |
| Slice hold WNS, sign-off, func and shift | 0 | +0.062 ns at fast (slow +0.222, typ +0.117) | slice-final-17 |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 (slice-final-14: 0 / 2) | slice-final-17 |
| Slice router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | slice-final-17 |
| Top setup WNS / TNS, sign-off | 0 | +0.105 / 0 ns (typ +1.619, fast +2.411; shift +1.348); top-final-19: -0.790 / -16.9 over 89 endpoints | top-final-23 |
| Top hold WNS, sign-off, func and shift | 0 | +0.072 ns at fast in func, +0.150 in shift (top-final-18: -0.060 ns) | top-final-23 |
| Top clock slew at typ, sign-off | 150 ps | 126.1 ps (top-final-19: 281.8 ps on one leaf across store SRAM `b`) | top-final-23 |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 (top-final-19: 17 / 5) | top-final-23 |
| Top routing and antennas, sign-off | none | pass, pass (top-final-19: 1 antenna net) | top-final-23 |
| Top DRC (main rules; density not checked), LVS | none | pass, pass | top-final-23 |
| Flat setup / hold across both levels (own script) | 0 | setup -0.091 ns at slow (2 endpoints, `out_ready` into domain `a`'s merge pointer), hold +0.034 ns at fast; top-final-19: -0.536 ns | top-final-23 with slice-final-17 |
| Global route overflow, slice / top | none | 0 / 11 (left to the detailed router) | slice-groute-13, top-groute-20 |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,809 | slice-final-17 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 31,143 | top-final-23 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.51% | slice-final-17 |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 1,077.30 um (1,564,200 um2), 1.35 | slice floorplan |
| Top outline | | 3,004.32 x 2,812.32 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power at the peak window, slice / top | | 65.6 mW / 307.0 mW (the slices' pins 275.7 of the 319.8 mA a rail at 1.25 x) | slice-final-17, top-final-23 |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice VDD 0.08%, VSS 0.15%; top VDD 0.62%, VSS 0.68% | slice-final-17, top-final-23 |
| IR drop of both levels at 1.25 x power | 2% | VDD 0.869%, VSS 1.046% (own check) | slice-final-17 with top-final-23 |
| EM at 1.25 x current against half the DC limit | positive margin on every strap and via | slice: all 21,943 items pass, least margin 33.2% (a VSS Metal1 rail); top with the slices flattened in: 2 of 139,025 fail on sign-off's currents, the slice VSS straps on TopMetal1 below the north VSS taps at 33.63 and 30.49 of 30 mA (own model 2.05 and 1.76 mA); taps at most 136.2 of 160 mA | check_em on slice-final-17, top-final-23 |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice PASS (slice-final-17); top PASS (top-final-23) | slice-final-17, top-final-23 |

### Closed

* Specification, interface, design review table with a status per finding,
  reference model, RTL of both levels at full size, self-checking testbench
  with a peak-power window and reset-copy checks; coverage and mutants in
  CI (slice 29 of 30 and 16 of 20 control, top 30 of 30 and 20 of 20).
* The slice, signed off: slice-final-17 is SIGNOFF PASS (29 checks, DRC
  with the kit's extra rules among them), and its own checks pass except
  the TMR region check (below): utilisation 55.51%, domains, trunk, flat
  TMR netlist, EM at the peak window with 33.2% margin at worst.
* Upset injection, SRAM port collision and four-state reset simulations of
  the project's own, each shown to fail on a bad input. On the netlists of
  top-final-23 and slice-final-17: scan shift passes (6 chains in the
  slice, 30 through the top), the four-state reset run passes at both
  levels, upset injection passes 14 cases.
* Constraints per level and mode, `axi_phase` with an output delay whose
  minimum checks hold at the AXI master; `signoff run --early` PARTIAL on
  both levels.
* Scan chains stitched by placement: six in the slice and six of the top's
  own, every chain on its own pair of ports.
* One clock root and tree per domain below the clock pin in the slice and
  below the trunk at the top (design review R7); domain checks pass on
  both final databases.
* The slice outline gives the voter fabric the horizontal tracks it needs:
  the global route has no overflow, and the router converges (runs/
  slice-route-13.rst). A repair stage after the router routes its last
  violations again and any net that the extraction finds open. The repair
  stage on the routed slice (runs/slice-route-15.rst) sizes only, reads
  the extraction again after each pass, releases the drivers of held long
  nets on failing paths, upsizes flops over their capacitance limit,
  buffers a driver that has no larger size, and runs twice.
* Repair on parasitics fitted to sign-off's extraction, with 20% slew and
  capacitance margins and 0.1 ns setup margin, on both levels, and a sizing
  round after the slice's last legalisation at global route; hold repaired
  at the top in a session with the fast corner alone, after global route
  and again on the repaired routed database (top hold passes, +0.072 ns).
* The top, signed off: top-final-23 is SIGNOFF PASS (setup +0.105 ns,
  hold +0.072 ns; electrical, clocks, antennas, routing, DRC and LVS pass):
  a `buf_8` at each slice output pin from placement on, clock leaves kept
  off the far side of the store SRAMs, repair repeaters of `buf_4` and up,
  drivers with no larger size buffered on the extraction, and an antenna
  round after the last routing (runs/top-route-20.rst). The store SRAMs' rows are cut 4 um from their
  sides and over their shadows. The top's IR drop at the peak window
  passes (VDD 0.62%, VSS 0.68%), and the IR budget of both levels is met
  (own check).
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars; every tap within its EM limit at the
  peak window (top-final-23, least margin 14.9%).
* Slice views for the top written one corner a session, from an SDC
  without the clock's driving cell, with each output pin's driver
  diffusion in the abstract (the top's router had put up to 48 antenna
  diodes on a slice output net without it).
* A repair stage on the routed top (`flow/pfb_top/eco.sh`): extraction as
  sign-off extracts, slew, capacitance and setup repair with the antenna
  diodes off their nets and the drivers of overloaded nets upsized once
  they are back, routing of the changed nets, of the router's last
  violations and of the slice clock branches, an antenna round, a hold
  repair at the fast corner alone, routing of any net that the extraction
  finds open and an antenna round after that, in two rounds; clock leaf
  buffers far from their flops moved to them, and drivers with no larger
  size buffered (runs/top-route-15.rst, runs/top-route-18.rst,
  runs/top-route-20.rst).
* Own checks of what sign-off does not measure, each with a self-test:
  domain separation, trunk rule, utilisation, EM per strap and via at
  sign-off's currents and in our own model with the slices' routed grids
  flattened into the top, IR budget of both levels, TMR structure and regions,
  flat timing, scan shift and four-state reset simulations, open nets in a
  SPEF (a net that the extractor could not order counts as open).

### Open

* Flat timing across both levels: setup -0.091 ns at slow on 2 endpoints
  (`out_ready` into domain `a`'s merge pointer, on the flow's SPEF of each
  level) with slice-final-17 and top-final-23, a path that the top's
  sign-off run passes; hold passes. The flat run counts the input budget
  from a slice register's clock (3.265 ns at slow), since its mean clock
  arrival takes in the slices' registers, where the top's sign-off run
  counts from a top register near 2.80 ns.
* Top-final-23 went through four rounds of the repair stage, each with the
  stage as it stood; the Makefile runs two, so a clean `make top-final`
  has not been shown to reach it. The repair session's sizing also read
  paths 0.16 ns better than sign-off did after routing (run 22), which is
  not traced.
* Top EM on sign-off's currents: the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps at 33.63 and 30.49 mA against 30 mA
  (top-final-23). Sign-off's IR solver joins each slice's supply pin shapes
  at one node, so a slice's whole current enters through the straps nearest
  a tap; with the slices' routed grids flattened into our own model the
  same straps carry 2.05 and 1.76 mA and every item passes. The pending row
  gives `tool:` as its reason, and the flattened own model stands in
  (`make check-em-top`).
* The trunk rule: the repair stage puts the clock branches into the
  slices' clk pins on the default rule (since top-final-15d, against
  shorts at the 0.28 um pin inside the slice's obstruction); the trunk
  check fails them. A wider pin with the obstruction cut back is a slice
  change.
* The TMR region check fails 132 antenna diodes of the slice (beside voter
  inputs of other copies or in a channel) and 1,499 top cells (556 in a
  channel; the 469 buffers at the slice output pins stand at the slice
  edge), since the top's flow releases its fences before legalisation;
  holding them on the present floorplan cost over 6 ns at global route
  (top run 10). Jumpers in place of diodes, measured at global route,
  would clear about a third of the slice's.
* The top's DRC leaves out the kit's extra rules and density (past two
  hours and out of memory at the top); they pass in the slice's run.
* Slice mutants 6, 91, 104, 105 and 107 are not visible at the top's ports,
  where the three copies agree; the upset bench catches them.
* The release run (`make signoff` from a clean checkout) has not been made:
  the slice's flow alone takes about four hours.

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
`flow/common/reroute_opens.sh`) and the two rounds of the repair on the
routed slice (`flow/pfb_slice/eco.tcl`), and `top-final` two rounds of the
repair on the routed top (`flow/pfb_top/eco.sh`: setup and design repair,
then hold at the fast corner, then antennas), ahead of the final report and
the GDS.

`make signoff` builds both levels to GDS, runs `signoff run` on the slice and
then the top, writes the hand-off views (`make handoff`: GDS, SPEF,
constraints and netlists of both levels, the slice's abstract and timing
views, sign-off's IR reports and the EM reports) and runs the project's own
checks: flat TMR check, domain separation, utilisation, EM at the measured
power, clock trunk rule, flat timing, scan shift and four-state reset
simulations of the final netlists, and the self-tests of all of these. It
takes hours and runs outside CI.
