# Metal-only change on the base layers

METAL_ODB = $(METAL_RESULTS)/6_metal.odb
METAL_GDS = $(METAL_RESULTS)/6_metal.gds
METAL_PATCH = $(METAL_RESULTS)/metal_patch.txt
METAL_LIBERTY = $(foreach group,AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 \
    SIMPLE_RVT_TT_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)
# Other runs share the machine, so the change keeps to four threads, detailed route too.
METAL_THREADS = 4

.PHONY: metal-patch metal metal-gds

# the patch that turns the base netlist into release 1.3's synthesized netlist
metal-patch: base synth
	@FLOW_DIR=$(METAL_DIR) STAGE_SETTINGS="$(TOOLS)" $(RUN_STAGE) metal_patch $(METAL_PATCH) \
	    $(BASE_CHECKED) $(BASE_RESULTS)/6_final.v $(RESULTS)/1_synth.v $(RFE_ROOT)/scripts/eco_patch.py -- \
	    python3 $(RFE_ROOT)/scripts/eco_patch.py --base $(BASE_RESULTS)/6_final.v --new $(RESULTS)/1_synth.v \
	    --liberty $(METAL_LIBERTY) --out $(METAL_PATCH)

# the patch made from spares, the touched nets routed, then timing by mode on the new extraction
metal: metal-patch
	@FLOW_DIR=$(METAL_DIR) STAGE_SETTINGS="$(METAL_THREADS) $(ROUTE_ITERATIONS) $(TOOLS)" \
	    $(RUN_STAGE) metal_eco $(METAL_ODB) $(BASE_CHECKED) $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.spef \
	    $(BASE_RESULTS)/scan_chains.txt $(METAL_PATCH) $(ROUTE_INPUTS) $(FLOW_SCRIPTS)/metal_eco.tcl -- \
	    env FLOW_THREADS=$(METAL_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) METAL_START=$(BASE_RESULTS)/6_final.odb \
	    METAL_START_SPEF=$(BASE_RESULTS)/6_final.spef METAL_PATCH=$(METAL_PATCH) METAL_CHAINS=$(BASE_RESULTS)/scan_chains.txt \
	    sh -c '$(OPENROAD) $(FLOW_SCRIPTS)/metal_eco.tcl && $(call MODE_TIMING,metal,6_metal.odb,spef)'

# GDS of the changed block, streamed as the gds target streams the final block
metal-gds: metal
	@FLOW_DIR=$(METAL_DIR) STAGE_SETTINGS="$(TOOLS) $(shell klayout -v)" $(RUN_STAGE) metal_gds $(METAL_GDS) \
	    $(METAL_DIR)/stamps/metal_eco.hash -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --output $(METAL_RESULTS)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(METAL_RESULTS) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=rfe -rd in_def=$(METAL_RESULTS)/6_metal.def \
	        -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(METAL_GDS) \
	        -rd tech_file=$(METAL_RESULTS)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

.PHONY: metal-layers metal-layers-bad

# Layer numbers of M1 to M9 and V1 to V9 in the kit's layer map, which a metal-only change may touch.
# M1 is among them because every via to a cell pin brings its own M1 pad.
METAL_LAYERS = 19,20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90,95
GDS_LAYERS = $(PYTHON_EXE) $(RFE_ROOT)/scripts/gds_layers.py --metal $(METAL_LAYERS)

# the changed block's GDS against the base's, layer by layer
metal-layers:
	@$(call NEED,$(BASE_RESULTS)/6_final.gds $(METAL_GDS))
	$(GDS_LAYERS) $(BASE_RESULTS)/6_final.gds $(METAL_GDS)

# The compare must refuse a layout with a box added on V0 and one on the gate layer.
metal-layers-bad:
	@$(call NEED,$(BASE_RESULTS)/6_final.gds $(METAL_GDS)); mkdir -p $(CHECKS_DIR); \
	$(GDS_LAYERS) $(BASE_RESULTS)/6_final.gds $(METAL_GDS) --case $(CASES)/gds_base_box.txt \
	    > $(CHECKS_DIR)/metal_layers_bad.log 2>&1; \
	status=$$?; grep -E 'FAIL' $(CHECKS_DIR)/metal_layers_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL base layer 7/0 changed' $(CHECKS_DIR)/metal_layers_bad.log && \
	    grep -q 'FAIL base layer 18/0 changed' $(CHECKS_DIR)/metal_layers_bad.log; then \
	    echo "refused the layout with boxes on V0 and the gate layer"; \
	else echo "accepted the layout with boxes on V0 and the gate layer (exit $$status)"; exit 1; fi
