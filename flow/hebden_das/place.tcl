set from 1_floorplan
source flow/hebden_das/setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

source flow/hebden_das/readout_places.tcl

# first placement, for the scan chains
global_placement -density 0.8
source flow/common/scan_stitch.tcl
drive_beat_nets

global_placement -timing_driven -routability_driven -incremental -density 0.8

# the readout's registers go to legal sites near their places
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/2_place.odb
write_def $build/2_place.def
