run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,utilisation_pct,note
slice-synth-1,pfb_slice,db51ead,synth,,,,,,51033,858668,,ORFS synthesis; 1704 ABC buffers and 37 ties included; SRAMs 288806 um2; area includes the SRAMs
slice-place-1,pfb_slice,db51ead,place (resized),-2.608,-922.7,,,,,,46.1,utilisation is the floorplan forecast; setup repair on placement parasitics; detailed placement did not finish; see slice-place-1.rst
slice-synth-2,pfb_slice,714efb7,synth,,,,,,52850,871298,,ORFS synthesis after the FFT and queue changes; 1744 buffers and 37 ties included; 2442 flops; area includes the SRAMs
top-synth-1,pfb_top,36b73cd,synth,,,,,,29704,,,ORFS synthesis with the slices as macros; 1374 buffers and 43 ties included; 2286 flops
slice-synth-3,pfb_slice,248f871,synth,,,,,,53183,889453,,ORFS synthesis after the twiddle registers and registered upset terms; 1864 buffers and 37 ties included; 2571 flops; area includes the SRAMs
slice-place-2,pfb_slice,6cd649f,place (resized),-0.695,-177.0,,,,,,,fences below SRAM b; detailed placement did not finish; see slice-place-2.rst
slice-place-3,pfb_slice,6cd649f,place,-1.041,-47.4,,,,,,49.3,fences removed before legalisation; repair twice with buffer strings removed; legal database; utilisation by the specification's definition (check_utilisation)
slice-place-4,pfb_slice,248f871,place,-0.502,-10.864,,,,,,,legal database
slice-cts-4,pfb_slice,248f871,cts,-0.792,-16.385,0.056,,,,,,propagated clock after the tree's repair
top-place-1,pfb_top,db7478a,place,-0.366,-1.441,,,,32373,418972,24.2,slice views from the slice clock-tree database (estimates); see top-place-1.rst; area is standard cells only
top-cts-1,pfb_top,db7478a,cts,-1.462,-7.741,-0.213,,,32976,443093,25.6,setup repair only after the tree; hold read at fast in its own session; area is standard cells only
top-groute-1,pfb_top,db7478a,groute,-0.576,-2.718,0.016,0,,34230,450151,26.0,no overflow after 23 extra passes; area is standard cells only
slice-place-5,pfb_slice,248f871,place,-0.278,-5.336,,,,59063,698297,52.2,legal database with scan chains and a buffer tree per domain's scan enable; measured in a separate session; clock port driven by buf_8 in run 5; area is standard cells only
slice-groute-5,pfb_slice,248f871,groute,-0.493,-11.099,,0,,60562,740342,55.4,placement parasitics in a separate session; the flow's own report with global-route parasitics reads -1.245 (FLW-0009); 0 overflow; Metal2 67% and Metal3 68% used; area is standard cells only
slice-cts-5,pfb_slice,248f871,cts,-0.493,-11.042,0.052,,,,,,propagated clock after the tree's repair; measured in a separate session; clock port driven by buf_8 in run 5
slice-route-5,pfb_slice,bee2b67,route,-1.20,-105.3,,,0,60624,740680,55.4,detailed route of slice-groute-5 (37 min on 8 threads): 0 router violations and 0 antenna violations after one repair; WNS and TNS from the flow's final report on extracted parasitics; a first attempt with fillers placed before routing stopped with DPL-0036
slice-final-5,pfb_slice,1ef2590,final,-1.683,-256.1,0.066,,0,60624,740680,55.4,"signoff run (whole): 27 checks pass, slack and electrical fail, record not written; setup at slow with max RC, hold at fast; DRC and LVS clean; power 51.7 mW; IR 0.09%; utilisation by the specification's definition (check_utilisation); sign-off's utilisation_pct 63.3"
top-route-1,pfb_top,db7478a,final,,,,0,0,,,,"rehearsal: top-groute-1 detail-routed (59 min on 6 threads, 0 violations) and streamed; no top scan chains, no repair after the tree; signoff run found Metal1 rails under the store SRAMs, -2.70 ns setup and 5.4 ns slews; see top-route-1.rst"
slice-cts-6,pfb_slice,4350068,cts,-0.568,-18.212,0.061,,,,,,one clock root per domain (trunk.tcl); propagated clock after the tree's repair on placement parasitics; mean insertion 2.07 / 2.09 / 2.15 ns in domains a / b / c; check_domains passes
slice-groute-6,pfb_slice,4350068,groute,-1.235,-188.1,0.075,0,,60943,745341,,repair on the global routes (44 buffers for 8 slew and 38 capacitance pins; setup repair -1.256 to -1.149 ns); flow's report on global-route parasitics; worst paths are the FFT twiddle products; area is standard cells only
top-groute-6,pfb_top,0a7ed62,groute,,,,35,,,,,stopped: 35 cells over by one track around store SRAM a after 30 extra passes; the incremental route after repair_design failed with GRT-0232
slice-route-6,pfb_slice,4350068,route,-0.810,-90.5,0.094,,0,60979,745537,,detailed route of slice-groute-6 (40 min on 8 threads): 0 router violations and 0 antenna violations; WNS and TNS from the flow's final report on extracted parasitics; see slice-route-6.rst
slice-final-6,pfb_slice,4350068,final,-1.104,-264.5,0.083,,0,60979,745537,55.75,signoff run --record (whole): 27 checks pass; slack (783 of 5406 endpoints) and electrical (102 slew and 126 capacitance pins at slow) open; power 50.9 mW; utilisation by the specification's definition (check_utilisation); sign-off's utilisation_pct 63.61
top-groute-7,pfb_top,fb1e63d,groute,-1.178,,,18,,,,,store SRAMs a and c at the inner edges of their bands; old slice views (slice-final-5); setup repair led by scan_out[10]; hold repair on two-corner latencies (394 endpoints) took most of 23 min; stopped before detailed route
top-final-8,pfb_top,f873f94,final,-2.060,-274.6,-0.099,1,0,35350,464051,,"slice views of slice-final-6; global route WNS -0.249 after setup repair; detailed route 30 min on 6 threads with 0 violations; signoff run --record (whole): 25 checks pass; slack, clocks, electrical and ir fail (pending), levels open; power 243.9 mW; IR VDD 1.27% VSS 0.51%; area is standard cells only; see top-route-8.rst"
slice-synth-7,pfb_slice,5e498d2,synth,,,,,,45538,,,ORFS synthesis after the twiddle products by shifts and adds (PIPE_STAGES 12); 1615 buffers and 37 ties included; 2484 flops
slice-place-7a,pfb_slice,fc06b3f,place,0.001,0.000,,,,,592600,44.3,legal placement on the frozen outline 1530.00 x 1077.30 um with the domain regions held; decided the new outline; area is standard cells only
slice-place-7,pfb_slice,fc06b3f,place,-0.164,,,,,,,52.7,outline 1452.00 x 990.36 um; legal placement with the regions held
slice-cts-7,pfb_slice,fc06b3f,cts,-0.539,-4.084,0.076,,,,,,tree step on placement parasitics (platform values scaled by 1.12)
slice-groute-7a,pfb_slice,fc06b3f,groute,,,,1046,,,,,stopped: voter nets across column b overflowed the horizontal layers with Metal3 at 0.2 and Metal5 at 0.1
slice-groute-7b,pfb_slice,fc06b3f,groute,,,,414,,,,,Metal3 0.1 and Metal5 0.05: all but one overflow along the face of SRAM c (GRT-0116)
slice-groute-7c,pfb_slice,f68dada,groute,-1.552,-118.8,,0,,,,,SRAM c 1.44 um off the east edge; repair on the global routes with fitted parasitics left the MAC product at -1.552 ns; stopped in antenna repair (DPL-0036); see slice-route-7.rst
slice-synth-8,pfb_slice,e306e7a,synth,,,,,,47197,,,PIPE_STAGES 13; 1585 buffers and 37 ties included; 2748 flops
slice-place-8,pfb_slice,e306e7a,place,0.004,0.000,,,,,623834,55.3,"legal placement with the regions held, fitted parasitics"
slice-cts-8,pfb_slice,e306e7a,cts,-0.543,-1.249,0.056,,,,,,worst path the high MAC product half (6 x 16) on placement parasitics
slice-groute-8a,pfb_slice,e306e7a,groute,,,,65,,,,,stopped: about 60 cells in the middle of column b one track over after 30 passes; the router then restarted its passes
slice-groute-8,pfb_slice,c4a1ff2,groute,-2.585,-58.36,0.065,0,,54630,684938,60.7,Metal3 0.05 and Metal5 0.0; 706 setup buffers; worst the MAC product halves of domain c; 229 antenna diodes; fences released before antenna repair; area is standard cells only
slice-route-8,pfb_slice,c4a1ff2,route,,,,,2,,,,"detailed route in progress when recorded: 31250 violations after the first pass, 2 after 20 passes (8 threads)"
top-trial-9,pfb_top,f68dada,groute,-1.133,-16.2,0.050,,,,,,"flow test on placed slice views of slice-place-7: floorplan (after the east-column fix), tree, global route and hold stage ran; hold -0.023 to +0.050 ns in the fast-only session"
top-groute-9,pfb_top,c4a1ff2,groute,-1.195,-21.27,0.051,22,,,,,slice views from slice-groute-8; fitted parasitics and margins; five clock nets lost their non-default rule in the incremental routes; hold from the fast-corner session; see top-route-9.rst
top-route-9,pfb_top,c4a1ff2,route,,,,,152,,,,detailed route in progress when recorded: 152 violations after 6 passes
slice-synth-9a,pfb_slice,6bf6c36,synth,,,,,,46465,,,trial: yosys Booth mapping (SYNTH_OPERATIONS_ARGS -booth); MAC product half 5.22 ns in the netlist without wires at slow (5.22 in slice-synth-8); not used
slice-synth-9b,pfb_slice,6bf6c36,synth,,,,,,45066,,,trial: the flow's speed ABC script (ABC_AREA 0); MAC product half 6.18 ns in the netlist without wires; not used
slice-synth-9c,pfb_slice,6bf6c36,synth,,,,,,46685,,,trial: Booth mapping with the speed ABC script; 5.30 ns; not used
slice-synth-9d,pfb_slice,6bf6c36,synth,,,,,,47197,,,trial: ABC delay target 3000 and 2000 ps for 7518; netlist identical to slice-synth-8; not used
slice-place-9,pfb_slice,349864f,place,0.001,0.000,,,,,,,"timing-driven global placement with its trial repairs undone (GPL_TIMING_DRIVEN 1, GPL_KEEP_OVERFLOW 0) on the synthesis and floorplan of run 8; placement parasitics after the placement repair"
slice-cts-9,pfb_slice,349864f,cts,-0.382,-0.449,0.065,,,,,,tree step on placement parasitics (slice-cts-8: -0.543 / -1.249)
slice-groute-9,pfb_slice,349864f,groute,-1.671,-32.77,0.07,0,,,,,fitted parasitics after repair (slice-groute-8: -2.585 / -58.36); worst still the MAC product half of domain c; 955 setup buffers; 238 antenna diodes; 24 min on 2 threads
top-route-9b,pfb_top,c4a1ff2,route,,,,,149,,,,"detailed route restarted from top-groute-9: 149 violations after 15 passes, stalled on shorts of voter nets (state_a/state_c into domain b's register map, x 1150 to 1350 um, y 1250 to 1350 um) on Metal4 and Metal5; stopped for run 10"
top-place-10,pfb_top,9dbdcc0,place,-0.151,-0.767,,,,,,,domain regions held through legalisation; slice views from slice-groute-9; placement parasitics after repair
top-groute-10,pfb_top,9dbdcc0,groute,,,,53,,,,,regions held; 53 overflow at the first global route (22 in run 9) on the voter nets crossing the spine's bands at x 650 and 1300 um; see top-route-10.rst
slice-route-8b,pfb_slice,c4a1ff2,route,,,,,2,,,,"detailed route restarted from slice-groute-8 (8 threads): 2 violations from the 28th pass to the 53rd (one Metal2 spacing between u_domain_b/u_queue/net4821 and clknet_0_clock_gate_b_4); stopped there, no database written"
slice-route-9,pfb_slice,2a023c1,route,,,,,104,,,,"detailed route of slice-groute-9 (8 threads, 30 passes at most): 104 violations after 14 passes and about 10 min a pass, stopped for session time; the violations gather at x 700 to 900 um, y 0 to 400 um on Metal2 around the clock pin (clk, the roots of clock gates b_4 and b_7, voter nets); no database written"
top-route-9r,pfb_top,2a023c1,route,,,,,27,,,,"detailed route of top-groute-9 ended after 30 passes (6 threads): 18 shorts, 8 metal and 1 cut spacing within 60 um of x 1230, y 1290 um (domain b register-map voters beside a VDD strap on Metal4 and Metal5); final database written; check_domains, check_trunk and the flat TMR netlist check pass; TMR region check fails 1,569 cells"
top-final-9r,pfb_top,2a023c1,final,-2.153,-14.06,0.025,,27,,,,"routed top of run 9 (top-route-9r); signoff run --only parasitics,electrical,slack,clocks with slice views estimated from slice-groute-8 (no routed slice of this RTL): hold passes in func and shift, axi_clk_a port skew passes, 113 slew / 15 capacitance pins, clock slew 199 ps at typ (5 pins), axi_phase output -0.193 ns; power and IR in an own run of sign-off with power.macro_mw 50.9 per slice (slice-final-6): 248.7 mW over the peak window, IR VDD 0.757% VSS 0.650% (estimates); check_em passes (estimate); DRC and LVS not run"
slice-synth-10,pfb_slice,3a95600,synth,,,,,,51812,863741,,"Booth product stage with carry-save rows and kept prefix adders (row sum, accumulator); ORFS synthesis with buffers, area with SRAMs; product stage 3.11 ns and accumulator within 1.60 ns slack without wires at slow (slice-synth-8: product 5.22 ns); 126 more flops"
slice-groute-10,pfb_slice,3a95600,groute,,,,2,,,,,"run 10 (4 threads): tree step +0.026 ns; global route 2 overflow (Metal5, at x 880 um by the port edge); repair on the global routes from -1.852 ns (958 endpoints) to -0.022 ns against the 0.1 ns margin, worst a queue clock gate; stopped after more than an hour in the global router's reroute around 298 antenna diodes (maze routing in repairAntennas); see slice-route-10.rst"
slice-route-8c,pfb_slice,39dd188,route,,,,,49,,,,"detailed route of slice-groute-8 again (8 threads, 30 passes): 2 violations at the 30th pass; the router's antenna round then brought back 127 and held about 50 at x 600 to 800 um, y 100 to 250 um, at 6 minutes a pass; stopped, no database written (earlier RTL)"
top-final-9e,pfb_top,d54e961,final,-1.093,-8.70,0.034,,0,,,,"repair on the routed top of run 9 (eco.sh, 6 threads, about 20 min): 584 nets changed, 5 trunk nets rerouted after the open-net check; signoff run --only parasitics,electrical,slack,clocks with slice views estimated from slice-groute-8: parasitics pass, 76 slew / 7 capacitance pins, clock slew 196 ps at typ (5 pins), axi_phase output +0.326 ns; worst the register map read of domain a; see top-route-9e.rst"
slice-groute-10b,pfb_slice,633120f,groute,-0.484,,,2,,,,,"global route of run 10 repeated from its tree database without antenna repair (4 threads): repair to -0.022 ns against the 0.1 ns margin, -0.484 ns at the end of the stage after legalisation pulled repair buffers into their regions (up to 472 um); worst the FFT butterfly sum; MAC product -0.069 ns; see slice-route-10.rst; the flow puts the design area with the SRAMs at 69% of the core"
slice-groute-10c,pfb_slice,b484fa2,groute,-1.306,,,3,,54371,882385,,"not kept: FFT butterfly sums through the kept prefix adder and a second setup repair after legalisation (working tree on b484fa2, reverted); butterfly sums pass, but -2.042 ns after the flow repair and legalisation, -1.306 ns after the second round (own session), worst the output ports and the twiddle products of column c; see slice-route-10.rst"
slice-groute-11w,pfb_slice,8de63fe,groute,-1.570,,,0,,,,57.64,"trial on a 1,530.00 x 990.36 um outline (DIE_AREA and CORE_AREA on the command line), synthesis of run 10b, 4 threads: 0 overflow, repair to -0.035 ns against the 0.1 ns margin, then legalisation pulled 33 repair buffers up to 264 um into their regions and the stage ended at -1.570 ns on the MAC product of column c; not kept; see slice-route-10.rst"
slice-groute-12w,pfb_slice,8de63fe,groute,-0.298,-0.448,,0,,,,,"trial: global route of run 11w (1,530 um outline) with a sizing-only setup repair after the last legalisation (POST_GLOBAL_ROUTE hook, repair_timing -sequence sizeup,swap, 3 threads): -1.570 -> -0.298 ns, 4 cells moved at most 5.8 um; not in the flow yet; see slice-route-10.rst"
slice-groute-12a,pfb_slice,8de63fe,groute,,,,2,,,,,"trial: the same sizing round on run 10b's tree (present outline, 3 threads): stopped at -0.455 ns after 15 minutes, each sizing move re-routing the nets around the two overflows (updateDirtyRoutes); see slice-route-10.rst"
slice-route-10b,pfb_slice,b484fa2,route,,,,,213,,,,"detailed route of slice-groute-10b (8 threads, 30 passes and one antenna round at most): 48,888 violations at the first pass, 5,241 at the 4th, 213 at the 14th, gathered at the port edge of column b and the edge of columns a and b; still running when recorded, no database; see slice-route-10.rst"
slice-groute-13,pfb_slice,1c704ee,groute,-0.184,-0.228,0.054,0,,,,55.29,"run 13 from synthesis (committed files, 4 threads): 1,452 x 1,077.30 um outline; 0 overflow after 8 extra passes; repair to -0.283 ns, then the sizing round after the last legalisation to -0.184 ns (68 cells upsized, 119 pin swaps, no cell moved over 11.3 um); three FFT butterfly sums negative; TMR region check passes; see slice-route-13.rst"
slice-route-13,pfb_slice,1c704ee,route,,,,,4,,,,"detailed route of slice-groute-13 (8 threads): 36,887 violations at the first pass, 1,742 at the 4th, 65 at the 14th, 2 from the 23rd to the 29th (Metal2 spacing at x 876 um between a queue net and the double-spaced root net clknet_0_clock_gate_b_5); antenna round 454 diodes, then 4 violations on the same two nets and 5 nets over the antenna ratio; see slice-route-13.rst"
slice-route-13t,pfb_slice,1c704ee,route,,,,,179,,,,"trial: detailed route of slice-groute-13 with every clock gate root net on the default rule (6 threads): 35,984 / 14,227 / 13,801 / 1,207 / 295 / 209 / 179 at passes 0 to 6 against 36,887 / 14,701 / 14,465 / 1,742 / 609 / 424 / 333; stopped once the repair stage had cleared the route"
slice-final-13,pfb_slice,1f6aa60,final,-0.452,-3.08,0.061,,0,51809,695935,55.49,"repair stage after routing (route_fix.tcl) on the router's database: 13 nets (12 clock gate roots on the default rule and one queue net) routed again, 0 violations after 5 passes, 7 diodes for 6 nets; the clock pin's net left open by that routing was found by extraction and routed again (spef_opens.py); signoff run --record: SIGNOFF OPEN, 27 checks pass (DRC, LVS, antennas, routing, parasitics, power 65.6 mW at the peak window, IR 0.08% / 0.15%), open setup -0.452 ns over 37 endpoints (sequencer copy into SRAM b's write data) and 2 capacitance pins (306.6 and 302.6 fF); hold +0.061 ns at fast; utilisation 55.49% (own check); EM passes 21,943 items, least margin 33.2%; TMR region check fails 132 antenna diodes; a first sign-off run with the clock pin's net open read -0.363 ns over 14 endpoints; see slice-route-13.rst"
top-synth-13,pfb_top,6c081cc,synth,,,,,,31150,,,present RTL with the registered request address (REGISTERS_STATE_BITS 364)
top-groute-13,pfb_top,6c081cc,groute,-0.639,-3.08,0.051,10,,,,,"2,812.32 um outline, slice views from slice-groute-13 (estimates): 10 overflows at the first route; repair to -0.154 ns, then -0.639 ns after the last routes with 193 repeaters over 100 um off their nets; hold repaired to +0.051 ns in the fast-corner session; see top-route-13.rst"
top-route-13,pfb_top,6c081cc,route,,,,,12,,,,"detailed route (6 threads, 30 passes, antenna rounds of 984 and 38 diodes): 5 violations before the diodes, 12 at the end, all on domain b register-map nets"
top-final-13,pfb_top,368b946,final,-0.299,-1.478,0.023,,0,,,,"repair on the routed database (eco.sh, 550 nets changed, the router's 12 violations rerouted, 5 open nets rerouted): 0 router violations; signoff run --only parasitics,electrical,slack,clocks with slice views from slice-groute-13: setup -0.299 ns over 8 endpoints (slice chan_a_data[31] to domain b's upset flag), hold +0.023 ns, 49 slew / 9 capacitance pins, clocks pass (clock slew was 196 ps), parasitics pass; see top-route-13.rst"
top-groute-14,pfb_top,7a6315c,groute,-0.177,-0.624,,,,,,,"run 13's tree with the far-repeater hook (4 threads): 152 far buffers removed and their nets buffered again, repair after the last routes; 93 repeaters over 100 um off (193); see top-route-13.rst"
top-route-14,pfb_top,7a6315c,route,,,,,0,,,,"detailed route of top-groute-14 (6 threads, antenna rounds): 0 violations at the end"
top-final-14,pfb_top,368b946,final,-0.548,-0.961,-0.022,,0,,,,"repair on the routed database of run 14 (363 nets changed, 5 open nets rerouted); signoff run --only parasitics,electrical,slack,clocks with slice views from slice-groute-13: setup -0.548 ns over 8 endpoints (u_slice_nw chan_b_data[16] to domain c's upset flag), hold -0.022 ns at 2 sample capture endpoints, 82 slew / 8 capacitance pins, clocks and parasitics pass; worse than top-final-13 although its global route read better; see top-route-13.rst"
slice-final-13e,pfb_slice,26f3e56,final,,,,,,,,,"trial: the top's repair stage on the routed database, adapted to the slice in an uncommitted script, on a copy of slice-final-13 (8 threads): extraction read -0.452 ns, TNS -3.16; repair_design with the 20% margin buffered 745 nets (378 buffers) and 1,496 routed nets changed; the router held 101 to 148 violations from its 6th to its 26th pass and was stopped, no database; see slice-route-13.rst"
slice-final-14a,pfb_slice,4b16262,final,-1.087,-39.4,,,,,,,"trial, uncommitted variant of the repair on the routed database: repair_design at sign-off's limits (12 nets buffered for fanout that antenna diodes make, 2 for capacitance) then sizing; signoff run --only parasitics,electrical,slack: worst an output path of the queue, register paths -0.644 ns over 162 endpoints, 47 slew / 11 capacitance pins; see slice-route-14.rst"
slice-final-14b,pfb_slice,4b16262,final,-0.585,-10.47,,,,,,,"trial: load split behind a buf_4 for the two capacitance pins, then sizing; the split net ran 998 um (379 fF at sign-off) and voter fabric nets came back up to 1.15 mm longer from the router; 16 slew / 3 capacitance pins; see slice-route-14.rst"
slice-final-14c,pfb_slice,4b16262,final,-0.254,-1.103,0.061,,,,,,"trial: sizing only, cells on nets spanning over 250 um held (17,592); 11 endpoints; 0 slew / 2 capacitance pins; see slice-route-14.rst"
slice-final-14e,pfb_slice,a58d1df,final,-0.271,-0.523,0.063,,,,,,"trial: sizing only, cells on nets over 500 um held (14,337), 35 resized, 136 nets routed again; 6 endpoints; one upsized nor3_2 legalised into a channel (TMR region check 5 in a channel); see slice-route-14.rst"
slice-final-14,pfb_slice,a81f5c9,final,-0.271,-0.583,0.062,,0,51809,,55.50,"repair on the routed database of slice-final-13 (eco.tcl as committed, channels blocked for its legalisation; driver script with the Makefile rule's commands, 8 threads): whole sign-off run OPEN, 27 pass incl. DRC and LVS, open slack (6 endpoints) and electrical (0 slew / 2 capacitance pins, 306.6 and 302.8 fF); power 65.6 mW, IR VDD 0.078% VSS 0.152%, EM least margin 33.2%; TMR region check 132 antenna diodes; see slice-route-14.rst"
top-groute-15,pfb_top,4b16262,groute,-0.569,-8.076,0.050,15,,31143,,,"first top on slice views written from the routed slice (slice-final-13); the first attempt crashed in the hook's remove_buffers (signal 11 in GlobalRouter::removeNet), so the hook went back to run 13's (4b16262); flow repair -0.825 ns, after the hook -0.569 ns; hold repaired in the fast-corner session; see top-route-15.rst"
top-route-15,pfb_top,4b16262,route,,,,,0,,,,"detailed route (6 threads, 36 minutes): 10,765 violations at pass 0, 83 at pass 3, 0 at the end after antenna rounds"
top-final-15,pfb_top,a58d1df,final,-1.175,-132.8,0.019,,143,31143,,,"repair on the routed database (24 buffers on 51 nets, 5 of them over the fanout limit only by antenna diodes; 456 nets changed; the open-net check chased the clock trunk for three rounds, now cumulative); whole sign-off run, recorded: SIGNOFF FAIL, setup 250 endpoints, 6 routing shorts (clock branch at the slice clk pins), 8 antenna nets, 168 slew / 4 capacitance pins, DRC 143 at the store SRAMs' sides, LVS pass, IR VDD 0.613% VSS 0.770%, power 306.1 mW, clock slew 88 ps; check_em 1 failure of 51,768 (slice VSS TopMetal1 strap 32.19 of 30 mA); see top-route-15.rst"
top-final-15d,pfb_top,b560113,final,-0.308,-0.82,0.014,,,,,,"repair stage rerun on the routed database of run 15 with diodes off their nets for repair_design, slice clock branches on the default rule and an antenna round: signoff run --only parasitics,electrical,slack,routing,antenna: 9 endpoints, routing and antenna pass, 169 slew / 3 capacitance pins; flat timing with slice-final-13: setup -0.144 ns (2 endpoints), hold +0.035 ns; see top-route-15.rst"
top-groute-16,pfb_top,b560113,groute,-2.000,-809.2,0.057,0,,,,,"views of slice-final-14, store SRAM halo 4 um on every side (uncommitted): -0.388 ns before the hook, -2.000 after it (a voted state net at 545 fF on its global route); detailed route held 643 violations at pass 10, all over SRAM b on Metal5 and TopMetal1 against VDD and VSS; stopped; see top-route-15.rst"
top-groute-17,pfb_top,90440bb,groute,,,,,,,,,"views of slice-final-14, halos lifted for cut_rows and pdngen: placement keeps 4.16 um from every store SRAM (run 15: 0.00 at SRAMs a and b); flow repair -0.453 ns, then the hook's repair_design took about 12 minutes and the incremental route after its legalisation failed on congestion (GRT-0232), again with the hook's routes given the congestion allowance (uncommitted trial); no database past placement; see top-route-15.rst"
slice-final-15,pfb_slice,57859af,final,-0.271,-0.55,0.062,,,,,,"trial of the repair stage on the route-repaired database of slice run 13 (uncommitted stage): drivers of held long nets on short paths released and held flops over their capacitance limit upsized to their _2 twin; both capacitance pins pass; setup unchanged (6 endpoints), since the stage's own view read every path above its margin; signoff run --only parasitics,electrical,slack; see slice-route-15.rst"
slice-final-15b,pfb_slice,f0d8861,final,-0.215,-0.22,0.062,,,,,,"second round of the run 15 stage on its first round's routes and extraction: coef_c_start paths fixed, FFT sum left (1 endpoint); its router took the clk net off its pin, which the open-net check skipped (fixed in f0d8861) and the final report stopped on; routed again; signoff run --only parasitics,electrical,slack; see slice-route-15.rst"
slice-final-16,pfb_slice,f0d8861,final,-0.238,,,,,,,,"stage with sizing only and the extraction read again after each pass (uncommitted): first round -0.452 -> -0.172 ns held, -0.060 ns with 9 drivers released in the stage's view; after routing and extraction -0.238 ns on one endpoint (the FFT sum's xnor2_1, 107 fF); stopped in its second round; see slice-route-15.rst"
slice-final-17,pfb_slice,3bf0567,final,0.058,0,0.062,,0,51809,696169,55.51,"stage of 3bf0567 (run before its skip of routing in a round that changed no net) on the route-repaired database of slice run 13: weak driver buffered (the FFT sum's xnor2_1), 46 cells resized, 159 nets routed again in the first round, +0.053 ns at its extraction, nothing to do in the second round, whose router took clk off its pin (found and routed again); signoff run --record: SIGNOFF PASS, 29 checks (DRC with the extra rules, LVS, antennas, routing, power 65.6 mW, IR 0.08% / 0.15%, slack +0.058 / hold +0.062 ns, electrical); utilisation 55.51%, EM all 21,943 items pass (least margin 33.2%), TMR flat check passes, TMR region check fails 132 antenna diodes (own checks); see slice-route-15.rst"
top-groute-18,pfb_top,57859af,groute,-0.706,-7.54,0.053,16,,31143,,,"views of slice-final-14; rows cut over the store SRAM shadows too, 16 um TopMetal2 straps; first attempt stopped as run 17 (hook repair inside the incremental session, GRT-0232), second with the hook's repair ahead of it: 15 s, -3.652 ns before the hook, -0.706 after; see top-route-18.rst"
top-final-18,pfb_top,57859af,final,-1.250,-3.27,-0.060,,0,,,,"whole sign-off run, not recorded: SIGNOFF FAIL, 26 pass; DRC passes (the SRAM-side markers are gone); LVS 1 short in domain b's register map; setup on a slice output with 48 antenna diodes (380 fF); hold -0.060 ns on 27 input paths; 11 slew / 4 capacitance pins; EM 2 slice VSS straps (33.59, 30.44 mA); see top-route-18.rst"
top-final-18h,pfb_top,fec16a1,final,-1.239,-3.24,-0.049,,,,,,"hold stage (eco_hold.tcl at 0.05 ns) on the repaired routed database of run 18; signoff run --only parasitics,electrical,slack,routing,antenna: hold -0.049 ns on 22 paths (the session's reference pin differs from sign-off's); see top-route-18.rst"
top-groute-19,pfb_top,fec16a1,groute,-0.765,-5.56,0.050,11,,31143,,,"views of slice-final-17 with each output's ANTENNADIFFAREA; 300 diodes after the first detailed route (run 18: 928); see top-route-18.rst"
top-final-19,pfb_top,4e53ef0,final,-0.790,-16.9,0.091,,0,31143,489959,,"repair stage with the upsizing after the diodes and the hold stage at 0.15 ns; signoff run --record: SIGNOFF OPEN after the pending list was updated (first recorded run FAIL on stale pending rows): setup -0.790 ns over 89 endpoints (slice outputs into the upset flags), hold +0.091 ns, 17 slew / 5 capacitance pins, 1 antenna net, clock slew 281.8 ps on 15 pins; DRC, LVS, routing, IR 0.64% / 0.70%, power 307.0 mW pass; flat timing with slice-final-17 -0.536 ns setup, hold passes; EM 2 slice VSS straps (own check); see top-route-18.rst"
top-groute-20,pfb_top,7cde7b8,groute,-0.203,-0.40,0.050,11,,31143,,,"views of slice-final-17; a buf_8 at each of 469 slice output pins after global placement, 3 clock leaves split at a store SRAM (no sink left across a macro); run 19: -0.765 ns, TNS -5.56; see top-route-20.rst"
top-final-20,pfb_top,7cde7b8,final,-0.063,-0.11,0.067,,0,31143,501950,,"repair repeaters buf_4 and up, antenna round after the last route; signoff run --out of its own, not recorded: SIGNOFF FAIL on stale rows (antenna, record), 26 pass; setup -0.063 ns on 4 endpoints (register map b into c), 3 slew pins (delay cells the repair took as buffers on test_mode), clock slew 780.6 ps on one AXI leaf of domain a (buffer 338 um from its flops), antenna, DRC, LVS, routing pass, IR 0.61% / 0.68%; flat -0.114 ns; see top-route-20.rst"
top-final-21,pfb_top,4cea773,final,-0.094,-0.10,0.072,,0,31143,502060,,"second repair round on top-final-20 (4 clock leaf buffers moved to their flops, no delay cells as repair buffers); signoff run --out of its own, not recorded: electrical, clocks, antenna pass (rows left stale: FAIL), setup -0.094 ns on 2 endpoints through an o21ai_1 at 1.69 ns slew and a hold buffer; see top-route-20.rst"
top-final-22,pfb_top,8d4f877,final,-0.072,-0.07,0.072,,0,31143,502226,,"third repair round on top-final-21 (weak-driver step after the sizing, which buffered nothing); signoff run --record: SIGNOFF OPEN, 29 pass, setup -0.072 ns on 1 endpoint (register map b into c through an o21ai_1), hold +0.072 ns, electrical, clocks (121.7 ps), antenna, routing, DRC, LVS pass, IR 0.62% / 0.68%, power 307.0 mW; flat -0.094 ns (5 endpoints); EM 2 slice straps on sign-off's currents (own model with the slices flattened passes); TMR regions 1,499; see top-route-20.rst"
top-final-23,pfb_top,1b4cd57,final,0.105,0,0.072,,0,31143,502603,,"fourth repair round on top-final-22 (the weak-driver step ahead of the sizing: 8 drivers buffered, among them the o21ai_1 of the last failing path); signoff run --record: SIGNOFF PASS, 30 checks (setup +0.105 ns, hold +0.072 ns, electrical, clocks 126.1 ps, antenna, routing, DRC main rules, LVS, IR 0.62% / 0.68%, power 307.0 mW); own checks: flat -0.091 ns (2 endpoints, out_ready), EM 2 slice straps on sign-off's currents (the flattened own model passes), trunk branches on the default rule, TMR regions 1,499; domains and flat TMR netlist pass; see top-route-20.rst"
top-final-23v,pfb_top,e97fa5a,final,-0.175,-0.29,0.072,,,31143,,,top-final-23's database timed by sign-off (--only timing) on slice views written from the slice's sign-off extraction with the top's clk transition at each corner; the old views had given +0.105 ns; flat timing on sign-off's extraction -0.117 ns on the same slice-to-top path; see top-route-24.rst
top-trial-tmr1,pfb_top,e97fa5a,groute,-1.037,-16.27,,24,,,,,"trial, not in the flow: each slice output buffer inside the region of the copy its pin carries, placement to global route from run 20's global placement; TMR region failures 1,286 (run 20's global route 1,384); see top-route-24.rst"
top-final-24,pfb_top,e97fa5a,final,0.098,0,0.074,,0,31143,503055,,"two repair rounds (eco.sh) on top-final-23 with the new slice views, second round finished by hand after a Tcl error; signoff run with a configuration of its own (not recorded): SIGNOFF PASS, 31 checks; flat timing passes (+0.058 / +0.069 ns); trunk fails the 2 branches (default rule); TMR regions 1,500 cells; see top-route-24.rst"
top-groute-25,pfb_top,c4e301b,groute,-0.122,-0.43,0.05,0,,31143,,,"make top-groute from empty on the views of the committed view step (slice-final-17, sign-off extraction per corner, clk transition, clk pin opening); trunk rule on all 8 trunk nets; placed +0.003 ns; see top-route-24.rst"
top-final-25,pfb_top,c4e301b,final,0.097,0,0.152,,0,31143,498612,,"make top-final from empty, the Makefile's two repair rounds; signoff run --record: SIGNOFF PASS, 30 checks (setup +0.097 ns, hold +0.152 ns, clock slew 62.5 ps, IR 0.64% / 0.71%, power 306.9 mW); flat timing passes (+0.058 / +0.069 ns), trunk check passes, TMR regions 1,384 cells, EM 2 items on sign-off's currents (tool:); see top-route-24.rst"
slice-release-1.0,pfb_slice,1d79da5,final,0.058,0,0.062,,0,51809,,,"release run: make signoff on a clean clone, build/ empty; make slice-final 3 h 17 min (detailed route 2 h 15 min on 8 threads), the same netlist, global route and repair as slice-final-17; signoff run (not recorded in signoff.csv): SIGNOFF PASS, 29 checks; setup +0.058 / hold +0.062 ns, power 65.58 mW, IR 0.15%; see release-1.0.rst"
top-groute-release-1.0,pfb_top,1d79da5,groute,-0.480,,0.049,0,,,,,"release run: make top-views / top-groute on the release slice, views with the clk transitions of 1d79da5; placed +0.003 ns as run 25 (the same placed database byte for byte); global route -2.111 ns before the hook repair, -0.480 after (run 25: -0.986 / -0.122): one cell sized otherwise after the clock tree stage (nand2_1 for nand2_2), and the global routes went apart from there; detailed route 1 h 18 min, 12 violations left; see release-1.0.rst"
top-final-release-1.0,pfb_top,1d79da5,final,0.087,0,0.152,,0,31143,500890,,"release run: make top-final (the two repair rounds: -0.700 ns at round 1's start, -0.499 at round 2's) and signoff run: SIGNOFF FAIL, 28 checks passed; electrical fails 1 pin (hold5925/X, a hold delay cell of round 1 on a 1.6 mm slice input net, 316.6 fF of 300); record fails (excepted_endpoints 1032 against 1016 recorded); setup +0.087 ns, hold +0.152 ns, power 307.0 mW, IR 0.634% / 0.634%; hand-off written, top EM 2 items on sign-off's currents (tool:); see release-1.0.rst"
top-final-26,pfb_top,576ca44,final,-0.093,,,,,31143,,,"trial: the release top's second repair round run again on its first round's database with the repair's new buf_8 beside a driver that has no larger cell (hold5925 and one nor2_2 buffered, session +0.111 ns where the release read +0.007; 289 nets routed again); signoff run stopped after its first checks: electrical fails 2 slew pins (u_domain_b/u_registers/_3986_/Y 2.916 ns of 2.507), setup -0.093 ns on 1 endpoint; not used; see release-1.0.rst"
top-final-27,pfb_top,576ca44,final,0.087,0,0.152,,0,31143,500909,,"the last repair stage (flow/pfb_top/eco_last.sh) on the release run's final top database: hold5925 over its capacitance limit gets a buf_8 beside it, 1 net routed again (session +0.087 ns as sign-off); signoff run --record: SIGNOFF PASS, 30 checks (setup +0.087 ns, hold +0.152 ns, 0 slew / 0 capacitance pins, clock slew 72.9 ps, IR 0.634% / 0.634%, power 307.0 mW); flat timing passes (+0.058 / +0.069 ns), trunk and domains pass, TMR regions 1,450 cells, EM 2 items on sign-off's currents (tool:); hand-off written with the release slice; see release-1.0.rst"
slice-release-1.0b,pfb_slice,0e11041,final,0.058,0,0.062,,0,51809,,,"second release run: make signoff on a clean clone of 0e11041, build/ empty; make slice-final 4 h 01 min (detailed route 2 h 41 min on 8 threads, on a shared machine); every database from synthesis to the clock tree, 5_2_route.odb, 6_final.odb, DEF and netlist the first release run's byte for byte, GDS different only in its header dates; signoff run: SIGNOFF PASS, 29 checks, every figure the first run's; views byte for byte the first run's; see release-1.0.rst"
top-final-release-1.0b,pfb_top,0e11041,final,0.037,0,0.152,0,0,31143,500978,,"second release run's top: synthesis to the clock tree and detailed route the first release run's byte for byte, repair round 1 the same lines; round 2 buffered hold5925 and a nor2_2 (the rounds' upsizing of 576ca44, as top run 26) and routed 289 nets again; the last repair stage buffered u_domain_b/u_registers/_3986_ (session -0.093 ns before it); make signoff-top: SIGNOFF FAIL on record alone (excepted_endpoints 1031 against 1032, one antenna diode on an excepted net; the 10,506 register and port endpoints the same); signoff run --record on the same databases: SIGNOFF PASS, 30 checks (setup +0.037 ns, hold +0.152 ns, 0 / 0 slew and capacitance pins, clock slew 71.7 ps, IR 0.635% / 0.634%, power 307.03 mW); see release-1.0.rst"
top-final-28,pfb_top,0e11041,final (session only),0.037,,,,,,,,"the last repair stage's session on top-final-release-1.0b's final database, to read its slack: nothing over a limit, +0.037 ns; stopped before its GDS, no database kept"
slice-antenna-1-t0,pfb_slice,0e11041,groute,-0.184,-0.228,0.054,0,,,,,"baseline of the antenna trials: make slice-groute with NUM_CORES=3 (tree database byte for byte the release run's); 358 nets over the antenna ratio at global route (363 pins, 295 of them SRAM pins, 289 tied); TMR region check pass (no diodes); stage 14 min 09 s; see slice-antenna-1.rst"
slice-antenna-1-t1,pfb_slice,d5cefaa,groute,-0.078,-0.366,0.058,0,,,,,"trial: each SRAM tie cell at its pin, inside its own column, before the global route; 95 nets over the antenna ratio; wirelength 5,274,007 -> 4,934,923 um; TMR region check pass; stage 15 min 01 s; see slice-antenna-1.rst"
slice-antenna-1-t2b,pfb_slice,8662d61,groute,-0.077,-0.364,0.058,0,,,,,"trial: t1 and the antenna repair with the fences held after the sizing round: 95 -> 0 nets over the ratio, 3 gate sets split off behind buf_4, 24 jumpers, 82 diodes, all in their regions (TMR region check pass on 5_1_grt.odb); not routed; stage 15 min 32 s; see slice-antenna-1.rst"
slice-antenna-1-t3,pfb_slice,8662d61,groute,-0.176,-0.963,0.054,0,,,,,"trial, not kept: t2b with every other cell locked while the tie cells are legalised (uncommitted change): 86 -> 0 nets, 3 splits, 21 jumpers, 75 diodes, TMR region check pass; stage 15 min 29 s; see slice-antenna-1.rst"
slice-antenna-2-t2,pfb_slice,bc3bac8,route (diode stage),0.060,0,0.224,,0,,,,"trial, variant of the diode stage that routes every changed net again with the split buffers at the region edge, on a copy of the release slice's 5_2_route.odb (4 threads): TMR region check 132 failures -> PASS, 0 nets over the antenna ratio, router DRC 0; 20 slew and 3 capacitance pins over (three voter nets routed again came back longer, state_b[133] 0.235 -> 0.523 pF); recipe 44 min; see slice-antenna-2.rst"
slice-antenna-2-t3,pfb_slice,bc3bac8,route (diode stage),0.060,0,0.227,,0,,,,"trial, the committed diode stage (route_diodes.tcl) on a copy of the release slice's 5_2_route.odb (4 threads): 132 diodes removed, 28 new diodes, 15 load sets split off, 68 tie cells moved; TMR region check PASS; 1 net over the antenna ratio (state_a[109]); router DRC 0; 2 slew pins at the limit and 1 capacitance pin over (net3732 0.38 of 0.30 pF); recipe 33 min; see slice-antenna-2.rst"
slice-antenna-2-t4,pfb_slice,bc3bac8,route (diode stage),,,,,0,,,,"trial, not kept: t3 with a second antenna round in the same session; repair_antennas crashed on its second call (signal 11 in RepairAntennas::setDiodeLoc) after 19 min 30 s; see slice-antenna-2.rst"
top-groute-hold-1,pfb_top,9a2f843,groute,-0.480,-1.863,0.049,,,,,,"make top-groute on the release slice's views, global route as the release run's; hold stage in both modes with the nets under 0.85 ns of setup slack at slow kept out: func hold +0.049 ns as before (82 cells), shift hold at fast -0.190 ns (4 endpoints) before the shift pass and +0.051 ns after it (8 cells on scan_in paths); see top-hold-1.rst"
top-final-27h,pfb_top,9a2f843,final,0.087,0,0.152,,,,,,"trial: the hold part of eco.sh in both modes on a copy of top-final-27 (func pass: nothing to repair; shift pass: 19 cells, 60 nets routed again, 41 min in all); signoff run --only timing: all 8 checks pass, shift hold +0.152 ns at fast where top-final-27 read -0.123 ns with the shift budgets, setup +0.087 ns; routing and antenna checks pass; DRC and LVS not run (GDS not written again); see top-hold-1.rst"
top-pdn-1,pfb_top,a1dc3ac,floorplan,,,,,,,,,"top grid for sign-off's IR solver: 21 um straps, 21.4 um taps flush with their strap's east side, arrays into the south bars as sub-arrays of at most 5 x 5 cuts, covers 2.5 um from the other rail, 0.1 um via margin; PDNSim's netlist of the floorplan has 0 VSS / 0 VDD straps cut at the south (37 / 38 on dbcb159), TopVia2 cuts +150 VDD / +170 VSS, own-model drop at the 152 mW estimate 7.115 / 3.646 mV (7.504 / 4.202); floorplan only, not placed or signed off; see top-pdn-1.rst"
top-tmr-6,pfb_top,69dc570,groute,-0.034,-0.034,0.057,0,,,,,"trial, not in the flow: SRAM b centred between the north-west c and south-east a crossings (x 1,383.36 to 1,620.16 um), from the floorplan with the domain fences held; 22 extra passes in the first route; TMR region check 0 failures of 35,698 cells; top TMR trial 4 on the same checks -0.904 / -7.78 ns, region check 4; see top-tmr-1.rst"
top-tmr-7,pfb_top,5c82f58,groute,-3.059,-89.218,0.056,0,,,,,"trial, the control for top-tmr-6: the same flow from the floorplan with SRAM b in its place in the flow (x 1,108.8 to 1,345.6 um); 46 extra passes in the first route, clock_root_b_out rule dropped; -8.918 ns before the hook, -2.645 ns on its first fresh route; 192 failing endpoints (voter fabric -2.725 ns on 178, AXI s_axi_awaddr[7] -3.059 ns); TMR region check 0 failures of 35,820 cells; the SRAM move alone gives top-tmr-6's -0.034 ns; see top-tmr-1.rst"
slice-antenna-3-t5,pfb_slice,61a1203,route (diode stage),,,,,0,,,,"trial, stopped: the diode stage with every far region of a split net behind its own buf_4 at the driver (21 splits, net3732 split towards b and c) and a second run in a session of its own, on a copy of the release slice's 5_2_route.odb (1 thread); first run: TMR region check PASS, router DRC 0, state_a[109] over the antenna ratio again; the second run's router stopped on the clk net that the first run had left off its pin (DRT-0206); see slice-antenna-3.rst"
slice-antenna-3-t6,pfb_slice,d3f2861,route (diode stage),0.060,0,0.225,,0,,,,"trial: t5's first-run database and the rest of the recipe of d3f2861 (open-net check after each run; 1 thread before 10:30 UTC, 4 after): TMR region check PASS, 0 nets over the antenna ratio, router DRC 0, 0 slew pins; net3732 0.380 -> 0.063 pF; 1 capacitance pin over: the second antenna round rerouted state_a[109] and its flop drives 0.358 of 0.30 pF; hold slow corner (fast +0.061 ns on the slow extraction); 138 min in all with mixed threads; see slice-antenna-3.rst"
slice-antenna-4-t7,pfb_slice,834e766,route (diode stage),-0.186,-8.711,0.270,,0,,,,"trial: the diode stage without repair_antennas (its own region rule on every gate over the ratio, up to 3 rounds, one session) on a copy of the release-1.1 slice's 5_2_route.odb, where the stage of 1d93a11 crashed in repair_antennas (4 threads, 25 min 22 s): 28 diodes removed, 18 load sets split off, 1 diode on clk beside clock_root_a; TMR region check 28 diodes / 5 other cells -> 0 / 5; 0 nets over the antenna ratio; router DRC 0; 0 slew / 0 capacitance pins; setup -0.018 -> -0.186 ns (110 endpoints) because the antenna round routed the clk trunk again (0.243 -> 0.400 pF, 0.71 -> 1.19 ns to the roots); hold slow corner; see slice-antenna-4.rst"
slice-antenna-4-t8,pfb_slice,834e766,route (diode stage),,,,,0,,,,"trial of the failure branch: the stage alone with DIODE_ROUNDS=0 on a copy of the same input; same antenna report as t7 after its first route (clk over the ratio, 0.240 pF), FLW-0184 and exit code 2, input database unchanged; 12 min 44 s on 4 threads; see slice-antenna-4.rst"
top-tmr-8,pfb_top,673a130,groute,-0.034,-0.034,0.054,0,,,,,"trial, the flow from the floorplan with SRAM b placed by floorplan.tcl in the gap between the north-west c and south-east a crossings (x 1,383.36 um); repeats top-tmr-6's stage outputs exactly (route guides and congestion reports byte for byte); 1 failing endpoint (domain a's upset flag); hold at fast +0.057 func, +0.054 shift; TMR region check 0 failures of 35,702 cells; 1 thread; see top-tmr-2.rst"
top-tmr-9,pfb_top,1bae8ea,groute,-0.180,-0.383,0.038,0,,,,,"trial, uncommitted hook change: the repair on the fresh route takes all 78 endpoints inside the 0.1 ns margin (+0.079 ns in the session), then the whole design is routed afresh as before; from top-tmr-8's tree database; hold +0.056 func, +0.038 shift; 1 thread; see top-tmr-2.rst"
top-tmr-10,pfb_top,1bae8ea,groute,-0.107,-0.301,-0.048,0,,,,,"trial, uncommitted hook change: top-tmr-9 with only the nets changed by the repair and the legaliser routed again; 4 failing endpoints (domain b's register map across SRAM b); hold -0.048 func (reset voter path, all nets kept from the hold repair), +0.059 shift; 1 thread; see top-tmr-2.rst"
top-tmr-11,pfb_top,cb65ebe,groute,0.086,0,-0.048,0,,,,,"the committed hook: repair of every endpoint inside the margin, changed nets routed again, repair rounds until no endpoint fails (round 1 -0.107, round 2 +0.086 ns); from top-tmr-8's tree database; no failing endpoint; TMR region check 0 failures of 35,757 cells; 678 gcells over 90% within 50 um of SRAM b; hold -0.048 func, +0.059 shift; last incremental route congested (GRT-0115), overflow not reported; 1 thread; see top-tmr-2.rst"
top-tmr-12,pfb_top,cb65ebe,groute,0.040,0,-0.048,0,,,,,"trial, control for top-tmr-11 from a copy of groute.tcl with the repair at the worst tenth of the endpoints: rounds -0.135, -0.069, +0.040 ns (the third and last); hold as top-tmr-11; 1 thread; see top-tmr-2.rst"
top-tmr-13,pfb_top,f2eeaee,groute,0.086,0,-0.048,0,,,,,"the committed flow from the floorplan (1 thread): tree database identical to top-tmr-8's and route guide to top-tmr-11's, same figures as top-tmr-11 (repair rounds -0.107, +0.086 ns; hold -0.048 func, +0.059 shift; TMR region check pass); see top-tmr-2.rst"
top-tmr-14,pfb_top,74bd8b3,route,-0.296,-0.541,-0.061,,0,36020,,,"detailed route of top-tmr-13's database (route.mk settings, 4 threads, 1 h 51 min): 16,071 violations at the first pass, 0 at pass 19, 263 antenna diodes in three rounds (259, 3, 1), antenna check 0; on the repair stage's extraction (1.12 / 0.88 times the capacitance) setup -0.296 ns on 5 endpoints (domain b merge and register maps), hold at fast +0.043 ns func (the reset voter path of top-tmr-13), -0.061 ns shift (north-west slice scan_in); 71 slew pins, all on the test_mode port net (38 diodes), 1 capacitance pin; TMR region check 128 failures of 36,020 cells, all antenna diodes (67 in a channel, 61 outside their copy's region); repair rounds not run; see top-tmr-2.rst"
top-tmr-15,pfb_top,3ec149a,groute,0.086,0,0.057,0,,,,,"the hold stages judged per load (commit 3ec149a) on a copy of the global route before its hold stages, made again from top-tmr-13's tree database (route guide byte for byte); func hold at fast +0.057 ns where commit 74bd8b3 on the same copy reads -0.048 ns as top-tmr-13 (a dlygate4sd3_1 before u_domain_a/u_reset/core_delay_q[0], 5.241 ns of setup left there at slow); shift +0.059 ns; setup +0.086 ns, TNS 0 as before; 50 of 6,199 nets kept; TMR region check 0 failures of 35,758 cells; 1 thread; see top-tmr-2.rst"
slice-mend-1,pfb_slice,4368a5d,final,0.058,0,0.062,,0,51809,,,"make signoff of 4368a5d (reset filter change, release 1.0 flow): slice built by make slice-final of a173fec (same slice inputs), then its stages from the route fix run again by make signoff (dependency bug, fixed in ed03acd), 6_final.odb byte for byte the first pass's; detailed route 2 h 51 min on 8 threads; signoff run: SIGNOFF PASS, 29 checks, record 19 of 19; setup +0.058 / hold +0.062 ns, power 65.58 mW; see reset-mend.rst"
top-mend-1,pfb_top,139b6ba,final,0.116,0,0.154,0,0,31207,502857,,"make signoff of 139b6ba on the clone of slice-mend-1 (reset filter change, release 1.0 flow): global route -0.585 ns after its repair hook, overflow 0; detailed route 1 h 09 min on 6 threads; repair rounds from -0.666 and -0.536 ns (910 and 953 nets routed again); last repair stage +0.116 ns, nothing to change; signoff run: SIGNOFF FAIL on electrical (broadcast_q[10] of domain b drives 9 loads, limit 8), clocks (pointer_q[1] of domain a on a 550 um branch net, 167.95 ps at typ, limit 150) and record (excepted endpoints 1034 against 1031); --record on the same databases wrote the figures and failed only the two layout checks; setup +0.116 / hold +0.154 ns, power 306.90 mW; see reset-mend.rst"
top-fix-1,pfb_top,1938c7f,final,0.135,0,0.153,,0,31207,503180,,"fix stage (eco_fix.sh of eeab8ae) on the last repair database of top-mend-1, by make top-final on the same clone: 1 register clock pin from a branch net to a leaf net, 1 net of 9 loads split, 20 buf_4 repeaters on 13 slice inputs of 2.04 to 3.75 ns at the pin; 16 nets routed again, 0 router violations, 0 open nets; signoff run on its own (not by make signoff): SIGNOFF PASS, 30 checks, clock slew 65.1 ps at typ, fanout at most 8, power 306.54 mW; flat timing of all four sessions passes (func +0.058 / +0.069 ns, no pin over its transition limit); EM tool: row the same two straps (33.53 and 30.49 mA); check_tmr_regions 559/913/17; see reset-mend.rst"
