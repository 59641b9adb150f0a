# ============================================================================
# model.mk : reference model checks and generated vectors
# ============================================================================

PYTHON ?= python3

MODEL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_DIR   := $(MODEL_ROOT)/model
MODEL_BUILD := $(MODEL_ROOT)/build/model
CASES_DIR   := $(MODEL_ROOT)/tests/cases
CUTOFF_ROM  := $(MODEL_ROOT)/rtl/pcu_cutoff_rom.sv

.PHONY: model-check cases

# Self-checks, then the flow-control cycle model with its sweeps
model-check:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/check_model.py > $(MODEL_BUILD)/check_model.log 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/check_model.log; exit $$status
	$(PYTHON) -B $(MODEL_DIR)/cycle_model.py --sweep > $(MODEL_BUILD)/cycle_model.log 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/cycle_model.log; exit $$status

# Cutoff table and vector files, written in place
cases:
	$(PYTHON) -B $(MODEL_DIR)/gen_cutoff_rom.py --out $(CUTOFF_ROM)
	mkdir -p $(CASES_DIR)
	rm -f $(CASES_DIR)/*_sum.hex $(CASES_DIR)/*_cfg.hex $(CASES_DIR)/*_gin.hex \
	  $(CASES_DIR)/*_keys.hex $(CASES_DIR)/*_count.hex
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)
	$(PYTHON) -B $(MODEL_DIR)/gen_streams.py --out $(CASES_DIR)
