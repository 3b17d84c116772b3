# Extraction of the routed top, read for every corner, with the constraints
# read again on it.
#
# The port budgets count from the register whose clock arrives nearest the
# mean (at_mean_arrival in the constraints), chosen when the constraints are
# read. The routed stages read them first with no parasitics loaded, and the
# choice then rests on clock nets without wires: for rd_ready it fell on
# u_readout.end_beat[100], whose clock arrives 23.6 ps before that of the
# ring register that sign-off chose on its own extraction, and sign-off
# found setup misses from rd_ready that the routed repair had not seen.
# Read again once the extracted parasitics are in, the choice falls on a
# ring register, as sign-off's does. The parasitics are read once more after
# the constraints, whose output loads would otherwise be timed without them.
#
# extractor: "router" for the router's own extraction, which its routed
# repair also uses; "rcx" for OpenRCX in a session of OpenROAD on the DEF
# (flow/common/rcx.tcl), whose parasitics time the routed top as sign-off's
# do. The DEF is written beside the SPEF.
proc read_extracted {spef settings {extractor router}} {
  global kit corners
  if {$extractor eq "rcx"} {
    set def [file rootname $spef].def
    write_def $def
    file delete $spef
    exec env RCX_DEF=$def RCX_SPEF=$spef $::env(OPENROAD) -no_splash -no_init -threads 1 -exit \
      flow/common/rcx.tcl > [file rootname $spef].rcx.log 2>@1
    if {![file exists $spef] || [file size $spef] == 0} {
      error "read_extracted: OpenRCX wrote no parasitics (see [file rootname $spef].rcx.log)"
    }
  } elseif {$extractor eq "router"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $spef
  } else {
    error "read_extracted: unknown extractor $extractor"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/hebden_das.sdc
  set_propagated_clock [all_clocks]
  foreach script $settings {
    source $script
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
