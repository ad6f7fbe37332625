# tonlesap_mmu: bench, protocol models, flow and sign-off

SIGNOFF := signoff run signoff/tonlesap_mmu.toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all check bench mutants coverage early model signoff clean

all: check

# What CI runs on every landing
check: bench mutants floorplan-check floorplan-check-fails early

bench:
	$(SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) -j $(THREADS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) -j $(THREADS) --only coverage --out build/signoff/coverage

early: place
	$(SIGNOFF) -j $(THREADS) --early build/flow/5_place.odb --out build/signoff/early

model:
	$(MAKE) -C model

signoff:
	$(SIGNOFF) -j $(THREADS)

clean:
	rm -rf build/flow build/signoff build/model

include flow/flow.mk
