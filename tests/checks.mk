# Own layout checks, included by the repository Makefile

CHECKS_WORK     := build/checks
CHECKS_SELFTEST := $(CHECKS_WORK)/selftest
CHECKS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CHECKS_PYTHON   := openroad -python -no_splash -threads 2 -exit

# Latest database of each level, unless named on the command line
CHECK_SLICE_DB ?= $(lastword $(wildcard $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_place.odb \
                    $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/6_final.odb))
CHECK_TOP_DB ?= $(lastword $(wildcard $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/3_place.odb \
                  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb))

# Utilisation is judged on the final database only
CHECK_FINAL ?= $(if $(filter %/6_final.odb,$(CHECK_SLICE_DB)),1,0)

# Power at the peak workload
# These are the first estimates of the specification, for check-em-estimate
# and the self-test.
SLICE_POWER_MW ?= 35
TOP_POWER_MW   ?= 152
EM_ESTIMATE    ?= --estimate
EM_SLICE_ARGS = --lef $(CHECKS_TECH_LEF) --power-mw $(SLICE_POWER_MW) $(EM_ESTIMATE)
EM_TOP_ARGS   = --lef $(CHECKS_TECH_LEF) --power-mw $(TOP_POWER_MW) --macro-mw pfb_slice=$(SLICE_POWER_MW) $(EM_ESTIMATE)

.PHONY: check-antenna-gds check-antenna-gds-slice check-antenna-gds-top check-antenna-gds-selftest
.PHONY: check-domains check-domains-slice check-domains-top check-domains-selftest \
        check-utilisation check-utilisation-selftest \
        check-em check-em-slice check-em-top check-em-ir check-em-estimate check-em-selftest check-em-hand em-probe checks-selftest \
        check-trunk check-trunk-slice check-trunk-top check-trunk-selftest spef-opens-selftest

check-domains: check-domains-slice check-domains-top

check-domains-slice:
	PFB_DB=$(CHECK_SLICE_DB) $(CHECKS_OPENROAD) scripts/check_domains.tcl

check-domains-top:
	PFB_DB=$(CHECK_TOP_DB) $(CHECKS_OPENROAD) scripts/check_domains.tcl

check-utilisation:
	PFB_DB=$(CHECK_SLICE_DB) PFB_FINAL=$(CHECK_FINAL) $(CHECKS_OPENROAD) scripts/check_utilisation.tcl

check-em: check-em-slice check-em-top check-em-ir

# Current from sign-off's IR run of each level: every instance's power and
# every resistor's current at its power window
SLICE_IR_DIR ?= build/signoff/pfb_slice/ir
TOP_IR_DIR   ?= build/signoff/pfb_top/ir

check-em-slice:
	$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECK_SLICE_DB) --lef $(CHECKS_TECH_LEF) --ir-dir $(SLICE_IR_DIR)

# At the top each slice is its own routed grid, drawing its cells' current
# at their places. Sign-off's IR solver joins a macro's pin shapes at one
# node, so its currents in the slices' straps stay judged as well.
check-em-top:
	$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECK_TOP_DB) --lef $(CHECKS_TECH_LEF) --ir-dir $(TOP_IR_DIR) \
	  --judge-macro pfb_slice --flatten pfb_slice=$(CHECK_SLICE_DB),$(SLICE_IR_DIR)

check-em-ir:
	$(CHECKS_PYTHON) scripts/check_em.py --ir-budget --slice-ir $(SLICE_IR_DIR) --top-ir $(TOP_IR_DIR)

# The estimates of the specification, while no sign-off power run exists
check-em-estimate:
	$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECK_SLICE_DB) $(EM_SLICE_ARGS)
	$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECK_TOP_DB) $(EM_TOP_ARGS)

# Self-tests
# Each check must pass its good input and fail every bad one with the
# failure it is written to find. A bad input that passes, or one that fails
# for another reason, fails the self-test.
define check_must_pass
@if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "$(1): passes"; \
	else \
	  echo "$(1): the check failed a good input"; tail -5 $(CHECKS_SELFTEST)/$(1).log; exit 1; \
	fi
endef

define check_must_fail
@if $(3) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif ! grep -q -e '$(2)' $(CHECKS_SELFTEST)/$(1).log; then \
	  echo "$(1): the check failed without reporting '$(2)'"; tail -5 $(CHECKS_SELFTEST)/$(1).log; exit 1; \
	else \
	  echo "$(1): fails as it must"; \
	fi
