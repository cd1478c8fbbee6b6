# garganey-pfb

garganey-pfb is a triple-modular-redundant polyphase channelizer for the four
beam feeds of a payload processor, in IHP SG13G2 at a 133 MHz core clock
(7.518 ns). Each of four hardened `pfb_slice` partitions splits one feed of
24-bit complex samples into 16 channels with a 128-tap polyphase filter and a
16-point FFT. The top, `pfb_top`, holds the triplicated coefficient store, the
AXI4-Lite control port, the frame sequencer and the merge onto one output
stream. Every register exists three times, once in each redundant domain
(`a`, `b`, `c`), and is voted every cycle. The design has 15 SRAMs, three
two-port 256x32 in each slice and three single-port 256x16 at the top.

The [specification](doc/spec.rst), [interface](doc/interface.rst), [design
review](doc/design_review.rst), [integration notes](doc/integration.rst) and
[checks](doc/checks.rst) are in `doc/`.

<img src="doc/images/pfb_top_final.png" width="420" alt="pfb_top routed, with its four slices: the GDS of top-final-27">

## Targets

Figures are from the second run of release 1.0, `make signoff` on a clean
clone of commit 0e11041 ([runs/release-1.0.rst](runs/release-1.0.rst)). That
layout predates the reset filter change of commit b839f5c (see Status); the
rows marked "current RTL" are of the present RTL.
Timing is at the slow corner in `func` mode with 5% derate and 0.2 ns setup
uncertainty, and sign-off reads it at 1.12 times the extracted capacitance.

| Item | Target | Measured | Run |
|---|---|---|---|
| Slice setup WNS, sign-off | 0 | +0.058 ns at slow (typ +1.509, fast +2.303; shift +25.574) | slice-release-1.0b |
| Slice hold WNS, sign-off, func and shift | 0 | +0.062 ns at fast (slow +0.223, typ +0.117) | slice-release-1.0b |
| Slice slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 | slice-release-1.0b |
| Slice router violations, DRC, LVS, antennas | none | 0, pass (with the kit's extra rules), pass, pass | slice-release-1.0b |
| Top setup WNS / TNS, sign-off | 0 | +0.037 / 0 ns (typ +1.564, fast +2.309; shift +1.388) | top-final-release-1.0b |
| Top hold WNS, sign-off, func and shift | 0 | +0.152 ns at fast (typ +0.262, slow +0.452) | top-final-release-1.0b |
| Top clock slew at typ, sign-off | 150 ps | 71.7 ps | top-final-release-1.0b |
| Top slew / capacitance pins over the limits (slow, sign-off) | none | 0 / 0 | top-final-release-1.0b |
| Top routing and antennas, sign-off | none | pass, pass | top-final-release-1.0b |
| Top DRC (main rules; density not checked), LVS | none | pass, pass | top-final-release-1.0b |
| Antenna ratio on the GDS with the blocks' insides (stricter copy of the kit's deck), slice / top | none over 200 (up to 220 may stand) | slice: 2 gates over, 256 on Metal3 inside SRAM c / top: not run with the diodes (89 nets over, worst 2,148 on Metal5, on the layout of 3ec82ea without them) | slice-diode-2 (commit 51a23c5); top: layout of 3ec82ea, measured outside this project's checks |
| Flat setup / hold across both levels (own script, each level's sign-off extraction) | 0 | setup +0.037 ns at slow (the top's register map), hold +0.069 ns at fast, both modes | release run 2 |
| Clock trunk at double width and spacing (own script) | every trunk net | all 8 at the top, the branches into the slices included; the slice's 1 | release run 2 |
| Global route overflow, slice / top | none | 0 / 0 | release run 2 |
| Slice cells (synthesis, with buffers) | plan 55,000; ceiling 110,000 | 51,809 | slice-release-1.0b |
| Top cells (synthesis, with buffers) | plan 30,000; ceiling 60,000 | 31,143 | top-final-release-1.0b |
| Slice utilisation (cells over core outside SRAMs) | 56% +/- 2 on the final database | 55.51% | slice-release-1.0b |
| Slice outline, aspect | at most 1,648,300 um2 | 1,452.00 x 1,077.30 um (1,564,200 um2), 1.35 | slice floorplan |
| Channel between slice columns | at most 30 um | 29.76 um | top floorplan |
| IR drop per rail, slice / top | 0.6% / 1.0% | slice VDD 0.078%, VSS 0.152%; top VDD 0.635%, VSS 0.634% | release run 2 |
| IR drop of both levels at 1.25 x power | 2% | VDD 0.891%, VSS 0.982% (own check) | release run 2 |
| EM at 1.25 x current against half the DC limit | positive margin on every strap and via | slice: all 21,943 items pass, least margin 33.2% (a VSS Metal1 rail); top with the slices flattened in: 2 of 139,025 fail on sign-off's currents, the slice VSS straps on TopMetal1 below the north VSS taps at 33.63 and 30.49 of 30 mA (own model 2.05 and 1.76 mA); taps at most 136.26 of 160 mA | check_em in release run 2's hand-off |
| bench_frame_cycles | at most 256 | 256 | current RTL |
| Mutants caught, all / control | bars 26 of 30 / 14 of 20 | slice 29 / 16, top 30 / 20 | current RTL, tb/survivors.rst |
| Line / branch coverage | 90% / 90% | top 100% / 99.0%, slice 100% / 98.1% | current RTL |
| Sign-off verdict | SIGNOFF PASS | slice PASS (29 checks); top PASS (30 checks) on the record run, after the run's own FAIL on `record` alone | slice-release-1.0b, top-final-release-1.0b |

