set from 1_floorplan
source flow/hebden_das/setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

source flow/hebden_das/readout_places.tcl

# The vertical channels keep cells near their ends only. Cells that the
# placer spread into the middle of two channels were joined across the
# partition between them, where the top has no east-west track, and global
# routing overflowed there. The blockages are soft, so that the taps stay.
# The channel between u_part2 and u_part3 is open above its lower half for
# the RANK registers, which connect only north and south. Held to the ends
# of that channel, some of their bit slices fell into the south channel
# beside the merge, and global routing overflowed there by 6,183 tracks.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "das_partition"} {
    continue
  }
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set micron [$block getDbUnitsPerMicron]
set middle_bottom [expr {[lindex $partitions 0 2] + round(48.0 * $micron)}]
set middle_top [expr {[lindex $partitions 0 3] - round(41.5 * $micron)}]
set channel_edges [list [[$block getDieArea] xMin]]
foreach partition $partitions {
  lappend channel_edges [lindex $partition 0] [lindex $partition 1]
}
lappend channel_edges [[$block getDieArea] xMax]
set store_channel_west [lindex $partitions 2 1]
set store_bottom [expr {[lindex $partitions 0 2] + round(130.0 * $micron)}]
foreach {west east} $channel_edges {
  set top $middle_top
  if {$west == $store_channel_west} {
    set top $store_bottom
  }
  set blockage [odb::dbBlockage_create $block $west $middle_bottom $east $top]
  $blockage setSoft
}

# The lower half of the foot of the channel between u_part4 and u_part5
# stays clear too. The readout's pin buffer fills the south channel there,
# and select logic that the placer moved up into the foot sent its wires back
# down through the channel's 8 um mouth: global routing overflowed there by
# 415 tracks and detailed routing stalled near 600 violations. With the foot
# clear up to 24 um the overflow there was gone; clear up to the 48 um of the
# other blockages, the logic crowded the south channel and the overflow rose
# to 1,482 tracks.
set foot_west [lindex $partitions 4 1]
set foot_east [lindex $partitions 5 0]
set foot_bottom [lindex $partitions 0 2]
set foot_top [expr {$foot_bottom + round(24.0 * $micron)}]
set blockage [odb::dbBlockage_create $block $foot_west $foot_bottom $foot_east $foot_top]
$blockage setSoft

# first placement, for the scan chains
# A target density of 0.6 spreads the north channel's cells along it, toward
# its empty west end; at 0.8 the trial global route had 1,985 tracks of
# overflow, at 0.6 345, and at 0.45 2,855, with slower paths.
global_placement -density 0.6
source flow/common/scan_stitch.tcl
drive_beat_nets

global_placement -timing_driven -routability_driven -incremental -density 0.6

# the readout's registers go to legal sites near their places
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup repair
# The design repair drives long nets through chains of slew buffers, and
# those chains, not logic depth, made the worst placed paths of the top (11
# buffers after the store's reset register). Rebuffered for timing here, the
# placement meets setup before the tree is built.
estimate_parasitics -placement
report_tns
report_wns
repair_timing -setup -setup_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/2_place.odb
write_def $build/2_place.def
