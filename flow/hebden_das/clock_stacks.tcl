# Stacks put back on the channel rails where the current is drawn in points.
#
# The grid keeps a stack on each channel rail at one M7 strap in four
# (grid.tcl), which serves cells of a few microwatts. The clock tree's
# buffers and gates draw 20 to 40 uA each, and with the nearest stack up to
# 5.4 um along a rail they stood about 3 mV above the rail around them. The
# two bottom rows hold the input buffers of the south pins side by side,
# and their shared VDD rail read 2 mV more than the rails above it. Once the
# tree is built, so that its cells stand where they will stay, this adds the
# stack at each M7 strap of the rail's net within 1.4 um of a clock cell, on
# both of its rails, and at every strap of that bottom VDD rail. The added
# stacks are copies of one that the grid made, moved along the rail and
# between rails, so they keep its vias and pads.
#
# Only the rails outside the partitions' span are touched: within it the
# grid keeps every stack.

set block [ord::get_db_block]
set reach 1400
set strap_width 544
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set edge_rail [expr {$core_bottom + $row_height}]

set partition_bottom 1e12
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_partition"} {
    set box [$inst getBBox]
    set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
    set partition_top [expr {max($partition_top, [$box yMax])}]
  }
}

proc stack_via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

# The straps, the channel rails that have stacks, and one stack a net from
# the middle of the south channel as the pattern.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  set rails($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps($name) [$box xMin]
        }
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($y > $partition_bottom && $y < $partition_top) || [stack_via_bottom $box] ne "M6"} {
        continue
      }
      set stack($name,[$box xMin],$y) 1
      lappend rails($name) $y
      if {![info exists pattern($name)] && $y > 2000 && $y < $partition_bottom - 2000} {
        set pattern($name) [list [$box xMin] $y $swire]
      }
    }
  }
  if {![info exists pattern($name)]} {
    error "clock stacks: no stack of $name in the south channel to copy"
  }
  set straps($name) [lsort -integer -unique $straps($name)]
  set rails($name) [lsort -integer -unique $rails($name)]

  # every shape of the pattern stack below M7, relative to its strap and rail
  lassign $pattern($name) x0 y0 swire
  set shapes {}
  foreach box [$swire getWires] {
    if {([$box yMin] + [$box yMax]) / 2 != $y0 || [$box xMin] < $x0 - 100 || [$box xMax] > $x0 + $strap_width + 100} {
      continue
    }
    if {[$box isVia]} {
      if {[stack_via_bottom $box] eq "M7"} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lappend shapes [list via $via [expr {([$box xMin] + [$box xMax]) / 2 - $x0}] [$box getWireShapeType]]
    } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
      lappend shapes [list wire [$box getTechLayer] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}] [$box getWireShapeType]]
    }
  }
  # vias from M2 to M7 and the pads between them
  if {[llength $shapes] != 7} {
    error "clock stacks: the $name pattern stack has [llength $shapes] shapes, not 7"
  }
  set pattern_shapes($name) $shapes
}

set added 0
proc add_stack {name x y} {
  global stack pattern pattern_shapes added
  if {[info exists stack($name,$x,$y)]} {
    return
  }
  set swire [lindex $pattern($name) 2]
  foreach shape $pattern_shapes($name) {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via dx type
      odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
    } else {
      lassign $shape - layer xa ya xb yb type
      odb::dbSBox_create $swire $layer [expr {$x + $xa}] [expr {$y + $ya}] [expr {$x + $xb}] [expr {$y + $yb}] $type
    }
  }
  set stack($name,$x,$y) 1
  incr added
}

# the bottom rows' VDD rail
if {$edge_rail ni $rails(VDD)} {
  error "clock stacks: the rail at [expr {$edge_rail / 1000.0}] um is not a VDD channel rail"
}
foreach x $straps(VDD) {
  add_stack VDD $x $edge_rail
}
set on_edge $added

# both rails of every clock buffer and clock gate in the channels
set cells 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $partition_bottom && [$box yMin] < $partition_top} {
    continue
  }
  incr cells
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach name {VDD VSS} {
    foreach y [list [$box yMin] [$box yMax]] {
      if {$y ni $rails($name)} {
        continue
      }
      foreach x $straps($name) {
        if {$x > $centre - $reach - $strap_width && $x < $centre + $reach} {
          add_stack $name $x $y
        }
      }
    }
  }
}
puts "clock stacks: [expr {$added - $on_edge}] stacks at $cells clock cells, $on_edge on the bottom rows' VDD rail"
