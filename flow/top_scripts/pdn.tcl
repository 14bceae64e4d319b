# ============================================================================
# pdn.tcl
# cpe_top power grid, partitions joined on M7
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails and the lower straps of the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole die. M8 and M9 repeat every 10 um, a fifth of the
# bump pitch, so every bump pad lands on a strap of its own rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.4  -pitch 10.0 -offset 4.2
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.4  -pitch 10.0 -offset 4.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The stock via arrays stand too close for the deck's V6 and V8 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# The partitions bring their supplies up on M6. The top's M7 straps cross
# them and drop vias, with the same cut pitch as above.
define_pdn_grid -name partitions -macro -cells {cpe_lane cpe_combiner} \
  -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
