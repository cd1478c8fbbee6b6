# garganey-pfb build

FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

.PHONY: all ci-flow FORCE
all: slice-groute

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout or a touched file rebuilds nothing. Each stamp holds the
# checksums of its files and of its own section of the block's config.mk; it
# is rewritten only when that changes.
define config_section
awk '/^$$/ {blank = 1; next} /^# / && blank {inside = ($$0 == "# $(2)")} {blank = 0} inside' $(1)
endef

%.sum: FORCE
	@mkdir -p $(@D)
	@set -e; { sha256sum $(STAMP_FILES); $(STAMP_CONFIG); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# pfb_slice
SLICE_CONFIG  := flow/pfb_slice/config.mk
SLICE_WORK    := $(CURDIR)/build/pfb_slice
SLICE_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/pfb_slice/base
SLICE_STAMPS  := $(SLICE_WORK)/stamps
SLICE_DESIGN  ?= designs/pfb_slice.json
SLICE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))' 2>/dev/null)
SLICE_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
                 SLICE_DESIGN=$(abspath $(SLICE_DESIGN))
SLICE_COMMON  := flow/common/util.tcl flow/common/checks.tcl flow/common/parasitics.tcl flow/pfb_slice/setup.tcl
# Scripts of the repairs on a routed database, shared by both levels
ECO_COMMON    := flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_reroute.tcl \
                 flow/common/reroute_opens.sh flow/common/spef_opens.py

$(SLICE_STAMPS)/synth.sum: STAMP_FILES = $(SLICE_DESIGN) $(SLICE_RTL) constraints/pfb_slice_func.sdc
$(SLICE_STAMPS)/synth.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Sources and constraints); \
                                          $(call config_section,$(SLICE_CONFIG),Synthesis)
$(SLICE_STAMPS)/floorplan.sum: STAMP_FILES = $(SLICE_COMMON) flow/common/tracks.tcl flow/common/fastroute.tcl \
                                             flow/pfb_slice/floorplan.tcl flow/pfb_slice/pdn.tcl \
                                             flow/pfb_slice/supply.tcl
$(SLICE_STAMPS)/floorplan.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Floorplan)
$(SLICE_STAMPS)/place.sum: STAMP_FILES = $(SLICE_COMMON) flow/pfb_slice/scan.tcl flow/pfb_slice/resize.tcl \
                                         flow/pfb_slice/place.tcl flow/pfb_slice/regions.tcl flow/common/regions.tcl
$(SLICE_STAMPS)/place.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Placement)
$(SLICE_STAMPS)/clock.sum: STAMP_FILES = $(SLICE_COMMON) flow/pfb_slice/tree.tcl flow/pfb_slice/trunk.tcl \
                                         flow/pfb_slice/clock.tcl flow/pfb_slice/regions.tcl flow/common/regions.tcl
$(SLICE_STAMPS)/clock.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Clock tree)
$(SLICE_STAMPS)/groute.sum: STAMP_FILES = $(SLICE_COMMON) flow/common/fastroute.tcl flow/pfb_slice/groute.tcl flow/pfb_slice/regions.tcl \
                                          flow/pfb_slice/size.tcl flow/common/diodes.tcl \
                                          flow/common/congestion_policy.tcl \
                                          flow/common/regions.tcl
$(SLICE_STAMPS)/groute.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Global route)
$(SLICE_STAMPS)/route.sum: STAMP_FILES = $(SLICE_COMMON) flow/pfb_slice/route.tcl
$(SLICE_STAMPS)/route.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Detailed route)
$(SLICE_STAMPS)/routefix.sum: STAMP_FILES = $(SLICE_COMMON) flow/pfb_slice/route_fix.tcl flow/common/router_report.tcl $(ECO_COMMON)
$(SLICE_STAMPS)/routefix.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Detailed route)
$(SLICE_STAMPS)/eco.sum: STAMP_FILES = $(SLICE_COMMON) flow/pfb_slice/eco.tcl flow/common/congestion_policy.tcl $(ECO_COMMON) \
                                       constraints/pfb_slice_func.sdc
