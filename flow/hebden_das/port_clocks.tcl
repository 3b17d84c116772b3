# Port registers whose clock arrives late, mended on OpenRCX's extraction.
#
# The constraints count the port budgets from the mean clock arrival, and
# the specification holds every register on a port path within 5% of the
# period of the mean arrival of all registers (35.45 ps), at every corner.
# The RANK entries are clocked behind one gate each, and their registers
# stand along the vertical channel between u_part2 and u_part3, so that a
# gate's branch spans up to 250 um. At commit 05345e9 the tree builder fed
# RANK0's gate through a buffer of its own, and u_rank_store's RANK0 bit 16,
# at the far south end of that branch, arrived 47.3 ps after the mean at SS
# (runs/hebden_das_aligned_eco.rst).
#
# A port register later than the mean by more than the margin below, at
# any corner, is traced up its clock tree to its clock gate. Where the
# gate's clock input comes from a buffer that drives nothing else, the
# buffer is taken out and the gate hangs on the buffer's input net, which
# brings the whole gated branch earlier by the buffer's delay. Other late
# registers are listed and left alone. Sourced by hold_pads.tcl before its
# rounds, on their first extraction.

# latest arrival after the mean of all registers, in ps, that a port
# register may keep (sign-off's limit less 5 ps)
set port_clock_margin 30.0

source flow/hebden_das/clock_report.tcl

# the instance that drives a pin's net
proc port_clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the clock gate ahead of a register's clock pin, through buffers only
proc port_clock_gate {register} {
  set inst [[ord::get_db_block] findInst $register]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [port_clock_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc port_clock_late {} {
  global corners port_registers port_clock_margin
  set late {}
  foreach corner $corners {
    set all {}
    set ports {}
    foreach pin [get_pins -hierarchical */CLK] {
      set register [register_of $pin]
      if {$register eq ""} {
        continue
      }
      lassign [clock_arrival $pin $corner] clock time
      if {$clock ne "core_clk"} {
        continue
      }
      lappend all $time
      if {[dict exists $port_registers $register]} {
        lappend ports $register $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach {register time} $ports {
      if {$time - $mean > $port_clock_margin} {
        puts [format "port clocks: %s at %s, %.1f ps after the mean" $register $corner [expr {$time - $mean}]]
        dict set late $register 1
      }
    }
  }
  return [dict keys $late]
}

set late [port_clock_late]
set bypassed {}
if {[llength $late]} {
  global_route -start_incremental
  foreach register $late {
    set gate [port_clock_gate $register]
    if {$gate eq ""} {
      puts "port clocks: $register has no clock gate ahead of it, left alone"
      continue
    }
    if {[$gate getName] in $bypassed} {
      continue
    }
    set clk [$gate findITerm CLK]
    set net [$clk getNet]
    set buffer [port_clock_driver $clk]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getITerms]] != 2} {
      puts "port clocks: [$gate getName] has no buffer of its own ahead of it, left alone"
      continue
    }
    set input [[$buffer findITerm A] getNet]
    puts "port clocks: [$gate getName] now on [$input getName], [$buffer getName] taken out"
    $clk disconnect
    $clk connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    lappend bypassed [$gate getName]
  }
  global_route -end_incremental
  if {[llength $bypassed]} {
    if {![pad_route]} {
      error "port clocks: the route does not close"
    }
  }
}
puts "port clocks: [llength $late] late port registers, [llength $bypassed] gates moved up"
