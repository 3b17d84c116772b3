proc stop {message} {
  puts "FAIL     $message"
  puts FAIL
  exit 1
}

set mode func
set corners {slow typical fast}
if {[catch {source scripts/flat_design.tcl} message]} {
  stop $message
}
set failures 0

proc item {verdict corner text} {
  global failures
  puts [format "%-8s %-8s %s" $verdict $corner $text]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {passed corner text} {
  item [expr {$passed ? "ok" : "FAIL"}] $corner $text
}

judge [expr {[llength $bare_loaded] == 0}] all [string trim "[llength $bare_loaded] loaded drivers without parasitics [lrange $bare_loaded 0 2]"]

# flops of the core clock by partition copy, the top's under ""
set flops [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set copy ""
  regexp {^(u_part[0-5])/} $name -> copy
  dict lappend flops $copy $name
}
set copies {""}
if {$level eq "hebden_das"} {
  set copies {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}
}
foreach copy [lsort -unique [concat "" $copies]] {
  if {![dict exists $flops $copy]} {
    stop "no core_clk flops in [expr {$copy eq "" ? $level : $copy}]"
  }
}

# each flop's clock arrival, midway between early and late
set arrival [dict create]
foreach corner $corners {
  dict for {copy names} $flops {
    foreach name $names {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
      if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        stop "no rising core_clk arrival at $name"
      }
      dict set arrival $corner $name [expr {($early + $late) / 2}]
    }
  }
}

# the clock pin of the register that owns a path's start or end
proc clock_pin {data_pin} {
  set cell [get_cells -quiet -of_objects $data_pin]
  if {$cell eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

proc spread {corner names} {
  global arrival
  set times [lmap name $names {dict get $arrival $corner $name}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# skew among the flops of each partition copy
set inside_limit 60.0
foreach corner $corners {
  foreach copy $copies {
    lassign [spread $corner [dict get $flops $copy]] early late
    set label [expr {$copy eq "" ? $level : $copy}]
    judge [expr {$late - $early <= $inside_limit}] $corner [format "%s skew %.1f ps (at most %.0f), leaves at %.1f to %.1f ps" \
      $label [expr {$late - $early}] $inside_limit $early $late]
  }
}

# port registers: the level's own flops on a path from an input or to an output
set candidates {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|reg_clk)$}]
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend candidates [clock_pin [get_property $end endpoint]]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend candidates [clock_pin [get_property $end startpoint]]
}
set own [dict create]
foreach name [dict get $flops ""] {
  dict set own $name 1
}
set port_flops {}
foreach name [lsort -unique $candidates] {
  if {[dict exists $own $name]} {
    lappend port_flops $name
  }
}
if {[llength $port_flops] == 0} {
  stop "no core_clk port registers"
}
foreach corner $corners {
  lassign [spread $corner $port_flops] early late mean
  item info $corner [format "%d port registers at %.1f ps mean, %.1f to %.1f ps" [llength $port_flops] $mean $early $late]
}

# Across each partition's edge: the worst path through every pin of the copy
# to each endpoint gives the pairs of flops that exchange data.
set edge_limit 120.0
if {$level eq "hebden_das"} {
  foreach copy $copies {
    set pairs {}
    foreach port [get_pins $copy/*] {
      set name [get_full_name $port]
      if {[regexp {/(core_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
        continue
      }

      # Paths pass leaf pins only: the port's buffer inside the copy.
      set direction [get_property $port direction]
      set inside {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
          lappend inside $pin
        }
      }
      if {[llength $inside] == 0} {
        continue
      }
      foreach end [find_timing_paths -through $inside -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set launch [clock_pin [get_property $end startpoint]]
        set capture [clock_pin [get_property $end endpoint]]
        if {[dict exists $arrival slow $launch] && [dict exists $arrival slow $capture]} {
          lappend pairs [list $launch $capture]
        }
      }
    }
    set pairs [lsort -unique $pairs]
    if {[llength $pairs] == 0} {
      judge 0 all "no flops found that exchange data across the edge of $copy"
      continue
    }
    foreach corner $corners {
      set worst -1
      foreach pair $pairs {
        lassign $pair launch capture
        set skew [expr {abs([dict get $arrival $corner $launch] - [dict get $arrival $corner $capture])}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pair $pair
        }
      }
      judge [expr {$worst <= $edge_limit}] $corner [format "%s edge skew %.1f ps (at most %.0f) over %d pairs, worst %s to %s" \
        $copy $worst $edge_limit [llength $pairs] {*}$worst_pair]
    }
  }
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
