# FLOW SETTINGS
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK    ?= $(PROJECT_ROOT)/build/flow
NUM_CORES    ?= 8
ORFS_MAKE     = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
                WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) must never be
# mapped. The platform assigns DONT_USE_CELLS itself, so the list goes on
# make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

RESULTS  = $(FLOW_WORK)/results/asap7/dcm/base
STAGES   = $(FLOW_WORK)/stages
OPENROAD = cd $(PROJECT_ROOT) && FLOW_WORK=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
           openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(PROJECT_ROOT)/flow/config.mk $(wildcard $(PROJECT_ROOT)/constraints/*)
	$(ORFS_MAKE) DONT_USE_CELLS="$(DONT_USE)" synth

# FLOORPLAN, POWER GRID AND SCAN
floorplan: $(STAGES)/2_floorplan.odb
$(STAGES)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(PROJECT_ROOT)/flow/floorplan.tcl $(PROJECT_ROOT)/flow/common.tcl
	mkdir -p $(STAGES)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGES)/2_floorplan.log
