# ECO SETTINGS
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
ECO_WORK     ?= $(PROJECT_ROOT)/build/flow_eco

# Pinned thread counts: the short steps run at 8 threads, since in make
# signoff they run beside each other (step 1 beside steps 2 to 4) and
# beside dcm's GDS, views and sign-off run; the routes and timing repairs
# at 14, as dcm's detailed route.
NUM_CORES    := 8
ROUTE_CORES  := 14

# The flow's own list, read from flow.mk so that the two never differ. The
# release's banned cells are added to it in the ECO's sessions.
DONT_USE := $(shell sed -n 's/^DONT_USE = //p' $(PROJECT_ROOT)/flow/flow.mk)
ifeq ($(strip $(DONT_USE)),)
  $(error flow/flow.mk sets no DONT_USE)
endif

ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
            WORK_HOME=$(ECO_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)
RESULTS  = $(ECO_WORK)/results/asap7/dcm/base
START    = $(FLOW_WORK)/stages/9_final.odb
ECO      = $(ECO_WORK)/stages
STAMPS   = $(ECO_WORK)/stamps
ENVIRONMENT = cd $(PROJECT_ROOT) && FLOW_WORK=$(FLOW_WORK) ECO_WORK=$(ECO_WORK) DONT_USE='$(DONT_USE)'
OPENROAD = $(ENVIRONMENT) openroad -exit -no_init -threads $(NUM_CORES)
OPENROAD_ROUTE = $(ENVIRONMENT) openroad -exit -no_init -threads $(ROUTE_CORES)
QUIET    = grep -v -E '^\[WARNING STA-1(111|212|140)\]'

.DELETE_ON_ERROR:
.PHONY: start swap legalize repair route timing final views FORCE

