# Partition power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cells
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Delay-line banks: their M4 rails join denser M5 straps over the macro
define_pdn_grid -name {banks} -voltage_domains {CORE} -macro \
  -cells {fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {banks} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.0}
add_pdn_connect -grid {banks} -layers {M4 M5}
add_pdn_connect -grid {banks} -layers {M5 M6}
