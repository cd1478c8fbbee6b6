# Flat timing across the hierarchy, included by the repository Makefile

FLAT_WORK    := build/flat
FLAT_STA     := sta -no_init -no_splash -threads 4 -exit
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_LIMITS  := signoff/pfb_top.limits.toml signoff/pfb_slice.limits.toml

# Libraries by corner
FLAT_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
FLAT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LIBS_slow := $(FLAT_CELL_LIB)_slow_1p08V_125C.lib \
                  $(FLAT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(FLAT_SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast := $(FLAT_CELL_LIB)_fast_1p32V_m40C.lib \
                  $(FLAT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(FLAT_SRAM_LIB)/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib

# Inputs
# The netlists are written afresh on every run from each level's final
# database (with FLAT_ESTIMATE=1, its globally routed one), beside the flow's
# SPEF (or parasitics estimated from the global routes). The flow's files are
# never prerequisites, so that no flat target can start the flow, and a
# database that is missing leaves a missing netlist, which the sessions
# report. FLAT_TOP_NETLIST and the like can name other files, and per corner
# FLAT_SLICE_SPEF_slow and the like another extraction, such as sign-off's.
FLAT_ESTIMATE ?= 0
ifeq ($(FLAT_ESTIMATE),1)
FLAT_OUT         ?= $(FLAT_WORK)/estimate
FLAT_STAGE       := 5_1_grt
FLAT_TOP_SPEF    ?= $(FLAT_OUT)/inputs/pfb_top.spef
FLAT_SLICE_SPEF  ?= $(FLAT_OUT)/inputs/pfb_slice.spef
FLAT_WRITE_SPEF   = PFB_SPEF=$(FLAT_OUT)/inputs/pfb_$(1).spef
FLAT_TOP_SPEF_slow   ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast   ?= $(FLAT_TOP_SPEF)
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_SPEF)
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_SPEF)
else
# The final run reads each level's sign-off extraction at the corner's RC
# (maximum at slow, minimum at fast); the flow's own SPEF is one nominal
# extraction, on which a slice output path read 0.4 ns better at slow
# (top-final-23 with slice-final-17). flat-inputs checks that the sign-off
# runs are of the databases whose netlists it writes.
FLAT_OUT         ?= $(FLAT_WORK)
FLAT_STAGE       := 6_final
FLAT_TOP_SIGNOFF   ?= build/signoff/pfb_top
FLAT_SLICE_SIGNOFF ?= build/signoff/pfb_slice
FLAT_TOP_SPEF_slow   ?= $(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast   ?= $(FLAT_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
FLAT_WRITE_SPEF   =
endif
FLAT_TOP_NETLIST     ?= $(FLAT_OUT)/inputs/pfb_top.v
FLAT_SLICE_NETLIST   ?= $(FLAT_OUT)/inputs/pfb_slice.v

# The parasitics estimate links the top's slices through their Liberty view
FLAT_WRITE_LIBS = $(FLAT_LIBS_slow) $(SLICE_VIEWS)/pfb_slice_slow.lib

# Netlist of one level: $(call flat_write,top|slice,RESULTS)
define flat_write
rm -f $(FLAT_OUT)/inputs/pfb_$(1).v $(FLAT_OUT)/inputs/pfb_$(1).spef; \
PFB_DB=$(2)/$(FLAT_STAGE).odb PFB_NETLIST=$(FLAT_OUT)/inputs/pfb_$(1).v $(call FLAT_WRITE_SPEF,$(1)) \
  PFB_LIBS="$(if $(FLAT_WRITE_SPEF),$(FLAT_WRITE_LIBS))" \
  timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
  > $(FLAT_OUT)/inputs/pfb_$(1).log 2>&1 || { echo "flat timing: no $(1) netlist"; tail -3 $(FLAT_OUT)/inputs/pfb_$(1).log; }
endef

# The sign-off extraction must be of the database that gives the netlist:
# $(call flat_same,SIGNOFF,RESULTS,DIR) leaves a mismatch note in DIR, the
# inputs folder, which each session then fails on.
define flat_same
rm -f $(3)/mismatch_$(notdir $(1)); \
python3 scripts/signoff_input.py $(1) $(2)/$(FLAT_STAGE).odb > $(3)/mismatch.new \
  && rm $(3)/mismatch.new || { cat $(3)/mismatch.new; mv $(3)/mismatch.new $(3)/mismatch_$(notdir $(1)); }
endef

.PHONY: flat-inputs
flat-inputs:
	@mkdir -p $(FLAT_OUT)/inputs
	@$(call flat_write,slice,$(SLICE_RESULTS))
	@$(call flat_write,top,$(TOP_RESULTS))
ifneq ($(FLAT_ESTIMATE),1)
	@$(call flat_same,$(FLAT_SLICE_SIGNOFF),$(SLICE_RESULTS),$(FLAT_OUT)/inputs)
	@$(call flat_same,$(FLAT_TOP_SIGNOFF),$(TOP_RESULTS),$(FLAT_OUT)/inputs)
endif

# One session: $(call flat_session,MODE,CORNER,OUT,extra settings)
define flat_session
mkdir -p $(3) && rm -f $(3)/summary.txt && \
PFB_MODE=$(1) PFB_CORNER=$(2) PFB_OUT=$(3) PFB_ESTIMATE=$(FLAT_ESTIMATE) PFB_LIMITS="$(FLAT_LIMITS)" \
  PFB_LIBS="$(FLAT_LIBS_$(2))" PFB_SDC=constraints/pfb_top_$(1).sdc \
  PFB_TOP_NETLIST=$(FLAT_TOP_NETLIST) PFB_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) PFB_MISMATCH_DIR=$(FLAT_OUT)/inputs \
  PFB_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) PFB_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
  env $(4) timeout 1800 $(FLAT_STA) scripts/flat_timing.tcl > $(3)/flat.log 2>&1
endef

FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner)/flat.log))

