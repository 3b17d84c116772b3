set build $::env(LEVEL_DIR)
file mkdir $build/views

# The views are timed without the driving cell, which would be counted into
# every arc of the block and hide hold at the top.
set lines [split [string map {"\\\n" " "} [read [open constraints/das_partition.sdc]]] "\n"]
set sdc $build/views/das_partition.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $out

# The routed database is timed with its tree and its extracted wires.
set from $::env(VIEW_STAGE)
set routed [file exists $build/$from.spef]
set ::clock_tree_built $routed
source flow/das_partition/setup.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build/$from.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name das_partition_$corner $build/views/das_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/das_partition.lef

  # The obstructions are clipped to the outline. As written they stand 23 nm
  # beyond it, so every top wire that reaches a pin on the edge touched them,
  # and the top's router counted a short at each partition pin.
  set lef [open $build/views/das_partition.lef]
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
  set lef [open $build/views/das_partition.lef w]
  puts -nonewline $lef "$head[join $clipped "\n"]"
  close $lef
}
