set level $::env(CHECK_LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $kit/lef/fakeram_256x64.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Misses that may land stand in signoff/pending as floorplan_LEVEL_KEY rows.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp "^floorplan_${level}_(\\S+)" $line -> key]} {
      dict set pending $key 0
    }
  }
}

proc check {key passed message} {
  global failures pending
  if {$passed} {
    puts "ok       $message"
  } elseif {[dict exists $pending $key]} {
    puts "PENDING  $message"
    dict set pending $key 1
  } else {
    puts "FAIL     $message"
    incr failures
  }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# instances by kind
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } else {
    lappend cells $inst
  }
}

# routing layers: the flow's setting, the limits and the layout
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
regexp {set_routing_layers -signal M[0-9]-(M[0-9])} [read [open flow/$level/setup.tcl]] -> flow_layer
check layers [expr {$flow_layer eq $limit_layer}] "signal layers end at $flow_layer in the flow, $limit_layer in the limits"
set top_level [layer_number $limit_layer]
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_signal
    }
  }
}
check layers [expr {$high_signal == 0}] "$high_signal signal wire shapes above $limit_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $limit_layer"

# pins on their edges
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc expected_edge {name} {
  global level
  if {$level eq "hebden_das"} {
    return south
  }
  if {[regexp {^(pos_|evt_|act_|cfg_|bist_|scan_|test_mode$|core_clk$|core_rst_n$)} $name]} {
    return south
  }
  return north
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box [$bterm getName]]
  if {$box eq "" || [edge_of $box] ne [expected_edge [$bterm getName]]} {
    lappend misplaced [$bterm getName]
  }
}
check pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# cells keep out of the halos of macros and partitions
set halo [expr {round(1.0 * $micron)}]
set intruders 0
foreach macro $blocks {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
      incr intruders
    }
  }
}
check keepout [expr {$intruders == 0}] "$intruders cells within 1 um of a macro or partition"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