## Status

**Antenna ratios on the GDS fail at both levels, and the present flow's
slice fails sign-off.** The SRAMs' LEFs and the slice's abstract hold none
of the blocks' gates or inner wire, so neither OpenROAD's antenna check nor
sign-off's sees a net that crosses a block's edge whole. Measured with a
stricter copy of the kit's antenna deck on the GDS of `make signoff` of
commit 3ec82ea, the slice had 4 nets over the limit of 200 at SRAM inputs
(worst 269 on Metal4) and the top 89 at slice inputs (worst 2,148 on
Metal5). The flow now puts an antenna diode beside every block input and
every cell that a block drives before routing, at both levels, and `make
check-antenna-gds` runs that deck on each level's GDS. The slice with the
diodes (run slice-diode-2, commit 51a23c5) has 2 gates over, at 256 on
Metal3 inside SRAM c, and its sign-off fails electrical: transitions at two
of SRAM c's inputs over the SRAM's limit at the typical and fast corners
(`B_BIST_DIN[7]` 0.517 ns against 0.476 at typ), which the slow-corner
repair rounds do not see. The top has not been laid out on that slice, so
its figure is still the one without diodes
([runs/pin-diodes.rst](runs/pin-diodes.rst); pending row
`check_antenna_gds`). The sign-off verdicts below are of the layout of
commit 1938c7f, without those diodes.

**The present design is signed off by the `signoff` command at both levels**
in one `make signoff` run of commit 1938c7f
([runs/reset-mend.rst](runs/reset-mend.rst), runs slice-mend-2 and
top-mend-2). The block is not signed off in the specification's sense,
because two of our own checks still fail (below), as in release 1.0. Its reset
filters read the vote of the three domains' synchronised samples (commit
b839f5c), so that a reset edge which the domains' synchronisers resolve one
cycle apart counts no upset; the release 1.0 top counts such an
`axi_rst_n` edge in `TOP_UPSETS` (the upset case `reset_split` fails on its
RTL). The slice's RTL is unchanged.

* pfb_slice: **SIGNOFF PASS**, 29 checks, the release slice's figures.
* pfb_top: **SIGNOFF PASS**, 30 checks: setup +0.135 ns, hold +0.153 ns,
  clock slew 65.1 ps at typ, DRC (main rules), LVS, routing, antennas, IR,
  equivalence, gate-level simulation, crossings, mutants and record.
* The top is laid out by the flow of release 1.0 with one stage added
  after its last repair (`flow/pfb_top/eco_fix.sh`): it moves a register
  that the tree builder left on a branch net to a leaf net, splits nets
  over the fanout limit, and puts repeaters on every slice input over
  2.0 ns of transition at slow. The slice's timing views give their input
  pins no transition limit, so neither the top's repairs nor its sign-off
  see that slew; the first layout of this RTL (top-mend-1) had 3.75 ns at a
  reset pin of `u_slice_nw`, and our flat timing missed setup there by
  0.473 ns. Flat timing now also holds every pin of both levels to its
  Liberty transition limit.
* Our own checks in the same run: flat timing of both levels in both modes
  at both corners, the IR budget (1.175% at 1.25 x power against 2%),
  domains, utilisation, the trunk rule, the netlist simulations and every
  self-test pass. The top's EM on sign-off's currents (its `tool:` row) and
  the TMR region check fail, as in release 1.0, and stand on the pending
  list below; so the target fails at the end, as it must.

