# pfb_top stages, included by the repository Makefile

TOP_CONFIG  := flow/pfb_top/config.mk
TOP_WORK    := $(CURDIR)/build/pfb_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/pfb_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

# Slice views
# The top reads the slice through an abstract and one timing view a corner,
# written from the latest slice database there is. Each corner gets a session
# of its own, because with several corners loaded every view gets the slow
# clock-to-output. The slice database is only hashed here, never a
# prerequisite, so that no top target can start the slice flow. While the
# slice flow is still rewriting its results, SLICE_VIEW_SOURCE=FILE on the
# command line holds the top to one copy of them. The views folder keeps its
# own input stamp, so that SLICE_VIEWS=DIR makes a set of views elsewhere.
SLICE_VIEWS ?= $(CURDIR)/build/pfb_slice/views
SLICE_VIEW_SOURCE = $(lastword $(wildcard $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_place.odb \
                      $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/6_final.odb))
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/pfb_slice.lef $(SLICE_VIEWS)/pfb_slice_slow.lib \
                   $(SLICE_VIEWS)/pfb_slice_typ.lib $(SLICE_VIEWS)/pfb_slice_fast.lib
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_2P := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEW_LIBS_slow := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_2P)_slow_1p08V_125C.lib
VIEW_LIBS_typ := $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_SRAM_2P)_typ_1p20V_25C.lib
VIEW_LIBS_fast := $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_2P)_fast_1p32V_m55C.lib
VIEW_THREADS ?= 4
# A routed slice's views read its sign-off extraction, one corner each; the
# sign-off run must be of the same database (checked by the slow session's rule)
SLICE_VIEW_SIGNOFF ?= $(CURDIR)/build/signoff/pfb_slice
SLICE_VIEW_ROUTED = $(filter %/6_final.odb,$(SLICE_VIEW_SOURCE))
VIEW_SPEF_slow := $(SLICE_VIEW_SIGNOFF)/parasitics/slow_1p08V_125C.spef
VIEW_SPEF_typ := $(SLICE_VIEW_SIGNOFF)/parasitics/typ_1p20V_25C.spef
VIEW_SPEF_fast := $(SLICE_VIEW_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
# Transition of the top's clock at the slices' clk pins, the mean of the four
# pins on the top's sign-off extraction of top-final-25, whose branches keep
# the trunk rule (slow 0.547 to 0.575, typ 0.336 to 0.366, fast 0.213 to
# 0.248 ns); integration notes, section Clock
VIEW_CLOCK_SLEW_slow := 0.558
VIEW_CLOCK_SLEW_typ := 0.347
VIEW_CLOCK_SLEW_fast := 0.224
SLICE_VIEW_RUN = PLATFORM_DIR=$(TOP_PLATFORM) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS) \
                 VIEW_SDC=$(SLICE_VIEWS)/pfb_slice_views.sdc \
                 DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
                 openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/pfb_top/slice_views.tcl

# View constraints
# The functional SDC gives clk the port driver of the top. The views are
# written from a copy without it, because write_timing_model would otherwise
# count that driver's delay in every arc, and the top drives the pin with its
# own trunk.
$(SLICE_VIEWS)/pfb_slice_views.sdc: constraints/pfb_slice_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell .*\[get_ports clk\]$$/d' $< > $@
	@if grep -n 'set_driving_cell.*clk' $@; then echo "$@ still drives clk"; rm $@; exit 1; fi

# The sign-off extractions count without their header's date, which every
# sign-off run of the slice renews.
$(SLICE_VIEWS)/inputs.sum: STAMP_FILES = $(SLICE_VIEW_SOURCE) $(SLICE_VIEWS)/pfb_slice_views.sdc \
                                         flow/pfb_top/slice_views.tcl
$(SLICE_VIEWS)/inputs.sum: STAMP_CONFIG = echo clock slew $(VIEW_CLOCK_SLEW_slow) $(VIEW_CLOCK_SLEW_typ) $(VIEW_CLOCK_SLEW_fast) \
  $(if $(SLICE_VIEW_ROUTED),; for spef in $(VIEW_SPEF_slow) $(VIEW_SPEF_typ) $(VIEW_SPEF_fast); do \
    test -s $$spef || { echo "no $$spef"; exit 1; }; \
    echo "$$(grep -v '^\*DATE ' $$spef | sha256sum | cut -d' ' -f1)  $$spef"; done)
$(SLICE_VIEWS)/inputs.sum: $(SLICE_VIEWS)/pfb_slice_views.sdc

$(SLICE_VIEWS)/pfb_slice.lef $(SLICE_VIEWS)/pfb_slice_slow.lib &: $(SLICE_VIEWS)/inputs.sum
	@test -n "$(SLICE_VIEW_SOURCE)" || { echo "no slice database in $(SLICE_RESULTS)"; exit 1; }
	@if [ -n "$(SLICE_VIEW_ROUTED)" ]; then python3 scripts/signoff_input.py $(SLICE_VIEW_SIGNOFF) $(SLICE_VIEW_SOURCE); fi
	@mkdir -p $(SLICE_VIEWS)/logs
	VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_SPEF=$(VIEW_SPEF_slow) VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_slow) VIEW_LEF=1 $(SLICE_VIEW_RUN) > $(SLICE_VIEWS)/logs/slow.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/logs/slow.log; exit 1; }
	@grep FLW-0041 $(SLICE_VIEWS)/logs/slow.log

