set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $views/das_partition_$corner.lib
}
read_db $build/4_eco.odb
set ::clock_tree_built 1
read_sdc constraints/hebden_das.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

source flow/hebden_das/eco_settings.tcl

# setup sizing and hold pads where the routed repair leaves ends short, on
# OpenRCX's extraction
source flow/hebden_das/extracted.tcl
source flow/hebden_das/hold_pads.tcl

# with no pad the router has not run in this session: its check counts the
# violations of the wires as they stand
if {!$pad_route_ran} {
  detailed_route -check_only -bottom_routing_layer M2 -top_routing_layer M7
}

set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_antennas
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/4_pads.odb
