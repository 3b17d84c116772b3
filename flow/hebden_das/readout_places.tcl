# The readout's register above u_part4 and the pin buffer are held where the
# data flow puts them while global placement runs: the register over the
# east half of u_part4, so that the beat goes down over the partition on M7,
# and the pin buffer in the south channel with every bit under its own pin.
# Left free, the placer drew the pin buffer into the vertical channels and
# the register to the middle of the die, and the beat crossed the channels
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

proc pin_x {bit} {
  global block
  set name [expr {$bit == 256 ? "rd_sop" : "rd_data\[$bit\]"}]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

# Registers of bit b stand at the place of rd_data[b] (bit 256 at rd_sop),
# the pin span drawn onto x0 to x1, each bit's registers one above the other
# from a row that moves on with the bit, so that no row fills.
proc hold_under_pins {pattern x0 y0 x1 y1} {
  global held_registers row_height site_width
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
      set row [expr {round(($y0 + (($index * $step + $bit) % $rows) * $row_height - 0.54) / $row_height)}]
      $inst setLocation [expr {round($x / $site_width) * 54}] [expr {540 + $row * 270}]
      $inst setPlacementStatus FIRM
      lappend held_registers $inst
      incr index
      incr count
    }
  }
  puts "readout places: $count registers of $pattern held under the pins, x $x0 to $x1"
}

set part4 [expr {[[[$block findInst u_part4] getBBox] xMin] / 1000.0}]
hold_under_pins {^u_readout\.end_beat} [expr {$part4 + 40}] $north_bottom [expr {$part4 + 105}] $north_top

# spread a little wider than the pins to keep the density below that of
# placement
hold_under_pins {^u_readout\.u_output\.(g_slot|out_data)} [expr {[pin_x 0] + 5}] $south_bottom [expr {[pin_x 255] + 60}] $south_top