**Release 1.0 is signed off by the `signoff` command at both levels**, without
that change. The block is not signed off in the specification's sense, because
two of our own checks still fail. Its layout has no diodes at the block
pins either, and its GDS was not measured for antenna ratios with the
blocks' insides. The release is the second run of
`make signoff` on a clean clone of commit 0e11041
([runs/release-1.0.rst](runs/release-1.0.rst)).

* pfb_slice: **SIGNOFF PASS**, 29 checks, every figure the first release
  run's; the slice's databases are the first run's byte for byte.
* pfb_top: the clean run's own sign-off read **SIGNOFF FAIL** on the
  `record` check alone, one timing-exception endpoint fewer than the
  recorded top-final-27 (an antenna diode on an excepted net; the register
  and port endpoints are the same). With that traced, `signoff run --record`
  on the same databases reads **SIGNOFF PASS**, 30 checks, and holds the
  release top's figures in `runs/signoff.csv`.

Open items, with their best figures:

* Antenna ratios on the GDS with the blocks' insides: slice 2 gates at 256 on Metal3 inside SRAM c with the diodes (slice-diode-2), and that slice's sign-off fails electrical on two SRAM c inputs at typ and fast; top 89 nets (2,148 on Metal5) on the layout of 3ec82ea, not yet laid out with the diodes (runs/pin-diodes.rst).
* TMR region check: 132 antenna diodes of the slice and 1,448 cells at the top (release run 2; 1,489 on top-fix-1), on the pending list.
* Top EM on sign-off's currents: the slices' VSS straps below the north VSS taps carry 33.63 and 30.49 mA against 30 mA (release run 2). Sign-off's IR solver leaves the
  top's straps unjoined to their south bars, which the layout joins, and
  joins each slice at one node; with the strap pieces back in its own
  netlist the two straps carry 11.92 and 10.44 mA
  ([runs/em-top-1.rst](runs/em-top-1.rst)). The pending row keeps its `tool:`
  reason, and our model with the slices' routed grids flattened in stands in
  (`make check-em-top`).
* The release 1.0 top was laid out and checked before the fix stage and the
  flat transition row; the transitions at its slice pins were not measured.
* The top's DRC leaves out the kit's extra rules, which pass in the slice's run.
* Neither level carries fill or runs the kit's density rules, which a trial on
  slice-final-17 fails, so fill is left to the chip's assembly.

Work after release 1.0 on the top's domain regions, the slice's antenna
diodes, both supply grids and shift-mode port budgets for the scan chains
stands at commit 8965724 with its run records (`runs/top-tmr-1.rst`,
`top-tmr-2.rst`, `slice-route-18.rst`, `slice-antenna-1.rst` to `-4.rst`,
`top-hold-1.rst`, `top-pdn-1.rst`). None of it is in the flow, because no
level built with it was routed and repaired to sign-off.

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages that the checks use. Its two lanes (`scripts/ci.sh`) run
`signoff run --only lock,design,bench,coverage,mutants` on both levels, our
own RTL simulations, the slice through placement, `signoff run --early` on the
placed slice and the synthesised top, and the floorplan and TMR checks with
the self-tests. Any failed step fails the run.

| Command | Does |
|---|---|
| `make slice-place`, `slice-groute`, `slice-final` | the slice to placement, global route or GDS (stages saved under `build/`, rerun when their inputs' content changes) |
| `make top-views`, `top-place`, `top-groute`, `top-final` | the slice's views for the top, then the top to each stage |
| `make signoff` | both levels from their sources to GDS, `signoff run` on each, the hand-off and every own check with its self-test, failing at the end if any of them failed; it takes hours and runs outside CI |
| `make handoff` | GDS, SPEF, constraints and netlists of both levels, the slice's abstract and timing views, the IR and EM reports |
| `make upset`, `ports`, `xstate`, `check-tmr` | upset injection, SRAM port check, four-state reset run, TMR checks |
| `make check-em`, `check-domains`, `check-trunk`, `flat-timing` | own layout checks on the latest databases |
| `make check-antenna-gds` | antenna ratios on each level's GDS with the SRAMs' and slices' insides (about half an hour at the top) |

`scripts/` holds the own checks, `signoff/` the sign-off configurations and
the locked limits, and `runs/` the run table and a record of each run.

## Tools

The flow needs, on the PATH or as named:

* `signoff`, the project's sign-off command (only `SIGNOFF PASS` is signed off)
* OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with the built-in
  slang front end, with the IHP SG13G2 PDK under `PDK_ROOT`
* Verilator 5, Icarus Verilog 13, KLayout with its Python module
* GNU make, bash and Python 3