$(SLICE_VIEWS)/pfb_slice_%.lib: $(SLICE_VIEWS)/pfb_slice_slow.lib
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEW_SPEF_$*) VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$*) $(SLICE_VIEW_RUN) > $(SLICE_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/logs/$*.log; exit 1; }
	@grep FLW-0041 $(SLICE_VIEWS)/logs/$*.log

# Self-test of the clk pin's opening: with the opening grown to 1 um around
# the pin, another net's metal lies in it (net17350 on slice-final-17), and
# the view step must stop on it
.PHONY: slice-views-selftest
slice-views-selftest: $(SLICE_VIEWS)/pfb_slice_views.sdc
	@mkdir -p $(SLICE_VIEWS)/selftest
	@if VIEW_CORNER=slow VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_SPEF=$(VIEW_SPEF_slow) VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_slow) \
	    VIEW_LEF=1 VIEW_PIN_SPACING=1.0 $(subst VIEW_DIR=$(SLICE_VIEWS),VIEW_DIR=$(SLICE_VIEWS)/selftest,$(SLICE_VIEW_RUN)) \
	    > $(SLICE_VIEWS)/selftest/wide_opening.log 2>&1; then \
	  echo "wide_opening: the view step passed an opening with another net's metal in it"; exit 1; fi
	@grep -q 'FLW-0156' $(SLICE_VIEWS)/selftest/wide_opening.log \
	  || { echo "wide_opening: failed for another reason"; tail -3 $(SLICE_VIEWS)/selftest/wide_opening.log; exit 1; }
	@echo "wide_opening: fails as it must"

# The slice's GDS, for the top's stream-out and sign-off, comes only from a
# routed slice. The top's final stages take it by date, so it is copied only
# when its content differs: a plain copy after a new stamp of the views ran
# the top's repair rounds again on the same slice.
$(SLICE_VIEWS)/pfb_slice.gds: $(SLICE_VIEWS)/inputs.sum
	@test -f $(dir $(SLICE_VIEW_SOURCE))6_final.gds || { echo "no routed slice GDS beside $(SLICE_VIEW_SOURCE)"; exit 1; }
	cmp -s $(dir $(SLICE_VIEW_SOURCE))6_final.gds $@ || cp $(dir $(SLICE_VIEW_SOURCE))6_final.gds $@

# Checksums of the views, and of the database they come from in
# source.sha256. The top's synthesis stamp records the same LEF and Liberty,
# and the hand-off ships the views only where both lists agree.
$(SLICE_VIEWS)/views.sha256: $(TOP_SLICE_VIEWS) $(SLICE_VIEWS)/pfb_slice.gds
	cd $(SLICE_VIEWS) && sha256sum pfb_slice.lef pfb_slice_slow.lib pfb_slice_typ.lib pfb_slice_fast.lib \
	  pfb_slice.gds pfb_slice_views.sdc > views.sha256.new
	sha256sum $(abspath $(SLICE_VIEW_SOURCE)) > $(SLICE_VIEWS)/source.sha256
	mv $(SLICE_VIEWS)/views.sha256.new $@

# Every stamp holds the whole config.mk, since its sections share variables
$(TOP_STAMPS)/synth.sum: STAMP_FILES = $(TOP_CONFIG) $(TOP_RTL) constraints/pfb_top_func.sdc $(TOP_SLICE_VIEWS)
$(TOP_STAMPS)/synth.sum: $(TOP_SLICE_VIEWS)
$(TOP_STAMPS)/floorplan.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/setup.tcl flow/common/congestion_policy.tcl flow/common/util.tcl \
                                           flow/pfb_top/floorplan.tcl flow/pfb_top/pdn.tcl flow/common/parasitics.tcl
$(TOP_STAMPS)/place.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/scan.tcl flow/pfb_top/resize.tcl \
                                       flow/pfb_top/place.tcl flow/pfb_top/setup.tcl flow/common/congestion_policy.tcl flow/common/util.tcl \
                                       flow/common/parasitics.tcl
$(TOP_STAMPS)/clock.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/clock.tcl flow/pfb_top/trunk.tcl \
                                       flow/pfb_top/setup.tcl flow/common/congestion_policy.tcl flow/common/util.tcl flow/common/parasitics.tcl
$(TOP_STAMPS)/groute.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/setup.tcl flow/common/congestion_policy.tcl flow/common/parasitics.tcl \
                                        flow/pfb_top/groute.tcl flow/common/util.tcl flow/common/diodes.tcl
$(TOP_STAMPS)/route.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/route.mk flow/common/parasitics.tcl
$(TOP_STAMPS)/hold.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/hold.tcl \
                                      flow/pfb_top/setup.tcl constraints/pfb_top_func.sdc $(TOP_SLICE_VIEWS)