endef

checks-selftest: check-domains-selftest check-utilisation-selftest check-em-selftest check-trunk-selftest \
                 spef-opens-selftest check-antenna-gds-selftest

check-domains-selftest: $(SLICE_RESULTS)/2_floorplan.odb
	@mkdir -p $(CHECKS_SELFTEST)
	@for fault in clock scan reset; do \
	  PFB_DB=$< PFB_CASE=$$fault PFB_OUT=$(CHECKS_SELFTEST)/domains_$$fault.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks/domains_bad.tcl > $(CHECKS_SELFTEST)/domains_$$fault.make.log 2>&1 \
	    || { echo "domains_$$fault: no bad database"; tail -5 $(CHECKS_SELFTEST)/domains_$$fault.make.log; exit 1; }; \
	done
	$(call check_must_pass,domains_good,PFB_DB=$< $(CHECKS_OPENROAD) scripts/check_domains.tcl)
	$(call check_must_fail,domains_clock,FAIL .*selftest_clock_leaf,PFB_DB=$(CHECKS_SELFTEST)/domains_clock.odb $(CHECKS_OPENROAD) scripts/check_domains.tcl)
	$(call check_must_fail,domains_scan,FAIL .*selftest_scan_shared,PFB_DB=$(CHECKS_SELFTEST)/domains_scan.odb $(CHECKS_OPENROAD) scripts/check_domains.tcl)
	$(call check_must_fail,domains_reset,FAIL: reset rst_a_n,PFB_DB=$(CHECKS_SELFTEST)/domains_reset.odb $(CHECKS_OPENROAD) scripts/check_domains.tcl)
	$(call check_must_fail,domains_missing,FAIL: PFB_DB,PFB_DB=$(CHECKS_SELFTEST)/missing.odb $(CHECKS_OPENROAD) scripts/check_domains.tcl)

check-utilisation-selftest: $(SLICE_RESULTS)/2_floorplan.odb
	@mkdir -p $(CHECKS_SELFTEST)
	@for percent in 56 66; do \
	  PFB_DB=$< PFB_PERCENT=$$percent PFB_OUT=$(CHECKS_SELFTEST)/utilisation_$$percent.odb \
	    $(CHECKS_OPENROAD) tests/cases/checks/utilisation_core.tcl > $(CHECKS_SELFTEST)/utilisation_$$percent.make.log 2>&1 \
	    || { echo "utilisation_$$percent: no test database"; tail -5 $(CHECKS_SELFTEST)/utilisation_$$percent.make.log; exit 1; }; \
	done
	$(call check_must_pass,utilisation_56_final,PFB_DB=$(CHECKS_SELFTEST)/utilisation_56.odb PFB_FINAL=1 $(CHECKS_OPENROAD) scripts/check_utilisation.tcl)
	$(call check_must_pass,utilisation_66_placed,PFB_DB=$(CHECKS_SELFTEST)/utilisation_66.odb PFB_FINAL=0 $(CHECKS_OPENROAD) scripts/check_utilisation.tcl)
	@grep -q 'note: utilisation 66.00% is outside' $(CHECKS_SELFTEST)/utilisation_66_placed.log \
	  || { echo "utilisation_66_placed: no note of the figure outside the band"; exit 1; }
	$(call check_must_fail,utilisation_66_final,FAIL: utilisation 66.00%,PFB_DB=$(CHECKS_SELFTEST)/utilisation_66.odb PFB_FINAL=1 $(CHECKS_OPENROAD) scripts/check_utilisation.tcl)
	$(call check_must_fail,utilisation_missing,FAIL: PFB_DB,PFB_DB=$(CHECKS_SELFTEST)/missing.odb $(CHECKS_OPENROAD) scripts/check_utilisation.tcl)

