# The readout's register above u_part4 and the pin buffer are held where the
# data flow puts them while global placement runs: the register in the north
# channel and the pin buffer in the south channel, both with every bit above
# or under its own pin, so that the beat goes down over the partitions on M7.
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
  set by_bit [dict create]
  foreach inst [registers_named $pattern] {
    dict lappend by_bit [bit_of $inst] $inst
  }
  hold_by_bit $by_bit $pattern $x0 $y0 $x1 $y1 0
}

proc hold_by_bit {by_bit what x0 y0 x1 y1 offset} {
  global held_registers row_height site_width
  set first [pin_x 0]
  set last [pin_x 255]
  set rows [expr {int(($y1 - $y0) / $row_height)}]
  set count 0
  dict for {bit registers} $by_bit {
    set x [expr {$x0 + ([pin_x $bit] - $first) / ($last - $first) * ($x1 - $x0)}]
    set step [expr {max(1, $rows / [llength $registers])}]
    set index 0
    foreach inst $registers {
      set row [expr {round(($y0 + (($index * $step + $bit + $offset) % $rows) * $row_height - 0.54) / $row_height)}]
      $inst setLocation [expr {round($x / $site_width) * 54}] [expr {540 + $row * 270}]
      $inst setPlacementStatus FIRM
      lappend held_registers $inst
      incr index
      incr count
    }
  }
  puts "readout places: $count registers of $what held under the pins, x $x0 to $x1"
}

# both ends take the span of the pins
set beat_west [pin_x 0]
set beat_east [pin_x 255]
hold_under_pins {^u_readout\.end_beat} $beat_west $north_bottom $beat_east $north_top
hold_under_pins {^u_readout\.u_output\.(g_slot|out_data)} $beat_west $south_bottom $beat_east $south_top

# The ranking record's buffer stands beside the end register bits that it
# feeds, entry bit e at beat bit e + 64 of the first beat or e - 192 of the
# second. Left free, it stood with the RANK registers over u_part3 and
# u_part4, and its 448 wires ran along the channel to the end register, where
# the beat bus and the lanes of u_part4 and u_part5 also arrive.
set by_bit [dict create]
foreach inst [registers_named {^u_rank_store\.g_record}] {
  if {![regexp {g_record\\\[(\d+)\\\]} [$inst getName] -> entry]} {
    continue
  }
  set entry_bit [expr {28 * $entry + [bit_of $inst]}]
  dict lappend by_bit [expr {$entry_bit < 192 ? $entry_bit + 64 : $entry_bit - 192}] $inst
}
hold_by_bit $by_bit "the ranking record" $beat_west $north_bottom $beat_east $north_top 20

# The beat goes down over u_part4 and u_part5 on M7 as one wire a bit,
# driven by a strong buffer held beside its register. Buffers on the wire could
# only stand in the vertical channel between the two partitions, which then
# could not carry the beat, so repair leaves the wire alone. The driver is
# the kit's strongest buffer, held out of repair: with the placement's setup
# repair the drivers had been sized down to BUFx10 and BUFx12 of RVT, and
# sign-off read the slew at the far end of four wires at 0.36 to 0.38 ns,
# over the 0.32 ns limit. The scan stitch must run first, because the scan
# path stays on the register's side.
proc drive_beat_nets {} {
  global block held_registers
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set count 0
  foreach inst [registers_named {^u_readout\.end_beat}] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [odb::dbInst_create $block $master beat_driver_$count]
      set wire [odb::dbNet_create $block beat_wire_$count]
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} {
          $load disconnect
          $load connect $wire
        }
      }
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $wire
      $driver setLocation {*}[$inst getLocation]
      $driver setPlacementStatus FIRM
      $driver setDoNotTouch 1
      lappend held_registers $driver
      $wire setDoNotTouch 1
      incr count
    }
  }
  puts "readout places: $count beat wires driven from the north channel"
}