if {$level eq "das_partition"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ([area_of $cells] + [area_of $blocks]) / $core_area}]
  check utilization [expr {$utilization <= 63.0 && $utilization >= 55.0}] \
    [format "utilization %.1f%% of cells, taps and macros (55 to 63)" $utilization]

  # macros: two outer columns of history banks, two inner of regfiles
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set site [expr {round(0.054 * $micron)}]
  set row [expr {round(0.27 * $micron)}]
  set counts [dict create]
  set faults [dict create orientation {} fixed {} grid {} pins {} edge {}]
  foreach macro $blocks {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    dict incr counts $master
    set box [$macro getBBox]
    set west [expr {[$box xMax] < $middle}]
    if {[$macro getOrient] ne ($west ? "MY" : "R0")} {
      dict lappend faults orientation $name
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      dict lappend faults fixed $name
    }
    if {([$box yMin] - [$core yMin]) % $row != 0 || ([$box xMin] - [$core xMin]) % $site != 0} {
      dict lappend faults grid $name
    }

    # signal pins face the middle
    set pin_x ""
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_x [[$iterm getBBox] xMin]
        break
      }
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x eq "" || abs($pin_x - $middle) >= abs($center - $middle)} {
      dict lappend faults pins $name
    }

    if {$master eq "fakeram_256x64"} {
      set edge [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      if {$edge >= $site} {
        dict lappend faults edge $name
      }
    }
  }
  set messages {
    orientation "macros not mirrored (MY) on the west and upright (R0) on the east"
    fixed "macros not fixed"
    grid "macros off the rows or the site grid"
    pins "macros whose pins do not face the middle"
    edge "history banks not against the west or east edge"
  }
  dict for {fault names} $faults {
    check macros [expr {[llength $names] == 0}] "[llength $names] [dict get $messages $fault] [lrange $names 0 2]"
  }
  regexp {parameter int BANDS = ([0-9]+)} [read [open rtl/das_pkg.sv]] -> bands
  set regfiles [expr {$bands + 2}]
  check macros [expr {[dict get $counts fakeregfile_64x64] == $regfiles && [dict get $counts fakeram_256x64] == 8}] \
    "$regfiles regfiles and 8 history banks at BANDS = $bands"

  set chain_count [dict create core_clk 8]
} else {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check aspect [expr {$aspect >= 2.4 && $aspect <= 2.6}] [format "die aspect %.2f (2.4 to 2.6)" $aspect]

  # partitions in one row, west to east in lane order
  set boxes {}
  for {set lane 0} {$lane < 6} {incr lane} {
    set inst [$block findInst u_part$lane]
    check partitions [expr {$inst ne "NULL"}] "u_part$lane present"
    lappend boxes [$inst getBBox]
  }
  set first [lindex $boxes 0]
  set last [lindex $boxes end]
  set west [um [expr {[$first xMin] - [$die xMin]}]]
  set east [um [expr {[$die xMax] - [$last xMax]}]]
  check margins [expr {$west <= 4.5 && $east <= 4.5}] [format "west and east margins %.2f and %.2f um (at most 4.5)" $west $east]
  for {set lane 1} {$lane < 6} {incr lane} {
    set left [lindex $boxes [expr {$lane - 1}]]
    set right [lindex $boxes $lane]
    set channel [um [expr {[$right xMin] - [$left xMax]}]]
    check channels [expr {$channel > 0 && $channel <= 8.0}] [format "channel west of u_part$lane %.3f um (at most 8)" $channel]
    check partitions [expr {[$right yMin] == [$left yMin]}] "u_part$lane in the row"
  }
  set south [um [expr {[$first yMin] - [$die yMin]}]]
  set north [um [expr {[$die yMax] - [$first yMax]}]]
  check channels [expr {$south <= 12.0 && $north <= 12.0}] [format "south and north channels %.2f and %.2f um (at most 12)" $south $north]

  # south pins in the equalizer's order
  set snapshot {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^snap_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
      lappend snapshot [list $bit [[pin_box [$bterm getName]] xMin]]
    }
  }
  set order [lmap pin [lsort -integer -index 1 $snapshot] {lindex $pin 0}]
  set wrong 0
  for {set k 0} {$k < [llength $order]} {incr k} {
    if {[lindex $order $k] != 80 * ($k % 6) + $k / 6} {
      incr wrong
    }
  }
  check snapshot_order [expr {[llength $order] == 480 && $wrong == 0}] "$wrong of [llength $order] snapshot pins out of the interleaved order"

  set flag_x [[pin_box pol_flag] xMin]
  set west_of_flag 0
  foreach pin $snapshot {
    if {[lindex $pin 1] < $flag_x} {
      incr west_of_flag
    }
  }
  check flag_pin [expr {abs(2 * $west_of_flag - 480) <= 2}] "pol_flag with $west_of_flag snapshot pins west of it"

  set snapshot_xs [lmap pin $snapshot {lindex $pin 1}]
  set snapshot_west [tcl::mathfunc::min {*}$snapshot_xs]
  set snapshot_east [tcl::mathfunc::max {*}$snapshot_xs]
  set readout_xs {}
  set end_pins_inside 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set x [[pin_box $name] xMin]
    if {[string match rd_* $name]} {
      lappend readout_xs $x
    } elseif {[regexp {^(reg_|scan_|test_mode|core_clk|core_rst_n)} $name]} {
      if {$x >= $snapshot_west && $x <= $snapshot_east} {
        incr end_pins_inside
      }
    }
  }
  check end_pins [expr {$end_pins_inside == 0}] "$end_pins_inside register, clock, reset or test pins within the snapshot group"
  set readout_west [tcl::mathfunc::min {*}$readout_xs]
  set readout_east [tcl::mathfunc::max {*}$readout_xs]
  set beside [expr {$readout_west > $snapshot_east && [um [expr {$readout_west - $snapshot_east}]] < 2.0}]
  set foot 0
  for {set lane 1} {$lane < 6} {incr lane} {
    set middle [expr {([[lindex $boxes [expr {$lane - 1}]] xMax] + [[lindex $boxes $lane] xMin]) / 2}]
    if {abs($middle - $readout_west) < 2 * $micron || abs($middle - $readout_east) < 2 * $micron} {
      set foot 1
    }
  }
  check readout_pins [expr {$beside && $foot}] "readout pins beside the snapshot group, at the foot of a channel"

  # cells only in the channels, and sparse under the snapshot span
  set span_area 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] >= $snapshot_west && [$box xMax] <= $snapshot_east && [$box yMax] <= [$first yMin]} {
      set master [$cell getMaster]
      set span_area [expr {$span_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set span_rows [expr {[um [expr {$snapshot_east - $snapshot_west}]] * [um [expr {[$first yMin] - [$core yMin]}]]}]
  set density [expr {100.0 * $span_area / $span_rows}]
  check span_density [expr {$density <= 30.0}] [format "cell density %.1f%% under the snapshot span (at most 30)" $density]

  # partition chains go straight to the top pins
  set chain_count [dict create core_clk 8 reg_clk 1]
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# loads of a net, through buffers and inverters
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

set chained [dict create]
set lengths [dict create]
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set partition_chain 0
  foreach load [loads_of $net] {
    if {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock]} {
      set partition_chain 1
    }
  }
  if {$partition_chain} {
    continue
  }
  set flops {}
  set clocks {}
  while {1} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next $load
      } elseif {$next eq "" && [$load getName] eq "scan_out\[$port\]"} {
        set next end
      }
    }
    if {$next eq "" || $next eq "end"} {
      break
    }
    set flop [$next getInst]
    if {[dict exists $chained [$flop getName]]} {
      set next loop
      break
    }
    dict set chained [$flop getName] $port
    lappend flops $flop
    lappend clocks [clock_of [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$next ne "end" || [llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend broken $port
    continue
  }
  dict lappend lengths [lindex $clocks 0] [llength $flops]
}
check chains [expr {[llength $broken] == 0}] "[llength $broken] scan chains that do not reach their scan_out on one clock [lrange $broken 0 4]"

set unchained 0
foreach cell $cells {
  if {[string match SDFH* [[$cell getMaster] getName]] && ![dict exists $chained [$cell getName]]} {
    incr unchained
  }
}
check chains [expr {$unchained == 0}] "$unchained scan flops in no chain"

dict for {clock count} $chain_count {
  set chains [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
  check chains [expr {[llength $chains] == $count}] "[llength $chains] chains on $clock (expected $count)"
  if {[llength $chains] > 1} {
    set longest [tcl::mathfunc::max {*}$chains]
    set shortest [tcl::mathfunc::min {*}$chains]
    check chain_balance [expr {$longest <= 1.02 * $shortest}] "chains on $clock from $shortest to $longest flops (within 2%)"
  }
}

if {$level eq "hebden_das"} {
  set crossed 0
  for {set lane 0} {$lane < 6} {incr lane} {
    for {set chain 0} {$chain < 8} {incr chain} {
      set port [expr {8 * $lane + $chain}]
      set in_loads [loads_of [[$block findBTerm "scan_in\[$port\]"] getNet]]
      set in_ok [expr {[llength $in_loads] == 1 && [[lindex $in_loads 0] getName] eq "u_part$lane/scan_in\[$chain\]"}]
      set out_net [[[$block findInst u_part$lane] findITerm "scan_out\[$chain\]"] getNet]
      set out_ok [expr {$out_net ne "NULL" && "scan_out\[$port\]" in [lmap load [loads_of $out_net] {$load getName}]}]
      if {!$in_ok || !$out_ok} {
        incr crossed
      }
    }
  }
  check partition_chains [expr {$crossed == 0}] "$crossed partition chains not wired straight to their top pins"
}

dict for {key used} $pending {
  if {!$used} {
    puts "FAIL     pending row floorplan_${level}_$key covers nothing that fails"
    incr failures
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