$(SLICE_STAMPS)/eco.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Detailed route)
$(SLICE_STAMPS)/names.sum: STAMP_FILES = flow/pfb_slice/names.tcl
$(SLICE_STAMPS)/names.sum: STAMP_CONFIG = $(call config_section,$(SLICE_CONFIG),Net names)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.sum
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sum
	$(SLICE_ORFS) do-floorplan

# Global placement stops on its own for CI: the scan chains are stitched and
# the constraints checked at its end.
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sum
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/clock.sum
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/groute.sum
	$(SLICE_ORFS) do-5_1_grt

# Detailed route and the filler step on their own thread count, then the
# flow's final report and the GDS. The router's database is kept as
# 5_2_route_dr, the target, since the repairs below write 5_2_route again and
# would make it newer than their own marks.
SLICE_ROUTE_CORES = $(shell sed -n 's/^export ROUTE_CORES *= *//p' $(SLICE_CONFIG))
$(SLICE_RESULTS)/5_2_route_dr.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_STAMPS)/route.sum
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $@
	cp $(SLICE_WORK)/reports/ihp-sg13g2/pfb_slice/base/5_route_drc.rpt \
	  $(SLICE_WORK)/reports/ihp-sg13g2/pfb_slice/base/5_route_dr_drc.rpt

# The router's last violations are routed again on a copy of its database
# (route_fix.tcl), which then takes the router's place. The router can leave
# a net open without a violation (the clock pin's net in run 13), so the
# database is extracted as sign-off extracts it and any open net routed
# again (reroute_opens.sh). The result and its extraction are kept as
# 5_2_route_fix, the input of the repair below.
$(SLICE_WORK)/route_fix.done: $(SLICE_RESULTS)/5_2_route_dr.odb $(SLICE_STAMPS)/routefix.sum
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/pfb_slice/route_fix.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_fix
	flow/common/reroute_opens.sh "$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES)" $(SLICE_RESULTS) 5_2_route.odb 5_1_grt.sdc
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_fix.odb
	cp $(SLICE_RESULTS)/5_2_route.spef $(SLICE_RESULTS)/5_2_route_fix.spef
	touch $@

# Repair on the routed database (eco.tcl): sizing for setup, on the
# extraction above, at the slow corner alone; then the same check for open
# nets. A second round repairs on the first round's routes and extraction,
# since the first one's new routes differ from its estimates.
$(SLICE_WORK)/route_eco.done: $(SLICE_WORK)/route_fix.done $(SLICE_STAMPS)/eco.sum
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/pfb_slice/eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_eco_1 ECO_ROUND_INPUT=5_2_route_fix
	flow/common/reroute_opens.sh "$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES)" $(SLICE_RESULTS) 5_2_route.odb 5_1_grt.sdc
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_eco1.odb
	cp $(SLICE_RESULTS)/5_2_route.spef $(SLICE_RESULTS)/5_2_route_eco1.spef
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/pfb_slice/eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_eco_2 ECO_ROUND_INPUT=5_2_route_eco1
	flow/common/reroute_opens.sh "$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES)" $(SLICE_RESULTS) 5_2_route.odb 5_1_grt.sdc
	touch $@

$(SLICE_RESULTS)/5_route.odb: $(SLICE_WORK)/route_eco.done $(SLICE_STAMPS)/names.sum
	$(SLICE_ORFS) NUM_CORES=$(SLICE_ROUTE_CORES) do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-finish do-gds

# Placed database for the early sign-off run and the floorplan check
$(SLICE_WORK)/placed.odb: $(SLICE_RESULTS)/3_place.odb
	cp $< $@

# Figures and pictures: placed timing from the placement, congestion from the
# global route
$(SLICE_WORK)/report/%/summary.txt: $(SLICE_RESULTS)/%.odb flow/common/report.tcl flow/common/picture.py
	PFB_REPORT=$(@D) PFB_STAGE=$* PFB_SDC=$(CURDIR)/constraints/pfb_slice_func.sdc PFB_MAP=$(PFB_MAP) \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_$*
	klayout -zz -r flow/common/picture.py -rd boxes=$(@D)/floorplan.boxes -rd image=$(@D)/floorplan.png
	klayout -zz -r flow/common/picture.py -rd boxes=$(@D)/placement.boxes -rd image=$(@D)/placement.png
	klayout -zz -r flow/common/picture.py -rd boxes=$(@D)/congestion.boxes -rd image=$(@D)/congestion.png

