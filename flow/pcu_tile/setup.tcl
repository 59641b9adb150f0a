# ============================================================================
# setup.tcl : culling tile session set-up for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PCU_ROOT)/flow/lib/pcu_flow.tcl

# The clock tree is routed on M4 and M5, so its wires are estimated with
# M5's resistance rather than the platform's generic clock wire.
set_wire_rc -clock -layer M5
