# Sandperch-DCM build and checks
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF_CONFIG := signoff/dcm.toml
OUT := build/signoff
FLOW := $(MAKE) -f flow/flow.mk

.PHONY: all bench function four-state scan-shift model synth floorplan place repair check early ci signoff clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/function

# bench and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(OUT)/function

# The reset check in four-state simulation
four-state:
	tests/four_state/run.sh build/four_state

# Shift through every scan chain of the placed netlist
scan-shift: place
	scripts/scan_shift.py build/flow/stages/3_place.v --build build/scan_shift

# Murphi protocol models, outside CI
model:
	murphi/run.sh

# IMPLEMENTATION
synth floorplan place repair check early:
	$(FLOW) $@

# CONTINUOUS INTEGRATION
ci: function four-state
	$(FLOW) ci

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(OUT)/full

clean:
	rm -rf build/signoff build/four_state build/scan_shift
