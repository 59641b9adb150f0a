# ============================================================================
# signoff.mk : flat timing, clock levels and threshold mix across levels
# ============================================================================

.PHONY: signoff-own flat-timing clock-levels vt-share own-force

# ----------------------------------------------------------------------------
# Inputs and limits
# ----------------------------------------------------------------------------
OWN_DIR          := $(abspath $(BUILD)/own)
OWN_TILE_RESULTS ?= $(abspath $(BUILD)/flow/results/asap7/pcu_tile/base)
OWN_TOP_RESULTS  ?= $(abspath $(BUILD)/flow/results/asap7/pcu_top/base)
OWN_TILE_NETLIST ?= $(OWN_TILE_RESULTS)/6_final.v
OWN_TOP_NETLIST  ?= $(OWN_TOP_RESULTS)/6_final.v
OWN_TILE_SPEF    ?= $(OWN_TILE_RESULTS)/6_final.spef
OWN_TOP_SPEF     ?= $(OWN_TOP_RESULTS)/6_final.spef

OWN_MODES        ?= func shift
OWN_CORNERS      ?= slow fast typical
OWN_THREADS      ?= 4
OWN_TILE_COUNT   ?= 12
OWN_UNANNOTATED  ?= 10

OWN_INSERTION_LIMIT_PS ?= 595
OWN_SKEW_LIMIT_PS      ?= 100
OWN_SLVT_LIMIT_PCT     ?= 35

# OWN_NO_SPEF=1 times the netlists without parasitics, for development only
OWN_NO_SPEF      ?=

OWN_SESSIONS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode)_$(corner)))
OWN_PARASITICS = $(if $(OWN_NO_SPEF),,$(OWN_TILE_SPEF) $(OWN_TOP_SPEF))

# ----------------------------------------------------------------------------
# All three
# ----------------------------------------------------------------------------
# Each part runs even when an earlier one fails
signoff-own:
	@status=0; \
	$(MAKE) --no-print-directory vt-share     || status=1; \
	$(MAKE) --no-print-directory flat-timing  || status=1; \
	$(MAKE) --no-print-directory clock-levels || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-own PASS"; else echo "signoff-own FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Missing inputs
# ----------------------------------------------------------------------------
$(sort $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_TILE_SPEF) $(OWN_TOP_SPEF)):
	@echo "FAIL: $@ does not exist"
	@exit 1

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner. A session writes its exit
# code to a .status file, so that the others still run when one fails. Each
# takes about 8 minutes with 4 threads and 6.5 GB, and make -j2 OWN_THREADS=2
# runs two at a time.
OWN_SESSION = PCU_MODE=$(firstword $(subst _, ,$*)) PCU_CORNER=$(lastword $(subst _, ,$*)) \
              PCU_TILE_NETLIST=$(OWN_TILE_NETLIST) PCU_TOP_NETLIST=$(OWN_TOP_NETLIST) \
              PCU_TILE_SPEF=$(OWN_TILE_SPEF) PCU_TOP_SPEF=$(OWN_TOP_SPEF) \
              PCU_NO_SPEF=$(OWN_NO_SPEF) PCU_TILE_COUNT=$(OWN_TILE_COUNT) PCU_UNANNOTATED_LIMIT=$(OWN_UNANNOTATED) \
              PCU_REPORT=$(@D)/$*.rpt FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)
OWN_STA     = sta -threads $(OWN_THREADS) -no_init -no_splash -exit

$(OWN_DIR)/flat_timing/%.status: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_PARASITICS) own-force
	@mkdir -p $(@D)
	@echo "flat_timing $*: OpenSTA session, log $(@D)/$*.log"
	@$(OWN_SESSION) $(OWN_STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1; echo $$? > $@

$(OWN_DIR)/clock_levels/%.status: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_PARASITICS) own-force
	@mkdir -p $(@D)
	@echo "clock_levels $*: OpenSTA session, log $(@D)/$*.log"
	@$(OWN_SESSION) PCU_INSERTION_LIMIT_PS=$(OWN_INSERTION_LIMIT_PS) PCU_SKEW_LIMIT_PS=$(OWN_SKEW_LIMIT_PS) \
	    $(OWN_STA) scripts/clock_levels.tcl > $(@D)/$*.log 2>&1; echo $$? > $@

