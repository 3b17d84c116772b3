# Beat wires whose far-end slew comes near the limit on this extraction are
# routed again with twice the spacing on M7. A beat wire runs about 260 um
# down over u_part4 and u_part5 with no buffer on the way, so its slew rests
# on the wire alone, and its capacitance on the neighbours beside it: one
# read 55 fF and 0.39 ns at sign-off against the limit of 0.32 ns, where a
# beat wire of the same length beside it read 32 fF. Given to every beat wire at the route stage, the same rule sent the
# wires round detours of up to 340 um and made their slew worse, so only the
# few that need it get it here. Sourced by hold_pads.tcl after the first
# extraction, with its routing procs defined.

# slew at any load, in ps, above which a beat wire is routed again
set beat_slew_mark 290.0

create_ndr -name beat_spacing -spacing {M7 *2}

set respaced {}
foreach net [get_nets -quiet beat_wire_*] {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $beat_slew_mark} {
    lappend respaced [get_full_name $net] $worst
  }
}

if {[llength $respaced]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach {name worst} $respaced {
    puts "beat wires: $name at [format %.1f $worst] ps, routed again with twice the spacing on M7"
    set net [$block findNet $name]
    $net setDoNotTouch 0
    assign_ndr -ndr beat_spacing -net $name
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  pad_route
  foreach {name worst} $respaced {
    [$block findNet $name] setDoNotTouch 1
  }
} else {
  puts "beat wires: none above [format %.1f $beat_slew_mark] ps"
}