$(TOP_STAMPS)/%.sum: STAMP_CONFIG = true

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sum
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sum
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/clock.sum
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/groute.sum $(TOP_STAMPS)/hold.sum
	$(TOP_ORFS) do-5_1_grt
	rm -f $(TOP_WORK)/logs/ihp-sg13g2/pfb_top/base/5_1_hold.log
	$(TOP_ORFS) run CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/pfb_top/hold.tcl RUN_LOG_NAME_STEM=5_1_hold
	@grep -q FLW-0082 $(TOP_WORK)/logs/ihp-sg13g2/pfb_top/base/5_1_hold.log || { echo "hold repair wrote no database"; exit 1; }

# Detailed route, the flow's final report and the GDS, with the settings of
# route.mk; the GDS takes in the slice's GDS from the views folder
TOP_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/pfb_top/route.mk WORK_HOME=$(TOP_WORK)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sum
	$(TOP_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed database is repaired in two rounds (eco.sh): the router's
# detours leave some nets far longer than their global routes, and the
# second round reads the extraction of the first one's routes (top run 20:
# +0.075 ns in its session, -0.063 ns at sign-off).
$(TOP_STAMPS)/eco.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/route.mk flow/pfb_top/setup.tcl \
                                     flow/pfb_top/eco.sh flow/pfb_top/eco.tcl flow/pfb_top/eco_hold.tcl flow/pfb_top/eco_antenna.tcl \
                                     flow/pfb_top/eco_last.sh flow/pfb_top/eco_last.tcl $(ECO_COMMON) \
                                     flow/common/router_report.tcl \
                                     constraints/pfb_top_func.sdc $(TOP_SLICE_VIEWS)
#
# A last repair (eco_last.sh) then takes what is still over a slew or
# capacitance limit on the extraction of the finished database, and changes
# and routes only those nets: the release run's top failed sign-off on one
# hold delay cell of the first round's hold stage (316.6 fF against 300),
# and a third full round routed 289 nets again and left new misses (top
# run 26).
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(SLICE_VIEWS)/pfb_slice.gds $(TOP_STAMPS)/eco.sum
	$(TOP_ROUTE) do-finish
	flow/pfb_top/eco.sh "$(TOP_ROUTE)" $(TOP_RESULTS)
	$(TOP_ROUTE) do-6_report
	flow/pfb_top/eco.sh "$(TOP_ROUTE)" $(TOP_RESULTS)
	$(TOP_ROUTE) do-6_report
	flow/pfb_top/eco_last.sh "$(TOP_ROUTE)" $(TOP_RESULTS)
	$(TOP_ROUTE) do-6_report do-gds

# Fixes after the last repair (eco_fix.sh): register clock pins on branch
# nets of the tree, nets over the fanout limit and slice inputs over their
# transition, on the last repair's database. The stage has its own stamp,
# so that a change to it does not run the repairs before it again; it
# rewrites the filled database, the final report and the GDS.
$(TOP_STAMPS)/fix.sum: STAMP_FILES = $(TOP_CONFIG) flow/pfb_top/route.mk flow/pfb_top/setup.tcl \
                                     flow/pfb_top/eco_fix.sh flow/pfb_top/eco_fix.tcl $(ECO_COMMON) \
                                     constraints/pfb_top_func.sdc $(TOP_SLICE_VIEWS)
$(TOP_WORK)/fix.done: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/fix.sum
	flow/pfb_top/eco_fix.sh "$(TOP_ROUTE)" $(TOP_RESULTS)
	$(TOP_ROUTE) do-6_report do-gds
	touch $@

# Figures and pictures of a stage
$(TOP_WORK)/report/%/summary.txt: $(TOP_RESULTS)/%.odb flow/pfb_top/report.tcl flow/common/picture.py
	PFB_REPORT=$(@D) PFB_STAGE=$* $(TOP_ORFS) run CORNERS=fast \
	  RUN_SCRIPT=$(CURDIR)/flow/pfb_top/report.tcl RUN_LOG_NAME_STEM=report_$*_fast
	PFB_REPORT=$(@D) PFB_STAGE=$* $(TOP_ORFS) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/pfb_top/report.tcl RUN_LOG_NAME_STEM=report_$*_slow
	klayout -zz -r flow/common/picture.py -rd boxes=$(@D)/placement.boxes -rd image=$(@D)/placement.png

# Picture of the global route
$(TOP_WORK)/report/5_1_grt/routes.png: $(TOP_WORK)/report/5_1_grt/summary.txt flow/pfb_top/routes.py
	klayout -zz -r flow/pfb_top/routes.py -rd boxes=$(<D)/routes.boxes -rd image=$@

.PHONY: top-views top-synth top-floorplan top-place top-cts top-groute top-route top-final top-report top-clean
top-views: $(TOP_SLICE_VIEWS) $(SLICE_VIEWS)/pfb_slice.gds $(SLICE_VIEWS)/views.sha256
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-groute: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_WORK)/fix.done
top-report: $(TOP_WORK)/report/3_place/summary.txt $(TOP_WORK)/report/4_cts/summary.txt \
            $(TOP_WORK)/report/5_1_grt/routes.png

top-clean:
	rm -rf $(TOP_WORK)
