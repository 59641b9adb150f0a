# ============================================================================
# scan.mk : scan shift and four-state reset simulations
# ============================================================================

PYTHON ?= python3

SCAN_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD        := $(SCAN_ROOT)/build/scan
SCAN_RESULTS      := $(SCAN_ROOT)/build/flow/results/asap7
SCAN_TILE_NETLIST ?= $(SCAN_RESULTS)/pcu_tile/base/6_final.v
SCAN_TOP_NETLIST  ?= $(SCAN_RESULTS)/pcu_top/base/6_final.v
SCAN_LEVELS       ?= pcu_tile pcu_top
SCAN_JOBS         ?= 4

SCAN_NETLISTS = --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) --levels $(SCAN_LEVELS)

.PHONY: scan-shift-sim four-state-sim

# Chain trace and Verilator shift of every chain, both levels
scan-shift-sim:
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) -B $(SCAN_ROOT)/scripts/scan_shift_sim.py $(SCAN_NETLISTS) --jobs $(SCAN_JOBS) \
	  --out $(SCAN_BUILD)/shift > $(SCAN_BUILD)/scan_shift_sim.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/scan_shift_sim.log; exit $$status

# Icarus reset run from an all-X start, both levels
four-state-sim:
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) -B $(SCAN_ROOT)/scripts/four_state_sim.py $(SCAN_NETLISTS) \
	  --out $(SCAN_BUILD)/four_state > $(SCAN_BUILD)/four_state_sim.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/four_state_sim.log; exit $$status
