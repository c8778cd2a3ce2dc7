# Clock tree and global route targets

CTS_ODB = $(RESULTS)/4_cts.odb
GRT_ODB = $(RESULTS)/5_1_grt.odb
# Other runs share the machine, so these stages keep to four threads.
ROUTE_THREADS = 4
ROUTE_INPUTS = $(STAGE_INPUTS) $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/mode_timing.tcl \
    $(RFE_ROOT)/constraints/rfe_func.sdc $(RFE_ROOT)/constraints/rfe_shift.sdc
# The stages read the functional and shift constraints. The capture mode is timed on the final
# block only, so that a change to it reruns no layout stage.
MODE_TIMING = for mode in $(or $(4),func shift); do \
    TIMING_MODE=$$mode TIMING_STAGE=$(1) TIMING_DB=$(2) TIMING_PARASITICS=$(3) $(OPENROAD) $(FLOW_SCRIPTS)/mode_timing.tcl || exit 1; done

.PHONY: cts global-route

# clock tree, early macro clock, repair at SS and FF
cts: place
	@STAGE_SETTINGS="$(ROUTE_THREADS) $(TOOLS)" $(RUN_STAGE) cts $(CTS_ODB) \
	    $(PLACED_ODB) $(ROUTE_INPUTS) $(FLOW_SCRIPTS)/cts.tcl -- \
	    env FLOW_THREADS=$(ROUTE_THREADS) sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl && \
	    $(call MODE_TIMING,cts,4_cts.odb,placement)'

# global route with the reserved M7 tracks blocked
global-route: cts
	@STAGE_SETTINGS="$(ROUTE_THREADS) $(TOOLS)" $(RUN_STAGE) global_route $(GRT_ODB) \
	    $(CTS_ODB) $(ROUTE_INPUTS) $(FLOW_SCRIPTS)/global_route.tcl -- \
	    env FLOW_THREADS=$(ROUTE_THREADS) QT_QPA_PLATFORM=offscreen sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/global_route.tcl && \
	    $(call MODE_TIMING,grt,5_1_grt.odb,global_routing)'

ROUTE_ODB = $(RESULTS)/5_2_route.odb
ECO_ODB = $(RESULTS)/5_3_eco.odb
VT_ODB = $(RESULTS)/5_2_vt.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds
# Detailed routing is most of the run, so it takes eight threads.
PYTHON_EXE ?= python3
DETAIL_ROUTE_THREADS = 8
ROUTE_ITERATIONS = 64
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: detail-route eco vt-swap final gds layout-picture leakage

# detailed route within the guides, reserved M7 tracks still blocked
detail-route: global-route
	@STAGE_SETTINGS="$(DETAIL_ROUTE_THREADS) $(ROUTE_ITERATIONS) $(TOOLS)" $(RUN_STAGE) detail_route $(ROUTE_ODB) \
	    $(FLOW_DIR)/stamps/global_route.hash $(STAGE_INPUTS) $(FLOW_SCRIPTS)/detail_route.tcl -- \
	    env FLOW_THREADS=$(DETAIL_ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    $(OPENROAD) $(FLOW_SCRIPTS)/detail_route.tcl

# cells with slack moved to their RVT twins, wires kept
vt-swap: detail-route
	@STAGE_SETTINGS="$(ROUTE_THREADS) $(TOOLS)" $(RUN_STAGE) vt_swap $(VT_ODB) \
	    $(FLOW_DIR)/stamps/detail_route.hash $(ROUTE_INPUTS) $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/vt_swap.tcl -- \
	    env FLOW_THREADS=$(ROUTE_THREADS) sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/eco_extract.tcl && \
	    $(OPENROAD) $(FLOW_SCRIPTS)/vt_swap.tcl'

# port buffers, slew and clock slew fixes on the routed database
eco: vt-swap
	@STAGE_SETTINGS="$(DETAIL_ROUTE_THREADS) $(ROUTE_ITERATIONS) $(TOOLS)" $(RUN_STAGE) eco $(ECO_ODB) \
	    $(FLOW_DIR)/stamps/vt_swap.hash $(ROUTE_INPUTS) $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco.tcl \
	    $(FLOW_SCRIPTS)/eco_route.sh $(FLOW_SCRIPTS)/port_clock.tcl $(FLOW_SCRIPTS)/port_buffers.tcl -- \
	    env FLOW_THREADS=$(DETAIL_ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    sh -c 'ECO_EXTRACT=5_2_vt $(OPENROAD) $(FLOW_SCRIPTS)/eco_extract.tcl && bash $(FLOW_SCRIPTS)/eco_route.sh'

# fill, final views and timing on extracted parasitics
final: eco
	@STAGE_SETTINGS="$(ROUTE_THREADS) $(TOOLS)" $(RUN_STAGE) final $(FINAL_ODB) \
	    $(FLOW_DIR)/stamps/eco.hash $(ROUTE_INPUTS) $(RFE_ROOT)/constraints/rfe_capture.sdc $(FLOW_SCRIPTS)/final.tcl -- \
	    env FLOW_THREADS=$(ROUTE_THREADS) sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/final.tcl && \
	    $(call MODE_TIMING,final,6_final.odb,spef,func shift capture)'

# GDS from the final DEF and the kit's cell layouts. The kit ships no layout for the fakeram macros,
# so they stay empty cells named by their LEF.
gds: final
	@STAGE_SETTINGS="$(TOOLS) $(shell klayout -v)" $(RUN_STAGE) gds $(FINAL_GDS) \
	    $(FLOW_DIR)/stamps/final.hash -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --output $(RESULTS)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(RESULTS) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=rfe -rd in_def=$(RESULTS)/6_final.def \
	        -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(FINAL_GDS) \
	        -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

# picture of the signed-off block
layout-picture: final
	@STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) layout_picture $(BLOCK).png \
	    $(FLOW_DIR)/stamps/final.hash $(FLOW_SCRIPTS)/layout_picture.tcl $(RFE_ROOT)/scripts/small_picture.py -- \
	    sh -c 'env QT_QPA_PLATFORM=offscreen PICTURE_DB=$(BLOCK).odb $(OPENROAD) $(FLOW_SCRIPTS)/layout_picture.tcl && \
	    python3 $(RFE_ROOT)/scripts/small_picture.py $(BLOCK)_density.txt $(BLOCK)_small.png'

# leakage at SS and TT by flavour, of the final block or of LEAKAGE_ODB
LEAKAGE_ODB ?= $(FINAL_ODB)
leakage:
	@mkdir -p $(FLOW_DIR)/reports
	LEAKAGE_DB=$(LEAKAGE_ODB) LEAKAGE_REPORT=$(FLOW_DIR)/reports/leakage.txt FLOW_THREADS=2 $(OPENROAD) $(FLOW_SCRIPTS)/leakage.tcl
	@cat $(FLOW_DIR)/reports/leakage.txt
