LEVELS := ha_slice ha_order ha_top
SIGNOFF_CORES ?= 4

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
