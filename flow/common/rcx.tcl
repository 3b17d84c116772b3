# Extraction of a routed DEF by OpenROAD's own extractor (OpenRCX), the
# engine that the sign-off timing reads its parasitics from. The router's
# extractor put 10% more capacitance on the top's nets (median over nets 1.2
# times OpenRCX's) and placed it otherwise along the wires, so that its
# timing of the routed top read hold up to 11 ps and setup up to 18 ps
# better than sign-off's on some paths (runs/hebden_das_aligned_eco.rst).
#
# Inputs by environment: RCX_LEFS (the technology LEF first), RCX_DEF and
# RCX_SPEF. The cuts get the resistance that the kit's RC settings give its
# vias (kOhm there, ohm here); the technology LEF gives them none.
set kit $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

set settings [open $kit/setRC.tcl]
set vias 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "rcx: the technology has no cut layer $via"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "rcx: no via resistance found in $kit/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
