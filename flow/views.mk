# Hand-off views of the routed block

VIEWS_FROM ?= $(BLOCK)
VIEWS_DIR ?= $(RFE_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
# extract on the routed block, estimate from placement on an earlier stage
VIEWS_PARASITICS ?= extract
# Other runs share the machine, so the views keep to three threads.
VIEWS_JOBS = 3
VIEWS_CORNERS = ss tt ff
VIEWS_SESSIONS = $(foreach corner,$(VIEWS_CORNERS),model_$(corner) func_$(corner) shift_$(corner))
VIEWS_ENV = env VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_FROM=$(VIEWS_FROM) \
    VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_TIMING_INPUTS = $(VIEWS_FROM).odb $(VIEWS_WORK)/stamps/views_physical.hash $(FLOW_SCRIPTS)/common.tcl \
    $(FLOW_SCRIPTS)/views_timing.tcl $(RFE_ROOT)/constraints/rfe_func.sdc $(RFE_ROOT)/constraints/rfe_shift.sdc \
    /opt/signoff/sdc.tcl

.PHONY: views views-physical views-timing views-check views-check-bad

views: views-check

# GDS as streamed by the flow
$(VIEWS_DIR)/rfe.gds: $(VIEWS_FROM).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# netlist, parasitics and abstract
views-physical: $(VIEWS_FROM).odb
	@mkdir -p $(VIEWS_DIR)
	@FLOW_DIR=$(VIEWS_WORK) STAGE_SETTINGS="$(VIEWS_PARASITICS) $(TOOLS)" $(RUN_STAGE) views_physical $(VIEWS_DIR)/rfe.lef \
	    $(VIEWS_FROM).odb $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/views.tcl $(RFE_ROOT)/flow/settings.mk -- \
	    $(VIEWS_ENV) FLOW_THREADS=$(VIEWS_JOBS) $(OPENROAD) $(FLOW_SCRIPTS)/views.tcl

# One timing session, named by view and corner (func_ss): a Liberty model or a mode's constraints.
VIEWS_SESSION = view=$${0%_*}; corner=$${0\#*_}; \
    case $$view in model) output=work/rfe_$$corner.wtm.lib ;; *) output=rfe_$${view}_$$corner.sdc ;; esac; \
    FLOW_DIR=$(VIEWS_WORK) STAGE_SETTINGS="$$0 $(TOOLS)" $(RUN_STAGE) views_$$0 $(VIEWS_DIR)/$$output \
    $(VIEWS_TIMING_INPUTS) -- $(VIEWS_ENV) FLOW_THREADS=1 VIEWS_VIEW=$$view VIEWS_CORNER=$$corner \
    $(OPENROAD) $(FLOW_SCRIPTS)/views_timing.tcl

# Liberty models and resolved constraints, each corner in a session of its own
views-timing: views-physical
	@printf '%s\n' $(VIEWS_SESSIONS) | xargs -P $(VIEWS_JOBS) -n 1 sh -c '$(VIEWS_SESSION)'

# Latest and earliest Liberty models of each corner: the output delay tables of the
# write_timing_model view timed again on the flat block (scripts/liberty_tables.py), ten
# sessions a corner, VIEWS_JOBS at a time
VIEWS_TABLES = corner=$$0; \
    FLOW_DIR=$(VIEWS_WORK) STAGE_SETTINGS="tables_$$corner $(STA_VERSION)" $(RUN_STAGE) views_tables_$$corner \
    $(VIEWS_DIR)/rfe_$$corner.lib $(VIEWS_WORK)/rfe_$$corner.wtm.lib $(VIEWS_DIR)/rfe.v $(VIEWS_DIR)/rfe.spef \
    $(VIEWS_DIR)/rfe_func_$$corner.sdc $(RFE_ROOT)/scripts/liberty_tables.py $(RFE_ROOT)/scripts/liberty_check.py \
    $(FLOW_SCRIPTS)/views_tables.tcl -- env PLATFORM_DIR=$(PLATFORM_DIR) python3 $(RFE_ROOT)/scripts/liberty_tables.py \
    --corner $$corner --raw $(VIEWS_WORK)/rfe_$$corner.wtm.lib --views $(VIEWS_DIR) --work $(VIEWS_WORK)/tables \
    --out-max $(VIEWS_DIR)/rfe_$$corner.lib --out-min $(VIEWS_DIR)/rfe_$${corner}_min.lib --jobs $(VIEWS_JOBS)

