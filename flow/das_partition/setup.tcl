set build $::env(LEVEL_DIR)
source flow/common/kit.tcl

if {![info exists sdc]} {
  set sdc constraints/das_partition.sdc
}
if {[info exists from]} {
  read_db $build/$from.odb
  read_sdc $sdc
  set_routing_layers -signal M2-M6
} else {
  read_verilog $build/synth/das_partition.v
  link_design das_partition
  read_sdc $sdc
}
source $kit/setRC.tcl
