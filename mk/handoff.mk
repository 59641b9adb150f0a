# ============================================================================
# handoff.mk : hand-off views and the full sign-off run
# ============================================================================

HANDOFF := $(abspath $(BUILD)/handoff)

.PHONY: handoff tile-handoff top-handoff top-views signoff clocked-registers clocked-force

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# One session per corner, as for the tile
top-views: $(TOP_RESULTS)/eco.stamp
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow \
	    CORNERS=slow PCU_VIEW_SOURCE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast \
	    CORNERS=fast PCU_VIEW_SOURCE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical \
	    CORNERS=typical PCU_VIEW_SOURCE=6_final

$(TOP_RESULTS)/6_final.odb:
	$(TOP_FLOW) final

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty of three corners, netlist, SPEF and the SDC of both
# modes for each level, under build/handoff/LEVEL
tile-handoff: tile-views
	mkdir -p $(HANDOFF)/pcu_tile
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_func \
	    PCU_MODE=func PCU_HANDOFF=$(HANDOFF)/pcu_tile
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_shift \
	    PCU_MODE=shift PCU_HANDOFF=$(HANDOFF)/pcu_tile
	cd $(TILE_RESULTS) && cp 6_final.gds 6_final.v 6_final.spef pcu_tile.lef \
	    pcu_tile_slow.lib pcu_tile_typical.lib pcu_tile_fast.lib $(HANDOFF)/pcu_tile/

top-handoff: top-views
	mkdir -p $(HANDOFF)/pcu_top
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_func \
	    PCU_MODE=func PCU_HANDOFF=$(HANDOFF)/pcu_top
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_shift \
	    PCU_MODE=shift PCU_HANDOFF=$(HANDOFF)/pcu_top
	cd $(TOP_RESULTS) && cp 6_final.gds 6_final.v 6_final.spef pcu_top.lef \
	    pcu_top_slow.lib pcu_top_typical.lib pcu_top_fast.lib $(HANDOFF)/pcu_top/

handoff: tile-handoff top-handoff
	$(MAKE) --no-print-directory clocked-registers CLOCKED_DIR=$(HANDOFF)/clocked CLOCKED_LEVELS="tile top" \
	    CLOCKED_TILE_NETLIST=$(HANDOFF)/pcu_tile/6_final.v CLOCKED_TOP_NETLIST=$(HANDOFF)/pcu_top/6_final.v \
	    CLOCKED_TILE_VIEW=$(HANDOFF)/pcu_tile/pcu_tile_slow.lib \
	    CLOCKED_TILE_SDC=$(HANDOFF)/pcu_tile/pcu_tile CLOCKED_TOP_SDC=$(HANDOFF)/pcu_top/pcu_top

# ----------------------------------------------------------------------------
# Clocked registers
# ----------------------------------------------------------------------------
# One OpenSTA session for each level and mode, without parasitics. The top
# reads the tile's slow view, and flat reads the top with every tile as a
# netlist. A session fails on a register that no active clock edge reaches,
# on a scan flop whose SE is not at the mode's value (1 in shift) and on an
# input it cannot read. The hand-off runs it on the SDC that it writes, and
# CLOCKED_*_SDC names other files (without .MODE.sdc).
CLOCKED_DIR          ?= $(abspath $(BUILD)/clocked)
CLOCKED_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
CLOCKED_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
CLOCKED_TILE_VIEW    ?= $(TILE_RESULTS)/pcu_tile_slow.lib
CLOCKED_TILE_SDC     ?= constraints/pcu_tile
CLOCKED_TOP_SDC      ?= constraints/pcu_top
CLOCKED_LEVELS       ?= tile top flat
CLOCKED_MODES        ?= func shift

CLOCKED_SESSIONS := $(foreach level,$(CLOCKED_LEVELS),$(foreach mode,$(CLOCKED_MODES),$(level)_$(mode)))

clocked_design_tile   = pcu_tile
clocked_design_top    = pcu_top
clocked_design_flat   = pcu_top
clocked_netlists_tile = $(CLOCKED_TILE_NETLIST)
clocked_netlists_top  = $(CLOCKED_TOP_NETLIST)
clocked_netlists_flat = $(CLOCKED_TILE_NETLIST) $(CLOCKED_TOP_NETLIST)
clocked_views_top     = $(CLOCKED_TILE_VIEW)
clocked_sdc_tile      = $(CLOCKED_TILE_SDC)
clocked_sdc_top       = $(CLOCKED_TOP_SDC)
clocked_sdc_flat      = $(CLOCKED_TOP_SDC)

clocked_level = $(firstword $(subst _, ,$*))
clocked_mode  = $(lastword $(subst _, ,$*))

$(CLOCKED_DIR)/%.status: clocked-force
	@mkdir -p $(@D)
	@echo "clocked_registers $*: OpenSTA session, log $(@D)/$*.log"
	@PCU_SESSION=$* PCU_MODE=$(clocked_mode) PCU_DESIGN=$(clocked_design_$(clocked_level)) \
	    PCU_NETLISTS="$(clocked_netlists_$(clocked_level))" PCU_VIEWS="$(clocked_views_$(clocked_level))" \
	    PCU_SDC=$(clocked_sdc_$(clocked_level)).$(clocked_mode).sdc PCU_REPORT=$(@D)/$*.rpt FLOW_HOME=$(FLOW_HOME) \
	    sta -threads 1 -no_init -no_splash -exit scripts/clocked_registers.tcl > $(@D)/$*.log 2>&1; \
	echo $$? > $@

clocked-force:

# The summary line of every session, then its failures
clocked-registers: $(CLOCKED_SESSIONS:%=$(CLOCKED_DIR)/%.status)
	@status=0; \
	for session in $(CLOCKED_SESSIONS); do \
	    log=$(CLOCKED_DIR)/$$session.log; \
	    if ! grep -h "^clocked_registers " $$log; then \
	        echo "clocked_registers $$session: no summary, see $$log"; \
	        status=1; \
	    fi; \
	    if [ "$$(cat $(CLOCKED_DIR)/$$session.status)" != 0 ]; then status=1; fi; \
	done; \
	for session in $(CLOCKED_SESSIONS); do \
	    grep -h "^FAIL\|^Error" $(CLOCKED_DIR)/$$session.log | sed "s/^/$$session /"; \
	done; \
	if [ $$status -eq 0 ]; then echo "clocked_registers PASS"; else echo "clocked_registers FAIL, reports in $(CLOCKED_DIR)"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level from its RTL to GDS, then the sign-off command on each level
# and the project's own checks. Each step runs even when one before it
# failed; the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff

signoff: handoff
	@status=0; \
	signoff run signoff/pcu_tile.toml --out $(SIGNOFF_OUT)/pcu_tile || status=1; \
	signoff run signoff/pcu_top.toml --out $(SIGNOFF_OUT)/pcu_top || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory scan-shift-sim || status=1; \
	$(MAKE) --no-print-directory four-state-sim || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------------
# build/flow/pcu_tile_routed.png and build/flow/pcu_top_routed.png
routed-images:
	klayout -zz -r flow/lib/gds_image.py -rd gds=$(TILE_RESULTS)/6_final.gds \
	    -rd image=$(FLOW_WORK)/pcu_tile_routed.png
	klayout -zz -r flow/lib/gds_image.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	    -rd image=$(FLOW_WORK)/pcu_top_routed.png