.PHONY: flat-timing flat-timing-selftest

# Every mode and corner, then one table. A session that wrote no rows, or
# not all four, gets a failed row of its own.
flat-timing: flat-inputs
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary.txt $(FLAT_OUT)/rows.txt
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing: $(mode) $(corner)"; \
	  $(call flat_session,$(mode),$(corner),$(FLAT_OUT)/$(mode)_$(corner)); \
	  rows=$(FLAT_OUT)/$(mode)_$(corner)/summary.txt; \
	  if [ "$$(cut -f3 $$rows 2>/dev/null | sort | tr '\n' ' ')" != "hold inputs setup slew " ]; then \
	    printf '$(mode)\t$(corner)\trun\tFAIL\t-\t-\t-\tno complete summary, see $(FLAT_OUT)/$(mode)_$(corner)/flat.log\n' \
	      >> $(FLAT_OUT)/rows.txt; \
	  fi; \
	  cat $$rows >> $(FLAT_OUT)/rows.txt 2>/dev/null || true; ))
	@{ echo "# flat timing of pfb_top with its slices$(if $(filter 1,$(FLAT_ESTIMATE)), (estimate: global routes)):"; \
	   echo "#   $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)"; \
	   echo "#   slow: $(FLAT_TOP_SPEF_slow) $(FLAT_SLICE_SPEF_slow)"; \
	   echo "#   fast: $(FLAT_TOP_SPEF_fast) $(FLAT_SLICE_SPEF_fast)"; \
	   { printf 'mode\tcorner\tcheck\tresult\twns_ns\ttns_ns\tfailing\tworst path or note\n'; cat $(FLAT_OUT)/rows.txt; } \
	     | column -t -s "$$(printf '\t')"; \
	   echo; cat $(FLAT_LOGS) 2>/dev/null | grep '^note: ' | sort -u; } > $(FLAT_OUT)/summary.txt
	@rm -f $(FLAT_OUT)/rows.txt
	@cat $(FLAT_OUT)/summary.txt
	@if awk '!/^#/ && !/^note: / && NF > 0 && $$1 != "mode" && $$4 != "PASS" {bad = 1} END {exit !bad}' $(FLAT_OUT)/summary.txt; then \
	  echo "flat timing: failed"; exit 1; fi
	@echo "flat timing: passed"

# Self-test
# The good session (func, slow) runs first. Each bad input must then fail in
# its own way, which the good session must not show: a period cut to 3 ns
# must read a WNS at least 4 ns worse, a slice SPEF of the clock net alone
# must leave at least 1,000 more drivers without parasitics, and a missing
# file or slice module, a limits line that can't be read, a sign-off run of
# another database, or a port budget against a clock that reaches no
# register of the top, must be named; a transition limit of 50 ps on the
# design must put more pins over their limit than the good session has.
FLAT_SELFTEST := $(FLAT_OUT)/selftest

