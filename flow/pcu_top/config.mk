# ============================================================================
# config.mk : top-level settings for OpenROAD-flow-scripts
# ============================================================================

export PCU_ROOT        ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM         = asap7
export DESIGN_NAME      = pcu_top
export DESIGN_NICKNAME  = pcu_top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PCU_TOP_JSON := $(PCU_ROOT)/design.json
ifneq ($(wildcard $(PCU_TOP_JSON)),)
PCU_TOP_FILES = $(addprefix $(PCU_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PCU_TOP_JSON)))
else
PCU_TOP_FILES = $(PCU_ROOT)/rtl/pcu_pkg.sv $(filter-out $(PCU_ROOT)/rtl/pcu_pkg.sv,$(wildcard $(PCU_ROOT)/rtl/*.sv))
endif

# The tile's own sources stay out: synthesis takes pcu_tile from its Liberty
# view as a black box.
export VERILOG_FILES = $(filter-out $(PCU_ROOT)/rtl/pcu_tile%.sv,$(PCU_TOP_FILES))

# The flow times scan_en as a free input, so the shift paths get hold repair
export SDC_FILE      = $(PCU_ROOT)/constraints/pcu_top.func.sdc
export PCU_SDC       = $(SDC_FILE)
export PCU_SCAN_FREE = 1

export LAYER_PARASITICS_FILE = $(PCU_ROOT)/flow/pcu_top/setup.tcl

# ----------------------------------------------------------------------------
# Libraries, corners and the tile
# ----------------------------------------------------------------------------
# The tile is a hard macro here, with the views that make tile-views writes.
# Its slow view joins LIB_FILES directly: as one of ADDITIONAL_LIBS it would
# be passed to slang as a black-boxed module, which then fails on the tile
# instances in the generate loop.
export PCU_TILE_RESULTS ?= $(WORK_HOME)/results/$(PLATFORM)/pcu_tile/base

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PCU_TILE_RESULTS)/pcu_tile.lef
# The tile's layout, merged into the top's GDS
export ADDITIONAL_GDS  = $(PCU_TILE_RESULTS)/6_final.gds
export LIB_FILES      += $(PCU_TILE_RESULTS)/pcu_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PCU_TILE_RESULTS)/pcu_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PCU_TILE_RESULTS)/pcu_tile_fast.lib

# The typical corner serves only the top's own views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PCU_TILE_RESULTS)/pcu_tile_typical.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# As for the tile: ABC's area script maps for delay at 1 GHz, no stock adder
# map, and LVT and RVT only, leaving SLVT to timing repair.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
do-yosys do-yosys-canonicalize: override DONT_USE_CELLS += *_ASAP7_75t_SL

# The opacity cutoff table is a 256 x 23 ROM, which maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# East strip and band widths in um, in whole steps of the 0.432 um site grid
# and the 2.16 um row grid. The west strip is sized from the netlist.
export PCU_EAST_STRIP      = 21.6
export PCU_BAND            = 12.96
export PRE_FLOORPLAN_TCL   = $(PCU_ROOT)/flow/pcu_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PCU_ROOT)/flow/pcu_top/array.tcl
export PDN_TCL             = $(PCU_ROOT)/flow/pcu_top/pdn.tcl

# Rows stop 1.08 um short of each tile, which keeps cells off the tiles'
# edge pins
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PCU_ROOT)/flow/pcu_top/place.tcl
export PRE_IO_PLACEMENT_TCL          = $(PCU_ROOT)/flow/pcu_top/pins.tcl
# The top's cells cover about an eighth of the area outside the tiles. A
# high target density keeps each unit compact next to its pins instead of
# spread through the channels.
export PLACE_DENSITY                 = 0.65

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk, the H-tree to the tile pins and the taps of the top's own sinks
# are built by hand (clock_tree.tcl); the tree builder works below the taps.
# The top's registers are balanced to the tile pins' arrival plus the tile's
# mean register latency: 240.2 ps at the slow corner over its 3,257
# registers, measured on the routed tile with its own SPEF.
export PRE_CTS_TCL            = $(PCU_ROOT)/flow/pcu_top/pre_cts.tcl
export PCU_TILE_CLOCK_LATENCY = 240
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PCU_ROOT)/flow/pcu_top/cts.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Hold misses at global routing get delay buffers in front of their own pins
# (grt.tcl), since the flow's hold repair did not converge there
export PRE_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/pcu_top/grt.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Signal pins move clear of the M6 supply straps at the die edge, global
# routing runs again, and setup is repaired on it (drt_pre.tcl)
export PRE_DETAIL_ROUTE_TCL = $(PCU_ROOT)/flow/pcu_top/drt_pre.tcl
# R8 reached 19 violations at iteration 5 and stayed there; the iterations
# are bounded so that a stalled run ends with its database
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Timing ECO on the routed database (flow/lib/eco.tcl)
# ----------------------------------------------------------------------------
# No clock pads for the port registers (flow/lib/port_clock.tcl). Two delay
# buffers ahead of the clock gate of the projection unit's 320 input
# registers raised the port registers' mean arrival, but made the gin_data
# inputs miss hold. Round E7 added 381 hold buffers and 232 delay buffers
# (152 of its 223 delay chains on those registers' inputs, 26 hold buffers
# and no chain without the pads), its incremental global route overflowed
# at the west edge and detoured 58 nets by about 270 um each, and gin_data
# read -3.0 ns of setup at global route. The port skew at FF stays open
# (record "Top ECO").
export PCU_ECO_PORT_PADS =
# The stall register's clock comes 160 ps earlier at SS, from the output of
# a delay buffer upstream on its own tap (flow/lib/clock_moves.tcl). On E8
# its inputs (the tiles' queue-full flags, through the OR tree) had 221 ps
# of setup slack at SS and its outputs -96.6 ps (the projection unit's
# clock gate copies at the east edge) and -12.5 ps (g_tile[3]'s stall pin);
# hold through its outputs had 145.6 ps at FF (run S8 and scratch sessions
# on E8). g_tile[11].tile_rst_n, a port register on the reset path, comes
# 55 ps earlier: it arrived 54.9 ps after the mean at SS and 64.2 ps at FF
# against 50 ps.
export PCU_ECO_CLOCK_EARLIER = u_stall.stall$$_SDFF_PN0_/CLK 160 g_tile[11].tile_rst_n$$_DFF_P_/CLK 55
# One delay buffer less ahead of the north color taps n0, n2 and n3, whose
# input registers arrived up to 55.6 ps after the mean at FF (211 of 1,131
# port registers over 50 ps, run S8) and 12 to 34 ps after it at SS: their
# clock runs to the north edge on long wires, which the fast corner speeds
# up less than the cells. Their inputs' setup at SS pays for it, and the
# hold buffers on those inputs go to a faster Vt where it is missed
# (flow/lib/window.tcl).
export PCU_ECO_CLOCK_UNPAD = pcu_clk_tap_n0_reg 1 pcu_clk_tap_n2_reg 1 pcu_clk_tap_n3_reg 1
