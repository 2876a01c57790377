# Coucal-HA build

REVISION ?= a0
SIGNOFF_CONFIG = signoff/coucal_ha_$(REVISION).toml

.PHONY: all test ci eco-src bench mutants coverage model early signoff clean

all: place

# Physical flow from synthesis to GDS, with its checks
include flow/make.mk

# Run what CI runs
test ci:
	bash scripts/ci.sh

# Bring the patched sources up to date (make.mk does it on every run)
eco-src:
	@echo "eco-src: build/eco/src is up to date"

# Check the design description and run the testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench-$(REVISION)

# Run the testbench against the mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants-$(REVISION)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage-$(REVISION)

# Rebuild to GDS and run the sign-off command and the own target checks
# RECORD=1 records the run's figures in runs/signoff.csv.
signoff:
	bash scripts/signoff.sh

# Check the protocol models (outside CI)
model:
	bash protocol/run_models.sh

clean:
	rm -rf build/*
