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

# Every scan port lies on one edge of the block. Positions are taken as
# along that edge and across it, away from it.
set die [$scan_block getDieArea]
proc scan_port_place {name} {
  global scan_block die
  set bterm [$scan_block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "scan: $name is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    return [list south $x $y]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north $x [expr {[$die yMax] - $y}]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west $y $x]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $y [expr {[$die xMax] - $x}]]
  }
  error "scan: $name lies on no edge"
}

set scan_edge ""
foreach port $scan_free {
  foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] {
    set edge [lindex [scan_port_place $name] 0]
    if {$scan_edge eq ""} {
      set scan_edge $edge
    } elseif {$edge ne $scan_edge} {
      error "scan: $name is on the $edge edge, other scan ports on the $scan_edge edge"
    }
  }
}

# flops as {inst along across}
proc scan_toward_edge {flop} {
  global scan_edge die
  lassign $flop inst x y
  switch $scan_edge {
    south {return [list $inst $x $y]}
    north {return [list $inst $x [expr {[$die yMax] - $y}]]}
    west {return [list $inst $y $x]}
    east {return [list $inst $y [expr {[$die xMax] - $x}]]}
  }
}

# One leg of a chain: rows 2.16 um apart, from the edge inwards, each run
# along the edge and turning at its end. The first row starts on the side
# given by ascending.
set scan_row [expr {round(2.16 * $scan_micron)}]
proc scan_leg {flops ascending} {
  global scan_row
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $scan_row}] $flop
  }
  set ordered {}
  foreach row [lsort -integer [dict keys $rows]] {
    set along [lsort -integer -index 1 [dict get $rows $row]]
    if {!$ascending} {
      set along [lreverse $along]
    }
    lappend ordered {*}[lmap flop $along {lindex $flop 0}]
    set ascending [expr {!$ascending}]
  }
  return $ordered
}

# The flops of one clock are cut along the edge into stripes of equal count,
# one a chain, and the stripes go to the ports in the order of their scan_in
# pins along the edge. A chain
# runs away from the edge through one half of its stripe, beginning at its
# scan_in pin, and back through the other half to its scan_out pin, so that
# both port paths stay short.
set scan_order {}
dict for {clock count} $::scan_chains {
  if {![dict exists $scan_flops $clock]} {
    continue
  }
  if {[llength $scan_free] < $count} {
    error "scan: [llength $scan_free] free scan ports left for $count chains of $clock"
  }
  set ports {}
  foreach port [lrange $scan_free 0 $count-1] {
    set in [lindex [scan_port_place "scan_in\[$port\]"] 1]
    set out [lindex [scan_port_place "scan_out\[$port\]"] 1]
    lappend ports [list $port $in $out]
  }
  set scan_free [lrange $scan_free $count end]
  set ports [lsort -integer -index 1 $ports]

  set flops [lsort -integer -index 1 [lmap flop [dict get $scan_flops $clock] {scan_toward_edge $flop}]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] port in out
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {([llength $stripe] + 1) / 2}]
    set low [lrange $stripe 0 $half-1]
    set high [lrange $stripe $half end]
    if {$in <= $out} {
      set ordered [concat [scan_leg $low 1] [lreverse [scan_leg $high 0]]]
    } else {
      set ordered [concat [scan_leg $high 0] [lreverse [scan_leg $low 1]]]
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
# Loads already on scan_en, such as the partitions' enable pins at the top,
# join the tree.
set scan_enable_master [$scan_db findMaster BUFx4_ASAP7_75t_R]
set loads {}
foreach chain $scan_order {
  foreach flop [lindex $chain 2] {
    lappend loads [list [$flop findITerm SE] {*}[scan_center $flop]]
  }
}
set enable [$scan_block findBTerm scan_en]
set net [$enable getNet]
if {$net ne "NULL"} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      $iterm disconnect
    }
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
