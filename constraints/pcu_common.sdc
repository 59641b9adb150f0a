# ============================================================================
# pcu_common.sdc : derates shared by both levels and modes
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty
# files. Every constraint file is read from the project's root.

# Mean-arrival port references
source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
