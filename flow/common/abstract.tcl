# The obstructions are clipped to the outline. As written they stand 23 nm
# beyond it, so every wire of the level above that reaches a pin on the edge
# touched them, and its router counted a short at each pin.
proc clip_obstructions {path} {
  set lef [open $path]
  set text [read $lef]
  close $lef
  regexp {SIZE ([\d.]+) BY ([\d.]+)} $text -> width height
  set head [string range $text 0 [string first "  OBS" $text]-1]
  set tail [string range $text [string first "  OBS" $text] end]
  set clipped {}
  foreach line [split $tail "\n"] {
    if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead x0 y0 x1 y1]} {
      set line [format "%s%s %s %s %s ;" $lead [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set lef [open $path w]
  puts -nonewline $lef "$head[join $clipped "\n"]"
  close $lef
}

# The supply grid's shapes that stand beyond the outline are added to the
# obstructions, clipped to the part outside it, so that the level above
# keeps its spacing to them. The rails on the outline are half outside, and
# the via stacks on them reach 17 nm out on M3 and 23 nm on M5. The pins lie
# inside the outline.
proc add_overhangs {path block} {
  set die [$block getDieArea]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set outside {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lassign $box xa ya xb yb
          if {$xa >= 0 && $ya >= 0 && $xb <= $x1 && $yb <= $y1} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          # the part beyond each edge that the shape crosses
          foreach part [list \
              [list $xa $ya $xb [expr {min($yb, 0)}]] \
              [list $xa [expr {max($ya, $y1)}] $xb $yb] \
              [list $xa [expr {max($ya, 0)}] [expr {min($xb, 0)}] [expr {min($yb, $y1)}]] \
              [list [expr {max($xa, $x1)}] [expr {max($ya, 0)}] $xb [expr {min($yb, $y1)}]]] {
            lassign $part pa pb pc pd
            if {$pa < $pc && $pb < $pd} {
              dict set outside $layer $part 1
            }
          }
        }
      }
    }
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set lines {}
  set count 0
  dict for {layer parts} $outside {
    lappend lines "    LAYER $layer ;"
    foreach part [dict keys $parts] {
      lappend lines "     RECT [join [lmap value $part {expr {double($value) / $units}}] { }] ;"
      incr count
    }
  }
  set lef [open $path]
  set text [read $lef]
  close $lef
  set at [string last "  END\nEND " $text]
  if {$at < 0} {
    error "add_overhangs: no end of the obstructions in $path"
  }
  set lef [open $path w]
  puts -nonewline $lef "[string range $text 0 $at-1][join $lines "\n"]\n[string range $text $at end]"
  close $lef
  puts "views: $count shapes beyond the outline added to the obstructions on [dict size $outside] layers"
}

# The views are timed without the driving cell, which would be counted into
# every arc of the block and hide hold at the level above.
proc view_constraints {from to} {
  set lines [split [string map {"\\\n" " "} [read [open $from]]] "\n"]
  set out [open $to w]
  puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $out
}
