# Sandperch-DCM build and checks
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF_CONFIG := signoff/dcm.toml
OUT := build/signoff
FLOW := $(MAKE) -f flow/flow.mk
STAGES := build/flow/stages
OPENROAD_PYTHON := openroad -python -exit -no_init -no_splash

.PHONY: all bench function four-state scan-shift model synth floorplan place repair cts global-route \
        detailed-route eco final-db final views check early clock targets picture parasitics kit-update kit-update-bad-case \
        eco-kit eco-kit-views eco-kit-check ci flow-ci signoff signoff-dcm signoff-dcm_eco clean

all: bench

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(OUT)/function

# bench, coverage and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/function

# The reset check in four-state simulation
four-state:
	tests/four_state/run.sh build/four_state

# Shift through every scan chain of the routed netlist, as the tree stage
# ordered them
scan-shift: final
	scripts/scan_shift.py $(STAGES)/9_final.v --chains $(STAGES)/5_scan_chains.txt --build build/scan_shift

# Murphi protocol models, outside CI
model:
	murphi/run.sh

# IMPLEMENTATION
synth floorplan place repair cts global-route detailed-route eco final-db final views check early:
	$(FLOW) $@

# Insertion delay and skew over every clock sink, on extracted wires
clock: final
	CLOCK_DB=$(STAGES)/9_final.odb CLOCK_SPEF=$(STAGES)/9_final.spef FLOW_WORK=build/flow \
	  openroad -exit -no_init -no_splash flow/clock_report.tcl 2>&1 | grep -v '^\[WARNING STA-1' | tee $(STAGES)/9_clock.rpt

# The routed layout, M2 to M7, drawn from the GDS, and the floorplan with
# the macros, ports and cells by unit drawn from the database
picture: final
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(STAGES)/9_final.gds $(STAGES)/9_layout.png
	$(OPENROAD_PYTHON) scripts/floorplan_picture.py $(STAGES)/9_final.odb $(STAGES)/9_floorplan.png
	@if $(OPENROAD_PYTHON) scripts/floorplan_picture.py tests/cases/picture_not_a_database.odb \
	    $(STAGES)/floorplan_bad_case.png >$(STAGES)/floorplan_bad_case.log 2>&1; then \
	  echo "FAIL: the floorplan picture accepted tests/cases/picture_not_a_database.odb"; exit 1; \
	fi
	@grep -q 'not an OpenDB database' $(STAGES)/floorplan_bad_case.log && \
	  echo "the floorplan picture rejected tests/cases/picture_not_a_database.odb as expected"

# SLVT share, starting utilization and aspect ratio, and the check's bad case
targets: final
	$(OPENROAD_PYTHON) scripts/check_targets.py $(STAGES)/9_final.odb | tee $(STAGES)/9_targets.rpt
	@if $(OPENROAD_PYTHON) scripts/check_targets.py $(STAGES)/9_final.odb \
	    --limits tests/cases/targets_slvt_tight.json >$(STAGES)/targets_bad_case.log 2>&1; then \
	  echo "FAIL: the target check passed tests/cases/targets_slvt_tight.json"; exit 1; \
	fi
	@grep -q '^FAIL SLVT share' $(STAGES)/targets_bad_case.log && echo "the target check rejected tests/cases/targets_slvt_tight.json as expected"
	@if $(OPENROAD_PYTHON) scripts/check_targets.py $(STAGES)/9_final.odb \
	    --limits tests/cases/targets_utilization_tight.json >$(STAGES)/targets_bad_case_utilization.log 2>&1; then \
	  echo "FAIL: the target check passed tests/cases/targets_utilization_tight.json"; exit 1; \
	fi
	@grep -q '^FAIL starting utilization' $(STAGES)/targets_bad_case_utilization.log && echo "the target check rejected tests/cases/targets_utilization_tight.json as expected"

# Estimated wire parasitics of the second global route against the
# extracted ones of the routed database, with every endpoint's setup slack
# in both, and the comparison's bad case. The databases are judged as they
# stand and never built here.
parasitics:
	mkdir -p build/parasitics
	scripts/compare_parasitics.py $(STAGES)/6_global_route.odb $(STAGES)/8_routed.spef \
	  --segments $(STAGES)/6_global_route.segments --work build/parasitics --csv build/parasitics/nets.csv \
	  | tee build/parasitics/parasitics.rpt
	@if scripts/compare_parasitics.py $(STAGES)/6_global_route.odb tests/cases/parasitics_truncated.spef \
	    >build/parasitics/bad_case.log 2>&1; then \
	  echo "FAIL: the comparison accepted tests/cases/parasitics_truncated.spef"; exit 1; \
	fi
	@grep -q 'the file ends inside net' build/parasitics/bad_case.log && \
	  echo "the comparison rejected tests/cases/parasitics_truncated.spef as expected"

