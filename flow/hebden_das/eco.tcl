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

# The RANK registers sit behind one clock gate an entry, and their scan
# paths run between the gates' branches. Sign-off's extraction read that
# skew 13 ps worse than the router's, and hold missed by 7.7 ps at FF there,
# so their hold is repaired with 10 ps more in hand. A margin that large on
# every register asked for 4,900 hold buffers. The readout rings take each
# word from a partition's ro_data, behind a gate a word. With the router's
# extraction no hold path at FF had less than 3.7 ps, and sign-off read
# u_part2's ring 2.9 ps short (u_part2's registers are clocked 11 to 24 ps
# before the other copies'), so the rings get the same 10 ps.
set_clock_uncertainty -hold 18 [get_pins {u_rank_store.*/CLK}]
set_clock_uncertainty -hold 18 [get_pins {u_readout.g_lane*.u_lane.g_ring.*/CLK}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFH*_R SDFH*_SL SDFL* ICG*_R ICG*_SL DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# timing repair on the routed wires
# The route stage repairs nothing (see there), so setup and hold are
# repaired here on extracted parasitics, and the router then routes only the
# nets that changed. Each round that makes timing or routing worse is undone.
define_process_corner -ext_model_index 0 X
source $::env(ROUTED_REPAIR_TCL)

set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
check_antennas
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/4_eco.odb
