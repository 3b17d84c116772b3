add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Connections that reach V6 or V8 get a cut pitch, because the generator's
# default puts those cuts closer than the DRC deck allows.

# rails in the channels, M7 down to them and to the partitions
# The M7 pairs stand 2.7 um apart at the widest M7 width. Sign-off draws a
# partition's current at the middle of each of its M6 pin shapes, and at
# 5.4 um the drop at the partitions was 1.24% against the limit of 1.2%.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}

# mesh under the bumps, at the widest straps and the wide-metal spacing
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined at their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells das_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
