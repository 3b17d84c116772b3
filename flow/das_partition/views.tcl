set build $::env(LEVEL_DIR)
file mkdir $build/views

source flow/common/abstract.tcl
set sdc $build/views/das_partition.sdc
view_constraints constraints/das_partition.sdc $sdc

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
  clip_obstructions $build/views/das_partition.lef
  add_overhangs $build/views/das_partition.lef [ord::get_db_block]
}