# The router's congestion map, from the tree database routed again with the
# flow's settings (the map needs the GUI, which runs offscreen)
$(SLICE_WORK)/report/5_1_grt/congestion.csv: $(SLICE_RESULTS)/5_1_grt.odb flow/common/congestion.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PFB_DB=$(SLICE_RESULTS)/4_cts.odb PFB_MAP=$@ \
	  FASTROUTE_TCL=flow/common/fastroute.tcl \
	  MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(SLICE_CONFIG)) \
	  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(SLICE_CONFIG)) \
	  timeout 1800 openroad -gui -threads 1 -no_init flow/common/congestion.tcl > $(@D)/congestion.log 2>&1
	@test -s $@ || { echo "no congestion map in $@"; exit 1; }

$(SLICE_WORK)/report/5_1_grt/summary.txt: $(SLICE_WORK)/report/5_1_grt/congestion.csv
$(SLICE_WORK)/report/5_1_grt/summary.txt: PFB_MAP = $(SLICE_WORK)/report/5_1_grt/congestion.csv

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-groute slice-route slice-final slice-report \
        slice-check slice-early slice-clean check-floorplan-selftest
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_WORK)/placed.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-groute: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-report: $(SLICE_WORK)/report/3_place/summary.txt $(SLICE_WORK)/report/5_1_grt/summary.txt

# Floorplan check and early sign-off run, by default on the legalised
# database; CI gives them the global placement
SLICE_CHECK_DB ?= $(SLICE_WORK)/placed.odb
SLICE_EARLY_OUT ?= build/pfb_slice/early

slice-check: $(SLICE_CHECK_DB)
	PFB_DB=$< PFB_CONFIG=$(SLICE_CONFIG) openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl

slice-early: $(SLICE_CHECK_DB)
	signoff run signoff/pfb_slice.toml --early $< --out $(SLICE_EARLY_OUT)

slice-clean:
	rm -rf $(SLICE_WORK)

# Floorplan check self-test
# Each fault is written into a copy of the database (or of config.mk) by
# tests/cases/floorplan/break.tcl. The check must fail on every copy, with a
# failure of the expected kind that it does not report on the good database.
SLICE_SELFTEST := $(SLICE_WORK)/selftest
SLICE_FAULTS := macro:^FAIL:.SRAM.a pin:^FAIL:.[0-9]+.ports.off.the.south.edge \
                fence:^FAIL:.[0-9]+.domain.cells.in.another chain:^FAIL:.scan.chains \
                layers:^FAIL:.MAX_ROUTING_LAYER

