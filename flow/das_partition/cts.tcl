set build $::env(LEVEL_DIR)
source flow/common/corners.tcl
read_db $build/2_place.odb
read_sdc constraints/das_partition.sdc
source $kit/setRC.tcl
set block [ord::get_db_block]

# The platform's clock wire value is 51 ohm/um, but the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFH*_R SDFH*_SL SDFL* ICG*_R ICG*_SL}

# The platform bars the small xp cells, the delay cells among them. Freed,
# these pad hold with less area than buffers.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# a buffer at every port, inputs and outputs alike
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# Placement's repair leaves most flops at RVT or SLVT. Flops and clock cells
# go back to LVT, and the other flavors of both stay barred.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^((SDFH|ICG)x[0-9]+)_ASAP7_75t_(R|SL)$} $master -> cell]} {
    replace_cell [$inst getName] ${cell}_ASAP7_75t_L
    incr swapped
  }
}
puts "cts: $swapped flops and clock gates swapped to LVT"

# The tree builder would give the memories a tree of their own, clocked far
# from the registers around them. Their clock pins are taken off the clock
# net here and joined to the register tree once it stands.
set clock_net [$block findNet core_clk]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

# tree
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable {*}$cts_args

# Each memory gets a buffer of its own beside its clock pins, driven from
# two levels above the nearest leaf buffer of the ungated tree. Its 25 fF a
# pin make that buffer slower than a leaf, and from there the memory is
# clocked near the registers' mean.
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL" && $net ne $clock_net} {
    lappend leaves [$driver getInst]
  }
}

set memories [dict create]
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set micron [$block getDbUnitsPerMicron]
set index 0
dict for {memory pins} $memories {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set above [$parent getFirstOutput]
  if {$above ne "NULL"} {
    set parent [[[$above getInst] findITerm A] getNet]
  }
  # a cell and a net of one name stop the netlist readers of sign-off
  set name memory_clock_$index
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set macro_box [$memory getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $micron}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$memory getName] clocked by $name beside [$best getName]"
  incr index
}
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/das_partition.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair sees both corners. Hold keeps 5 ps in hand, because flat timing at
# the top reads hold inside a block 4 to 6 ps worse.
repair_timing -setup_margin 5 -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build/3_cts.odb
write_def $build/3_cts.def