# KIT UPDATE
# The late kit release applied to the installed kit: banned cells, scaled
# extraction rules and wire estimates, all in the build folder
kit-update:
	mkdir -p build/kit_update
	scripts/kit_update.py build/kit_update | tee build/kit_update/kit_update.log

kit-update-bad-case:
	@mkdir -p build/kit_update_bad_case
	@if scripts/kit_update.py build/kit_update_bad_case --rules tests/cases/kit_update_missing_layer.rules \
	    >build/kit_update_bad_case/kit_update.log 2>&1; then \
	  echo "FAIL: kit_update.py accepted tests/cases/kit_update_missing_layer.rules"; exit 1; \
	fi
	@cat build/kit_update_bad_case/kit_update.log
	@grep -q "expected 'Metal 3 RESOVER'" build/kit_update_bad_case/kit_update.log && \
	  echo "kit_update.py rejected tests/cases/kit_update_missing_layer.rules as expected"

# KIT-UPDATE ECO
# The level dcm_eco: the late kit release applied as an ECO on the final
# dcm database, whose own stages stay as they are.
ECO_FLOW := $(MAKE) -f flow/kit_eco.mk
ECO_STAGES := build/flow_eco/stages
ECO_SIGNOFF_CONFIG := signoff/dcm_eco.toml

eco-kit: kit-update final
	$(ECO_FLOW) -j2 final

eco-kit-views: eco-kit
	$(ECO_FLOW) views

# The ECO's own checks judge the database as it stands and never build it.
# Every check runs, and each must also reject its bad case: the dcm
# database for the banned cells, and a file in tests/cases for the others.
ECO_CLOCK = FLOW_WORK=build/flow openroad -exit -no_init -no_splash flow/clock_report.tcl 2>&1 | grep -v '^\[WARNING STA-1'
eco-kit-check:
	@failed=""; \
	$(OPENROAD_PYTHON) scripts/check_eco.py $(ECO_STAGES)/8_final.odb --start $(STAGES)/9_final.odb \
	  | tee $(ECO_STAGES)/8_eco_check.rpt || failed="$$failed banned-and-macros"; \
	$(OPENROAD_PYTHON) scripts/check_targets.py $(ECO_STAGES)/8_final.odb | tee $(ECO_STAGES)/8_targets.rpt || failed="$$failed targets"; \
	CLOCK_DB=$(ECO_STAGES)/8_final.odb CLOCK_SPEF=$(ECO_STAGES)/8_final.spef $(ECO_CLOCK) \
	  | tee $(ECO_STAGES)/8_clock.rpt || failed="$$failed clock"; \
	bad_case() { \
	  name=$$1; expected=$$2; shift 2; \
	  if "$$@" >$(ECO_STAGES)/bad_case_$$name.log 2>&1; then \
	    echo "FAIL: the $$name check passed its bad case"; return 1; \
	  fi; \
	  grep -q "$$expected" $(ECO_STAGES)/bad_case_$$name.log || { echo "FAIL: the $$name bad case did not fail on '$$expected'"; return 1; }; \
	  echo "the $$name check rejected its bad case as expected"; \
	}; \
	bad_case banned '^FAIL banned cells' \
	  $(OPENROAD_PYTHON) scripts/check_eco.py $(STAGES)/9_final.odb --start $(STAGES)/9_final.odb || failed="$$failed banned-bad-case"; \
	bad_case macros '^FAIL macro place' \
	  $(OPENROAD_PYTHON) scripts/check_eco.py tests/cases/eco_macro_moved.def --start $(STAGES)/9_final.odb || failed="$$failed macros-bad-case"; \
	bad_case slvt '^FAIL SLVT share' \
	  $(OPENROAD_PYTHON) scripts/check_targets.py $(ECO_STAGES)/8_final.odb --limits tests/cases/targets_slvt_tight.json \
	  || failed="$$failed slvt-bad-case"; \
	bad_case clock '^FAIL core_clk insertion' bash -o pipefail -c \
	  "CLOCK_DB=$(ECO_STAGES)/8_final.odb CLOCK_SPEF=tests/cases/eco_clock_heavy_root.spef $(ECO_CLOCK)" \
	  || failed="$$failed clock-bad-case"; \
	if [ -n "$$failed" ]; then echo "eco-kit-check: failed:$$failed"; exit 1; fi; \
	echo "eco-kit-check: every check and bad case passed"

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, which CI runs at 8 threads.
ci:
	$(MAKE) -j3 --output-sync=target function four-state flow-ci

flow-ci:
	$(FLOW) ci NUM_CORES=8

