# Bank path table targets

BANK_DIR ?= $(FLOW_DIR)/bank_paths
BANK_DOC ?= $(RFE_ROOT)/doc/bank_paths.rst
BANK_VIEWS ?= $(RFE_ROOT)/build/views
BANK_CASE = $(RFE_ROOT)/tests/cases/bank_extra_stage.txt
# Other runs share the machine, so the table keeps to two threads.
BANK_THREADS = 2
BANK_SCRIPT = env FLOW_THREADS=$(BANK_THREADS) $(OPENROAD) $(RFE_ROOT)/scripts/bank_paths.tcl

.PHONY: bank-paths bank-paths-grt bank-paths-bad

# one step of the script with its settings ($(2)), its lines shown and its log kept in $(1)
BANK_STEP = set -o pipefail; env $(2) $(BANK_SCRIPT) 2>&1 | tee $(1) | grep --line-buffered '^bank_paths:'

# Time both corners, each in its own session, then merge them. Arguments: folder, database,
# SS SPEF, FF SPEF (none for global-route estimates), run name.
define BANK_TABLE
	@for input in $(2) $(3) $(4); do \
	    [ -f $$input ] || { echo "bank path table: missing input $$input"; exit 1; }; \
	done
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; \
	echo "bank path table: SS, log in $(1)/ss.log"; \
	$(call BANK_STEP,$(1)/ss.log,BANK_STEP=corner BANK_CORNER=ss BANK_DB=$(2) BANK_SPEF=$(3) BANK_OUT=$(1)/ss.txt) || status=1; \
	echo "bank path table: FF, log in $(1)/ff.log"; \
	$(call BANK_STEP,$(1)/ff.log,BANK_STEP=corner BANK_CORNER=ff BANK_DB=$(2) BANK_SPEF=$(4) BANK_OUT=$(1)/ff.txt) || status=1; \
	$(call BANK_STEP,$(1)/merge.log,BANK_STEP=merge BANK_SS=$(1)/ss.txt BANK_FF=$(1)/ff.txt \
	    BANK_REPORT=$(1)/bank_paths.txt BANK_DOC=$(BANK_DOC) BANK_RUN=$(5)) || status=1; \
	exit $$status
endef

# routed block on extracted parasitics
bank-paths:
	$(call BANK_TABLE,$(BANK_DIR)/final,$(BLOCK).odb,$(BANK_VIEWS)/rfe.spef,$(BANK_VIEWS)/rfe.spef,$(or $(BANK_RUN),bank-paths))

# globally routed block on estimated parasitics, before detailed routing ends
bank-paths-grt:
	$(call BANK_TABLE,$(BANK_DIR)/grt,$(RESULTS)/5_1_grt.odb,,,$(or $(BANK_RUN),bank-paths-grt))

# The script must refuse a copy of the database with an extra read stage in bank B2.
BANK_BAD_DB ?= $(RESULTS)/5_1_grt.odb
bank-paths-bad:
	@[ -f $(BANK_BAD_DB) ] || { echo "bank path table: missing input $(BANK_BAD_DB)"; exit 1; }
	@rm -rf $(BANK_DIR)/bad && mkdir -p $(BANK_DIR)/bad
	@$(call BANK_STEP,$(BANK_DIR)/bad/edit.log,BANK_STEP=edit BANK_DB=$(BANK_BAD_DB) BANK_CASE=$(BANK_CASE) \
	    BANK_EDITED=$(BANK_DIR)/bad/5_1_grt_case.odb)
	@$(call BANK_STEP,$(BANK_DIR)/bad/ss.log,BANK_STEP=corner BANK_CORNER=ss BANK_DB=$(BANK_DIR)/bad/5_1_grt_case.odb \
	    BANK_OUT=$(BANK_DIR)/bad/ss.txt); status=$$?; \
	if [ $$status -eq 1 ] && grep -qx 'bank_paths: FAIL work banks differ in read stages: 5 at a0 a1 a2 a3 b0 b1 b3, 6 at b2' \
	    $(BANK_DIR)/bad/ss.log; then \
	    echo "bank_paths refused the extra read stage in bank B2"; \
	else \
	    echo "bank_paths did not refuse the extra read stage in bank B2 (exit $$status)"; exit 1; \
	fi
