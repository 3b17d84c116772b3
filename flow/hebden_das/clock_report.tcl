# Clock arrival at the top's registers and at the partitions' clock pins,
# each pin taken midway between its early and late arrival. The partitions'
# leaves come later by the latency that their views give.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\((core_clk|reg_clk) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

proc register_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    return [get_full_name $cell]
  }
  return ""
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# registers at the ports (scan_en and test_mode are constant in both modes)
# and registers beside the partitions
set timed_inputs [get_ports -quiet [lsearch -all -inline -not -regexp \
  [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_en|test_mode)$}]]
set port_registers {}
foreach pin [get_fanout -from $timed_inputs -endpoints_only] {
  lappend port_registers [register_of $pin]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  lappend port_registers [register_of $pin]
}
set port_registers [dict create {*}[concat {*}[lmap register $port_registers {list $register 1}]]]
dict unset port_registers {}

set partitions [get_cells -filter "ref_name == das_partition" *]
set partition_registers {}
foreach partition $partitions {
  set name [get_full_name $partition]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin [get_pins -quiet $name/* -filter "direction == input"] {get_full_name $pin}] {/(core_clk|scan_en|test_mode)$}]
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    lappend partition_registers [register_of $pin]
  }
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
    lappend partition_registers [register_of $pin]
  }
}
set partition_registers [dict create {*}[concat {*}[lmap register $partition_registers {list $register 1}]]]
dict unset partition_registers {}

foreach corner $corners {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set register [register_of $pin]
    if {$register eq ""} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set arrivals $register $arrival
    }
  }
  foreach clock {core_clk reg_clk} {
    set all {}
    set ports {}
    set beside {}
    dict for {register arrival} $arrivals {
      lassign $arrival register_clock time
      if {$register_clock ne $clock} {
        continue
      }
      lappend all $time
      if {[dict exists $port_registers $register]} {
        lappend ports $time
      }
      if {[dict exists $partition_registers $register]} {
        lappend beside $time
      }
    }
    if {![llength $all]} {
      continue
    }
    lassign [spread $all] mean low high
    puts [format "clock: %s %s at %d registers, mean %.1f ps (%.1f to %.1f), skew %.1f ps" \
      $corner $clock [llength $all] $mean $low $high [expr {$high - $low}]]
    if {[llength $ports]} {
      lassign [spread $ports] port_mean port_low port_high
      puts [format "clock: %s %s at %d port registers, mean %.1f ps (%.1f to %.1f), at most %.1f ps from the mean of all" \
        $corner $clock [llength $ports] $port_mean $port_low $port_high \
        [expr {max($port_high - $mean, $mean - $port_low)}]]
    }
    if {[llength $beside]} {
      lassign [spread $beside] beside_mean beside_low beside_high
      puts [format "clock: %s %s at %d registers beside the partitions, mean %.1f ps (%.1f to %.1f)" \
        $corner $clock [llength $beside] $beside_mean $beside_low $beside_high]
    }
  }
  foreach partition $partitions {
    set pin [get_pins [get_full_name $partition]/core_clk]
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      puts [format "clock: %s %s clock pin at %.1f ps" $corner [get_full_name $partition] [lindex $arrival 1]]
    }
  }
}
