set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $views/das_partition_$corner.lib
}
read_db $build/2_place.odb
read_sdc constraints/hebden_das.sdc
source $kit/setRC.tcl
set block [ord::get_db_block]

# The platform's clock wire value is 51 ohm/um, but the tree runs on M4 to
# M7 and is priced as M5, with 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFH*_R SDFH*_SL SDFL* ICG*_R ICG*_SL DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL}

# The platform bars the small xp cells, the delay cells among them. Freed,
# these pad hold with less area than buffers.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# a buffer at every port, inputs and outputs alike
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# flops, synchronizers and clock gates at LVT, as in the partition
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^((SDFH|ICG|DFFHQN|DFFASRHQN)x[0-9]+)_ASAP7_75t_(R|SL)$} $master -> cell]} {
    replace_cell [$inst getName] ${cell}_ASAP7_75t_L
    incr swapped
  }
}
puts "cts: $swapped flops and clock gates swapped to LVT"

# One tree for each clock. The partitions' clock pins are sinks whose
# timing views give the latency behind them, so the tree clocks the top's
# registers near the partitions' own.
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
# Only the root's nets get the wider rule: with it on half the levels, the
# tree's nets took enough of the channels' east-west tracks to raise the
# global route's overflow after the tree from about 2,300 to 12,000 tracks.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -apply_ndr root_only \
  -sink_clustering_enable {*}$cts_args
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/hebden_das.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
source flow/hebden_das/clock_report.tcl

# Repair sees both corners, with the partition's margins.
repair_timing -setup_margin 5 -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area
source flow/hebden_das/clock_report.tcl

write_db $build/3_cts.odb
write_def $build/3_cts.def
