set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $views/das_partition_$corner.lib
}
read_db $build/4_route.odb
set ::clock_tree_built 1
read_sdc constraints/hebden_das.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

source flow/hebden_das/eco_settings.tcl
source flow/hebden_das/eco_margins.tcl

# timing repair on the routed wires
# The route stage repairs nothing (see there), so setup and hold are
# repaired here on extracted parasitics, and the router then routes only the
# nets that changed. Each round that makes timing or routing worse is undone.
define_process_corner -ext_model_index 0 X
source flow/hebden_das/extracted.tcl
read_extracted $build/4_route.spef {flow/hebden_das/eco_settings.tcl flow/hebden_das/eco_margins.tcl}
source $::env(ROUTED_REPAIR_TCL)

set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_antennas
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/4_eco.odb
