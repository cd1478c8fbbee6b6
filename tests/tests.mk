# Test targets, included by the repository Makefile

# Front-end sign-off groups for each level: the bench, line and branch
# coverage, and mutants once the bench passes
FRONT_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci front-top front-slice bench-top bench-slice upset ports xstate reset-check \
        check-tmr check-tmr-slice check-tmr-top check-tmr-selftest early-top \
        check-tmr-final-slice check-tmr-final-top

ci:
	bash scripts/ci.sh

front-top:
	signoff run signoff/pfb_top.toml --only $(FRONT_CHECKS) --out build/ci/front_top

front-slice:
	signoff run signoff/pfb_slice.toml --only $(FRONT_CHECKS) --out build/ci/front_slice

bench-top:
	signoff run signoff/pfb_top.toml --only lock,design,bench --out build/ci/bench_top

bench-slice:
	signoff run signoff/pfb_slice.toml --only lock,design,bench --out build/ci/bench_slice

# Own simulations
upset:
	tests/upset/run.sh upset

ports:
	tests/upset/run.sh ports

xstate:
	tests/xstate/run.sh

# Every bench run with the three reset copies of each level watched
reset-check:
	tb/run_reset_check.sh

# Three domains kept apart by synthesis
check-tmr: check-tmr-selftest check-tmr-slice check-tmr-top

check-tmr-slice: $(SLICE_RESULTS)/1_synth.odb
	python3 scripts/check_tmr.py $(SLICE_RESULTS)/1_2_yosys.v pfb_slice

check-tmr-top: $(TOP_RESULTS)/1_synth.odb
	python3 scripts/check_tmr.py $(TOP_RESULTS)/1_2_yosys.v pfb_top

# Three domains kept apart after place and route: the flat netlist's
# structure, and where each copy's cells stand on the final database. Both
# checks run even when the first one fails.
TMR_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TMR_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TMR_SLICE_LIB ?= $(SLICE_VIEWS)/pfb_slice_slow.lib
TMR_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
TMR_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
TMR_PYTHON := openroad -python -no_splash -threads 2 -exit

check-tmr-final-slice:
	@status=0; \
	python3 scripts/check_tmr.py --flat $(TMR_SLICE_NETLIST) pfb_slice || status=1; \
	$(TMR_PYTHON) scripts/check_tmr_regions.py --db $(TMR_SLICE_DB) || status=1; \
	exit $$status

check-tmr-final-top:
	@status=0; \
	python3 scripts/check_tmr.py --flat --liberty $(TMR_SLICE_LIB) $(TMR_TOP_NETLIST) pfb_top || status=1; \
	$(TMR_PYTHON) scripts/check_tmr_regions.py --db $(TMR_TOP_DB) || status=1; \
	exit $$status

# The check must pass the good cases and fail each broken one, the flat ones
# with the message named in the case
CHECK_TMR_LOGS ?= build/check_tmr
TMR_FLAT_CASES := shared_buffer merged_voter copy_lost single_register undriven unvoted \
                  voter_lost mirror outside_logic foreign_cell unknown_cell unreadable
TMR_REGION_CASES := good moved_buffer channel served undecided unplaced no_column_c no_fences unreadable

check-tmr-selftest:
	@mkdir -p $(CHECK_TMR_LOGS)/cases
	python3 scripts/check_tmr.py tests/cases/tmr/good.v top
	@for name in miswired voter_lost; do \
	  if python3 scripts/check_tmr.py tests/cases/tmr/$$name.v top > $(CHECK_TMR_LOGS)/$$name.log 2>&1; then \
	    echo "check_tmr passed the bad case $$name"; exit 1; \
	  else \
	    echo "check_tmr fails the bad case $$name, as it must"; \
	  fi; \
	done
	python3 tests/cases/tmr/make_flat.py $(CHECK_TMR_LOGS)/cases
	diff -r -x '*.py' -x good.v -x miswired.v -x voter_lost.v tests/cases/tmr $(CHECK_TMR_LOGS)/cases
	python3 scripts/check_tmr.py --flat tests/cases/tmr/flat_good.v top
	@for name in $(TMR_FLAT_CASES); do \
	  case=tests/cases/tmr/flat_$$name.v; \
	  log=$(CHECK_TMR_LOGS)/flat_$$name.log; \
	  expected="$$(sed -n 's|^// expect: ||p' $$case)"; \
	  if [ -z "$$expected" ]; then \
	    echo "$$case names no expected message"; exit 1; \
	  elif [ "$$expected" = pass ]; then \
	    python3 scripts/check_tmr.py --flat $$case top > $$log 2>&1 \
	      || { echo "check_tmr failed flat_$$name, which must pass, see $$log"; exit 1; }; \
	    echo "check_tmr passes flat_$$name, as it must"; \
	  elif python3 scripts/check_tmr.py --flat $$case top > $$log 2>&1; then \
	    echo "check_tmr passed the bad case flat_$$name"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$log; then \
	    echo "check_tmr failed flat_$$name without '$$expected', see $$log"; exit 1; \
	  else \
	    echo "check_tmr fails the bad case flat_$$name: $$expected"; \
	  fi; \
	done
	@rm -rf $(CHECK_TMR_LOGS)/regions
	$(TMR_PYTHON) tests/cases/tmr/regions_case.py $(CHECK_TMR_LOGS)/regions > $(CHECK_TMR_LOGS)/regions_case.log 2>&1
	@for name in $(TMR_REGION_CASES) missing; do \
	  case=$(CHECK_TMR_LOGS)/regions/regions_$$name; \
	  log=$$case.log; \
	  if [ $$name = missing ]; then expected="FAIL: database"; else expected="$$(cat $$case.expect)"; fi; \
	  if [ -z "$$expected" ]; then \
	    echo "regions_$$name names no expected message"; exit 1; \
	  elif $(TMR_PYTHON) scripts/check_tmr_regions.py --db $$case.odb > $$log 2>&1; then \
	    if [ "$$expected" != PASS ]; then echo "check_tmr_regions passed the bad case regions_$$name"; exit 1; fi; \
	    echo "check_tmr_regions passes regions_$$name, as it must"; \
	  elif [ "$$expected" = PASS ]; then \
	    echo "check_tmr_regions failed regions_$$name, which must pass, see $$log"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$log; then \
	    echo "check_tmr_regions failed regions_$$name without '$$expected', see $$log"; exit 1; \
	  else \
	    echo "check_tmr_regions fails the bad case regions_$$name: $$expected"; \
	  fi; \
	done

# Constraints before placement at the top
early-top: $(TOP_RESULTS)/1_synth.odb
	mkdir -p build/ci
	cp $(TOP_RESULTS)/1_2_yosys.v build/ci/pfb_top_synth.v
	signoff run signoff/pfb_top.toml --early build/ci/pfb_top_synth.v --out build/ci/early_top
