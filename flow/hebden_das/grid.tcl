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
# third of M4 and half of M6 there. In the north and south channels each M7
# strap keeps its stack on one rail in four of its net, a different rail at
# each strap, so every rail still meets a stack every fourth strap (10.8 um)
# and no column of pads spans a channel. Straps on M3 were tried instead and
# left no gap wide enough for a scan flop between them. Once the clock tree
# stands, the route stage puts the stacks back beside its cells and along
# the bottom rows' VDD rail (clock_stacks.tcl).
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_pitch 2700
set partition_bottom 1e12
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "das_partition"} {
    set box [$inst getBBox]
    set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
    set partition_top [expr {max($partition_top, [$box yMax])}]
  }
}

# The rows within the partitions' halo (1.08 um) are cut into short pieces
# between the partitions and in the margins, and one stack in four left 1,250
# of their pins without supply, so every stack on their rails stays. The
# rails at the halo's edge run the whole channel and follow the channel's
# rule: kept whole, their stacks gave the south channel's top rows up to
# twice the global route's overflow of the rows below.
set band 1000

set removed 0
set kept 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= $partition_bottom - $band && $y <= $partition_top + $band} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6} || [$box getDX] > 2000} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set strap [expr {$x / $strap_pitch}]
      set rail [expr {round(double($y) / $row_height) / 2}]
      if {($rail + $strap) % 4 == 0} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "grid: channel stacks cut back by $removed pieces, $kept kept"
