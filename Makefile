# Oshogbo-RTM build

SYMBOLS_PER_CYCLE ?= 6
CONFIG := signoff/oshogbo_rtm.toml
SIGNOFF_ARGS ?=
FLOW := flow/orfs.sh
RESULTS := build/flow/results/asap7/oshogbo_rtm/base
export RTM_SYMBOLS_PER_CYCLE := $(SYMBOLS_PER_CYCLE)

# Release sources: the frozen rtl, tb and model with the changes under eco/
# applied in order, in a copy that every target below reads
PATCHES := eco/lock_lost.patch eco/repairs.patch
SOURCES := build/eco/repairs
export RTM_RTL_DIR := $(CURDIR)/$(SOURCES)/rtl

.PHONY: test patched sources layout lock bench mutants coverage unit sizes model vectors \
        regfile-derate synth floorplan global-place place cts route final early check-floorplan \
        signoff check-targets handoff handoff-check integration-data clean

# Landing checks: the source checks run while the flow places the design
test:
	@mkdir -p build
	@$(MAKE) --no-print-directory patched
	@echo "test: placing the design in the background, log in build/layout.log"
	@$(MAKE) --no-print-directory layout > build/layout.log 2>&1 & layout_job=$$!; \
	  $(MAKE) --no-print-directory sources; sources_status=$$?; \
	  wait $$layout_job; layout_status=$$?; \
	  tail -40 build/layout.log; \
	  passed=0; failed=0; \
	  for status in $$sources_status $$layout_status; do \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "test: $$passed passed, $$failed failed"; \
	  test $$failed -eq 0

sources: bench mutants coverage model unit regfile-derate

layout: early check-floorplan

patched:
	@scripts/patched_sources $(SOURCES) $(PATCHES)

# Sign-off command groups that need only the sources
lock:
	signoff lock

bench: patched
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: patched
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage: patched
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Register file check derate of the constraints
regfile-derate:
	scripts/check_regfile_derate constraints/common.sdc

# Unit benches at one size, and the decoder and encoder at every size
# The unit benches and the model run in the patched copy, which holds the
# register file models and the vectors beside them.
unit: patched
	@mkdir -p build/unit
	@cd $(SOURCES) && ls tb/unit/*_tb.sv | sed 's|tb/unit/\(.*\)_tb.sv|\1|' | xargs -P 4 -I NAME tb/unit/run.sh NAME $(SYMBOLS_PER_CYCLE) > $(CURDIR)/build/unit/all.log 2>&1; \
	  status=$$?; grep -E '^unit ' build/unit/all.log; exit $$status

sizes: patched
	@set -e; cd $(SOURCES); for symbols in 6 7 8 9 10; do \
	  for unit in rtm_decoder rtm_rs_encoder rtm_tx_path rtm_gearbox_lock rtm_fill_word; do \
	    tb/unit/run.sh $$unit $$symbols; \
	  done; \
	done

# Reference model
model: patched
	cd $(SOURCES) && python3 -m unittest discover -s model/tests -v

vectors: patched
	cd $(SOURCES) && python3 model/generate_vectors.py

# Flow stages, each kept while its inputs are unchanged
synth: patched
	$(FLOW) synth

floorplan: synth
	$(FLOW) floorplan

global-place: floorplan
	$(FLOW) global_place

place: global-place
	$(FLOW) place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) grt route

# The routed block, then the scripted timing and slew ECO on it, and the
# route repair of the rule markers that sign-off found on it
final: route
	$(FLOW) finish eco swap repair

early: global-place
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-floorplan: global-place
	scripts/check_floorplan $(RESULTS)/3_3_place_gp.odb

# Hand-off views, whole sign-off from a clean build, the project's own checks
# and the views timed again in plain STA against the sign-off figures
# The views are built before the sign-off run, because its rebuilt check
# compares the committed views with them. A release-candidate run sets
# SIGNOFF_ARGS=--record to renew runs/signoff.csv from its block.
signoff: final
	scripts/handoff; status=$$?; \
	  signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/oshogbo_rtm || status=1; \
	  scripts/check_targets || status=1; \
	  scripts/handoff_check || status=1; \
	  scripts/check_regfile_derate constraints/common.sdc build/handoff/*.sdc || status=1; \
	  exit $$status

check-targets: final
	scripts/check_targets

# Hand-off views of the final block in build/handoff
handoff: final
	scripts/handoff

handoff-check:
	scripts/handoff_check

integration-data: final
	scripts/integration_data

clean:
	rm -rf build/flow build/signoff build/unit build/checks build/handoff build/integration build/eco