# The slice grid is far inside its limits at the estimated power, so the
# narrowed tap is drawn at the top, where a tap carries a fifth of a rail.
# The strap below it is narrowed too, but the tap's own via array into its
# bar takes most of its current, so the tap is the shape that fails.
# The IR budget cases put 0.3% and 0.5% (1.0% at 1.25 x) and then 0.5% and
# 1.2% (2.1% at 1.25 x, and over the top's share) on VDD. The flattening
# cases name the top's own database as the slice's, a database that does not
# exist, and a slice deck whose only instance is not in the slice.
EM_FLATTEN_OTHER   = pfb_slice=$(TOP_RESULTS)/2_floorplan.odb,$(CHECKS_SELFTEST)/ir_slice_low
EM_FLATTEN_MISSING = pfb_slice=$(CHECKS_SELFTEST)/missing.odb,$(CHECKS_SELFTEST)/ir_slice_low
EM_FLATTEN_DECK    = pfb_slice=$(SLICE_RESULTS)/2_floorplan.odb,$(CHECKS_SELFTEST)/ir_slice_low
EM_HAND_ARGS       = --lef $(CHECKS_TECH_LEF) --power-mw 1.152 --spread rails --nets VDD
EM_FLATTEN_TOP     = --db $(TOP_RESULTS)/2_floorplan.odb --lef $(CHECKS_TECH_LEF) --ir-dir $(CHECKS_SELFTEST)/ir_top_low

check-em-selftest: check-em-hand $(SLICE_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(CHECKS_SELFTEST)
	$(CHECKS_PYTHON) tests/cases/checks/em_narrow.py $(TOP_RESULTS)/2_floorplan.odb \
	  $(CHECKS_SELFTEST)/em_narrow.odb VDD 2.0 > $(CHECKS_SELFTEST)/em_narrow.make.log 2>&1
	sed '/DCCURRENTDENSITY/d' $(CHECKS_TECH_LEF) > $(CHECKS_SELFTEST)/no_limits.lef
	sed '/^LAYER Metal5$$/,/^END Metal5$$/{/DCCURRENTDENSITY/d}' $(CHECKS_TECH_LEF) > $(CHECKS_SELFTEST)/no_metal5_limit.lef
	@test $$(grep -c DCCURRENTDENSITY $(CHECKS_SELFTEST)/no_metal5_limit.lef) -eq $$(( $$(grep -c DCCURRENTDENSITY $(CHECKS_TECH_LEF)) - 1 ))
	$(call check_must_pass,em_slice_good,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb $(EM_SLICE_ARGS))
	$(call check_must_pass,em_top_good,$(CHECKS_PYTHON) scripts/check_em.py --db $(TOP_RESULTS)/2_floorplan.odb $(EM_TOP_ARGS))
	$(call check_must_fail,em_narrow,FAIL: VDD feed .* over 16.000 mA,$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECKS_SELFTEST)/em_narrow.odb $(EM_TOP_ARGS))
	$(call check_must_fail,em_no_limits,FAIL: .*the technology LEF gives no DCCURRENTDENSITY,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb --lef $(CHECKS_SELFTEST)/no_limits.lef --power-mw $(SLICE_POWER_MW))
	$(call check_must_fail,em_no_metal5_limit,FAIL: VDD Metal5 straps: the technology LEF gives no DCCURRENTDENSITY for Metal5,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb --lef $(CHECKS_SELFTEST)/no_metal5_limit.lef --power-mw $(SLICE_POWER_MW))
	printf '{"figures": {"power_mw": $(SLICE_POWER_MW)}}\n' > $(CHECKS_SELFTEST)/power.json
	printf '{"figures": {}}\n' > $(CHECKS_SELFTEST)/no_power.json
	$(call check_must_pass,em_slice_report,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb --lef $(CHECKS_TECH_LEF) --power-report $(CHECKS_SELFTEST)/power.json)
	$(call check_must_fail,em_no_ir,FAIL: no IR deck for VDD,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb --lef $(CHECKS_TECH_LEF) --ir-dir $(CHECKS_SELFTEST)/missing)
	$(call check_must_fail,em_no_power,FAIL: .*no power_mw figure,$(CHECKS_PYTHON) scripts/check_em.py --db $(SLICE_RESULTS)/2_floorplan.odb --lef $(CHECKS_TECH_LEF) --power-report $(CHECKS_SELFTEST)/no_power.json)
	python3 tests/cases/checks/em_ir_drop.py $(CHECKS_SELFTEST)/ir_slice_low 0.3 0.3
	python3 tests/cases/checks/em_ir_drop.py $(CHECKS_SELFTEST)/ir_top_low 0.5 0.5
	python3 tests/cases/checks/em_ir_drop.py $(CHECKS_SELFTEST)/ir_slice_high 0.5 0.3
	python3 tests/cases/checks/em_ir_drop.py $(CHECKS_SELFTEST)/ir_top_high 1.2 0.5
	$(call check_must_pass,em_ir_good,$(CHECKS_PYTHON) scripts/check_em.py --ir-budget --slice-ir $(CHECKS_SELFTEST)/ir_slice_low --top-ir $(CHECKS_SELFTEST)/ir_top_low)
	$(call check_must_fail,em_ir_over,FAIL: VDD 2.125% at 1.25 x power over 2.0%,$(CHECKS_PYTHON) scripts/check_em.py --ir-budget --slice-ir $(CHECKS_SELFTEST)/ir_slice_high --top-ir $(CHECKS_SELFTEST)/ir_top_high)
	$(call check_must_fail,em_ir_missing,FAIL: no IR deck for VDD,$(CHECKS_PYTHON) scripts/check_em.py --ir-budget --slice-ir $(CHECKS_SELFTEST)/missing --top-ir $(CHECKS_SELFTEST)/ir_top_low)
	$(call check_must_fail,em_flatten_other,FAIL: .*holds pfb_top. not pfb_slice,$(CHECKS_PYTHON) scripts/check_em.py $(EM_FLATTEN_TOP) --flatten $(EM_FLATTEN_OTHER))
	$(call check_must_fail,em_flatten_missing,FAIL: no database of pfb_slice,$(CHECKS_PYTHON) scripts/check_em.py $(EM_FLATTEN_TOP) --flatten $(EM_FLATTEN_MISSING))
	$(call check_must_fail,em_flatten_deck,FAIL: the IR deck of VDD .* lists instances that pfb_slice,$(CHECKS_PYTHON) scripts/check_em.py $(EM_FLATTEN_TOP) --flatten $(EM_FLATTEN_DECK))

