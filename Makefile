# Sandperch-DCM build and checks
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/dcm.toml
OUT := build/signoff

.PHONY: all bench ci signoff clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/function

# CONTINUOUS INTEGRATION
ci: bench

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(OUT)/full

clean:
	rm -rf build/signoff
