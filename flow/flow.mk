# FLOW SETTINGS
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
SIGNOFF_OUT  ?= $(PROJECT_ROOT)/build/signoff

# Placement and repair give the same result only at the same thread count.
# make signoff runs each stage alone on the machine, at 14 threads; CI sets
# 8 on its command line, since its function checks run beside the flow.
NUM_CORES    := 14
# The detailed routes run alone on the machine, at 14 threads. Their memory
# hardly depends on the count (18.5 GB at a fifth of the first iteration on
# 14 threads, 17.6 GB on 8), and that iteration ran 1.7 times as fast
# (run drt-1).
ROUTE_CORES  := 14

# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) must never be
# mapped. The platform assigns DONT_USE_CELLS itself, so the list goes on
# make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
            WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)
RESULTS  = $(FLOW_WORK)/results/asap7/dcm/base
STAGES   = $(FLOW_WORK)/stages
STAMPS   = $(FLOW_WORK)/stamps
OPENROAD = cd $(PROJECT_ROOT) && FLOW_WORK=$(FLOW_WORK) DONT_USE='$(DONT_USE)' \
           openroad -exit -no_init -threads $(NUM_CORES)
OPENROAD_ROUTE = cd $(PROJECT_ROOT) && FLOW_WORK=$(FLOW_WORK) DONT_USE='$(DONT_USE)' \
                 openroad -exit -no_init -threads $(ROUTE_CORES)
OPENROAD_PYTHON = cd $(PROJECT_ROOT) && openroad -python -exit -no_init -no_splash

.PHONY: synth floorplan place repair cts global-route detailed-route eco final-db final views check check-bad-cases early ci FORCE

