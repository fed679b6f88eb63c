LEVELS := ha_slice ha_order ha_top
SIGNOFF_CORES ?= 4
# the top's sign-off runs, which lie on the critical path of make signoff
TOP_SIGNOFF_CORES ?= 6
signoff_cores = $(if $(filter ha_top%,$(1)),$(TOP_SIGNOFF_CORES),$(SIGNOFF_CORES))

.PHONY: all ci test bench mutants early lock model model-check clean

all: ci

include $(wildcard mk/*.mk)

lock:
	signoff lock

bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$*.bench

mutants-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/$*.function

test: ci

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
