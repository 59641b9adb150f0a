# ============================================================================
# flow.mk : place-and-route targets on OpenROAD-flow-scripts
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  := $(abspath $(BUILD)/flow)
FLOW_CORES ?= 4

# DFFHQx4 has no scan twin. The platform overwrites its own list unless it
# comes from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

TILE_FLOW    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pcu_tile/config.mk
TILE_RESULTS = $(FLOW_WORK)/results/asap7/pcu_tile/base
TOP_RESULTS  = $(FLOW_WORK)/results/asap7/pcu_top/base

# The top reads the tile's LEF and Liberty from TILE_VIEWS. Set to
# $(TILE_RELEASE), the top starts on the released views while the tile is
# built again beside it; make tile-views-compare then checks that the build
# gives the same views.
TILE_RELEASE = $(CURDIR)/flow/pcu_tile/views
TILE_VIEWS  ?= $(TILE_RESULTS)
TOP_FLOW     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pcu_top/config.mk PCU_TILE_VIEWS=$(TILE_VIEWS)

# Stage that the tile's views come from. 6_final gives the routed clock
# latency that the top's tree is balanced to. 4_cts lets the top start
# early, but its latency differs from the routed tile's. Views of 3_place
# would carry the unbuffered clock net, about 270 fF and 2 ns of clock path.
TILE_VIEW_SOURCE ?= 6_final

.PHONY: flow-place tile-views tile-report top-report check-floorplan tile-check top-check tile-image top-image \
        flow-early tile-early top-early

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Any stage of OpenROAD-flow-scripts, for example tile-synth, tile-floorplan,
# tile-place, tile-cts, top-place or top-clean_place. Each stage starts from
# the saved database of the one before.
tile-%:
	$(TILE_FLOW) $*

top-%: $(TILE_VIEWS)/pcu_tile.lef
	$(TOP_FLOW) $*

flow-place: tile-place top-place

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# One session per corner, from the stage that TILE_VIEW_SOURCE names. The
# top builds them only when they are missing; after a new tile run, make
# tile-views writes them again.
$(TILE_RESULTS)/pcu_tile.lef:
	$(MAKE) tile-views

# Views of the final stage wait for its timing ECO
TILE_VIEW_INPUT = $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE_RESULTS)/eco.stamp,$(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb)

tile-views: $(TILE_VIEW_INPUT)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow \
	    CORNERS=slow PCU_VIEW_SOURCE=$(TILE_VIEW_SOURCE)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast \
	    CORNERS=fast PCU_VIEW_SOURCE=$(TILE_VIEW_SOURCE)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical \
	    CORNERS=typical PCU_VIEW_SOURCE=$(TILE_VIEW_SOURCE)

# Released views, with a generated-file header in place of the writer's date
# lines. The compare fails on any other difference and on a missing file.
TILE_VIEW_FILES = pcu_tile.lef pcu_tile_slow.lib pcu_tile_fast.lib pcu_tile_typical.lib

.PHONY: tile-views-release tile-views-compare
tile-views-release:
	mkdir -p $(TILE_RELEASE)
	for view in $(TILE_VIEW_FILES); do \
	    $(PYTHON) scripts/release_view.py write $(TILE_RESULTS)/$$view $(TILE_RELEASE)/$$view || exit 1; \
	done

tile-views-compare:
	status=0; \
	for view in $(TILE_VIEW_FILES); do \
	    $(PYTHON) scripts/release_view.py compare $(TILE_RESULTS)/$$view $(TILE_RELEASE)/$$view || status=1; \
	done; \
	exit $$status

# The flow's stage target for the view source, for example final for 6_final
$(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb:
	$(TILE_FLOW) $(word $(firstword $(subst _, ,$(TILE_VIEW_SOURCE))),synth floorplan place cts route final)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Area, threshold mix and slack at REPORT_STAGE (default 3_place)
REPORT_STAGE ?= 3_place

tile-report:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	    PCU_REPORT_STAGE=$(REPORT_STAGE)

top-report:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) \
	    PCU_REPORT_STAGE=$(REPORT_STAGE)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_STAGE ?= 3_place

check-floorplan: tile-check top-check

tile-check:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    PCU_CHECK_STAGE=$(CHECK_STAGE)

top-check:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    PCU_CHECK_STAGE=$(CHECK_STAGE)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Constraints and taps of each placed level, with ideal clocks
EARLY_STAGE ?= 3_place

flow-early: tile-early top-early