check-floorplan-selftest: $(SLICE_CHECK_DB)
	@mkdir -p $(SLICE_SELFTEST)
	@PFB_DB=$< PFB_CONFIG=$(SLICE_CONFIG) openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl \
	  > $(SLICE_SELFTEST)/good.log 2>&1 || true
	@grep -q '^check_floorplan: ' $(SLICE_SELFTEST)/good.log || { echo "check did not run on the good database"; exit 1; }
	@set -e; for entry in $(SLICE_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  PFB_BREAK=$$fault PFB_DB=$< PFB_OUT=$(SLICE_SELFTEST)/$$fault.odb PFB_CONFIG=$(SLICE_CONFIG) \
	    PFB_CONFIG_OUT=$(SLICE_SELFTEST)/config.mk \
	    openroad -threads 1 -no_init -exit tests/cases/floorplan/break.tcl > $(SLICE_SELFTEST)/$$fault.break.log 2>&1; \
	  config=$(SLICE_CONFIG); [ $$fault = layers ] && config=$(SLICE_SELFTEST)/config.mk; \
	  if PFB_DB=$(SLICE_SELFTEST)/$$fault.odb PFB_CONFIG=$$config openroad -threads 1 -no_init -exit \
	      scripts/check_floorplan.tcl > $(SLICE_SELFTEST)/$$fault.log 2>&1; then \
	    echo "selftest $$fault: the check passed a broken database"; exit 1; fi; \
	  grep -q '^check_floorplan: ' $(SLICE_SELFTEST)/$$fault.log || { echo "selftest $$fault: the check did not finish"; exit 1; }; \
	  if grep -E "$$pattern" $(SLICE_SELFTEST)/good.log > /dev/null; then \
	    echo "selftest $$fault: the good database already fails that way"; exit 1; fi; \
	  grep -E "$$pattern" $(SLICE_SELFTEST)/$$fault.log > /dev/null || { echo "selftest $$fault: failed for another reason"; exit 1; }; \
	  echo "selftest $$fault: caught"; \
	done

# CI: the slice through global placement, its floorplan check, the check's
# self-test and the early sign-off run on that database
ci-flow:
	$(MAKE) --no-print-directory -k slice-check check-floorplan-selftest slice-early \
	  SLICE_CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb SLICE_EARLY_OUT=build/ci/early_slice

-include flow/pfb_top/block.mk

include tests/tests.mk
include tests/checks.mk
include tests/netlist.mk
include tests/flat.mk

# Sign-off inputs
# signoff reads each level's synthesis netlist, final database and GDS from
# build/LEVEL/signoff, copied from the flow's results.
define signoff_inputs
	@mkdir -p $(@D)
	cp $(<D)/1_2_yosys.v $(@D)/synth.v
	cp $(<D)/6_final.odb $(@D)/final.odb
	cp $< $@
endef

$(SLICE_WORK)/signoff/final.gds: $(SLICE_RESULTS)/6_final.gds
	$(signoff_inputs)

$(TOP_WORK)/signoff/final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/fix.done
	$(signoff_inputs)

# Hand-off
# Each level ships its GDS, a netlist written from the final database with
# the antenna diodes in, and from its sign-off run the SPEF of every corner,
# the constraints of each mode and corner as sign-off resolved them, the IR
# reports and the EM report. The slice also ships its abstract and timing
# views, exactly those that the top's final run read. The project's SDC
# sources sign-off's port budget helper, so the resolved copies are shipped.
HANDOFF               ?= build/handoff
HANDOFF_SLICE         ?= $(SLICE_RESULTS)
HANDOFF_TOP           ?= $(TOP_RESULTS)
HANDOFF_SLICE_SIGNOFF ?= build/signoff/pfb_slice
HANDOFF_TOP_SIGNOFF   ?= build/signoff/pfb_top
HANDOFF_TOP_STAMP     ?= $(TOP_STAMPS)/synth.sum
HANDOFF_EM_pfb_slice  :=
HANDOFF_EM_pfb_top    := --judge-macro pfb_slice --flatten pfb_slice=$(HANDOFF_SLICE)/6_final.odb,$(HANDOFF_SLICE_SIGNOFF)/ir

define handoff_level
@mkdir -p $(HANDOFF)/$(1)
cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
PFB_DB=$(2)/6_final.odb PFB_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(HANDOFF)/$(1)/netlist.log 2>&1
@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
  test -s $(3)/parasitics/$$corner.spef || { echo "no $$corner SPEF in $(3)/parasitics"; exit 1; }; \
done
for spef in $(3)/parasitics/*.spef; do cp $$spef $(HANDOFF)/$(1)/$(1)_$$(basename $$spef); done
for sdc in $(3)/timing/*/*/effective.sdc; do \
  corner=$$(basename $$(dirname $$sdc)); mode=$$(basename $$(dirname $$(dirname $$sdc))); \
  cp $$sdc $(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc; \
done
@for mode in func shift; do \
  test -s $(HANDOFF)/$(1)/$(1)_$${mode}_slow_1p08V_125C.sdc || { echo "no $$mode constraints in $(3)/timing"; exit 1; }; \
done
rm -rf $(HANDOFF)/$(1)/ir
mkdir -p $(HANDOFF)/$(1)/ir
cp $(3)/ir/*.csv $(3)/ir/*.log $(HANDOFF)/$(1)/ir/
$(CHECKS_PYTHON) scripts/check_em.py --db $(2)/6_final.odb --lef $(CHECKS_TECH_LEF) --ir-dir $(3)/ir \
  $(HANDOFF_EM_$(1)) > $(HANDOFF)/$(1)/em.txt 2>&1 || echo "$(1): EM check failed, see $(HANDOFF)/$(1)/em.txt"
endef

# The views must be the ones the top read: their own checksum list, the
# slice database they were written from, and the top's synthesis stamp must
# all agree.
define handoff_views
cd $(SLICE_VIEWS) && sha256sum --check --quiet views.sha256
@test "$$(cut -d' ' -f1 $(SLICE_VIEWS)/source.sha256)" = "$$(sha256sum < $(HANDOFF_SLICE)/6_final.odb | cut -d' ' -f1)" \
  || { echo "the views come from $$(cut -d' ' -f3 $(SLICE_VIEWS)/source.sha256), not $(HANDOFF_SLICE)/6_final.odb"; exit 1; }
@cmp -s $(SLICE_VIEWS)/pfb_slice.gds $(HANDOFF_SLICE)/6_final.gds \
  || { echo "the views' GDS is not $(HANDOFF_SLICE)/6_final.gds"; exit 1; }
@test -s $(HANDOFF_TOP_STAMP) || { echo "no synthesis stamp of the top at $(HANDOFF_TOP_STAMP)"; exit 1; }
@for view in pfb_slice.lef pfb_slice_slow.lib pfb_slice_typ.lib pfb_slice_fast.lib; do \
  grep -q "^$$(sha256sum < $(SLICE_VIEWS)/$$view | cut -d' ' -f1)  .*/$$view$$" $(HANDOFF_TOP_STAMP) \
    || { echo "$$view differs from the one in $(HANDOFF_TOP_STAMP)"; exit 1; }; \
done
cp $(TOP_SLICE_VIEWS) $(SLICE_VIEWS)/pfb_slice_views.sdc $(SLICE_VIEWS)/views.sha256 $(SLICE_VIEWS)/source.sha256 \
  $(HANDOFF)/pfb_slice/
endef

.PHONY: handoff signoff signoff-runs pictures
handoff: $(SLICE_VIEWS)/views.sha256
	$(call handoff_level,pfb_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_SIGNOFF))
	$(handoff_views)
	$(call handoff_level,pfb_top,$(HANDOFF_TOP),$(HANDOFF_TOP_SIGNOFF))
	$(CHECKS_PYTHON) scripts/check_em.py --ir-budget --slice-ir $(HANDOFF_SLICE_SIGNOFF)/ir --top-ir $(HANDOFF_TOP_SIGNOFF)/ir \
	  > $(HANDOFF)/ir_budget.txt 2>&1 || echo "IR budget missed, see $(HANDOFF)/ir_budget.txt"
	cd $(HANDOFF) && find . -type f ! -name handoff.sha256 ! -name '*.log' | sort | xargs sha256sum > handoff.sha256
	@for report in pfb_slice/em.txt pfb_top/em.txt; do \
	  grep -q '^check_em: all' $(HANDOFF)/$$report || { echo "hand-off written, but $$report fails"; fail=1; }; \
	done; grep -q 'met on every rail' $(HANDOFF)/ir_budget.txt || { echo "hand-off written, but the IR budget fails"; fail=1; }; \
	exit $${fail:-0}

# Layout pictures of the final GDS of each level
pictures:
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(SLICE_RESULTS)/6_final.gds -rd image=doc/images/pfb_slice_final.png
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd image=doc/images/pfb_top_final.png

# Sign-off
# Both levels from their sources to GDS, the sign-off runs, the hand-off
# views and the project's own checks of what sign-off does not measure. The
# slice's sign-off run comes before the top's views, which read its
# extraction of each corner, and the top's run reads the slice's. It takes
# hours and runs outside CI. Every check runs; the target fails at the end
# if any failed, the slice's sign-off run included.
SIGNOFF_OWN := check-tmr-final-slice check-tmr-final-top check-domains check-utilisation \
               check-em check-trunk check-antenna-gds flat-timing netlist-sim \
               check-tmr-selftest checks-selftest netlist-selftest flat-timing-selftest \
               slice-views-selftest

# Goals of each step, which signoff-selftest replaces by stubs
SIGNOFF_SLICE_BUILD ?= slice-final $(SLICE_WORK)/signoff/final.gds
SIGNOFF_SLICE_RUN   ?= signoff-slice
SIGNOFF_TOP_VIEWS   ?= top-views
SIGNOFF_TOP_BUILD   ?= top-final $(TOP_WORK)/signoff/final.gds
SIGNOFF_TOP_RUN     ?= signoff-top handoff $(SIGNOFF_OWN)

signoff:
	$(MAKE) $(SIGNOFF_SLICE_BUILD)
	@status=0; \
	$(MAKE) $(SIGNOFF_SLICE_RUN) || { status=1; echo "signoff: the slice's sign-off failed"; }; \
	$(MAKE) $(SIGNOFF_TOP_VIEWS) && $(MAKE) $(SIGNOFF_TOP_BUILD) || exit 1; \
	$(MAKE) -k $(SIGNOFF_TOP_RUN) || { status=1; echo "signoff: the top's sign-off, the hand-off or an own check failed"; }; \
	exit $$status

# The target must fail when either level's sign-off fails, and still run the
# top's steps after a failed slice run
SIGNOFF_SELFTEST := build/signoff_selftest
SIGNOFF_STUBS := SIGNOFF_SLICE_BUILD=signoff-stub-build SIGNOFF_TOP_VIEWS=signoff-stub-views \
                 SIGNOFF_TOP_BUILD=signoff-stub-top

.PHONY: signoff-selftest
signoff-stub-%:
	@echo "stub $*"
	@case $* in *-fail) exit 1;; esac

