set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
source flow/common/kit.tcl
read_lef $views/das_partition.lef
read_liberty $views/das_partition_$corner.lib

if {![info exists sdc]} {
  set sdc constraints/hebden_das.sdc
}
if {[info exists from]} {
  read_db $build/$from.odb
  read_sdc $sdc
  set_routing_layers -signal M2-M7
} else {
  read_verilog $build/synth/hebden_das.v
  link_design hebden_das
  read_sdc $sdc
}
source $kit/setRC.tcl