# FULL SIGN-OFF
# Everything from a clean checkout to GDS and the hand-off views of both
# levels, dcm and its kit-update ECO dcm_eco, the sign-off command on each,
# and the project's own checks. Once the final dcm database is written, the
# two levels' parts run side by side: dcm's GDS, views, sign-off run and
# checks read that database only, while the kit-update ECO builds from it
# in build/flow_eco. Only the dcm part calls flow/flow.mk, since two makes
# of the same stages would race on their content stamps. A detailed route
# holds 30 to 34 GB and slows to the pace of whatever runs beside it, so
# dcm's sign-off run waits until the ECO's route has ended (the file
# build/signoff/dcm_eco-route.done, written whether the route passed or
# not). Each part logs to build/signoff/<part>.log and writes what failed
# to build/signoff/<part>.failed. Every part runs, and the target fails at
# the end if any part failed.
signoff:
	@mkdir -p $(OUT); failed=""; \
	echo "make signoff: final database starts $$(date +%T)"; \
	rm -f $(OUT)/signoff-dcm.failed $(OUT)/signoff-dcm_eco.failed $(OUT)/dcm_eco-route.done; \
	$(MAKE) final-db || failed="$$failed final"; \
	echo "make signoff: both levels' parts start $$(date +%T)"; \
	$(MAKE) signoff-dcm SIGNOFF_AFTER=$(OUT)/dcm_eco-route.done & part=$$!; $(MAKE) signoff-dcm_eco; wait $$part; \
	for part in signoff-dcm signoff-dcm_eco; do \
	  if [ ! -f $(OUT)/$$part.failed ]; then failed="$$failed $$part(no-status)"; \
	  elif grep -q "[^[:space:]]" $(OUT)/$$part.failed; then failed="$$failed $$(cat $(OUT)/$$part.failed)"; fi; \
	done; \
	echo "make signoff: ends $$(date +%T)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# dcm: GDS, hand-off views, the sign-off command and the project's checks.
# SIGNOFF_AFTER names a file to wait for before the sign-off run.
signoff-dcm:
	@mkdir -p $(OUT); failed=""; \
	{ \
	  echo "signoff-dcm starts $$(date +%T)"; \
	  $(MAKE) views || failed="$$failed views"; \
	  if [ -n "$(SIGNOFF_AFTER)" ]; then \
	    echo "signoff-dcm: waits for $(SIGNOFF_AFTER) from $$(date +%T)"; \
	    while [ ! -e $(SIGNOFF_AFTER) ]; do sleep 20; done; \
	  fi; \
	  echo "signoff-dcm: sign-off run starts $$(date +%T)"; \
	  signoff run $(SIGNOFF_CONFIG) --out $(OUT)/full --record || failed="$$failed signoff"; \
	  for step in scan-shift four-state clock targets picture; do $(MAKE) $$step || failed="$$failed $$step"; done; \
	  echo "signoff-dcm ends $$(date +%T):$$failed"; \
	  echo "$$failed" >$(OUT)/signoff-dcm.failed; \
	} >$(OUT)/signoff-dcm.log 2>&1

# dcm_eco: the kit-update ECO on the final dcm database, its views, the
# sign-off command and the ECO's own checks. Step 1 (the figures before the
# ECO) runs beside steps 2 to 5 (make -j2), and the ECO's checks beside its
# sign-off run.
signoff-dcm_eco:
	@mkdir -p $(OUT); failed=""; \
	{ \
	  echo "signoff-dcm_eco starts $$(date +%T)"; \
	  $(MAKE) kit-update && $(ECO_FLOW) -j2 start route || failed="$$failed eco-kit-route"; \
	  echo "signoff-dcm_eco: route ends $$(date +%T)"; touch $(OUT)/dcm_eco-route.done; \
	  if [ -z "$$failed" ]; then $(ECO_FLOW) -j2 final && $(ECO_FLOW) views || failed="$$failed eco-kit-views"; fi; \
	  echo "signoff-dcm_eco: sign-off run starts $$(date +%T)"; \
	  $(MAKE) eco-kit-check >$(OUT)/eco-kit-check.log 2>&1 & check=$$!; \
	  signoff run $(ECO_SIGNOFF_CONFIG) --out $(OUT)/dcm_eco --record || failed="$$failed signoff-dcm_eco"; \
	  wait $$check || failed="$$failed eco-kit-check"; cat $(OUT)/eco-kit-check.log; \
	  echo "signoff-dcm_eco ends $$(date +%T):$$failed"; \
	  echo "$$failed" >$(OUT)/signoff-dcm_eco.failed; \
	} >$(OUT)/signoff-dcm_eco.log 2>&1

clean:
	rm -rf build/signoff build/four_state build/scan_shift build/kit_update build/kit_update_bad_case \
	  build/parasitics build/flow_eco
