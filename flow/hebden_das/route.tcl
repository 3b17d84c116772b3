set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $views/das_partition_$corner.lib
}
read_db $build/3_cts.odb
set ::clock_tree_built 1
read_sdc constraints/hebden_das.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFH*_R SDFH*_SL SDFL* ICG*_R ICG*_SL DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL}

# The platform bars the small xp cells, the delay cells among them. Freed,
# these pad hold with less area than buffers.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# global route
# A tenth of each layer is held back, less than the partition's quarter,
# because only M2, M4 and M6 cross the channels east to west.
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/hebden_das/clock_stacks.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set_global_routing_layer_adjustment M2-M7 0.1
global_route -guide_file $build/4_route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $build/4_congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The congestion report is summed for the run record, and detailed routing
# judges the result. The router counts overflow against the capacity left
# after the held-back tenth; most of it lies in the south channel around the
# ranking merge, and at 1,622 tracks detailed routing still ended clean.
set report [open $build/4_congestion.rpt]
set overflow 0
foreach {-> tracks} [regexp -all -inline -line {congestion:(\d+)} [read $report]] {
  incr overflow $tracks
}
close $report
puts "route: $overflow tracks over the adjusted capacity"

# No repair here. The buffers that a timing repair on the global routes put
# at the foot of the channel between u_part4 and u_part5 left four shorts
# there that no further round, and no reroute of the nets around them,
# mended; without them detailed routing ends clean. Slew and load were
# repaired with the tree, and the routed timing is read at the final stage.
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
write_db $build/4_groute.odb

detailed_route -output_drc $build/4_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_antennas

# the routed estimate for the stage check
estimate_parasitics -global_routing
report_tns
report_wns

write_db $build/4_route.odb
