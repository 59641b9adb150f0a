# ============================================================================
# pdn.tcl : top-level power grid from the M9 bumps to the tiles' M5
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5 straps feed the top's own rows. M6 and M7 run over the tiles.
# M8 and M9 alternate VSS and VDD every 25 um, so each rail repeats every
# 50 um. The first strap (VSS) is centred 11.7 um in from the core's west
# and south edges, and the bump sites lie where straps of one rail cross.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 23.4  -pitch 50   -offset 11.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 23.4  -pitch 50   -offset 11.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The default via arrays between these straps break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile's supply pins are its M5 straps; the top's M6 straps cross them
define_pdn_grid -name tiles -macro -cells pcu_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}
