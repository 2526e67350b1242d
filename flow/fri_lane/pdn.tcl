# fri_lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cells
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# M5 at 2.7 um: the rails between the bank macros end up to 5 um past a
# 5.4 um strap pair, which read 0.9% of drop at their ends on the routed lane.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# fakeram_256x64: its M4 supply bars meet the M5 straps that cross it
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram_256x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
