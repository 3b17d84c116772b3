# Register inputs short of setup at the end of a serial buffer chain take
# their input one buffer further up the chain. Sourced by hold_pads.tcl and
# called in a round whose setup sizing left ends short, inside that round's
# incremental global route, with the extracted wires read.
#
# The routed repair may spread a wide fanout, such as the one from rd_ready
# into u_readout.u_output.head_held, over a chain of buffers in series, each
# driving a few registers and the next buffer. The registers on the last
# buffer wait for every buffer before it, and where they miss by a
# picosecond or two, sizing may find no step worth its cost. A buffer does
# not change the value, so an input moved one buffer up the chain gets the
# same signal one buffer's delay sooner, and the earlier buffer drives one
# load more. A buffer left without loads is removed. Hold is judged
# afterwards by the pad rounds, which pad any end that the move leaves short.
proc chain_buffer {inst} {
  set cell [get_lib_cells -of_objects $inst]
  return [expr {[get_property $cell is_buffer] && [llength [get_pins -of_objects $inst -filter "direction==input"]] == 1}]
}

proc chain_taps {limit} {
  set moved 0
  set emptied {}
  foreach path [find_timing_paths -path_delay max -slack_max $limit \
                  -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[get_pins -quiet $name] eq "" || [get_property $end direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $end]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    if {![chain_buffer $buffer]} {
      continue
    }
    set input [get_pins -of_objects $buffer -filter "direction==input"]
    set up_net [get_nets -quiet -of_objects $input]
    set up_driver [get_pins -quiet -of_objects $up_net -filter "direction==output"]
    if {$up_net eq "" || [llength $up_driver] != 1 || ![chain_buffer [get_cells -of_objects $up_driver]]} {
      continue
    }
    set slack [get_property $path slack]
    disconnect_pin [get_full_name $net] $end
    connect_pin [get_full_name $up_net] $end
    puts "chain taps: $name from [get_full_name $net] to [get_full_name $up_net]\
      (setup [format %.1f $slack] ps), past [get_full_name $buffer]"
    incr moved
    lappend emptied $buffer
  }
  set removed 0
  foreach buffer [lsort -unique $emptied] {
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    set net [get_nets -of_objects $output]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
      set name [get_full_name $buffer]
      set net_name [get_full_name $net]
      delete_instance $name
      delete_net $net_name
      puts "chain taps: $name has no load left and is removed"
      incr removed
    }
  }
  puts "chain taps: $moved inputs moved up a chain, $removed buffers removed"
  return $moved
}
