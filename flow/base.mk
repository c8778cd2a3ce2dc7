# Base layers of release 1.3

# Release 1.3 is release 1.2's final block changed in the metal layers. The base is rebuilt from
# release 1.2's commit by that commit's own flow, in a folder of its own, and must match the
# hashes of flow/base_hashes.txt before the metal-only stage reads it.
BASE_COMMIT = 06149a315b62a6c6f6950a9c7de52b2caecd0001
BASE_DIR = $(RFE_ROOT)/build/base
BASE_SRC = $(BASE_DIR)/src
BASE_RESULTS = $(BASE_SRC)/build/flow/results
BASE_HASHES = $(RFE_ROOT)/flow/base_hashes.txt
BASE_CHECKED = $(BASE_DIR)/base_checked.txt
BASE_ENV = env -i PATH="$$PATH" HOME=$(BASE_DIR)/home FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$${PDK_ROOT:-/opt/pdk} \
    PYTHON_EXE=$(PYTHON_EXE) TMPDIR=/tmp

# The block that sign-off, the views and the project checks read: the metal-only change
METAL_DIR = $(FLOW_DIR)/metal
METAL_RESULTS = $(METAL_DIR)/results
BLOCK ?= $(METAL_RESULTS)/6_metal

.PHONY: base base-hashes

# Unpack release 1.2 from the history and run its flow to GDS. Its stages keep their own
# content stamps, so a rerun resumes after the last finished one.
base:
	@mkdir -p $(BASE_SRC) $(BASE_DIR)/home
	@if [ ! -f $(BASE_SRC)/Makefile ]; then \
	    echo "base: unpacking $(BASE_COMMIT)"; \
	    git -C $(RFE_ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) || exit 1; \
	fi
	@echo "base: make gds in $(BASE_SRC), log in $(BASE_DIR)/make.log"
	@cd $(BASE_SRC) && $(BASE_ENV) make gds > $(BASE_DIR)/make.log 2>&1 || { tail -n 30 $(BASE_DIR)/make.log; exit 1; }
	@python3 $(RFE_ROOT)/scripts/base_hashes.py check $(BASE_RESULTS) $(BASE_HASHES) | tee $(BASE_CHECKED); \
	    test $${PIPESTATUS[0]} -eq 0

# Write the hash file from a base built by hand (once, for the release).
base-hashes:
	python3 $(RFE_ROOT)/scripts/base_hashes.py write $(BASE_RESULTS) $(BASE_HASHES)
