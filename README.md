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

**Release run 1.0: the slice is signed off, the top is not; the block is
not released.** The release run is `make signoff` on a clean clone of
commit 1d79da5 with `build/` empty (runs/release-1.0.rst). It built both
levels, the hand-off and the own checks in two working sessions (14:04 to
19:31 and 19:47 to 22:28 UTC on 2026-12-26).

* pfb_slice: **SIGNOFF PASS**, 29 checks, and again under `signoff run
  --release`; every figure within 1 ps of slice-final-17's.
* pfb_top: **SIGNOFF FAIL**, 28 checks passed, two failed. `electrical`:
  `hold5925/X`, a hold delay cell (`dlygate4sd3_1`) that the first repair
  round's hold stage put on a 1.6 mm coefficient net to two slices, drives
  316.6 fF against 300 fF at slow; the second round found it and could not
  size it. `record`: 1,032 excepted endpoints against the 1,016 recorded
  for top-final-25. Timing, DRC, LVS and every other check pass (setup
  +0.087 ns, hold +0.152 ns).

The top's repair stage now puts a `buf_8` beside an overloaded driver that
has no larger cell, and a last repair (`flow/pfb_top/eco_last.sh`) changes
and routes only the nets still over a slew or capacitance limit (commit
576ca44). Top-final-27 is that last repair run on the release top's
database (one `buf_8` beside `hold5925` and its two nets routed, then 3
nets that the extraction found open routed again): **SIGNOFF PASS**, 30
checks (setup +0.087 ns, hold +0.152 ns, no pin over a slew or
capacitance limit), recorded in `runs/signoff.csv`. It repairs the release
database with the committed stage; it is not a release run from a clean
checkout, which is still to be made.

Two of the project's own checks of what sign-off does not measure fail,
each on the pending list (`signoff/pending`) with its best figure:

* top EM: on sign-off's currents the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps carry 33.63 and 30.49 mA against 30 mA (release
  run; top-final-25: 33.60 and 30.49). Sign-off's IR solver joins each
  slice's supply pin shapes at one node, which sends the slice's whole
  current through the straps nearest a tap; our own model with the slices'
  routed grids flattened in gives them about 2 mA and passes every item.
  The item stays open with a `tool:` reason, and the flattened model
  stands in;
* the TMR region check: 132 antenna diodes of the slice, 1,449 cells at
  the top (release run; top-final-27: 1,450; top-final-25: 1,384).

