# ============================================================================
# setup.tcl : top-level session set-up for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PCU_ROOT)/flow/lib/pcu_flow.tcl

# The clock trunk and tree are routed on M6 and M7 over the array, so their
# wires are estimated with M6's resistance.
set_wire_rc -clock -layer M6

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
