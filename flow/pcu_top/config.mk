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
# Clock moves, with absolute targets so that a round run again on its own
# result changes nothing (flow/lib/clock_moves.tcl).
#
# The stall register's clock pin hangs on the delay-buffer chain of its own
# tap at the point nearest 515 ps at SS. On E8 it arrived at 626 ps; its
# inputs (the tiles' queue-full flags through the OR tree) had 221 ps of
# setup slack at SS and its outputs -96.6 ps (the projection unit's clock
# gate copies at the east edge), with 145.6 ps of hold at FF (run S8).
# Round E9 moved it to 438 ps, which met setup, but put it 169.9 ps before
# the latest register of top and tiles (607.9 ps) against the clock-level
# limit of 100 ps; 515 ps keeps it within 93 ps of that register, and its
# outputs keep about 14 ps of the 91 ps that E9 gave them.
# g_tile[11].tile_rst_n, a port register on the reset path, arrived 54.9 ps
# after the mean at SS and 64.2 ps at FF on E8 against 50 ps; E9 moved it
# 55 ps earlier, to about 571 ps at SS, which is kept.
# The crossbar's four ports come one tree level earlier, each port's head
# clock gate and its two store clock gates together, so that the scan and
# data paths inside a port keep their timing: their key data registers
# arrived up to 54.0 ps after the mean of the top's registers at FF (85 of
# 1,131 port registers over 50 ps, run S9; met at SS and TT), ports 2 and 3
# up to about 48 ps. Their taps at the east edge reach them over long
# wires, which the fast corner speeds up less than the cells. The gates sit
# on leaf nets of the east taps at 481 to 505 ps at SS; the level above is
# at 448.6 ps (south tap, ports 0, 2 and 3) and 479.6 ps (north tap,
# port 1).
export PCU_ECO_CLOCK_EARLIER =
export PCU_ECO_CLOCK_AT = u_stall.stall$$_SDFF_PN0_/CLK 515 g_tile[11].tile_rst_n$$_DFF_P_/CLK 571 u_crossbar.g_port[0].u_buffer.u_head_gate.u_icg/CLK 450 u_crossbar.g_port[0].u_buffer.g_store[0].u_gate.u_icg/CLK 450 u_crossbar.g_port[0].u_buffer.g_store[1].u_gate.u_icg/CLK 450 u_crossbar.g_port[1].u_buffer.u_head_gate.u_icg/CLK 480 u_crossbar.g_port[1].u_buffer.g_store[0].u_gate.u_icg/CLK 480 u_crossbar.g_port[1].u_buffer.g_store[1].u_gate.u_icg/CLK 480 u_crossbar.g_port[2].u_buffer.u_head_gate.u_icg/CLK 450 u_crossbar.g_port[2].u_buffer.g_store[0].u_gate.u_icg/CLK 450 u_crossbar.g_port[2].u_buffer.g_store[1].u_gate.u_icg/CLK 450 u_crossbar.g_port[3].u_buffer.u_head_gate.u_icg/CLK 450 u_crossbar.g_port[3].u_buffer.g_store[0].u_gate.u_icg/CLK 450 u_crossbar.g_port[3].u_buffer.g_store[1].u_gate.u_icg/CLK 450
# At most no, two and no delay buffers ahead of the north color taps n0, n2
# and n3 (round E9 took one each): their input registers arrived up to
# 55.6 ps after the mean at FF on E8 (211 of 1,131 port registers over
# 50 ps, run S8). Their inputs' setup at SS pays for it, and the hold
# buffers on those inputs go to a faster Vt where it is missed
# (flow/lib/window.tcl).
export PCU_ECO_CLOCK_UNPAD =
export PCU_ECO_CLOCK_PADS = pcu_clk_tap_n0_reg 0 pcu_clk_tap_n2_reg 2 pcu_clk_tap_n3_reg 0
# The H-tree's buffers and the trunk's last buffer go to SLVT, in place
# (their wires stay): the tiles' latest registers reached 602.8 ps at SS on
# E10 against the clock-level insertion limit of 595 ps (g_tile[9]: pin
# 337.5 ps, its own tree 265.3 ps), eight of the twelve tiles over it, those
# of the north and south rows, which the two level-2 buffers of each half
# reach over about 93 um of wire. Both level-1 buffers and those four
# level-2 buffers move; the middle row's two stay, as it arrived about 15 ps
# before the others. In a first trial round on E10 these took 8.8 to 9.2 ps
# off the level-1 outputs and 6.3 ps off the level-2 outputs at SS, which
# left g_tile[9]'s latest register at about 596 ps, so pcu_clk_trunk_4,
# which feeds both level-1 buffers and the north taps' root, moves too
# (7.9 ps off its output). Level 1 east also drives the east taps' root, so
# the crossbar's registers come earlier with the tiles.
#
# The trunk's first three buffers stay at LVT: the west strip branches off
# after the first, and the second and third feed only what the last feeds.
# On E9 the whole trunk at SL took about 27 ps off every register and tile
# pin below it (607.9 to 579.9 ps for the latest register at SS), with one
# delay buffer less on each west tap to keep the west strip with the rest.
# A scratch round on E9 then read every input port's setup 27 ps worse at SS
# and every output's hold about 15 ps worse at FF, added 284 hold buffers
# and put the crossbar's ports 2 and 3 past 50 ps of port skew at FF. That
# round timed the ports from the reference register of 6_final.sdc, not
# from the mean (see flow/lib/eco.tcl), so its port figures are not
# sign-off's; it was not tried again.
#
# The top's own registers over 590 ps at SS get the first clock cell above
# them that is not yet at SLVT moved there (PCU_ECO_INSERTION, see
# flow/lib/clock_moves.tcl): on E10 521 of them lay over 588 ps, the latest
# at 601.6 ps (u_project.u_phase70.q[39]), and 596.4 ps after the moves
# above in the first trial round (u_project.g_mul[2].u_mul.exponent_2_s2[3]).
export PCU_ECO_CLOCK_VT = pcu_clk_trunk_4 pcu_clk_level1_7 pcu_clk_level1_11 pcu_clk_level2_8 pcu_clk_level2_10 pcu_clk_level2_13 pcu_clk_level2_15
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
