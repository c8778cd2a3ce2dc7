# Metal-only ECO trial

METAL_DIR = $(FLOW_DIR)/metal
METAL_RESULTS = $(METAL_DIR)/results
METAL_ODB = $(METAL_RESULTS)/6_metal.odb
METAL_GDS = $(METAL_RESULTS)/6_metal.gds
METAL_SCOPE = u_handoff.
# No net at the handoff controller's registers has 100 ps of hold slack at FF. The inverter pair
# only adds delay, so 50 ps of hold is enough and the setup floor carries the margin.
METAL_SETUP_SLACK = 400
METAL_HOLD_SLACK = 50
# Other runs share the machine, so the trial keeps to four threads, detailed route too.
METAL_THREADS = 4
METAL_SIGNOFF_OUT = build/signoff/metal

.PHONY: metal-trial metal-trial-signoff

# splice a spare inverter pair into one net of the final block, route only the touched nets,
# then stream the GDS as the gds target does
metal-trial: $(FINAL_ODB) $(RESULTS)/6_final.spef
	@FLOW_DIR=$(METAL_DIR) STAGE_SETTINGS="$(METAL_SCOPE) $(METAL_SETUP_SLACK) $(METAL_HOLD_SLACK) $(METAL_THREADS) $(ROUTE_ITERATIONS) $(TOOLS)" \
	    $(RUN_STAGE) metal_eco $(METAL_ODB) $(FINAL_ODB) $(RESULTS)/6_final.spef $(ROUTE_INPUTS) \
	    $(FLOW_SCRIPTS)/metal_eco.tcl -- \
	    env FLOW_THREADS=$(METAL_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) METAL_START=$(FINAL_ODB) \
	    METAL_START_SPEF=$(RESULTS)/6_final.spef METAL_SCOPE=$(METAL_SCOPE) METAL_SETUP_SLACK=$(METAL_SETUP_SLACK) \
	    METAL_HOLD_SLACK=$(METAL_HOLD_SLACK) $(OPENROAD) $(FLOW_SCRIPTS)/metal_eco.tcl
	@FLOW_DIR=$(METAL_DIR) STAGE_SETTINGS="$(TOOLS) $(shell klayout -v)" $(RUN_STAGE) metal_gds $(METAL_GDS) \
	    $(METAL_DIR)/stamps/metal_eco.hash -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --output $(METAL_RESULTS)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(METAL_RESULTS) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=rfe -rd in_def=$(METAL_RESULTS)/6_metal.def \
	        -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(METAL_GDS) \
	        -rd tech_file=$(METAL_RESULTS)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'

# frozen layout against the final block and equivalence with the synthesized netlist
metal-trial-signoff: metal-trial
	@mkdir -p build/signoff
	signoff run signoff/rfe_metal.toml -j $(METAL_THREADS) --only frozen,equiv --out $(METAL_SIGNOFF_OUT) 2>&1 | \
	    tee build/signoff/metal.log; test $${PIPESTATUS[0]} -eq 0