# CONTENT STAMPS
# As in flow.mk: each step depends on the hash of the files and settings
# that it reads. The release's files are rewritten by every make kit-update,
# so they count by content too.
KIT      = build/kit_update/banned_cells.tcl build/kit_update/estimate.tcl build/kit_update/rcx_patterns.rules
COMMON   = flow/common.tcl flow/kit_eco_common.tcl constraints/common.tcl constraints/func.sdc $(KIT)
REPORTS  = flow/kit_eco_report.tcl flow/clock_report.tcl constraints/shift.sdc
inputs_start    = $(COMMON) $(REPORTS) flow/kit_eco_start.tcl
inputs_swap     = $(COMMON) flow/kit_eco_swap.tcl
inputs_legalize = $(COMMON) flow/kit_eco_legalize.tcl
settings_legalize = threads $(NUM_CORES)
inputs_repair   = $(COMMON) flow/kit_eco_repair.tcl
settings_repair = threads $(NUM_CORES) $(DONT_USE)
inputs_route    = $(COMMON) flow/kit_eco_route.tcl
settings_route  = threads $(ROUTE_CORES)
inputs_timing   = $(COMMON) flow/kit_eco_timing.tcl flow/vt_swap.tcl
settings_timing = threads $(ROUTE_CORES) $(DONT_USE)
inputs_final    = $(COMMON) $(REPORTS) flow/kit_eco_final.tcl flow/config.mk

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_ROOT) && { echo '$(settings_$*)'; sha256sum $(inputs_$*); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of ECO step $* changed"; fi

# 1. THE SIGNED-OFF DATABASE UNDER THE NEW RULES
# The clock report may fail here, since these are the figures before the
# ECO, but it must run to its verdict.
# Nothing of the ECO reads these figures, so with make -j2 this step runs
# beside steps 2 to 4, and its three reports run side by side.
start: $(ECO)/1_start.spef
$(ECO)/1_start.spef: $(START) $(STAMPS)/start.sha
	mkdir -p $(ECO)
	$(OPENROAD) flow/kit_eco_start.tcl 2>&1 | $(QUIET) | tee $(ECO)/1_start.log
	pids=""; for mode in func shift; do \
	  ( $(ENVIRONMENT) ECO_DB=$(START) ECO_SPEF=$@ ECO_LABEL=start MODE=$$mode \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/kit_eco_report.tcl 2>&1 | $(QUIET) \
	    >$(ECO)/1_report_$$mode.log ) & pids="$$pids $$!"; \
	done; \
	{ $(ENVIRONMENT) CLOCK_DB=$(START) CLOCK_SPEF=$@ openroad -exit -no_init -no_splash flow/clock_report.tcl \
	  2>&1 || true; } | grep -v '^\[WARNING STA-1' >$(ECO)/1_clock.rpt & pids="$$pids $$!"; \
	failed=""; for pid in $$pids; do wait $$pid || failed=yes; done; \
	cat $(ECO)/1_report_func.log $(ECO)/1_report_shift.log $(ECO)/1_clock.rpt; \
	if [ -n "$$failed" ]; then exit 1; fi
	grep -q '^CLOCK CHECK \(PASSED\|FAILED\)' $(ECO)/1_clock.rpt

# 2. SWAPS OF THE BANNED CELLS
swap: $(ECO)/2_swap.odb
$(ECO)/2_swap.odb: $(START) $(STAMPS)/swap.sha
	mkdir -p $(ECO)
	$(OPENROAD) flow/kit_eco_swap.tcl 2>&1 | $(QUIET) | tee $(ECO)/2_swap.log

# 3. LEGALIZATION
legalize: $(ECO)/3_legalize.odb
$(ECO)/3_legalize.odb: $(ECO)/2_swap.odb $(STAMPS)/legalize.sha
	$(OPENROAD) flow/kit_eco_legalize.tcl 2>&1 | $(QUIET) | tee $(ECO)/3_legalize.log

# 4. ELECTRICAL REPAIR ON THE SCALED ESTIMATES
repair: $(ECO)/4_repair.odb
$(ECO)/4_repair.odb: $(ECO)/3_legalize.odb $(STAMPS)/repair.sha
	$(OPENROAD) flow/kit_eco_repair.tcl 2>&1 | $(QUIET) | tee $(ECO)/4_repair.log

# 5. ROUTE OF THE CHANGED NETS, FILL AND EXTRACTION
route: $(ECO)/5_route.odb
$(ECO)/5_route.odb: $(ECO)/4_repair.odb $(STAMPS)/route.sha
	$(OPENROAD_ROUTE) flow/kit_eco_route.tcl 2>&1 | $(QUIET) | tee $(ECO)/5_route_stage.log

# 6. TIMING REPAIR ON EXTRACTED WIRES
timing: $(ECO)/6_timing.odb
$(ECO)/6_timing.odb: $(ECO)/5_route.odb $(STAMPS)/timing.sha
	$(OPENROAD_ROUTE) flow/kit_eco_timing.tcl 2>&1 | $(QUIET) | tee $(ECO)/6_timing.log

# 7 AND 8. GRID, FINAL DATABASE, NETLIST, PARASITICS, GDS AND REPORTS
final: $(ECO)/8_final.gds
$(ECO)/8_final.odb: $(ECO)/6_timing.odb $(ECO)/1_start.spef $(STAMPS)/final.sha
	$(OPENROAD) flow/kit_eco_final.tcl 2>&1 | $(QUIET) | tee $(ECO)/8_final.log
$(ECO)/8_final.gds: $(ECO)/8_final.odb
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	# ORFS writes the merge log into a logs folder that only its synthesis
	# makes, and the ECO's folder has none: the merge stopped on it.
	mkdir -p $(ECO_WORK)/logs/asap7/dcm/base
	# The two modes' reports read the database and run beside the merge.
	pids=""; for mode in func shift; do \
	  ( $(ENVIRONMENT) ECO_DB=$(ECO)/8_final.odb ECO_SPEF=$(ECO)/8_final.spef ECO_LABEL=final MODE=$$mode \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/kit_eco_report.tcl 2>&1 | $(QUIET) \
	    >$(ECO)/8_report_$$mode.log ) & pids="$$pids $$!"; \
	done; \
	failed=""; $(ORFS_MAKE) do-gds 2>&1 | tee $(ECO)/8_gds.log || failed="$$failed gds"; \
	for pid in $$pids; do wait $$pid || failed="$$failed report"; done; \
	cat $(ECO)/8_report_func.log $(ECO)/8_report_shift.log; \
	if [ -n "$$failed" ]; then echo "final failed:$$failed"; exit 1; fi
	cp $(RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# The five views are written side by side, one session each (about
# 1.5 minutes against 4.5 one after another in route-15).
VIEWS = sdc-func sdc-shift lib-slow lib-fast lef
views: $(ECO)/8_final.gds
	mkdir -p $(ECO_WORK)/views
	pids=""; for view in $(VIEWS); do \
	  ( export VIEW=$$view; $(OPENROAD) flow/kit_eco_views.tcl >$(ECO_WORK)/views/$$view.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(VIEWS); for pid in $$pids; do \
	  wait $$pid || { failed="$$failed $$1"; tail -20 $(ECO_WORK)/views/$$1.log; }; shift; \
	done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi
	cp $(ECO)/8_final.gds $(ECO_WORK)/views/dcm.gds
	cp $(ECO)/8_final.v $(ECO_WORK)/views/dcm.v
	cp $(ECO)/8_final.spef $(ECO_WORK)/views/dcm.spef
	ls -l $(ECO_WORK)/views