tile-early:
	signoff run signoff/pcu_tile.toml --early $(TILE_RESULTS)/$(EARLY_STAGE).odb

top-early:
	signoff run signoff/pcu_top.toml --early $(TOP_RESULTS)/$(EARLY_STAGE).odb

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# build/flow/pcu_tile_placed.png and build/flow/pcu_top_placed.png
IMAGE_STAGE ?= 3_place

tile-image:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl RUN_LOG_NAME_STEM=image \
	    PCU_IMAGE_STAGE=$(IMAGE_STAGE) PCU_IMAGE_BOXES=$(FLOW_WORK)/pcu_tile_boxes.txt
	klayout -zz -r flow/lib/image.py -rd boxes=$(FLOW_WORK)/pcu_tile_boxes.txt \
	    -rd image=$(FLOW_WORK)/pcu_tile_placed.png

top-image:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl RUN_LOG_NAME_STEM=image \
	    PCU_IMAGE_STAGE=$(IMAGE_STAGE) PCU_IMAGE_BOXES=$(FLOW_WORK)/pcu_top_boxes.txt
	klayout -zz -r flow/lib/image.py -rd boxes=$(FLOW_WORK)/pcu_top_boxes.txt \
	    -rd image=$(FLOW_WORK)/pcu_top_placed.png

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------
# Repairs 6_final in place of the fill step and rebuilds the final report,
# netlist, SPEF and GDS from it. The stamp marks a final stage that has had
# its ECO; make tile-eco or top-eco runs another round. The repair and the
# global route (eco.tcl, writing 6_eco_grt), the detailed route
# (eco_route.tcl, writing 6_eco_route) and the fill (eco_fill.tcl, writing
# 6_1_fill) are stages of their own: make top-eco-route starts again from
# 6_eco_grt, make top-eco-fill from 6_eco_route.
.PHONY: tile-eco top-eco tile-eco-route top-eco-route tile-eco-fill top-eco-fill

tile-eco top-eco: %-eco:
	$(if $(filter tile,$*),$(TILE_FLOW),$(TOP_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(MAKE) $*-eco-route

tile-eco-route top-eco-route: %-eco-route:
	$(if $(filter tile,$*),$(TILE_FLOW),$(TOP_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	$(MAKE) $*-eco-fill

tile-eco-fill top-eco-fill: %-eco-fill:
	$(if $(filter tile,$*),$(TILE_FLOW),$(TOP_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fill.tcl RUN_LOG_NAME_STEM=6_eco_fill
	$(if $(filter top,$*),$(MAKE) top-eco-grid-stage)
	$(if $(filter top,$*),$(MAKE) top-eco-vt-stage)
	$(if $(filter tile,$*),$(TILE_FLOW),$(TOP_FLOW)) do-6_report do-gds
	touch $(if $(filter tile,$*),$(TILE_RESULTS),$(TOP_RESULTS))/eco.stamp

# Setup misses left on the top's routed database, mended by threshold voltage
# alone on the extraction of the same layout (flow/lib/eco_vt.tcl): the final
# report step writes that extraction first. make top-eco-vt runs it on the
# present 6_1_fill and rebuilds 6_final and the GDS.
.PHONY: top-eco-vt-stage top-eco-vt
top-eco-vt-stage:
	$(TOP_FLOW) do-6_report
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt

top-eco-vt: top-eco-vt-stage
	$(TOP_FLOW) do-6_report do-gds
	touch $(TOP_RESULTS)/eco.stamp

# The top's denser M8 and M9 straps (flow/pcu_top/upper_grid.tcl), added to
# the ECO's database; top-eco-grid also rebuilds 6_final and the GDS from it
.PHONY: top-eco-grid-stage top-eco-grid
top-eco-grid-stage:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pcu_top/eco_grid.tcl RUN_LOG_NAME_STEM=6_eco_grid

top-eco-grid: top-eco-grid-stage
	$(TOP_FLOW) do-6_report do-gds

$(TILE_RESULTS)/eco.stamp: $(TILE_RESULTS)/6_final.odb
	$(MAKE) tile-eco

$(TOP_RESULTS)/eco.stamp: $(TOP_RESULTS)/6_final.odb
	$(MAKE) top-eco

# ----------------------------------------------------------------------------
# Bump sites for the top's drop analysis
# ----------------------------------------------------------------------------
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/pcu_top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	    PCU_BUMPS=$(CURDIR)/signoff/pcu_top.bumps.toml
