add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Connections that reach V6 or V8 get a cut pitch, because the generator's
# default puts those cuts closer than the DRC deck allows.

# rails in the channels, M7 down to them and to the partitions
# The M7 pairs stand 2.7 um apart at the widest M7 width. Sign-off draws a
# partition's current at the middle of each of its M6 pin shapes, and at
# 5.4 um the drop at the partitions was 1.24% against the limit of 1.2%.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}

# mesh under the bumps, at the widest straps and the wide-metal spacing
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined at their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells das_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# channel rails
# A stack from every rail up to every M7 strap leaves M4 and M6 pads across
# the channels, where those layers carry all the east-west wiring, and took a
# third of M4 and half of M6 there. In the north and south channels only one
# rail in four of each net keeps its stack above M3; the others reach it
# through an M3 strap laid under each M7 strap over their M2 to M3 cuts.
set block [ord::get_db_block]
set m3 [[[ord::get_db] getTech] findLayer M3]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partition_bottom 1e12
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_partition"} {
    set box [$inst getBBox]
    set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
    set partition_top [expr {max($partition_top, [$box yMax])}]
  }
}

proc channel_of {y} {
  global partition_bottom partition_top
  if {$y < $partition_bottom} {
    return south
  }
  if {$y > $partition_top} {
    return north
  }
  return ""
}

set removed 0
set columns [dict create]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set channel [channel_of $y]
      if {$channel eq ""} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M2"} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict lappend columns [list $swire $channel $x] $y
          continue
        }
        if {$bottom ni {M3 M4 M5 M6}} {
          continue
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5 M6} || [$box getDX] > 2000} {
          continue
        }
      }
      set rail [expr {round(double($y) / $row_height)}]
      if {($rail / 2) % 4 == 0} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}

set half_width 260
set straps 0
dict for {key ys} $columns {
  lassign $key swire channel x
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] [expr {$low - $half_width}] \
    [expr {$x + $half_width}] [expr {$high + $half_width}] STRIPE
  incr straps
}
puts "grid: channel stacks cut back by $removed pieces, $straps M3 straps under the M7 straps"
