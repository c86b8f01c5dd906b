# Oshogbo-RTM build

SYMBOLS_PER_CYCLE ?= 6
CONFIG := signoff/oshogbo_rtm.toml
FLOW := flow/orfs.sh
RESULTS := build/flow/results/asap7/oshogbo_rtm/base
UNITS := $(patsubst tb/unit/%_tb.sv,%,$(wildcard tb/unit/*_tb.sv))
export RTM_SYMBOLS_PER_CYCLE := $(SYMBOLS_PER_CYCLE)

.PHONY: test lock bench mutants coverage unit sizes model vectors \
        synth floorplan place cts route final early check-floorplan \
        signoff clean

# Landing checks
test: bench model unit place early check-floorplan

# Sign-off command groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# Unit benches at one size, and the decoder and encoder at every size
unit:
	@set -e; for unit in $(UNITS); do tb/unit/run.sh $$unit $(SYMBOLS_PER_CYCLE); done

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

place: floorplan
	$(FLOW) global_place place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) grt route

final: route
	$(FLOW) finish

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan: place
	scripts/check_floorplan $(RESULTS)/3_place.odb

# Whole sign-off from a clean build
signoff: final
	signoff run $(CONFIG) --out build/signoff/oshogbo_rtm

clean:
	rm -rf build/flow build/signoff build/unit
