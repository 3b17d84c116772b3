set level $::env(CHECK_LEVEL)
set level_dir $::env(CHECK_LEVEL_DIR)

# final netlists, the partition's first, and parasitics by instance path
set netlists {}
set parasitics {}
if {$level eq "hebden_das"} {
  set partition_dir $::env(CHECK_PARTITION_DIR)
  lappend netlists $partition_dir/5_final.v
  for {set lane 0} {$lane < 6} {incr lane} {
    lappend parasitics u_part$lane $partition_dir/5_final.spef
  }
}
lappend netlists $level_dir/5_final.v
lappend parasitics "" $level_dir/5_final.spef
foreach file [concat $netlists [dict values $parasitics]] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

source flow/common/corners.tcl
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $level

proc read_parasitics {} {
  global corners parasitics
  foreach corner $corners {
    foreach {path file} $parasitics {
      if {$path eq ""} {
        read_spef -corner $corner $file
      } else {
        read_spef -corner $corner -path $path $file
      }
    }
  }
}

# The constraints place the port budgets at the registers' mean clock
# arrival, which needs the parasitics first. The files are read again after
# the constraints, because a load set later is timed wrongly until then.
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The memories have typical views only. Their 10% derate stands in the
# partition's constraints, which a flat run of the top does not read.
if {$level eq "hebden_das"} {
  foreach memory {fakeregfile_64x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  }
}
read_parasitics

# Drivers that the files leave bare. One whose net has no load, such as an
# unused adder output, needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare partial]} {
  error "no annotation report"
}
set bare_loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] > 0} {
    lappend bare_loaded $name
  }
}
