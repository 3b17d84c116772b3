set build $::env(LEVEL_DIR)
file mkdir $build/views

source flow/common/abstract.tcl
set sdc $build/views/hebden_das.sdc
view_constraints constraints/hebden_das.sdc $sdc

# The final database is timed with its tree and OpenRCX's extraction, with
# the constraints read again once the parasitics are in, so that the port
# budgets count from the registers that sign-off chooses.
set from 5_final
set ::clock_tree_built 1
source flow/hebden_das/setup.tcl
read_spef $build/5_final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/5_final.spef

write_timing_model -library_name hebden_das_$corner $build/views/hebden_das_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/hebden_das.lef
  clip_obstructions $build/views/hebden_das.lef
  add_overhangs $build/views/hebden_das.lef [ord::get_db_block]
}