# A strap worked by hand: the model's feeds and currents against the hand
# figures, and the same strap with one pin off it, which must differ
check-em-hand:
	@mkdir -p $(CHECKS_SELFTEST)
	$(CHECKS_PYTHON) tests/cases/checks/em_hand.py $(CHECKS_TECH_LEF) $(CHECKS_SELFTEST)/em_hand.odb \
	  > $(CHECKS_SELFTEST)/em_hand.make.log 2>&1
	$(CHECKS_PYTHON) tests/cases/checks/em_hand.py $(CHECKS_TECH_LEF) $(CHECKS_SELFTEST)/em_hand_open.odb open-end \
	  >> $(CHECKS_SELFTEST)/em_hand.make.log 2>&1
	-$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECKS_SELFTEST)/em_hand.odb $(EM_HAND_ARGS) > $(CHECKS_SELFTEST)/em_hand.report 2>&1
	-$(CHECKS_PYTHON) scripts/check_em.py --db $(CHECKS_SELFTEST)/em_hand_open.odb $(EM_HAND_ARGS) > $(CHECKS_SELFTEST)/em_hand_open.report 2>&1
	$(call check_must_pass,em_hand,python3 tests/cases/checks/em_hand.py --judge $(CHECKS_SELFTEST)/em_hand.report)
	$(call check_must_fail,em_hand_open,FAIL: feed 0 is 1.20000 mA,python3 tests/cases/checks/em_hand.py --judge $(CHECKS_SELFTEST)/em_hand_open.report)

# PDNSim probe of the top (EM records, no verdict)
# Where sign-off's IR solver sends each rail's current: as it runs, with the
# slices taken out, and from its own netlist with the slices' terminal links
# left out or the strap pieces it lacks put back; beside them the own model
# with the slices flattened, joined as that solver joins them, or drawing
# nothing.
EM_PROBE        := build/em_probe
EM_PROBE_DB     ?= $(TOP_IR_DIR)/../layout/final.odb
EM_PROBE_SLICES := u_slice_nw u_slice_ne u_slice_sw u_slice_se
EM_PROBE_RUN    := openroad -no_init -no_splash -threads 2 -exit scripts/pdnsim_probe.tcl
EM_PROBE_OWN     = $(CHECKS_PYTHON) scripts/check_em.py --db $(EM_PROBE_DB) --lef $(CHECKS_TECH_LEF) \
                   --ir-dir $(TOP_IR_DIR) --judge-macro pfb_slice

