# ============================================================================
# config.mk : culling tile settings for OpenROAD-flow-scripts
# ============================================================================

export PCU_ROOT        ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM         = asap7
export DESIGN_NAME      = pcu_tile
export DESIGN_NICKNAME  = pcu_tile

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PCU_TILE_JSON := $(PCU_ROOT)/designs/pcu_tile.json
ifneq ($(wildcard $(PCU_TILE_JSON)),)
export VERILOG_FILES = $(addprefix $(PCU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PCU_TILE_JSON)))
else
export VERILOG_FILES = $(addprefix $(PCU_ROOT)/rtl/,pcu_pkg.sv pcu_clock_gate.sv pcu_sync.sv pcu_reset_sync.sv) \
                       $(wildcard $(PCU_ROOT)/rtl/pcu_tile*.sv)
endif

# The flow times scan_en as a free input, so the shift paths get hold repair
export SDC_FILE      = $(PCU_ROOT)/constraints/pcu_tile.func.sdc
export PCU_SDC       = $(SDC_FILE)
export PCU_SCAN_FREE = 1

export LAYER_PARASITICS_FILE = $(PCU_ROOT)/flow/pcu_tile/setup.tcl

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so it gives the flops and the clock buffers
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the tile's views, for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC's area script maps for delay at the 1 GHz period. The stock adder map
# (FAx1, HAxp5) is left out because its cells are slow at SS.
#
# Synthesis maps to LVT and RVT only. Mapped with SLVT as well, 40% of the
# cells came out SLVT against the limit of 35%; timing repair now moves only
# the critical cells to SLVT.
do-yosys do-yosys-canonicalize: override DONT_USE_CELLS += *_ASAP7_75t_SL
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PCU_UTILIZATION   = 60
export PRE_FLOORPLAN_TCL = $(PCU_ROOT)/flow/pcu_tile/floorplan.tcl
export PDN_TCL           = $(PCU_ROOT)/flow/pcu_tile/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PCU_ROOT)/flow/pcu_tile/place.tcl
export PRE_IO_PLACEMENT_TCL          = $(PCU_ROOT)/flow/pcu_tile/pins.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PCU_ROOT)/flow/pcu_tile/cts.tcl
export HOLD_SLACK_MARGIN      = 10
