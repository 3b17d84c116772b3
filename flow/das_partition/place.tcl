set from 1_floorplan
source flow/das_partition/setup.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# first placement, for the scan chains
global_placement -density 0.72
source flow/common/scan_stitch.tcl

global_placement -timing_driven -routability_driven -incremental -density 0.72

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# The tree's repair would close the few picoseconds that placement leaves,
# but every stage is held to its own slack, so placement meets setup itself.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build/2_place.odb
write_def $build/2_place.def