STA_VERSION := $(shell sta -version)
.PHONY: views-tables
views-tables: views-timing
	@for corner in $(VIEWS_CORNERS); do sh -c '$(VIEWS_TABLES)' $$corner || exit 1; done

# every view present and read back
views-check: views-tables $(VIEWS_DIR)/rfe.gds
	@VIEWS_WORK=$(VIEWS_WORK) bash $(FLOW_SCRIPTS)/views_check.sh $(VIEWS_DIR) $(VIEWS_WORK)/check

# The check must refuse the abstract with whole layers obstructed, a cut model, constraints that
# still name a reference pin, and constraints without the macros' derate.
VIEWS_BAD = $(VIEWS_WORK)/bad
views-check-bad: views-tables $(VIEWS_DIR)/rfe.gds
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/views && \
	ln -s $(VIEWS_DIR)/rfe* $(VIEWS_BAD)/views/ && \
	rm $(VIEWS_BAD)/views/rfe.lef $(VIEWS_BAD)/views/rfe_ff.lib $(VIEWS_BAD)/views/rfe_func_ss.sdc \
	    $(VIEWS_BAD)/views/rfe_func_tt.sdc && \
	cp $(VIEWS_WORK)/rfe_stock.lef $(VIEWS_BAD)/views/rfe.lef && \
	head -c 100000 $(VIEWS_DIR)/rfe_ff.lib > $(VIEWS_BAD)/views/rfe_ff.lib && \
	cp $(VIEWS_WORK)/rfe_func_ss.raw.sdc $(VIEWS_BAD)/views/rfe_func_ss.sdc && \
	grep -v '^set_timing_derate -cell_delay' $(VIEWS_DIR)/rfe_func_tt.sdc > $(VIEWS_BAD)/views/rfe_func_tt.sdc
	@VIEWS_WORK=$(VIEWS_WORK) bash $(FLOW_SCRIPTS)/views_check.sh $(VIEWS_BAD)/views $(VIEWS_BAD)/check \
	    > $(VIEWS_BAD)/check.log 2>&1; status=$$?; \
	grep '^FAIL' $(VIEWS_BAD)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*reserved tracks free' $(VIEWS_BAD)/check.log && \
	    grep -q '^FAIL rfe_ff.lib reads' $(VIEWS_BAD)/check.log && \
	    grep -q '^FAIL rfe_func_ss.sdc stands alone' $(VIEWS_BAD)/check.log && \
	    grep -q '^FAIL rfe_func_tt.sdc gives the slack' $(VIEWS_BAD)/check.log; then \
	    echo "views_check refused the four bad views"; \
	else \
	    echo "views_check missed a bad view (exit $$status)"; exit 1; \
	fi

.PHONY: pin-table pin-table-bad

# signal pins by edge from the abstract, included by the integration notes
pin-table: views-physical
	cd $(RFE_ROOT) && python3 scripts/pin_table.py $(VIEWS_DIR)/rfe.lef doc/pin_table.rst

# The script must refuse an abstract whose pin rectangle lost a coordinate. Its table goes to
# /dev/null, so that a wrong success leaves no file behind.
pin-table-bad:
	@cd $(RFE_ROOT) && output=$$(python3 scripts/pin_table.py tests/cases/pin_table_bad.lef /dev/null 2>&1); \
	status=$$?; echo "$$output"; \
	if [ $$status -eq 1 ] && echo "$$output" | grep -q "ERROR .*cannot parse .* in a PORT of pin snap_data\[1\]"; then \
	    echo "pin_table refused the abstract with a truncated pin rectangle"; \
	else \
	    echo "pin_table did not refuse the abstract with a truncated pin rectangle (exit $$status)"; exit 1; \
	fi