![pfb_slice routed: the GDS of the release run's slice](doc/images/pfb_slice_final.png)

![pfb_top routed, with its four slices: the GDS of top-final-27](doc/images/pfb_top_final.png)

## Results

The targets table gives the release run's figures (commit 1d79da5; runs
`slice-release-1.0` and `top-final-release-1.0` in `runs/runs.csv`), and
top-final-27's where the last repair changed them. Each figure names its
run; `runs/` holds each run's record. The release run built the slice from
its sources in one `make slice-final` and repeated slice-final-17 (the
same netlist, global route and repair, every slack within 1 ps). The top
was built on the views of the release slice, written one corner a session
on the slice's sign-off extraction of that corner, with the clock
transition that the top brings to the slice's clk pin. Since top-final-8
the RTL changed for timing, each change with the report that is its
reason: the FFT twiddle products by shifts and adds, `PIPE_STAGES` 13, the
MAC product as Booth carry-save rows with kept prefix adders (commit
3a95600), the top's counter events registered at their source, its
counter reset ahead of the increment, and its register map's request
address registered on the core clock (commit 6c081cc). The slice outline
is 1,452.00 x 1,077.30 um and the top's 3,004.32 x 2,812.32 um (commit
1c704ee). Timing is at the slow corner (1.08 V, 125 C) in `func` mode with
5% derate and 0.2 ns setup uncertainty; sign-off reads the slow corner
with 1.12 times the extracted capacitance.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice setup WNS, sign-off | 0 | +0.058 ns at slow (typ +1.509, fast +2.303; shift +25.574) | slice-release-1.0 |
| Slice hold WNS, sign-off, func and shift | 0 | +0.062 ns at fast (slow +0.223, typ +0.117) | slice-release-1.0 |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 | slice-release-1.0 |
| Slice router violations, DRC, LVS, antennas | none | 0, pass (with the kit's extra rules), pass, pass | slice-release-1.0 |
| Top setup WNS / TNS, sign-off | 0 | +0.087 / 0 ns (typ +1.567, fast +2.311; shift +1.363); top-final-27 the same to 1 ps | top-final-release-1.0, top-final-27 |
| Top hold WNS, sign-off, func and shift | 0 | +0.152 ns at fast (typ +0.262, slow +0.452); top-final-27 the same | top-final-release-1.0, top-final-27 |
| Top clock slew at typ, sign-off | 150 ps | 72.9 ps | top-final-release-1.0 |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | release: 0 / 1 (`hold5925/X`, 316.6 fF of 300); top-final-27: 0 / 0 | top-final-release-1.0, top-final-27 |
| Top routing and antennas, sign-off | none | pass, pass | top-final-release-1.0, top-final-27 |
| Top DRC (main rules; density not checked), LVS | none | pass, pass | top-final-release-1.0, top-final-27 |
| Flat setup / hold across both levels (own script, each level's sign-off extraction) | 0 | setup +0.058 ns at slow (inside a slice), hold +0.069 ns at fast, both modes | release run; top-final-27 the same |
| Clock trunk at double width and spacing (own script) | every trunk net | all 8 at the top, the branches into the slices included; the slice's 1 | release run |
| Global route overflow, slice / top | none | 0 / 0 | slice-release-1.0, top-groute-release-1.0 |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,809 | slice-release-1.0 |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 31,143 | top-final-release-1.0 |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.51% | slice-release-1.0 |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 1,077.30 um (1,564,200 um2), 1.35 | slice floorplan |
| Top outline | | 3,004.32 x 2,812.32 um | top floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| Power at the peak window, slice / top | | 65.58 mW / 307.03 mW | slice-release-1.0, top-final-release-1.0 |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice VDD 0.078%, VSS 0.152%; top VDD 0.634%, VSS 0.634% | slice-release-1.0, top-final-release-1.0 |
| IR drop of both levels at 1.25 x power | 2% | VDD 0.890%, VSS 0.983% (own check) | release run |
| EM at 1.25 x current against half the DC limit | positive margin on every strap and via | slice: all 21,943 items pass, least margin 33.2% (a VSS Metal1 rail); top with the slices flattened in: 2 of 139,025 fail on sign-off's currents, the slice VSS straps on TopMetal1 below the north VSS taps at 33.63 and 30.49 of 30 mA (own model 2.05 and 1.76 mA); taps at most 136.26 of 160 mA | check_em in the release run's hand-off |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice PASS; top FAIL (electrical, record); top-final-27 PASS (30 checks) | slice-release-1.0, top-final-release-1.0, top-final-27 |

### Closed

* Specification, interface, design review table with a status per finding,
  reference model, RTL of both levels at full size, self-checking testbench
  with a peak-power window and reset-copy checks; coverage and mutants in
  CI (slice 29 of 30 and 16 of 20 control, top 30 of 30 and 20 of 20).
* The slice, signed off from a clean checkout: the release run's slice is
  SIGNOFF PASS (29 checks, DRC with the kit's extra rules among them; also
  under `--release`), as slice-final-17 before it, and its own checks pass
  except the TMR region check (below): utilisation 55.51%, domains, trunk,
  flat TMR netlist, EM at the peak window with 33.2% margin at worst.
* Upset injection, SRAM port collision and four-state reset simulations of
  the project's own, each shown to fail on a bad input. On the netlists of
  the release run: scan shift passes (6 chains in the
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
  at the top in a session with the fast corner alone, in each mode, after
  global route and again on the repaired routed database, with the nets
  that have less than 0.85 ns of setup slack at slow kept out of the
  repair (top hold passes, +0.072 ns; runs/top-hold-1.rst).
* The top's flow: top-final-25 (runs/top-route-24.rst) and top-final-27
  are SIGNOFF PASS; the release run's top misses one capacitance pin
  (above). Top-final-25 was built from empty by the Makefile's targets:
  a `buf_8` at each slice output pin from placement on, clock leaves kept
  off the far side of the store SRAMs, repair repeaters of `buf_4` and up,
  drivers with no larger size buffered on the extraction, and an antenna
  round after the last routing (runs/top-route-20.rst). The store SRAMs'
  rows are cut 4 um from their sides and over their shadows. The top's IR
  drop at the peak window passes (release run: VDD and VSS 0.634%), and
  the IR budget of both levels is met (own check).
* Flat timing across both levels passes in both modes at slow and fast on
  each level's sign-off extraction (release run: setup +0.058 ns, hold
  +0.069 ns), with the port budgets counted from the
  top's own registers as in the top's sign-off.
* The clock trunk at double width and double spacing on every trunk net,
  the branches into the slices' clk pins included (release run).
* Top grid: taps of 20 um of TopMetal2 over their bars with 90 TopVia2 cuts,
  TopMetal2 over the collector bars; every tap within its EM limit at the
  peak window (release run, least margin 14.8%).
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
  runs/top-route-20.rst). After the two rounds a last repair
  (`flow/pfb_top/eco_last.sh`) sizes, or buffers with a `buf_8`, the driver
  of each net still over a slew or capacitance limit on the finished
  database's extraction, and routes only those nets (runs/release-1.0.rst).
* Own checks of what sign-off does not measure, each with a self-test:
  domain separation, trunk rule, utilisation, EM per strap and via at
  sign-off's currents and in our own model with the slices' routed grids
  flattened into the top, IR budget of both levels, TMR structure and regions,
  flat timing, scan shift and four-state reset simulations, open nets in a
  SPEF (a net that the extractor could not order counts as open).

### Open

* The release: the release run's top fails sign-off on one capacitance pin
  and the record check (above). A release run of a clean checkout with the
  last repair stage in the flow is still to be made; the run takes about
  eight hours of machine time, more than one working session.
* Top EM on sign-off's currents: the slices' 4 um VSS straps on TopMetal1
  below the north VSS taps at 33.63 and 30.49 mA against 30 mA (release
  run; top-final-25: 33.60 and 30.49). Sign-off's IR solver joins each slice's supply pin shapes
  at one node, so a slice's whole current enters through the straps nearest
  a tap; with the slices' routed grids flattened into our own model the
  same straps carry 2.04 and 1.76 mA and every item passes. Sign-off 1.6d's
  IR run repeated on top-final-23 and top-final-25 gave the same currents. The pending row
  gives `tool:` as its reason, and the flattened own model stands in
  (`make check-em-top`).
* The TMR region check fails 132 antenna diodes of the slice (beside voter
  inputs of other copies or in a channel) and 1,449 top cells in the
  release run (556 in a channel, 876 outside the region of their copy, 17
  outside the region they serve; top-final-25: 1,384; the buffers at the slice
  output pins stand at the slice edge), since the top's flow releases its
  fences before legalisation. Holding them on the present floorplan cost
  over 6 ns at global route (top run 10); each slice output buffer inside
  its copy's region cost about 0.8 ns at global route for 98 fewer
  failures, since each slice output feeds all three domains' voters (trial,
  runs/top-route-24.rst). Jumpers in place of diodes, measured at global
  route, would clear about a third of the slice's.
* The repair rounds' sessions read paths better than sign-off does once
  the changed nets are routed: the release run's first round read +0.101
  ns in its session and -0.499 ns on the extraction after routing, where a
  hold delay cell of the round's hold stage (timed at the fast corner
  alone) took 0.72 ns at slow on a setup path; top run 22 read 0.16 ns
  better. The last repair stage changes no timing; the rounds' own gap is
  not closed.
* The top's global route is sensitive to single cells: the release run's
  placed top equals top run 25's byte for byte, one cell came out of the
  clock tree stage's repair at another size, and its global route read
  -0.480 ns where run 25's read -0.122 ns (runs/release-1.0.rst).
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
* The release run took longer than a working session (slice 3 h 17 min to
  GDS and 27 minutes to sign off; top 3 h 28 min to GDS with its repair
  rounds; sign-off, hand-off and own checks 53 minutes), and went on after
  a stop from its saved stage databases. Top-final-26 and 27 ran through
  driver scripts on copies of its top database.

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
then hold at the fast corner, then antennas) and the last repair of what is
still over a slew or capacitance limit (`flow/pfb_top/eco_last.sh`), ahead
of the final report and the GDS.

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
