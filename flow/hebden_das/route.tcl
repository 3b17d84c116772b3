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
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set_global_routing_layer_adjustment M2-M7 0.1
global_route -guide_file $build/4_route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $build/4_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair and detailed routing start only from a global route without
# overflow. The router lets edges pass the capacity left after the held-back
# tenth, and with 4,913 tracks over it detailed routing left 23,362
# violations, so the congestion report is summed here. A few tracks over, as
# the partition has, are left to detailed routing.
set report [open $build/4_congestion.rpt]
set overflow 0
foreach {-> tracks} [regexp -all -inline -line {congestion:(\d+)} [read $report]] {
  incr overflow $tracks
}
close $report
if {$overflow > 100} {
  error "route: $overflow tracks over capacity in $build/4_congestion.rpt, so neither repair nor detailed routing is started"
}

# repair on the global routes, with the margins of the tree stage
# Slew and load were repaired with the tree. A second repair_design here put
# a buffer on 42,000 nets, most of them running over the partitions, and the
# incremental route then overflowed, so timing alone is repaired.
global_route -start_incremental
repair_timing -setup_margin 5 -hold_margin 5
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area
write_db $build/4_groute.odb

detailed_route -output_drc $build/4_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations violations left by the router, in $build/4_route_drc.rpt"
}
check_antennas

write_db $build/4_route.odb
