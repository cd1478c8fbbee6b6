# pfb_slice: ORFS settings

PFB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PFB_FLOW := $(PFB_ROOT)/flow
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P  := RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME     = pfb_slice
export DESIGN_NICKNAME = pfb_slice
export PLATFORM        = ihp-sg13g2

# Runs repeat exactly only with a fixed thread count and seed
export NUM_CORES = 4
export OR_SEED   = 1

# Sources and constraints
SLICE_DESIGN ?= $(PFB_ROOT)/designs/pfb_slice.json
SLICE_RTL ?= $(addprefix $(PFB_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))'))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE      = $(PFB_ROOT)/constraints/pfb_slice_func.sdc
export PFB_SDC       = $(SDC_FILE)
export PFB_SETUP     = $(PFB_FLOW)/pfb_slice/setup.tcl

export ADDITIONAL_LEFS      = $(SRAM_KIT)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS       = $(SRAM_KIT)/gds/$(SRAM_2P).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_KIT)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis
# The domains must stay apart, or opt_merge folds the three copies into one.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# Floorplan
export DIE_AREA  = 0 0 1452.00 1077.30
export CORE_AREA = 4.80 3.78 1447.20 1073.52
export MAKE_TRACKS        = $(PFB_FLOW)/common/tracks.tcl
export FASTROUTE_TCL      = $(PFB_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PFB_FLOW)/pfb_slice/floorplan.tcl
export MACRO_PLACE_HALO   = 10 10
export PDN_TCL            = $(PFB_FLOW)/pfb_slice/pdn.tcl
export POST_PDN_TCL       = $(PFB_FLOW)/pfb_slice/supply.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# Placement
# Global placement weights the nets of failing paths, so that the voters,
# the MAC products and their registers gather along the paths that cross
# the columns (slice-groute-8 lost 1.15 ns on one product's D net alone).
# Its trial repairs are undone (keep at overflow 0), because kept buffers
# join no fence and crowd the channels until the placer stops converging.
# Buffers come from the resizing step, once the fences have placed each
# domain in its column.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PFB_FLOW)/pfb_slice/scan.tcl

# Repair margins
# Sign-off reads 1.12 times the extracted capacitance at the slow corner, and
# its extraction gives Metal5 about twice the platform's capacitance. The
# final run, repaired on the platform's values, left 102 slew and 126
# capacitance pins over their limits (slice-final-6). Every stage estimates
# wires with the per-layer values fitted to sign-off's extraction, and repair
# keeps 20% below the slew and capacitance limits and 0.1 ns above zero
# setup slack.
export LAYER_PARASITICS_FILE = $(PFB_FLOW)/common/parasitics.tcl
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1
export POST_RESIZE_TCL = $(PFB_FLOW)/pfb_slice/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PFB_FLOW)/pfb_slice/place.tcl

# Clock tree
# trunk.tcl splits the clock below the pin into one root per domain and
# names the trees to build; clock.tcl repairs timing on the built trees.
export PRE_CTS_TCL = $(PFB_FLOW)/pfb_slice/tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PFB_FLOW)/pfb_slice/clock.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global route
# Slew, capacitance and timing are repaired on the global routes: on
# placement parasitics the long port and voter nets across the columns kept
# buf_1 drivers and missed setup by 1.68 ns at sign-off (slice-final-5).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(PFB_FLOW)/pfb_slice/groute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# One more sizing round after the last legalisation. The legaliser pulls the
# repair buffers into the region of the copy they carry, up to 472 um from
# where repair put them, and the slice lost 0.56 ns of the repaired slack
# that way (slice-groute-10b). Sizing and swapping pins move no cell far.
export POST_GLOBAL_ROUTE_TCL = $(PFB_FLOW)/pfb_slice/size.tcl
# Antennas are repaired after detailed routing only. In run 10 the global
# router's reroute of the nets around 298 new diodes ran over an hour in
# maze routing (GlobalRouter::repairAntennas), where run 9 took minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route
# Fillers go in after routing, since the router's antenna repair needs free
# sites for its diodes. FILL_CELLS holds plain fillers only: the kit's decap
# cells break M1.b. The router runs on its own thread count, fixed like the
# other stages'.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export ROUTE_CORES = 8
export PRE_DETAIL_ROUTE_TCL = $(PFB_FLOW)/pfb_slice/route.tcl
# The router ends after 30 passes. In run 8 it reached 2 violations at the
# 28th (one Metal2 spacing between a signal net and a clock net) and held
# them to the 53rd. What it leaves is judged by sign-off's DRC.
export DETAILED_ROUTE_END_ITERATION = 30
# One round of antenna repair after routing. In run 8c the router's passes
# after the diodes went in held about 50 violations near the clock pin, at
# 6 minutes a pass, where the route before them had ended with 2.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Net names
# The filler step first renames the nets that share a cell's name.
export PRE_FILLCELL_TCL = $(PFB_FLOW)/pfb_slice/names.tcl
