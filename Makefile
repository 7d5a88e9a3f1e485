# Sandperch-DCM build and checks
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF_CONFIG := signoff/dcm.toml
OUT := build/signoff
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: all bench mutants four-state model synth floorplan place repair check early ci signoff clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/function

# The reset check in four-state simulation
four-state:
	tests/four_state/run.sh build/four_state

# Murphi protocol models, outside CI
model:
	murphi/run.sh

# IMPLEMENTATION
synth floorplan place repair check early:
	$(FLOW) $@

# CONTINUOUS INTEGRATION
ci: bench four-state

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(OUT)/full

clean:
	rm -rf build/signoff build/four_state