signoff-selftest:
	@mkdir -p $(SIGNOFF_SELFTEST)
	@$(MAKE) --no-print-directory signoff $(SIGNOFF_STUBS) SIGNOFF_SLICE_RUN=signoff-stub-slice \
	  SIGNOFF_TOP_RUN="signoff-stub-top-run signoff-stub-own" > $(SIGNOFF_SELFTEST)/pass.log 2>&1 \
	  || { echo "signoff-selftest: failed with every step passing"; exit 1; }
	@if $(MAKE) --no-print-directory signoff $(SIGNOFF_STUBS) SIGNOFF_SLICE_RUN=signoff-stub-slice-fail \
	    SIGNOFF_TOP_RUN="signoff-stub-top-run signoff-stub-own" > $(SIGNOFF_SELFTEST)/slice.log 2>&1; then \
	  echo "signoff-selftest: passed with the slice's sign-off failed"; exit 1; fi
	@grep -q '^stub own$$' $(SIGNOFF_SELFTEST)/slice.log \
	  || { echo "signoff-selftest: the top's steps did not run after the slice's failure"; exit 1; }
	@if $(MAKE) --no-print-directory signoff $(SIGNOFF_STUBS) SIGNOFF_SLICE_RUN=signoff-stub-slice \
	    SIGNOFF_TOP_RUN="signoff-stub-top-run-fail signoff-stub-own" > $(SIGNOFF_SELFTEST)/top.log 2>&1; then \
	  echo "signoff-selftest: passed with the top's sign-off failed"; exit 1; fi
	@grep -q '^stub own$$' $(SIGNOFF_SELFTEST)/top.log \
	  || { echo "signoff-selftest: the own checks did not run after the top's failure"; exit 1; }
	@echo "signoff-selftest: pass"

.PHONY: signoff-slice signoff-top
signoff-runs: signoff-slice signoff-top
signoff-slice:
	signoff run signoff/pfb_slice.toml
signoff-top:
	signoff run signoff/pfb_top.toml
