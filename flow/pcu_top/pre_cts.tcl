# ============================================================================
# pre_cts.tcl : the planned trunk, H-tree and taps ahead of the tree builder
# ============================================================================
# The tree builder then builds only below the taps and the clock gates (and
# cfg_clk's tree), from the list of nets that pcu_ct::build returns. The
# options repeat the flow's defaults, since CTS_ARGS replaces them.

source $::env(PCU_ROOT)/flow/pcu_top/clock_tree.tcl
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[join [pcu_ct::build] { }]}"
