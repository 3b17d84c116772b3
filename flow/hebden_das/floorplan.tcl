source flow/hebden_das/setup.tcl

proc on_grid {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

# outline from the partition
# Partition origins go on multiples of 0.432 um, where sites and M5 tracks
# meet, so that the partition pins lie on the top's tracks.
set partition [[ord::get_db] findMaster das_partition]
set part_width [expr {[$partition getWidth] / 1000.0}]
set part_height [expr {[$partition getHeight] / 1000.0}]
set margin [on_grid 4.0 0.432]
set pitch [on_grid [expr {$part_width + 8.0}] 0.432]
set channel [expr {$pitch - $part_width}]
set south 11.88
set north 11.88
set width [expr {2 * $margin + 5 * $pitch + $part_width}]
set height [expr {$south + $part_height + $north}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.54 $width [expr {$height - 0.54}]]
source $kit/openRoad/make_tracks.tcl

# partitions west to east in lane order
for {set lane 0} {$lane < 6} {incr lane} {
  place_macro -macro_name u_part$lane \
    -location [list [expr {$margin + $lane * $pitch}] $south] \
    -orientation R0
}

# scan flops
source flow/common/scan_swap.tcl

# south pins in the order of the pin list
# The snapshot group runs from the foot of the channel east of u_part1 to the
# foot of the channel east of u_part3, so pol_flag lands under the middle
# channel, and the readout group starts there.
set groups {}
foreach line [split [read [open flow/hebden_das/south_pins.txt]] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line pin group
  dict lappend groups $group $pin
}
set listed [concat {*}[dict values $groups]]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {[lsort $listed] ne $ports} {
  error "the south pin list and the ports of hebden_das differ"
}

proc place_group {pins start step} {
  set x $start
  foreach pin $pins {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $track 0.042]
    set x [expr {$x + $step}]
  }
}

set foot_1 [expr {$margin + 2 * $pitch - $channel / 2}]
set foot_3 [expr {$margin + 4 * $pitch - $channel / 2}]
set snapshot [dict get $groups snapshot]
set snapshot_step [expr {($foot_3 - $foot_1) / ([llength $snapshot] - 1)}]
set step 0.48
place_group $snapshot $foot_1 $snapshot_step
place_group [dict get $groups readout] [expr {$foot_3 + $step}] $step
set register [dict get $groups register]
place_group $register [expr {$foot_1 - [llength $register] * $step}] $step
set clock_start [expr {$foot_3 + ([llength [dict get $groups readout]] + 8) * $step}]
place_group [dict get $groups clock] $clock_start $step
place_group [dict get $groups test_west] $margin $step
set test_east [dict get $groups test_east]
place_group $test_east [expr {$width - $margin - [llength $test_east] * $step}] $step

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source flow/hebden_das/grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
