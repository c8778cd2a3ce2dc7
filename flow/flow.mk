# Physical flow targets

export RFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(RFE_ROOT)/flow/settings.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_SCRIPTS = $(RFE_ROOT)/flow
export FLOW_SDC = $(RFE_ROOT)/constraints/rfe_flow.sdc
export RTL_DIR ?= $(RFE_ROOT)/rtl
# The planned three multipliers build in build/flow, other counts beside it.
export FLOW_DIR ?= $(RFE_ROOT)/build/flow$(if $(filter-out 3,$(COMPLEX_MULTIPLIERS)),/cm$(COMPLEX_MULTIPLIERS))
RESULTS = $(FLOW_DIR)/results
# the signed-off block, which sign-off, the views and the project checks read
BLOCK ?= $(RESULTS)/6_final
PLACED_CI_ODB = $(RESULTS)/3_1_global.odb
PLACED_ODB = $(RESULTS)/3_place.odb

OPENROAD = openroad -no_init -no_splash -exit
RUN_STAGE = $(RFE_ROOT)/flow/run_stage.sh
TOOLS := $(shell yosys -V; openroad -version)
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
STAGE_INPUTS = $(FLOW_SCRIPTS)/common.tcl $(RFE_ROOT)/flow/settings.mk $(FLOW_SDC)
ORFS_WORK = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/rfe/base
CHECK_FLOORPLAN = openroad -python -exit $(RFE_ROOT)/scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb

.PHONY: synth floorplan place-ci place place-timing picture check-floorplan check-floorplan-ci check-floorplan-bad \
    scan-flush scan-flush-bad check-floorplan-final

# ORFS synthesis at the slow corner
synth:
	@STAGE_SETTINGS="$(COMPLEX_MULTIPLIERS) $(SYNTH_DONT_USE) $(TOOLS)" $(RUN_STAGE) synth $(RESULTS)/1_synth.odb \
	    $(RTL_FILES) $(RFE_ROOT)/flow/config.mk $(FLOW_SDC) $(FLOW_SCRIPTS)/synth_report.tcl -- \
	    sh -c 'rm -rf $(ORFS_WORK) && \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RFE_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	        NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth && \
	    cp $(ORFS_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v && \
	    $(OPENROAD) $(FLOW_SCRIPTS)/synth_report.tcl'

# outline, macros, pins, scan flops, taps, grid and reserved tracks
floorplan: synth
	@STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) floorplan $(RESULTS)/2_floorplan.odb \
	    $(FLOW_DIR)/stamps/synth.hash $(STAGE_INPUTS) \
	    $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl macros.tcl pins.tcl scan_swap.tcl pdn.tcl reserve_m7.tcl) -- \
	    $(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl

# global placement, as CI runs it
place-ci: floorplan
	@STAGE_SETTINGS="$(PLACE_TIMING_DRIVEN) $(TOOLS)" $(RUN_STAGE) global_place $(PLACED_CI_ODB) \
	    $(FLOW_DIR)/stamps/floorplan.hash $(STAGE_INPUTS) $(FLOW_SCRIPTS)/global_place.tcl -- \
	    $(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl

# scan stitching, repair and detailed placement
place: place-ci
	@STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) detail_place $(PLACED_ODB) \
	    $(FLOW_DIR)/stamps/global_place.hash $(STAGE_INPUTS) $(FLOW_SCRIPTS)/detail_place.tcl \
	    $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/spares.tcl -- \
	    $(OPENROAD) $(FLOW_SCRIPTS)/detail_place.tcl

# functional and shift timing of the placed block at SS
place-timing: place
	@STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) place_timing $(FLOW_DIR)/reports/place_timing_shift.txt \
	    $(FLOW_DIR)/stamps/detail_place.hash $(STAGE_INPUTS) $(FLOW_SCRIPTS)/report_timing.tcl \
	    $(RFE_ROOT)/constraints/rfe_func.sdc $(RFE_ROOT)/constraints/rfe_shift.sdc -- \
	    sh -c 'TIMING_MODE=func $(OPENROAD) $(FLOW_SCRIPTS)/report_timing.tcl && \
	    TIMING_MODE=shift $(OPENROAD) $(FLOW_SCRIPTS)/report_timing.tcl'

# picture of the placed floorplan
picture: place
	@STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) picture $(RESULTS)/3_place.png \
	    $(FLOW_DIR)/stamps/detail_place.hash $(FLOW_SCRIPTS)/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl

# floorplan and scan targets, on the detailed and on the global placement
check-floorplan: place
	$(CHECK_FLOORPLAN) --placed $(PLACED_ODB) --settings $(RFE_ROOT)/flow/settings.mk

check-floorplan-ci: place-ci
	$(CHECK_FLOORPLAN) --placed $(PLACED_CI_ODB) --settings $(RFE_ROOT)/flow/settings.mk

# The check must refuse a settings file with a 1.4 outline ratio.
check-floorplan-bad: floorplan
	@$(CHECK_FLOORPLAN) --placed $(RESULTS)/2_floorplan.odb --settings $(RFE_ROOT)/tests/cases/wrong_aspect.mk \
	    > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; status=$$?; \
	grep -E '^(MISS|FAIL)' $(FLOW_DIR)/logs/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^MISS outline ratio setting' $(FLOW_DIR)/logs/check_floorplan_bad.log; then \
	    echo "check_floorplan refused the wrong outline ratio"; \
	else \
	    echo "check_floorplan accepted a wrong outline ratio (exit $$status)"; exit 1; \
	fi

# scan flush of the placed netlist, or of another database given as SCAN_FLUSH_ODB
SCAN_FLUSH_ODB ?= $(PLACED_ODB)
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_FLUSH = python3 $(RFE_ROOT)/scripts/scan_flush.py --odb $(SCAN_FLUSH_ODB) --chains $(SCAN_CHAINS) \
    --threads $(FLOW_THREADS)

scan-flush: $(if $(filter $(PLACED_ODB),$(SCAN_FLUSH_ODB)),place)
	$(SCAN_FLUSH) --work $(FLOW_DIR)/scan_flush

# The flush must fail on exactly the chain whose link the case file cuts.
scan-flush-bad: $(if $(filter $(PLACED_ODB),$(SCAN_FLUSH_ODB)),place)
	@$(SCAN_FLUSH) --work $(FLOW_DIR)/scan_flush_bad --case $(RFE_ROOT)/tests/cases/scan_broken_link.txt \
	    > $(FLOW_DIR)/logs/scan_flush_bad.log 2>&1; status=$$?; \
	grep -E '(cut|FAIL|ERROR)' $(FLOW_DIR)/logs/scan_flush_bad.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c ' FAIL chain' $(FLOW_DIR)/logs/scan_flush_bad.log) -eq 1 ] && \
	    grep -q ' FAIL chain.*cut at position' $(FLOW_DIR)/logs/scan_flush_bad.log; then \
	    echo "scan_flush refused the chain with the cut link"; \
	else \
	    echo "scan_flush did not single out the cut link (exit $$status)"; exit 1; \
	fi

# floorplan targets on the signed-off block
check-floorplan-final:
	openroad -python -exit $(RFE_ROOT)/scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.odb \
	    --placed $(BLOCK).odb --settings $(RFE_ROOT)/flow/settings.mk
