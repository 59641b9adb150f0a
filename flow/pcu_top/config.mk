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

# LEF and Liberty of the tile, from its build or from the released copy
export PCU_TILE_VIEWS ?= $(PCU_TILE_RESULTS)

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PCU_TILE_VIEWS)/pcu_tile.lef
# The tile's layout, merged into the top's GDS
export ADDITIONAL_GDS  = $(PCU_TILE_RESULTS)/6_final.gds
export LIB_FILES      += $(PCU_TILE_VIEWS)/pcu_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PCU_TILE_VIEWS)/pcu_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PCU_TILE_VIEWS)/pcu_tile_fast.lib

# The typical corner serves only the top's own views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PCU_TILE_VIEWS)/pcu_tile_typical.lib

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
# Fill of the west strip by its units' cell area in the scan netlist
export PCU_WEST_FILL      ?= 0.45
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
export POST_GLOBAL_PLACE_TCL         = $(PCU_ROOT)/flow/pcu_top/chains.tcl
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
export POST_GLOBAL_ROUTE_TCL = $(PCU_ROOT)/flow/pcu_top/grt_post.tcl
# The H-tree's nets on M6 and M7, over the tiles (htree_layers.tcl)
export PCU_HTREE_LAYERS    ?= M6-M7
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Signal pins move clear of the M6 supply straps at the die edge, global
# routing of their nets runs again incrementally on the previous stage's
# routing (drt_pre.tcl)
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
# Clock moves, with absolute targets so that a round run again on its own
# result changes nothing (flow/lib/clock_moves.tcl): single clock pins to a
# point of their tap's delay chain (PCU_ECO_CLOCK_AT: pin, ps at SS), at
# most so many delay buffers ahead of a tap (PCU_ECO_CLOCK_PADS: tap net,
# count), clock buffers to SLVT in place (PCU_ECO_CLOCK_VT: instances), and
# earlier or unpadded pins and taps by a step (PCU_ECO_CLOCK_EARLIER,
# PCU_ECO_CLOCK_UNPAD). The routed top R13 needs none of them: sign-off's
# timing checks on it met the port skew at every corner (clk 34.4 ps at SS,
# 44.5 at TT, 48.9 at FF against 50 ps, on the crossbar's port 3 key
# registers), and the tiles' latest registers arrive at 592.5 ps at SS
# against the clock-level insertion limit of 595 ps (make clock-levels).
# Only the top's own late registers move (PCU_ECO_INSERTION below).
export PCU_ECO_CLOCK_EARLIER =
export PCU_ECO_CLOCK_AT =
export PCU_ECO_CLOCK_UNPAD =
export PCU_ECO_CLOCK_PADS =
export PCU_ECO_CLOCK_VT =
# The top's own registers over PCU_ECO_INSERTION ps at SS get the first
# clock cell above them that is not yet at SLVT moved there
# (flow/lib/clock_moves.tcl): on R13, 233 of the top's registers (the
# crossbar's mask FIFO and port buffers) arrived after the tiles' latest,
# up to 597.8 ps against the limit of 595 ps. Their arrival coming earlier
# also lowers the port skew at FF, where those port registers are the
# latest.
export PCU_ECO_INSERTION = 590
# Hold margin of the ECO's repair: 8 ps. E10 routed read -2.7 ps of hold
# at FF on a crossbar scan path (g_port[2] store register to the mask FIFO's
# scan input) that the round had left at +5.1 ps on its estimates, 7.8 ps
# lost in routing the port's moved clock gates (run S10). At 12 ps, a trial
# round on E10 ran out of its hold buffer budget (387 buffers, RSZ-0060)
# and left -3.9 ps.
export PCU_ECO_HOLD_MARGIN = 8
# Clock leaf nets are split over 55 ps of slew at the worst corner, against
# the clock-pin limit of 60 ps at TT. At 50 ps, a trial round on E10 split
# clknet_0_pcu_clk_tap_e_s_icg (51.9 ps at SS), which carries the clock
# gates of the crossbar's ports 0, 2 and 3, and put port 2's store gates on
# two nets of different routes; its scan paths inside port 2 then read the
# least hold of the round, 4.6 ps at FF on the extraction of the unchanged
# nets. Gate-driven leaves over it get the gate at SLVT
# (flow/lib/clock_slew.tcl).
export PCU_ECO_CLOCK_SLEW = 55
# Cells off the floorplan moved back before the repairs, and a buffer for an
# output port that logic drives (flow/pcu_top/gather.tcl): on R13, four
# gates of the stall register's OR tree and one per-tile reset register in
# the channels (make top-check), and scan_out[16] driven by a register
# (sign-off's electrical check)
export PCU_ECO_GATHER = $(PCU_ROOT)/flow/pcu_top/gather.tcl
# Repeaters ahead of the tiles' inputs with more than PCU_ECO_DRIVE ps of
# output slew at SS go up in size (flow/pcu_top/drive.tcl). On R13 the
# broadcast trees' BUFx2 repeaters left 1,864 of the 2,376 bc_data pins over
# 100 ps, which the tile's views do not time; a trial on R13's extraction
# took 1,165 repeaters up (1,530 over 100 ps before, 3 over 120 ps after)
# and the broadcast into g_tile[11] from -24.7 to +12.0 ps through the
# views.
export PCU_ECO_DRIVE ?= 120
