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

# Pins stand on M5 tracks (0.048 um), at least four tracks apart, and no
# group is laid within another's span. A pin whose track is taken moves on
# to the next free one in the direction of its group.
proc track_of {x} {
  return [expr {round(($x - 0.012) / 0.048)}]
}

proc reserve {xs} {
  global blocked
  set first [track_of [tcl::mathfunc::min {*}$xs]]
  set last [track_of [tcl::mathfunc::max {*}$xs]]
  for {set track [expr {$first - 3}]} {$track <= $last + 3} {incr track} {
    set blocked($track) 1
  }
}

# A group with a negative step is laid from its east end westwards, so that
# the list stays in west to east order.
proc place_group {pins start step} {
  global blocked
  set direction [expr {$step < 0 ? -1 : 1}]
  if {$step < 0} {
    set pins [lreverse $pins]
  }
  set x $start
  set placed {}
  foreach pin $pins {
    set track [track_of $x]
    while {[info exists blocked($track)]} {
      incr track $direction
    }
    for {set near -3} {$near <= 3} {incr near} {
      set blocked([expr {$track + $near}]) 1
    }
    set location [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $location 0.042]
    lappend placed $location
    if {abs($location - $x) > 0.025} {
      set x $location
    }
    set x [expr {$x + $step}]
  }
  reserve $placed
  return $placed
}

# The snapshot group runs from the foot of the channel east of u_part1 to the
# foot of the channel east of u_part3, so pol_flag lands under the middle
# channel. The clock pins follow it, and then the readout group.
set foot_1 [expr {$margin + 2 * $pitch - $channel / 2}]
set foot_3 [expr {$margin + 4 * $pitch - $channel / 2}]
set step 0.48
set west_of_span [expr {$foot_1 - 1.0}]
set east_of_span [expr {$foot_3 + 4 * $step}]

# Each partition's chains have their pins under the partition's own scan
# pins. Where these would lie within the snapshot group, they move to its
# nearer end, beyond the clock pins and the first readout pin in the east.
set master [[ord::get_db] findMaster das_partition]
for {set lane 0} {$lane < 6} {incr lane} {
  set xs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    foreach kind {scan_in scan_out} {
      set box [[$master findMTerm "$kind\[$chain\]"] getBBox]
      lappend xs [expr {$margin + $lane * $pitch + ([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set center [expr {($west + $east) / 2}]
  if {$east >= $west_of_span && $west <= $east_of_span} {
    if {$center - $foot_1 < $foot_3 - $center} {
      set xs [lmap x $xs {expr {$x - $east + $west_of_span}}]
    } else {
      set xs [lmap x $xs {expr {$x - $west + $east_of_span}}]
    }
  }
  set placed {}
  foreach pin [dict get $groups scan_part$lane] x $xs {
    lappend placed {*}[place_group [list $pin] $x 1]
  }
  reserve $placed
}

# The top's own core chains spread along the edge, each pair beside the
# stripe of flops that its chain takes, and clear of the snapshot group.
set top_chains [dict get $groups scan_top]
set pairs [expr {[llength $top_chains] / 2}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {($pair + 0.5) * $width / $pairs}]
  set pins [lrange $top_chains [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  if {$x < $west_of_span - $step || $x > $east_of_span} {
    place_group $pins $x $step
  } elseif {$x - $foot_1 < $foot_3 - $x} {
    place_group $pins [expr {$west_of_span - $step}] -$step
  } else {
    place_group $pins $east_of_span $step
  }
}

set snapshot [dict get $groups snapshot]
place_group $snapshot $foot_1 [expr {($foot_3 - $foot_1) / ([llength $snapshot] - 1)}]
place_group [dict get $groups clock] [expr {$foot_3 + $step}] $step

# The readout pins spread over the width that the pin buffer needs, so that
# every bit of the buffer and of the end register stands right above its pin.
place_group [dict get $groups readout] [expr {$foot_3 + 3 * $step}] 0.70

# register port west of the snapshot group, its test pins west of it
set register [place_group [dict get $groups register] $west_of_span -$step]
place_group [dict get $groups test] [expr {[tcl::mathfunc::min {*}$register] - 2 * $step}] -$step

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source flow/hebden_das/grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