flat-timing-selftest: flat-inputs
	@mkdir -p $(FLAT_SELFTEST)
	@sed 's/-period 7.518 /-period 3.0 /' constraints/pfb_top_func.sdc > $(FLAT_SELFTEST)/short_period.sdc
	@grep -q -- '-period 3.0 ' $(FLAT_SELFTEST)/short_period.sdc || { echo "short_period: no period cut"; exit 1; }
	@$(call flat_session,func,slow,$(FLAT_SELFTEST)/good); \
	  grep -q '^flat_timing: setup ' $(FLAT_SELFTEST)/good/flat.log \
	  || { echo "good: the session did not reach the timing checks"; tail -5 $(FLAT_SELFTEST)/good/flat.log; exit 1; }
	@sed 's/^set axi_outside \[at_mean_arrival axi_clk_a\]$$/create_clock -name axi_virtual -period 15.036\nset axi_outside [at_mean_arrival axi_virtual]/' \
	  constraints/pfb_top_func.sdc > $(FLAT_SELFTEST)/virtual_reference.sdc
	@grep -q 'at_mean_arrival axi_virtual' $(FLAT_SELFTEST)/virtual_reference.sdc || { echo "virtual_reference: no change"; exit 1; }
	@{ cat constraints/pfb_top_func.sdc; echo 'set_max_transition 0.05 [current_design]'; } > $(FLAT_SELFTEST)/tight_slew.sdc
	@mkdir -p $(FLAT_SELFTEST)/other_signoff_inputs
	@$(call flat_same,$(FLAT_SLICE_SIGNOFF),$(TOP_RESULTS),$(FLAT_SELFTEST)/other_signoff_inputs) > /dev/null
	@for fault in short_period clock_only_spef no_slice missing_file bad_limits other_signoff virtual_reference tight_slew; do \
	  case $$fault in \
	    short_period) extra="PFB_SDC=$(FLAT_SELFTEST)/short_period.sdc" ;; \
	    clock_only_spef) extra="PFB_SLICE_SPEF=tests/cases/flat/clock_only.spef" ;; \
	    no_slice) extra="PFB_SLICE_NETLIST=tests/cases/flat/no_slice.v" ;; \
	    missing_file) extra="PFB_TOP_SPEF=$(FLAT_SELFTEST)/missing.spef"; \
	      expect='^FAIL: missing file .*missing.spef' ;; \
	    bad_limits) extra="PFB_LIMITS=tests/cases/flat/bad_limits.toml"; \
	      expect='^FAIL: .*bad_limits.toml:6: line not read' ;; \
	    other_signoff) extra="PFB_MISMATCH_DIR=$(FLAT_SELFTEST)/other_signoff_inputs"; \
	      expect='^FAIL: the sign-off run in .* is not of .*$(FLAT_STAGE).odb' ;; \
	    tight_slew) extra="PFB_SDC=$(FLAT_SELFTEST)/tight_slew.sdc"; \
	      expect='^FAIL: func slow slew: [0-9]* pins over their transition limit' ;; \
	    virtual_reference) extra="PFB_SDC=$(FLAT_SELFTEST)/virtual_reference.sdc"; \
	      expect='^FAIL: the SDC stopped: .*axi_virtual is a virtual clock and reaches no register of the top' ;; \
	  esac; \
	  if $(call flat_session,func,slow,$(FLAT_SELFTEST)/$$fault,$$extra); then \
	    echo "$$fault: the check passed a bad input"; exit 1; fi; \
	  log=$(FLAT_SELFTEST)/$$fault/flat.log; \
	  case $$fault in \
	    short_period) \
	      good=$$(awk '$$3 == "setup" {print $$5}' $(FLAT_SELFTEST)/good/summary.txt); \
	      bad=$$(awk '$$3 == "setup" {print $$5}' $(FLAT_SELFTEST)/$$fault/summary.txt); \
	      awk -v good="$$good" -v bad="$$bad" 'BEGIN {exit !(good != "" && bad != "" && bad < good - 4.0)}' \
	        || { echo "$$fault: setup WNS $$bad ns against $$good ns on the good input"; exit 1; } ;; \
	    clock_only_spef) \
	      good=$$(sed -n 's/^flat_timing: \([0-9]*\) loaded drivers without full parasitics.*/\1/p' $(FLAT_SELFTEST)/good/flat.log); \
	      bad=$$(sed -n 's/^flat_timing: \([0-9]*\) loaded drivers without full parasitics.*/\1/p' $$log); \
	      awk -v good="$$good" -v bad="$$bad" 'BEGIN {exit !(good != "" && bad != "" && bad > good + 1000)}' \
	        && grep -q '^FAIL: .* loaded drivers without full parasitics' $$log \
	        || { echo "$$fault: $$bad drivers without parasitics against $$good on the good input"; exit 1; } ;; \
	    no_slice) \
	      grep -q '^FAIL: 4 unlinked instances' $$log && ! grep -q '^FAIL: .*unlinked' $(FLAT_SELFTEST)/good/flat.log \
	        || { echo "$$fault: failed for another reason"; tail -3 $$log; exit 1; } ;; \
	    tight_slew) \
	      good=$$(sed -n 's/^flat_timing: slew .*, \([0-9]*\) pins over their limit$$/\1/p' $(FLAT_SELFTEST)/good/flat.log); \
	      bad=$$(sed -n 's/^flat_timing: slew .*, \([0-9]*\) pins over their limit$$/\1/p' $$log); \
	      grep -q "$$expect" $$log && awk -v good="$$good" -v bad="$$bad" 'BEGIN {exit !(good != "" && bad != "" && bad > good)}' \
	        || { echo "$$fault: $$bad pins over their transition limit against $$good on the good input"; exit 1; } ;; \
	    *) \
	      grep -q "$$expect" $$log \
	        || { echo "$$fault: failed for another reason"; tail -3 $$log; exit 1; } ;; \
	  esac; \
	  echo "$$fault: fails as it must"; \
	done
