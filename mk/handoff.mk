# ============================================================================
# handoff.mk : hand-off views and the full sign-off run
# ============================================================================

HANDOFF := $(abspath $(BUILD)/handoff)

.PHONY: handoff tile-handoff top-handoff top-views signoff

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