em-probe:
	@mkdir -p $(EM_PROBE)
	@set -e; for net in VDD VSS; do \
	  stem=$(EM_PROBE)/$$net; \
	  echo "$$net: PDNSim as sign-off runs it, and with the slices taken out"; \
	  PROBE_DB=$(EM_PROBE_DB) PROBE_NET=$$net PROBE_DECK=$(TOP_IR_DIR)/$$net.tcl PROBE_OUT=$${stem}_full \
	    PROBE_SPICE=1 $(EM_PROBE_RUN) > $${stem}_full.log 2>&1; \
	  PROBE_DB=$(EM_PROBE_DB) PROBE_NET=$$net PROBE_DECK=$(TOP_IR_DIR)/$$net.tcl PROBE_OUT=$${stem}_out \
	    PROBE_REMOVE="$(EM_PROBE_SLICES)" $(EM_PROBE_RUN) > $${stem}_out.log 2>&1; \
	  links=$$(grep '^u_slice' $${stem}_full.voltage.csv | \
	    awk -F, '{printf "ITermNode_%s_%d_%d ", $$3, $$4 * 1000 + 0.5, $$5 * 1000 + 0.5}'); \
	  test -n "$$links"; \
	  echo "$$net: PDNSim's netlist, slices out, as it is and with the strap pieces put back"; \
	  for cuts in "" --find-cuts; do \
	    python3 scripts/pdnsim_netlist.py --spice $${stem}_full.sp --voltage $${stem}_full.voltage.csv \
	      --power $${stem}_full.power --zero $(EM_PROBE_SLICES) --drop $$links $$cuts \
	      > $${stem}_netlist_out$${cuts:+_cuts}.log 2>&1; \
	    python3 scripts/pdnsim_netlist.py --spice $${stem}_full.sp --voltage $${stem}_full.voltage.csv \
	      --power $${stem}_full.power $$cuts > $${stem}_netlist_full$${cuts:+_cuts}.log 2>&1; \
	  done; \
	  echo "$$net: own model, slices flattened, joined and drawing nothing"; \
	  $(EM_PROBE_OWN) --nets $$net --flatten pfb_slice=$(CHECK_SLICE_DB),$(SLICE_IR_DIR) \
	    > $${stem}_own_flat.txt 2>&1 || true; \
	  $(EM_PROBE_OWN) --nets $$net --join pfb_slice > $${stem}_own_join.txt 2>&1 || true; \
	  $(EM_PROBE_OWN) --nets $$net --zero pfb_slice > $${stem}_own_out.txt 2>&1 || true; \
	  for own in flat join out; do grep -q '^check_em: ' $${stem}_own_$$own.txt; done; \
	done
	@grep -h 'delivers\|strap pieces' $(EM_PROBE)/*_netlist_*.log

# Clock trunk rule of both levels
# The self-test routes only the trunk nets of the top after the clock tree,
# with the rule, with double spacing at the default width, and bare.
TRUNK_CTS_DB ?= $(TOP_RESULTS)/4_cts.odb

check-trunk: check-trunk-slice check-trunk-top

check-trunk-slice:
	PFB_DB=$(CHECK_SLICE_DB) $(CHECKS_OPENROAD) scripts/check_trunk.tcl

check-trunk-top:
	PFB_DB=$(CHECK_TOP_DB) $(CHECKS_OPENROAD) scripts/check_trunk.tcl

# Each case routes only the trunk nets of the top after the clock tree
check-trunk-selftest:
	@test -f $(TRUNK_CTS_DB) || { echo "no top database after the clock tree at $(TRUNK_CTS_DB)"; exit 1; }
	@mkdir -p $(CHECKS_SELFTEST)
	@for case in double narrow bare; do \
	  PFB_DB=$(TRUNK_CTS_DB) PFB_CASE=$$case PFB_OUT=$(CHECKS_SELFTEST)/trunk_$$case.odb \
	    openroad -no_init -no_splash -exit -threads 4 tests/cases/trunk/trunk_route.tcl \
	    > $(CHECKS_SELFTEST)/trunk_$$case.route.log 2>&1 \
	    || { echo "trunk_$$case: no routed database"; tail -5 $(CHECKS_SELFTEST)/trunk_$$case.route.log; exit 1; }; \
	done
	$(call check_must_pass,trunk_double,PFB_DB=$(CHECKS_SELFTEST)/trunk_double.odb $(CHECKS_OPENROAD) scripts/check_trunk.tcl)
	$(call check_must_fail,trunk_narrow,times the default width away from its pins,PFB_DB=$(CHECKS_SELFTEST)/trunk_narrow.odb $(CHECKS_OPENROAD) scripts/check_trunk.tcl)
	$(call check_must_fail,trunk_bare,has no non-default rule,PFB_DB=$(CHECKS_SELFTEST)/trunk_bare.odb $(CHECKS_OPENROAD) scripts/check_trunk.tcl)
	$(call check_must_fail,trunk_unrouted,is not routed,PFB_DB=$(TRUNK_CTS_DB) $(CHECKS_OPENROAD) scripts/check_trunk.tcl)

# Open nets in a SPEF file, as the top's repair on the routed database looks
# for them: a closed case, the same with one trunk segment cut, the same
# with one net's pins left out of its *CONN section (a net the extractor could
# not order), and no file
spef-opens-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	sed '/^4 \*1:2 \*1:3 /d' tests/cases/checks/spef_closed.spef > $(CHECKS_SELFTEST)/spef_open.spef
	$(call check_must_pass,spef_closed,python3 flow/common/spef_opens.py tests/cases/checks/spef_closed.spef)
	$(call check_must_fail,spef_open,open: trunk,python3 flow/common/spef_opens.py $(CHECKS_SELFTEST)/spef_open.spef)
	sed '/^\*I \*[45]:[XB] /d' tests/cases/checks/spef_closed.spef > $(CHECKS_SELFTEST)/spef_unordered.spef
	$(call check_must_fail,spef_unordered,open: branch. its wires start from no pin,python3 flow/common/spef_opens.py $(CHECKS_SELFTEST)/spef_unordered.spef)
	$(call check_must_fail,spef_missing,No such file,python3 flow/common/spef_opens.py $(CHECKS_SELFTEST)/missing.spef)

# Antenna ratios on the GDS that sign-off reads, with the metal and gates
# inside the SRAMs and slices (scripts/check_antenna_gds.py); the deck takes
# about half an hour at the top
ANTENNA_THREADS ?= 4
ANTENNA_CHECK    = python3 scripts/check_antenna_gds.py --threads $(ANTENNA_THREADS)

check-antenna-gds: check-antenna-gds-slice check-antenna-gds-top

check-antenna-gds-slice:
	$(ANTENNA_CHECK) --gds $(SLICE_WORK)/signoff/final.gds --top pfb_slice --out $(CHECKS_WORK)/antenna/pfb_slice

check-antenna-gds-top:
	$(ANTENNA_CHECK) --gds $(TOP_WORK)/signoff/final.gds --top pfb_top --out $(CHECKS_WORK)/antenna/pfb_top

# Small layouts (tests/cases/antenna/make_case.py): a net at 210 stands and
# one with a diode on Metal1 passes; a net at 300 with no diode fails, and so
# does one whose diode only Metal3 joins; a missing GDS fails.
check-antenna-gds-selftest:
	@mkdir -p $(CHECKS_SELFTEST)/antenna
	@for kind in good over high_diode; do \
	  python3 tests/cases/antenna/make_case.py $$kind $(CHECKS_SELFTEST)/antenna/$$kind.gds || exit 1; \
	done
	$(call check_must_pass,antenna_good,$(ANTENNA_CHECK) --gds $(CHECKS_SELFTEST)/antenna/good.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/good)
	@grep -q 'stands Ant.b_Metal2: 210 against 200' $(CHECKS_SELFTEST)/antenna_good.log \
	  || { echo "antenna_good: the net at 210 is not listed as standing"; exit 1; }
	$(call check_must_fail,antenna_over,FAIL Ant.b_Metal2: 300 against 200,$(ANTENNA_CHECK) --gds $(CHECKS_SELFTEST)/antenna/over.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/over)
	$(call check_must_fail,antenna_high_diode,FAIL Ant.b_Metal2: 300 against 200,$(ANTENNA_CHECK) --gds $(CHECKS_SELFTEST)/antenna/high_diode.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/high_diode)
	$(call check_must_fail,antenna_missing,FAIL: no GDS,$(ANTENNA_CHECK) --gds $(CHECKS_SELFTEST)/antenna/missing.gds --top antenna_case --out $(CHECKS_SELFTEST)/antenna/missing)
