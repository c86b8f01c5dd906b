# Oshogbo-RTM build

SYMBOLS_PER_CYCLE ?= 6
CONFIG := signoff/oshogbo_rtm.toml
SIGNOFF_ARGS ?=
FLOW := flow/orfs.sh
RESULTS := build/flow/results/asap7/oshogbo_rtm/base
UNITS := $(patsubst tb/unit/%_tb.sv,%,$(wildcard tb/unit/*_tb.sv))
export RTM_SYMBOLS_PER_CYCLE := $(SYMBOLS_PER_CYCLE)

.PHONY: test sources layout lock bench mutants coverage unit sizes model vectors \
        synth floorplan global-place place cts route final early check-floorplan \
        signoff check-targets handoff handoff-check integration-data clean \
        eco-sources eco-bench eco-synth eco-mutants eco-coverage eco-final signoff-eco

# Landing checks: the source checks run while the flow places the design
test:
	@mkdir -p build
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

sources: bench mutants coverage model unit eco-bench

layout: early check-floorplan

# Sign-off command groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Metal-only change lock_lost, on a patched copy of the frozen sources
ECO_CONFIG := signoff/oshogbo_rtm_lock_lost.toml
ECO_PATCH := eco/lock_lost.patch
ECO_COPY := build/eco/lock_lost

# Copy rtl, tb and model and apply the change's patch to the copy
# Run below the checkout, git apply takes the patch's paths as the
# checkout's own, skips them and still exits 0, so the search for a
# repository is stopped above the copy.
eco-sources:
	@echo "eco-sources: copying rtl, tb and model to $(ECO_COPY)"
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	@mkdir -p $(ECO_COPY)
	@cp -R rtl tb model $(ECO_COPY)/
	@echo "eco-sources: applying $(ECO_PATCH)"
	@cd $(ECO_COPY) && GIT_CEILING_DIRECTORIES=$(abspath $(dir $(ECO_COPY))) git apply --verbose $(abspath $(ECO_PATCH))

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/lock_lost_bench

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/lock_lost_mutants

eco-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/lock_lost_coverage

# Synthesis of the patched RTL by the base's own stage, in a work folder of its own
eco-synth: eco-sources
	RTM_WORK=$(CURDIR)/$(ECO_COPY)/flow RTM_RTL_DIR=$(CURDIR)/$(ECO_COPY)/rtl $(FLOW) synth

# The change on the base's final block, in flow variant lock_lost
ECO_EDITS := eco/lock_lost.tcl
ECO_RESULTS := build/flow/results/asap7/oshogbo_rtm/lock_lost
ECO_CPUS ?= 0-7

eco-final: final
	RTM_METAL_ECO_EDITS=$(ECO_EDITS) RTM_METAL_ECO_VARIANT=lock_lost $(FLOW) metal_eco

# Views, sign-off, the project's own checks and the views' plain timing of
# the change alone, on a built base
signoff-eco: eco-final eco-synth
	RTM_HANDOFF_DIR=build/handoff/lock_lost RTM_HANDOFF_CONSTRAINTS=constraints/lock_lost RTM_HANDOFF_THREADS=8 \
	  taskset -c $(ECO_CPUS) scripts/handoff $(ECO_RESULTS); status=$$?; \
	  taskset -c $(ECO_CPUS) signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/oshogbo_rtm_lock_lost || status=1; \
	  RTM_RESULTS=$(ECO_RESULTS) RTM_METAL_ECO_EDITS=$(ECO_EDITS) RTM_CHECK_DIR=build/checks/lock_lost \
	    scripts/check_targets || status=1; \
	  scripts/handoff_check build/handoff/lock_lost build/signoff/oshogbo_rtm_lock_lost/report.json || status=1; \
	  exit $$status

# Unit benches at one size, and the decoder and encoder at every size
unit:
	@mkdir -p build/unit
	@echo $(UNITS) | tr ' ' '\n' | xargs -P 4 -I NAME tb/unit/run.sh NAME $(SYMBOLS_PER_CYCLE) > build/unit/all.log 2>&1; \
	  status=$$?; grep -E '^unit ' build/unit/all.log; exit $$status

sizes:
	@set -e; for symbols in 6 7 8 9 10; do \
	  for unit in rtm_decoder rtm_rs_encoder rtm_tx_path rtm_gearbox_lock; do \
	    tb/unit/run.sh $$unit $$symbols; \
	  done; \
	done

# Reference model
model:
	python3 -m unittest discover -s model/tests -v

vectors:
	python3 model/generate_vectors.py

# Flow stages, each kept while its inputs are unchanged
synth:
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

# The routed block, then the scripted timing and slew ECO on it
final: route
	$(FLOW) finish eco swap

early: global-place
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-floorplan: global-place
	scripts/check_floorplan $(RESULTS)/3_3_place_gp.odb

# Hand-off views, whole sign-off from a clean build, the project's own checks
# and the views timed again in plain STA against the sign-off figures
# The views are built before the sign-off run, because its rebuilt check
# compares the committed views with them. A release-candidate run sets
# SIGNOFF_ARGS=--record to renew runs/signoff.csv from its block.
# The change's synthesis runs on the CPUs that the base's flow leaves free,
# and the base's views and sign-off on the same CPUs beside the change's
# stage, views and sign-off.
BASE_SIGNOFF_CPUS ?= 8-14

signoff:
	@mkdir -p build
	@echo "signoff: the change's synthesis on CPUs $(BASE_SIGNOFF_CPUS) beside the base's flow, log in build/eco_synth.log"
	($(MAKE) --no-print-directory eco-synth RTM_CPUS=$(BASE_SIGNOFF_CPUS) > build/eco_synth.log 2>&1) & synth=$$!; \
	  $(MAKE) --no-print-directory final; status=$$?; \
	  wait $$synth || { tail -5 build/eco_synth.log; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	  echo "signoff: base views and sign-off on CPUs $(BASE_SIGNOFF_CPUS) beside the lock_lost change, log in build/signoff_base.log"; \
	  (taskset -c $(BASE_SIGNOFF_CPUS) scripts/handoff && \
	    taskset -c $(BASE_SIGNOFF_CPUS) signoff run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/oshogbo_rtm) > build/signoff_base.log 2>&1 & base=$$!; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  wait $$base || status=1; \
	  grep -E '^(PASS handoff|FAIL|ERROR|SIGNOFF)' build/signoff_base.log; \
	  scripts/check_targets || status=1; \
	  scripts/handoff_check || status=1; \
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
