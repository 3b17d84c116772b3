set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_micron [$scan_block getDbUnitsPerMicron]

# chains per clock, in the order of the free scan ports
if {![info exists ::scan_chains]} {
  set ::scan_chains {core_clk 8 reg_clk 1}
}
if {![info exists ::scan_enable_fanout]} {
  set ::scan_enable_fanout 24
}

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

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size items that lie together, by halving the longer side
proc scan_clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_clusters [lrange $sorted 0 $half-1] $size] [scan_clusters [lrange $sorted $half end] $size]]
}

# scan flops by clock, as {inst x y}
set scan_flops [dict create]
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
  dict lappend scan_flops $clock [list $inst {*}[scan_center $inst]]
}
foreach clock [dict keys $scan_flops] {
  if {![dict exists $::scan_chains $clock]} {
    error "scan: [llength [dict get $scan_flops $clock]] scan flops on clock '$clock', which has no chains"
  }
}

# free scan ports: scan_in that drives nothing yet
set scan_free {}
foreach bterm [$scan_block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend scan_free $index
  }
}
set scan_free [lsort -integer $scan_free]

# Chains of one clock split the block across its longer side into stripes
# of equal count, and run through each stripe in rows 2.16 um apart, turning
# at each row end.
set die [$scan_block getDieArea]
set scan_long [expr {[$die dx] >= [$die dy] ? 1 : 2}]
set scan_short [expr {3 - $scan_long}]
set scan_row [expr {round(2.16 * $scan_micron)}]
set scan_order {}
dict for {clock count} $::scan_chains {
  if {![dict exists $scan_flops $clock]} {
    continue
  }
  set flops [lsort -integer -index $scan_long [dict get $scan_flops $clock]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![llength $scan_free]} {
      error "scan: no free scan port left for chain $chain of $clock"
    }
    set scan_free [lassign $scan_free port]
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set rows [dict create]
    foreach flop $stripe {
      dict lappend rows [expr {[lindex $flop $scan_short] / $scan_row}] $flop
    }
    set ordered {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set along [lsort -integer -index $scan_long [dict get $rows $row]]
      if {$turn} {
        set along [lreverse $along]
      }
      lappend ordered {*}[lmap flop $along {lindex $flop 0}]
      set turn [expr {!$turn}]
    }
    lappend scan_order [list $port $clock $ordered]
  }
}

# a net that feeds nothing goes, with the logic that only fed it
proc scan_remove_unused {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      scan_remove_unused $input
    }
  }
}

# Stitch. SDFH has only QN, so every stage inverts what it passes on.
foreach chain $scan_order {
  lassign $chain port clock flops
  set in [$scan_block findBTerm "scan_in\[$port\]"]
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$port\]"]
    $in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set out [$scan_block findBTerm "scan_out\[$port\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    scan_remove_unused $old
  }
  $out connect $net
}

# Scan enable tree: each SE and each buffer gets its driver from clusters of
# at most scan_enable_fanout loads, level by level, up to the scan_en port.
set scan_enable_master [$scan_db findMaster BUFx4_ASAP7_75t_R]
set loads {}
foreach chain $scan_order {
  foreach flop [lindex $chain 2] {
    lappend loads [list [$flop findITerm SE] {*}[scan_center $flop]]
  }
}
set level 0
while {[llength $loads] > $::scan_enable_fanout} {
  set drivers {}
  set index 0
  foreach cluster [scan_clusters $loads $::scan_enable_fanout] {
    # a cell and a net of one name stop the netlist readers of sign-off
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $scan_block $scan_enable_master ${name}_buffer]
    set net [odb::dbNet_create $scan_block $name]
    [$buffer findITerm Y] connect $net
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    foreach load $cluster {
      [lindex $load 0] connect $net
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] {*}[scan_center $buffer]]
    incr index
  }
  set loads $drivers
  incr level
}
set enable [$scan_block findBTerm scan_en]
set net [$enable getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $scan_block scan_en]
  $enable connect $net
}
foreach load $loads {
  [lindex $load 0] connect $net
}

# every scan flop must be in a chain and under the enable
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "scan: [$inst getName] has no $pin"
    }
  }
}

# chain list
if {[info exists ::scan_chain_file]} {
  set list [open $::scan_chain_file w]
  foreach chain $scan_order {
    lassign $chain port clock flops
    puts $list "scan_in\[$port\] scan_out\[$port\] $clock [llength $flops]"
  }
  close $list
}
foreach chain $scan_order {
  lassign $chain port clock flops
  puts "scan: chain $port on $clock, [llength $flops] flops"
}
puts "scan: enable tree of $level levels"
