# The readout's wide registers are held where the data flow puts them while
# global placement runs: each lane's buffer above its own partition's pins,
# the bus registers along the north channel, the register that feeds the pins
# above u_part4, and the pin buffer in the south channel with every bit under
# its own pin. Left free, the placer pulls the lanes to the bus and the pin
# buffer into the vertical channels, and their wide nets cross the channels
# again. Detailed placement later moves them only to legal sites.
set block [ord::get_db_block]
set held_registers {}
set row_height 0.27
set site_width 0.054
set north_bottom [expr {[[[$block findInst u_part0] getBBox] yMax] / 1000.0 + 0.5}]
set north_top [expr {[[$block getDieArea] yMax] / 1000.0 - 1.0}]
set south_bottom 1.0
set south_top [expr {[[[$block findInst u_part0] getBBox] yMin] / 1000.0 - 0.5}]

proc registers_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# bit index of a register, the last index in its name
proc bit_of {inst} {
  set bit 0
  regexp {(\d+)\\\][^\[]*$} [$inst getName] -> bit
  return $bit
}

proc hold {inst x y} {
  global held_registers row_height site_width
  set column [expr {round($x / $site_width)}]
  set row [expr {round(($y - 0.54) / $row_height)}]
  $inst setLocation [expr {$column * 54}] [expr {540 + $row * 270}]
  $inst setPlacementStatus FIRM
  lappend held_registers $inst
}

# registers in columns across a box, bits in order from west to east
proc hold_in_box {pattern x0 y0 x1 y1} {
  global row_height
  set registers [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} [registers_named $pattern]]
  set rows [expr {int(($y1 - $y0) / $row_height)}]
  set columns [expr {([llength $registers] + $rows - 1) / $rows}]
  set index 0
  foreach inst $registers {
    set x [expr {$x0 + ($index / $rows + 0.5) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index % $rows) * $row_height}]
    hold $inst $x $y
    incr index
  }
  puts "readout places: [llength $registers] registers of $pattern held in $x0 $y0 $x1 $y1"
}

# registers under the readout pins, bit b at the place of rd_data[b] (bit
# 256 at rd_sop), the pin span drawn onto x0 to x1, each bit's registers one
# above the other
proc pin_x {bit} {
  global block
  set name [expr {$bit == 256 ? "rd_sop" : "rd_data\[$bit\]"}]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

proc hold_under_pins {pattern x0 y0 x1 y1} {
  global row_height
  set first [pin_x 0]
  set last [pin_x 255]
  set by_bit [dict create]
  foreach inst [registers_named $pattern] {
    dict lappend by_bit [bit_of $inst] $inst
  }
  set rows [expr {int(($y1 - $y0) / $row_height)}]
  set count 0
  dict for {bit registers} $by_bit {
    set x [expr {$x0 + ([pin_x $bit] - $first) / ($last - $first) * ($x1 - $x0)}]
    set step [expr {max(1, $rows / [llength $registers])}]
    set index 0
    foreach inst $registers {
      hold $inst $x [expr {$y0 + (($index * $step) % $rows) * $row_height}]
      incr index
      incr count
    }
  }
  puts "readout places: $count registers of $pattern held under the pins, x $x0 to $x1"
}

# lane buffers above their partitions' readout pins
for {set lane 0} {$lane < 6} {incr lane} {
  set box [[$block findInst u_part$lane] getBBox]
  set west [expr {[$box xMin] / 1000.0}]
  hold_in_box [format {^u_readout\.g_lane\\\[%d\\\]\.u_lane\.g_ring\.} $lane] \
    [expr {$west + 20}] $north_bottom [expr {$west + 95}] $north_top
}

# bus registers: start above u_part0, west above u_part1, middle above
# u_part3, end above u_part4 in the order of the pins below
set part0 [expr {[[[$block findInst u_part0] getBBox] xMin] / 1000.0}]
set part1 [expr {[[[$block findInst u_part1] getBBox] xMin] / 1000.0}]
set part3 [expr {[[[$block findInst u_part3] getBBox] xMin] / 1000.0}]
set part4 [expr {[[[$block findInst u_part4] getBBox] xMin] / 1000.0}]
hold_in_box {^u_readout\.start_} [expr {$part0 + 60}] $north_bottom [expr {$part0 + 100}] $north_top
hold_in_box {^u_readout\.west_beat} [expr {$part1 + 30}] $north_bottom [expr {$part1 + 100}] $north_top
hold_in_box {^u_readout\.middle_beat} [expr {$part3 + 20}] $north_bottom [expr {$part3 + 90}] $north_top
hold_under_pins {^u_readout\.end_beat} [expr {$part4 + 10}] $north_bottom [expr {$part4 + 95}] $north_top

# pin buffer, every entry of a bit under its pin
hold_under_pins {^u_readout\.u_output\.(g_slot|out_data)} [pin_x 0] $south_bottom [pin_x 255] $south_top
