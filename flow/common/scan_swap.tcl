set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# clock source of a net, through buffers, inverters and clock gates
proc scan_clock_of {net} {
  global scan_clock_cache
  if {[info exists scan_clock_cache($net)]} {
    return $scan_clock_cache($net)
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set clock [scan_clock_of [[$inst findITerm A] getNet]]
    }
  }
  set scan_clock_cache($net) $clock
  return $clock
}

# flops that reach a net through at most depth gates
proc scan_flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[scan_flops_behind [$pin getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc scan_flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [scan_clock_of $net]
}

# Synchronizers stay plain flops. A first stage samples a flop of another
# clock, within three gates, and never holds its own value. A second stage
# samples a first stage.
set scan_sources [dict create]
set scan_first_stages {}
foreach inst [$scan_block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_flop_clock $inst]
  set sources [scan_flops_behind [[$inst findITerm D] getNet] 3]
  dict set scan_sources $inst $sources
  if {$clock eq "" || $inst in $sources} {
    continue
  }
  foreach source $sources {
    set source_clock [scan_flop_clock $source]
    if {$source_clock ne "" && $source_clock ne $clock} {
      lappend scan_first_stages $inst
      break
    }
  }
}
set scan_synchronizers $scan_first_stages
dict for {inst sources} $scan_sources {
  foreach first $scan_first_stages {
    if {$first in $sources && $inst ni $scan_synchronizers} {
      lappend scan_synchronizers $inst
    }
  }
}

# DFFHQNxN becomes SDFHxN of the same threshold voltage
set scan_swapped 0
foreach inst [$scan_block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  if {$inst in $scan_synchronizers} {
    continue
  }
  set twin [$scan_db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr scan_swapped
}
foreach inst $scan_synchronizers {
  puts "scan: [$inst getName] stays a plain flop"
}
puts "scan: [llength $scan_synchronizers] synchronizer flops kept, $scan_swapped flops swapped"