own-force:

# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------
# The summary line of every session, then its failures. A session without a
# summary line failed before its report.
define own_summary
	@status=0; \
	for session in $(OWN_SESSIONS); do \
	    log=$(OWN_DIR)/$(1)/$$session.log; \
	    if ! grep -h "^$(1) " $$log; then \
	        echo "$(1) $$session: no summary, see $$log"; \
	        status=1; \
	    fi; \
	    if [ "$$(cat $(OWN_DIR)/$(1)/$$session.status)" != 0 ]; then status=1; fi; \
	done; \
	for session in $(OWN_SESSIONS); do \
	    grep -h "^FAIL\|^Error" $(OWN_DIR)/$(1)/$$session.log | sed "s/^/$$session /"; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(1) PASS"; else echo "$(1) FAIL, reports in $(OWN_DIR)/$(1)"; fi; \
	exit $$status
endef

flat-timing: $(OWN_SESSIONS:%=$(OWN_DIR)/flat_timing/%.status)
	$(call own_summary,flat_timing)

clock-levels: $(OWN_SESSIONS:%=$(OWN_DIR)/clock_levels/%.status)
	$(call own_summary,clock_levels)

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
vt-share: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST)
	@mkdir -p $(OWN_DIR)
	@$(PYTHON) -B scripts/vt_share.py --tile $(OWN_TILE_NETLIST) --top $(OWN_TOP_NETLIST) \
	    --limit $(OWN_SLVT_LIMIT_PCT) > $(OWN_DIR)/vt_share.log 2>&1; status=$$?; \
	    cat $(OWN_DIR)/vt_share.log; exit $$status

# ----------------------------------------------------------------------------
# Threshold-voltage moves timed flat
# ----------------------------------------------------------------------------
# The top's cells on paths that miss setup timed flat (functional mode, SS)
# by less than OWN_FLAT_VT_MARGIN ps, one Vt faster (scripts/flat_vt.tcl);
# the Vt stage then applies the moves to the routed top, checks hold at
# every corner, and the final report and GDS are built again.
OWN_FLAT_VT_MARGIN ?= 5
OWN_FLAT_VT_ROUNDS ?= 3
OWN_FLAT_VT_LIST   := $(OWN_DIR)/flat_vt/moves.txt

.PHONY: flat-vt top-flat-vt
flat-vt: $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_PARASITICS)
	@mkdir -p $(OWN_DIR)/flat_vt
	PCU_MODE=func PCU_CORNER=slow PCU_TILE_NETLIST=$(OWN_TILE_NETLIST) PCU_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	    PCU_TILE_SPEF=$(OWN_TILE_SPEF) PCU_TOP_SPEF=$(OWN_TOP_SPEF) PCU_NO_SPEF=$(OWN_NO_SPEF) \
	    PCU_TILE_COUNT=$(OWN_TILE_COUNT) PCU_UNANNOTATED_LIMIT=$(OWN_UNANNOTATED) \
	    PCU_REPORT=$(OWN_DIR)/flat_vt/session.rpt FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) \
	    PCU_VT_LIST=$(OWN_FLAT_VT_LIST) PCU_VT_MARGIN=$(OWN_FLAT_VT_MARGIN) PCU_VT_ROUNDS=$(OWN_FLAT_VT_ROUNDS) \
	    $(OWN_STA) scripts/flat_vt.tcl > $(OWN_DIR)/flat_vt/flat_vt.log 2>&1 || \
	    { tail -20 $(OWN_DIR)/flat_vt/flat_vt.log; exit 1; }
	@grep "^flat_vt" $(OWN_DIR)/flat_vt/flat_vt.log

top-flat-vt: flat-vt
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_flat_vt \
	    PCU_VT_LIST=$(OWN_FLAT_VT_LIST)
	$(TOP_FLOW) do-6_report do-gds
	touch $(TOP_RESULTS)/eco.stamp
