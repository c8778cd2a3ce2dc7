# Layout and reset checks of the routed block

# These targets read what the flow left and rebuild nothing. Point them at another stage with,
# for example, make check-layout LAYOUT_ODB=build/flow/results/5_1_grt.odb.
LAYOUT_ODB ?= $(BLOCK).odb
SPARES_ODB ?= $(BLOCK).odb
ROUTED_DEF ?= $(BLOCK).def
RESET_NETLIST ?= $(BLOCK).v
ABSTRACT_LEF ?= $(RFE_ROOT)/build/views/rfe.lef
CHECKS_DIR = $(RFE_ROOT)/build/checks
CASES = $(RFE_ROOT)/tests/cases
comma := ,
SETTINGS = $(RFE_ROOT)/flow/settings.mk

CHECK_LAYOUT = openroad -python -exit $(RFE_ROOT)/scripts/check_layout.py --settings $(SETTINGS)
CHECK_SPARES = openroad -python -exit $(RFE_ROOT)/scripts/check_spares.py --settings $(SETTINGS)
CHECK_M7 = python3 $(RFE_ROOT)/scripts/check_m7.py --settings $(SETTINGS)
RESET_SIM = bash $(RFE_ROOT)/scripts/reset_sim.sh
NEED = for file in $(1); do [ -f $$file ] || { echo "missing $$file, which the flow writes"; exit 2; }; done

# $(call REFUSED,log,status,patterns,what): pass only when the check exited 1 with every expected MISS line
REFUSED = grep -E '^(MISS|FAIL)|: (FAIL|ERROR)' $(1); \
    for pattern in $(3); do grep -q "^MISS $$pattern" $(1) || { echo "no 'MISS $$pattern' line"; missing=1; }; done; \
    if [ $(2) -eq 1 ] && [ -z "$${missing:-}" ]; then echo "refused $(strip $(4))"; \
    else echo "accepted $(strip $(4)) (exit $(2)), log in $(1)"; exit 1; fi

.PHONY: check-layout check-layout-bad check-spares check-spares-bad check-m7 check-m7-bad reset-sim reset-sim-bad

# cell count, SLVT share, outline, utilization and supply pins of the routed database
check-layout:
	@$(call NEED,$(LAYOUT_ODB))
	$(CHECK_LAYOUT) --odb $(LAYOUT_ODB)

# The check must refuse a database with too many SLVT cells and a VSS strap pin missing.
check-layout-bad:
	@$(call NEED,$(LAYOUT_ODB)); mkdir -p $(CHECKS_DIR); \
	$(CHECK_LAYOUT) --odb $(LAYOUT_ODB) --case $(CASES)/layout_slvt_and_pin.txt \
	    > $(CHECKS_DIR)/check_layout_bad.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/check_layout_bad.log,$$status,\
	    "size" "SLVT share" "database VDD and VSS pin counts",the database with 30% of its cells removed$(comma) 30% SLVT and a VSS pin missing)

# spare clusters and their ties, placement, share and distance from the logic
check-spares:
	@$(call NEED,$(SPARES_ODB))
	$(CHECK_SPARES) --odb $(SPARES_ODB)

# The check must refuse a database whose clusters in a square of dense logic are removed, and one
# whose spare flops are clocked from another gate.
check-spares-bad:
	@$(call NEED,$(SPARES_ODB)); mkdir -p $(CHECKS_DIR); \
	$(CHECK_SPARES) --odb $(SPARES_ODB) --case $(CASES)/spares_region_removed.txt \
	    > $(CHECKS_DIR)/check_spares_bad.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/check_spares_bad.log,$$status,"spare distance",\
	    the database without the spare clusters of a 60 x 60 um square of logic)
	@$(CHECK_SPARES) --odb $(SPARES_ODB) --case $(CASES)/spares_flop_reclocked.txt \
	    > $(CHECKS_DIR)/check_spares_reclocked.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/check_spares_reclocked.log,$$status,"spare flop clocks",\
	    the database whose spare flops take the nearest leaf of another clock root)

# reserved M7 tracks in the routed DEF and in the abstract, and the abstract's supply pins
check-m7:
	@$(call NEED,$(ROUTED_DEF) $(ABSTRACT_LEF))
	$(CHECK_M7) --def $(ROUTED_DEF) --lef $(ABSTRACT_LEF)

