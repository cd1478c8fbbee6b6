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
and top-final-25, the top built from empty by `make top-final` on the
slice's views, are SIGNOFF PASS, recorded in `runs/signoff.csv` (top setup
+0.097 ns, hold +0.152 ns, DRC, LVS and every other check). Flat timing
across both levels and the trunk rule now pass. Two of the project's own
checks of what sign-off does not measure still fail, each on the pending
list (`signoff/pending`) with its best figure:

* top EM: on sign-off's currents the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps carry 33.60 and 30.49 mA against 30 mA.
  Sign-off's IR solver joins each slice's supply pin shapes at one node,
  which sends the slice's whole current through the straps nearest a tap;
  our own model with the slices' routed grids flattened in gives them about
  2 mA and passes every item. The item stays open with a `tool:` reason,
  and the flattened model stands in;
* the TMR region check: 132 antenna diodes of the slice, 1,384 cells at the
  top.

The release run (`make signoff` on a clean clone of commit 1d79da5,
`build/` empty) has not finished: it built the slice and signed it off
(SIGNOFF PASS, every figure within 1 ps of slice-final-17's), and stopped
in the top's first repair round after detailed routing at the end of the
working session (global
route -0.480 ns after repair, where top run 25 read -0.122 ns); it goes on
from its saved stage databases (runs/release-1.0.rst). The block is not
released.

![pfb_slice routed: the GDS of slice-final-17](doc/images/pfb_slice_final.png)

![pfb_top routed, with its four slices: the GDS of top-final-25](doc/images/pfb_top_final.png)

## Results

Each figure comes from the run named; `runs/runs.csv` gives each run's
commit and `runs/` its record. Slice-final-17 and top-final-25 are the
levels' last whole sign-off runs, recorded in `runs/signoff.csv`;
top-final-25 was built from an empty work folder by `make top-views`,
`top-groute` and `top-final` (the Makefile's two repair rounds) on the
views of slice-final-17, and the hand-off (`make handoff`) ships the two
together (runs/top-route-24.rst). The views of each corner are written on
the slice's sign-off extraction of that corner, with the clock transition
that the top brings to the slice's clk pin; views on the flow's nominal
extraction with an ideal edge had let the top pass a slice-to-top path
that flat timing fails by 0.117 ns. Slice-final-17 is slice run 13's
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
| Top setup WNS / TNS, sign-off | 0 | +0.097 / 0 ns (typ +1.581, fast +2.311; shift +1.342); top-final-23 on the present slice views: -0.175 ns | top-final-25 |
| Top hold WNS, sign-off, func and shift | 0 | +0.152 ns at fast in func and in shift (top-final-18: -0.060 ns) | top-final-25 |
| Top clock slew at typ, sign-off | 150 ps | 62.5 ps (top-final-19: 281.8 ps on one leaf across store SRAM `b`) | top-final-25 |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 (top-final-19: 17 / 5) | top-final-25 |
| Top routing and antennas, sign-off | none | pass, pass (top-final-19: 1 antenna net) | top-final-25 |
| Top DRC (main rules; density not checked), LVS | none | pass, pass | top-final-25 |
| Flat setup / hold across both levels (own script, each level's sign-off extraction) | 0 | setup +0.058 ns at slow (inside a slice), hold +0.069 ns at fast, both modes; top-final-23: -0.117 ns on a slice-to-top path | top-final-25 with slice-final-17 |
| Clock trunk at double width and spacing (own script) | every trunk net | all 8, the branches into the slices included (top-final-23: the two branches on the default rule) | top-final-25 |
| Global route overflow, slice / top | none | 0 / 0 | slice-groute-13, top-groute-25 |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,809 | slice-final-17 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 31,143 | top-final-25 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.51% | slice-final-17 |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 1,077.30 um (1,564,200 um2), 1.35 | slice floorplan |
| Top outline | | 3,004.32 x 2,812.32 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power at the peak window, slice / top | | 65.6 mW / 306.9 mW (the slices 273.3 of the 319.7 mA a rail at 1.25 x) | slice-final-17, top-final-25 |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice VDD 0.08%, VSS 0.15%; top VDD 0.64%, VSS 0.71% | slice-final-17, top-final-25 |
| IR drop of both levels at 1.25 x power | 2% | VDD 0.892%, VSS 1.083% (own check) | slice-final-17 with top-final-25 |
| EM at 1.25 x current against half the DC limit | positive margin on every strap and via | slice: all 21,943 items pass, least margin 33.2% (a VSS Metal1 rail); top with the slices flattened in: 2 of 139,025 fail on sign-off's currents, the slice VSS straps on TopMetal1 below the north VSS taps at 33.60 and 30.49 of 30 mA (own model 2.04 and 1.76 mA); taps at most 136.1 of 160 mA | check_em on slice-final-17, top-final-25 |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice PASS (slice-final-17); top PASS (top-final-25) | slice-final-17, top-final-25 |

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
  top-final-25 and slice-final-17: scan shift passes (6 chains in the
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
* The top, signed off: top-final-25 is SIGNOFF PASS (setup +0.097 ns,
  hold +0.152 ns; electrical, clocks, antennas, routing, DRC and LVS pass),
  built from empty by the Makefile's targets (runs/top-route-24.rst):
  a `buf_8` at each slice output pin from placement on, clock leaves kept
  off the far side of the store SRAMs, repair repeaters of `buf_4` and up,
  drivers with no larger size buffered on the extraction, and an antenna
  round after the last routing (runs/top-route-20.rst). The store SRAMs'
  rows are cut 4 um from their sides and over their shadows. The top's IR
  drop at the peak window passes (VDD 0.64%, VSS 0.71%), and the IR budget
  of both levels is met (own check).
* Flat timing across both levels passes in both modes at slow and fast on
  each level's sign-off extraction (top-final-25 with slice-final-17:
  setup +0.058 ns, hold +0.069 ns), with the port budgets counted from the
  top's own registers as in the top's sign-off.
* The clock trunk at double width and double spacing on every trunk net,
  the branches into the slices' clk pins included (top-final-25).
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars; every tap within its EM limit at the
  peak window (top-final-25, least margin 14.9%).
* Slice views for the top written one corner a session, each on the
  slice's sign-off extraction of its corner and with the clock transition
  that the top brings to the slice's clk pin, from an SDC without the
  clock's driving cell, with each output pin's driver diffusion in the
  abstract (the top's router had put up to 48 antenna diodes on a slice
  output net without it), and with the clk pin carrying the first 0.5 um
  of the slice's own trunk wire in an opening of the obstruction, so that
  the top's trunk wire lands on it.
* A repair stage on the routed top (`flow/pfb_top/eco.sh`): extraction as
  sign-off extracts, slew, capacitance and setup repair with the antenna
  diodes off their nets and the drivers of overloaded nets upsized once
  they are back, routing of the changed nets, of the router's last
  violations, an antenna round, a hold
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

* Top EM on sign-off's currents: the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps at 33.60 and 30.49 mA against 30 mA
  (top-final-25). Sign-off's IR solver joins each slice's supply pin shapes
  at one node, so a slice's whole current enters through the straps nearest
  a tap; with the slices' routed grids flattened into our own model the
  same straps carry 2.04 and 1.76 mA and every item passes. Sign-off 1.6d's
  IR run repeated on top-final-23 gave the same currents. The pending row
  gives `tool:` as its reason, and the flattened own model stands in
  (`make check-em-top`).
* The TMR region check fails 132 antenna diodes of the slice (beside voter
  inputs of other copies or in a channel) and 1,384 top cells (549 in a
  channel, 817 outside the region of their copy; the buffers at the slice
  output pins stand at the slice edge), since the top's flow releases its
  fences before legalisation. Holding them on the present floorplan cost
  over 6 ns at global route (top run 10); each slice output buffer inside
  its copy's region cost about 0.8 ns at global route for 98 fewer
  failures, since each slice output feeds all three domains' voters (trial,
  runs/top-route-24.rst). Jumpers in place of diodes, measured at global
  route, would clear about a third of the slice's.
* Top-final-25 was built on slice views with top-final-23's clock
  transitions; its branches, now on the trunk rule, bring 0.547 to 0.575 ns
  at slow (views: 0.542) and 0.213 to 0.248 ns at fast (views: 0.272).
  Flat timing reads the real edges and passes. The views now take
  top-final-25's means (0.558 / 0.347 / 0.224 ns).
* The repair session's sizing read paths 0.16 ns better than sign-off did
  after routing (top run 22), which is not traced.
* The top's DRC leaves out the kit's extra rules (past two hours and out
  of memory at the top; sign-off leaves them out of a release of over
  10,000 cells too); they pass in the slice's run.
* Neither level carries metal or Activ fill, and the kit's density rules
  are run at neither level's sign-off. A trial of them on the slice
  (slice-final-17) fails the global minimum of Activ, Metal1 to Metal5 and
  both top metals, and the Metal2, Metal4 and Metal5 coverage of every
  800 um window: fill is left to the chip's assembly.
* Slice mutants 6, 91, 104, 105 and 107 are not visible at the top's ports,
  where the three copies agree; the upset bench catches them.
* The release run (`make signoff` from a clean checkout) is not finished:
  the slice took 3 h 17 min to GDS and 27 minutes to sign off, and the top
  and the checks after it take about four hours more, longer than a working
  session, so the run goes on from its saved stage databases. Its slice
  repeats slice-final-17 from one `make slice-final` (the recorded
  slice-final-17 came from slice run 13's flow and the repair stage run by
  a driver script).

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

`make signoff` builds the slice to GDS, runs `signoff run` on it, writes the
slice's abstract and timing views for the top from that run's extraction,
builds the top to GDS and runs `signoff run` on it, writes the hand-off
views (`make handoff`: GDS, SPEF, constraints and netlists of both levels,
the slice's abstract and timing views, sign-off's IR reports and the EM
reports) and runs the project's own checks: flat TMR check, domain
separation, utilisation, EM at the measured power, clock trunk rule, flat
timing, scan shift and four-state reset simulations of the final netlists,
and the self-tests of all of these and of the view step's clk pin opening
(`make slice-views-selftest`). It takes hours and runs outside CI.