# CONTENT STAMPS
# The checkout is laid anew in every session while the build folder stays,
# so file dates mean nothing. Each stage depends on a stamp that holds the
# hash of the files and settings it reads, and the stamp is rewritten only
# when that hash changes.
# Every stage times the functional mode. Only the final report reads shift.
CONSTRAINTS   = constraints/common.tcl constraints/func.sdc
# Synthesis takes its clock period from config.mk, not from the SDC.
inputs_synth     = rtl/*.sv flow/config.mk
settings_synth   = $(DONT_USE)
inputs_floorplan = flow/common.tcl flow/wire_rc.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(CONSTRAINTS)
inputs_place     = flow/common.tcl flow/wire_rc.tcl flow/place.tcl flow/scan.tcl $(CONSTRAINTS)
settings_place   = threads $(NUM_CORES) $(DONT_USE)
inputs_repair    = flow/common.tcl flow/wire_rc.tcl flow/repair.tcl flow/report.tcl flow/rudy.tcl scripts/plot_placement.py $(CONSTRAINTS)
settings_repair  = threads $(NUM_CORES) $(DONT_USE)
inputs_cts       = flow/common.tcl flow/wire_rc.tcl flow/cts.tcl flow/scan_order.tcl flow/scan.tcl $(CONSTRAINTS)
settings_cts     = threads $(NUM_CORES) $(DONT_USE)
inputs_global_route   = flow/common.tcl flow/wire_rc.tcl flow/global_route.tcl $(CONSTRAINTS)
settings_global_route = threads $(NUM_CORES) $(DONT_USE)
inputs_detailed_route   = flow/common.tcl flow/wire_rc.tcl flow/detailed_route.tcl $(CONSTRAINTS)
settings_detailed_route = threads $(ROUTE_CORES)
inputs_eco       = flow/common.tcl flow/wire_rc.tcl flow/eco.tcl flow/eco_swap.tcl flow/vt_swap.tcl $(CONSTRAINTS)
settings_eco     = threads $(ROUTE_CORES) $(DONT_USE)
inputs_final     = flow/common.tcl flow/wire_rc.tcl flow/final.tcl flow/final_report.tcl $(CONSTRAINTS) constraints/shift.sdc

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_ROOT) && { echo '$(settings_$*)'; sha256sum $(inputs_$*); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb
# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, so
# under a parallel make both can start the synthesis script at once, and one
# read the other's half-written mem.json (run ci-23). Its make runs serially.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) -j1 DONT_USE_CELLS="$(DONT_USE)" synth

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(STAGES)/2_floorplan.odb
$(STAGES)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	mkdir -p $(STAGES)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGES)/2_floorplan.log

# GLOBAL PLACEMENT AND SCAN CHAINS
place: $(STAGES)/3_place.odb
$(STAGES)/3_place.odb: $(STAGES)/2_floorplan.odb $(STAMPS)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGES)/3_place.log

# TIMING REPAIR AND DETAILED PLACEMENT
repair: $(STAGES)/4_repair.odb
$(STAGES)/4_repair.odb: $(STAGES)/3_place.odb $(STAMPS)/repair.sha
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(STAGES)/4_repair.log
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen RUDY_DB=$@ RUDY_TABLE=$(STAGES)/4_reports/rudy.csv \
	  openroad -gui -exit -no_init -no_splash flow/rudy.tcl >$(STAGES)/4_rudy.log 2>&1
	$(OPENROAD_PYTHON) scripts/plot_placement.py $@ $(STAGES)/4_reports/rudy.csv \
	  $(STAGES)/4_reports/placement.png $(STAGES)/4_reports/congestion.png | tee $(STAGES)/4_reports/rudy.rpt

# CLOCK TREE, SCAN ORDER, HOLD REPAIR
cts: $(STAGES)/5_cts.odb
$(STAGES)/5_cts.odb: $(STAGES)/4_repair.odb $(STAMPS)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGES)/5_cts.log

# GLOBAL ROUTE AND REPAIR ON ROUTED WIRES
global-route: $(STAGES)/6_global_route.odb
$(STAGES)/6_global_route.odb: $(STAGES)/5_cts.odb $(STAMPS)/global_route.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(STAGES)/6_global_route.log

# FILL AND DETAILED ROUTE
detailed-route: $(STAGES)/7_detailed_route.odb
$(STAGES)/7_detailed_route.odb: $(STAGES)/6_global_route.odb $(STAMPS)/detailed_route.sha
	$(OPENROAD_ROUTE) flow/detailed_route.tcl 2>&1 | tee $(STAGES)/7_detailed_route.log

# ECO ON THE ROUTED DATABASE
eco: $(STAGES)/8_eco.odb
$(STAGES)/8_eco.odb: $(STAGES)/7_detailed_route.odb $(STAMPS)/eco.sha
	$(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(STAGES)/8_eco.log
	$(OPENROAD_ROUTE) flow/eco_swap.tcl 2>&1 | tee $(STAGES)/8_eco_swap.log

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# final-db stops at the database, netlist and parasitics, which is all
# that the kit-update ECO reads.
final-db: $(STAGES)/9_final.odb
final: $(STAGES)/9_final.gds
$(STAGES)/9_final.odb: $(STAGES)/8_eco.odb $(STAMPS)/final.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(STAGES)/9_final.log
$(STAGES)/9_final.gds: $(STAGES)/9_final.odb
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	# The two modes' reports read the database and run beside the merge.
	pids=""; for mode in func shift; do \
	  ( export MODE=$$mode; $(OPENROAD) flow/final_report.tcl >$(STAGES)/9_report_$$mode.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	failed=""; $(ORFS_MAKE) do-gds 2>&1 | tee $(STAGES)/9_gds.log || failed="$$failed gds"; \
	for pid in $$pids; do wait $$pid || failed="$$failed report"; done; \
	cat $(STAGES)/9_report_func.log $(STAGES)/9_report_shift.log; \
	if [ -n "$$failed" ]; then echo "final failed:$$failed"; exit 1; fi
	cp $(RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# The five views are written side by side, one session of 3 threads each.
VIEWS = sdc-func sdc-shift lib-slow lib-fast lef
OPENROAD_VIEW = $(subst -threads $(NUM_CORES),-threads 3,$(OPENROAD))
views: $(STAGES)/9_final.gds
	mkdir -p $(FLOW_WORK)/views
	pids=""; for view in $(VIEWS); do \
	  ( export VIEW=$$view; $(OPENROAD_VIEW) flow/views.tcl >$(FLOW_WORK)/views/$$view.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(VIEWS); for pid in $$pids; do \
	  wait $$pid || { failed="$$failed $$1"; tail -20 $(FLOW_WORK)/views/$$1.log; }; shift; \
	done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi
	cp $(STAGES)/9_final.gds $(FLOW_WORK)/views/dcm.gds
	cp $(STAGES)/9_final.v $(FLOW_WORK)/views/dcm.v
	cp $(STAGES)/9_final.spef $(FLOW_WORK)/views/dcm.spef
	ls -l $(FLOW_WORK)/views

# FLOORPLAN AND SCAN CHECK
# The checks judge the database as it stands and never build it, so a check
# cannot start a second run of the stages beside one that is going on. A
# missing database fails the check.
CHECK_DB ?= $(STAGES)/3_place.odb
check:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/common.tcl $(CHECK_DB)

# Every tests/cases/floorplan_* file is a bad input: a DEF is checked with
# the flow's settings, a settings file with the placed database. The check
# must fail, and fail on each item that the case's "# expect:" line names.
check-bad-cases:
	@cd $(PROJECT_ROOT) && for case in tests/cases/floorplan_*; do \
	  case $$case in \
	    *.def) arguments="--settings flow/common.tcl $$case" ;; \
	    *) arguments="--settings $$case $(CHECK_DB)" ;; \
	  esac; \
	  if openroad -python -exit -no_init -no_splash scripts/check_floorplan.py $$arguments >$(STAGES)/bad_case.log 2>&1; then \
	    echo "FAIL: the check passed the bad case $$case"; exit 1; \
	  fi; \
	  sed -n 's/^# expect: //p' $$case | tr ',' '\n' | sed 's/^ *//' | while read -r item; do \
	    grep -q "^FAIL $$item:" $(STAGES)/bad_case.log || { echo "FAIL: $$case did not fail on $$item"; exit 1; }; \
	  done || exit 1; \
	  echo "the check rejected $$case as expected"; \
	done

# EARLY SIGN-OFF
# Both modes, on the placed and stitched database.
early:
	cd $(PROJECT_ROOT) && signoff run signoff/dcm.toml --early $(STAGES)/3_place.odb --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
ci: place
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk check check-bad-cases
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk early
