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

# The views are timed without the driving cell, which would be counted into
# every arc of the block and hide hold at the level above.
proc view_constraints {from to} {
  set lines [split [string map {"\\\n" " "} [read [open $from]]] "\n"]
  set out [open $to w]
  puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
  close $out
}