# The check must refuse a DEF with an M7 strap on a reserved track and a LEF with a VSS pin missing.
check-m7-bad:
	@$(call NEED,$(ROUTED_DEF) $(ABSTRACT_LEF)); mkdir -p $(CHECKS_DIR); \
	sed -f $(CASES)/m7_strap_on_reserved.sed $(ROUTED_DEF) > $(CHECKS_DIR)/m7_bad.def || exit 2; \
	if cmp -s $(ROUTED_DEF) $(CHECKS_DIR)/m7_bad.def; then echo "m7_strap_on_reserved.sed changed nothing"; exit 1; fi; \
	$(CHECK_M7) --def $(CHECKS_DIR)/m7_bad.def > $(CHECKS_DIR)/check_m7_bad_def.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/check_m7_bad_def.log,$$status,"DEF reserved M7 tracks free",\
	    the DEF with an M7 strap on a reserved track)
	@awk -f $(CASES)/lef_supply_pin_removed.awk $(ABSTRACT_LEF) > $(CHECKS_DIR)/m7_bad.lef || exit 2; \
	if cmp -s $(ABSTRACT_LEF) $(CHECKS_DIR)/m7_bad.lef; then \
	    echo "lef_supply_pin_removed.awk changed nothing"; exit 1; fi; \
	$(CHECK_M7) --lef $(CHECKS_DIR)/m7_bad.lef > $(CHECKS_DIR)/check_m7_bad_lef.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/check_m7_bad_lef.log,$$status,"LEF VDD and VSS pin counts",\
	    the LEF with a VSS pin missing)

# four-state reset release of the final netlist
reset-sim:
	@$(call NEED,$(RESET_NETLIST))
	$(RESET_SIM) --netlist $(RESET_NETLIST) --work $(CHECKS_DIR)/reset_sim

# The simulation must refuse the netlist whose tap handoff clock gate is held shut.
reset-sim-bad:
	@$(call NEED,$(RESET_NETLIST)); mkdir -p $(CHECKS_DIR); \
	$(RESET_SIM) --netlist $(RESET_NETLIST) --work $(CHECKS_DIR)/reset_sim_bad --case $(CASES)/reset_sim_gate_stuck.txt \
	    > $(CHECKS_DIR)/reset_sim_bad.log 2>&1; \
	status=$$?; $(call REFUSED,$(CHECKS_DIR)/reset_sim_bad.log,$$status,"tap_cmd_valid known after release",\
	    the netlist with the tap handoff clock gate held shut)

.PHONY: check-gate-enables check-gate-enables-bad

# no input port in the cone of a clock gate enable, on the elaborated RTL
check-gate-enables:
	bash $(RFE_ROOT)/scripts/check_gate_enables.sh

# The check must refuse the capture enable that still takes snap_valid.
check-gate-enables-bad:
	bash $(RFE_ROOT)/scripts/check_gate_enables.sh --bad

.PHONY: survivor-proofs survivor-proofs-bad

# unit proofs that the surviving mutants change no output of their unit
survivor-proofs:
	bash $(RFE_ROOT)/scripts/prove_survivors.sh

# The proofs must fail on mutations that do change an output.
survivor-proofs-bad:
	bash $(RFE_ROOT)/scripts/prove_survivors.sh --bad

.PHONY: liberty-check liberty-check-bad

# Liberty models against the flat block on its SPEF, port by port at each corner
liberty-check:
	@$(call NEED,$(RFE_ROOT)/build/views/rfe_ss.lib $(RFE_ROOT)/build/views/rfe.spef)
	python3 $(RFE_ROOT)/scripts/liberty_check.py --views $(RFE_ROOT)/build/views --work $(CHECKS_DIR)/liberty

# The check must refuse the FF model given for the SS corner, and the latest model read for hold.
liberty-check-bad:
	@$(call NEED,$(RFE_ROOT)/build/views/rfe_ff.lib $(RFE_ROOT)/build/views/rfe.spef); mkdir -p $(CHECKS_DIR); \
	python3 $(RFE_ROOT)/scripts/liberty_check.py --views $(RFE_ROOT)/build/views --work $(CHECKS_DIR)/liberty_bad \
	    --corners ss --model-corner ff > $(CHECKS_DIR)/liberty_check_bad.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(CHECKS_DIR)/liberty_check_bad.log | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL ss: ' $(CHECKS_DIR)/liberty_check_bad.log; then \
	    echo "refused the FF model at SS"; \
	else echo "accepted the FF model at SS (exit $$status), log in $(CHECKS_DIR)/liberty_check_bad.log"; exit 1; fi
	@python3 $(RFE_ROOT)/scripts/liberty_check.py --views $(RFE_ROOT)/build/views --work $(CHECKS_DIR)/liberty_bad_hold \
	    --corners ff --min-suffix "" > $(CHECKS_DIR)/liberty_check_bad_hold.log 2>&1; \
	status=$$?; grep -E '^FAIL' $(CHECKS_DIR)/liberty_check_bad_hold.log | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .* hold flat' $(CHECKS_DIR)/liberty_check_bad_hold.log; then \
	    echo "refused the latest model for hold at FF"; \
	else echo "accepted the latest model for hold at FF (exit $$status), log in $(CHECKS_DIR)/liberty_check_bad_hold.log"; exit 1; fi
