# The last repair of the routed top, judged on OpenRCX's extraction, whose
# timing equals sign-off's (runs/hebden_das_aligned_eco.rst): setup sizing
# where an end misses, and one delay buffer right before each register input
# short of hold, or before the buffer of an output port short of it.
#
# The routed repair mends hold by buffering paths as a whole. Where the
# short path ends at a register whose clock arrives late at FF (a long wired
# branch of the tree against a short one at the source), it did not find the
# fix and kept buffering other nets instead. A delay cell at the end pin adds
# the delay only to the paths into that one register, and those ends have
# setup to spare. Sourced by pads.tcl after the routed repair, with the
# design, corners and constraints loaded.
#
# Each round extracts the routed wires, reads them for every corner, sizes
# cells where setup is short at SS, pads the ends whose hold slack is below
# the margin at any corner, or moves a pad of an earlier round up to the
# size that the end still lacks, legalizes the changed cells and reroutes
# only what changed. A pad's size is chosen from the hold that the end
# lacks, so that one round mends most ends. Ends without the setup room for
# a pad are listed and left alone.

# least hold slack, in ps, that a register input keeps at every corner.
# Sign-off read hold 0.2 ps below this stage's figure.
set pad_margin 2.0
# Each reroute in the crowded south channel moves the hold slack of nearby
# ends by a picosecond or two, so the rounds after the first act only on
# ends below this slack, in ps, and do not chase the margin.
set pad_floor 1.0
# setup slack, in ps, that an end keeps at the slow corner after its pad
set pad_setup_keep 5.0
# setup: a round sizes cells when an end at SS has less than the first
# figure, in ps, and aims at the second. With every corner loaded, a port's
# budget counts from the register whose clock lies nearest the mean at all
# corners together, where sign-off, one corner at a time, picks the nearest
# at SS; on rd_ready's paths this stage then read setup 1.2 and 1.7 ps
# better than sign-off.
set setup_act 2.5
set setup_aim 4.0
# The last ends short of setup lie on paths that the routed repair already
# sized and buffered; at the repair's usual price of area for speed it
# found no step worth its cost there.
set_opt_config -area_per_period 20
# the pads: cell, delay at FF and delay at SS in ps, from the kit's tables at
# a light load (the first cell's about 5 fF)
set pad_cells {
  HB1xp67_ASAP7_75t_L 11.3 20.7
  HB2xp67_ASAP7_75t_L 17.0 30.9
  HB3xp67_ASAP7_75t_L 23.4 42.3
  HB4xp67_ASAP7_75t_L 30.6 54.8
}
set pad_rounds 4
set pad_route_calls 8

proc pad_extract {} {
  global build
  read_extracted $build/4_pads.spef flow/hebden_das/eco_settings.tcl rcx
}

# the hold pad that drives an end pin, or an empty string
proc pad_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    if {[string match *hold_pad* [get_full_name $inst]]} {
      return $inst
    }
  }
  return ""
}

# the input pin of the buffer that drives an output port, or an empty string
proc port_buffer_input {port} {
  set net [get_nets -quiet -of_objects [get_ports $port]]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    if {[llength $inputs] == 1} {
      return $inputs
    }
  }
  return ""
}

# The place of a pad: on the register that it feeds, so that it drives a
# short wire; the legalizer then moves it to the nearest free site.
proc pad_place {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The router stops a call once its count of violations no longer falls; a
# further call goes on from its wires. Calls go on while they gain. Returns 1
# when the route is clean.
proc pad_route {} {
  set ::pad_route_ran 1
  set best -1
  for {set call 1} {$call <= $::pad_route_calls} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7
    set left [detailed_route_num_drvs]
    puts "hold pads: route call $call, $left violations left"
    if {$left == 0} {
      return 1
    }
    if {$best >= 0 && $left >= $best} {
      break
    }
    set best $left
  }
  puts "hold pads: the route does not close; no further round"
  return 0
}

source flow/hebden_das/chain_taps.tcl

set pad_count 0
set pad_routed 1
set pad_route_ran 0

# late port registers first, on a first extraction
pad_extract
source flow/hebden_das/port_clocks.tcl
source flow/hebden_das/beat_wires.tcl

for {set round 1} {$round <= $pad_rounds} {incr round} {
  pad_extract
  set setup_worst [sta::worst_slack -max -scene slow]
  set sized 0
  if {$setup_worst < $setup_act} {
    puts "hold pads: round $round, setup [format %.1f $setup_worst] ps at SS, cells sized"
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_aim -skip_placing_again
    set sized 1
    if {[sta::worst_slack -max -scene slow] < 0} {
      chain_taps 0
    }
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $pad_margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  puts "hold pads: round $round, [expr {[llength $ends] / 2}] ends below $pad_margin ps"
  if {[llength $ends] == 0 && !$sized} {
    break
  }

  if {!$sized} {
    global_route -start_incremental
  }
  set changed $sized
  foreach {end slack} $ends {
    set name [get_full_name $end]
    set report "hold [format %.1f $slack] ps"
    if {$round > 1 && $slack >= $pad_floor} {
      continue
    }
    # an output port's pad goes before the port's buffer
    if {[get_pins -quiet $name] eq ""} {
      set end [port_buffer_input $name]
      if {$end eq ""} {
        puts "hold pads: $name is a port without a buffer, left alone ($report)"
        continue
      }
      set name [get_full_name $end]
    }
    set setup [get_property $end slack_max]
    append report ", setup [format %.1f $setup] ps"
    set pad [pad_driver $end]
    set gain 0.0
    set cost 0.0
    if {$pad ne ""} {
      set cell [get_property [get_lib_cells -of_objects $pad] name]
      foreach {name_ ff ss} $pad_cells {
        if {$name_ eq $cell} {
          set gain $ff
          set cost $ss
        }
      }
    }
    # the smallest pad that gives the hold still lacking and keeps setup
    set chosen ""
    foreach {cell ff ss} $pad_cells {
      if {$ff <= $gain || $setup - ($ss - $cost) < $pad_setup_keep} {
        continue
      }
      set chosen $cell
      if {$ff - $gain >= $pad_margin - $slack} {
        break
      }
    }
    if {$chosen eq ""} {
      puts "hold pads: $name has no pad that keeps setup ($report)"
      continue
    }
    if {$pad ne ""} {
      replace_cell $pad $chosen
      puts "hold pads: $name, [get_full_name $pad] to $chosen ($report)"
    } else {
      set pad [insert_buffer -buffer_cell $chosen -load_pins $end \
                 -location [pad_place $end] -buffer_name hold_pad -net_name hold_pad_net]
      puts "hold pads: $name, [get_full_name $pad] $chosen ($report)"
      incr pad_count
    }
    incr changed
  }
  if {$changed == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  if {![pad_route]} {
    set pad_routed 0
    break
  }
}
if {$pad_routed} {
  pad_extract
  puts "hold pads: $pad_count pads; after them, worst hold [format %.1f [sta::worst_slack -min]] ps,\
    worst setup [format %.1f [sta::worst_slack -max]] ps"
} else {
  puts "hold pads: $pad_count pads, route not closed, timing not extracted"
}
