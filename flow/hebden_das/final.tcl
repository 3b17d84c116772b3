set build $::env(LEVEL_DIR)
set views [file dirname $build]/das_partition/views
set corners {slow typical fast}
source flow/common/corners.tcl
foreach corner $corners {
  read_liberty -corner $corner $views/das_partition_$corner.lib
}
read_db $build/4_pads.odb
set ::clock_tree_built 1
read_sdc constraints/hebden_das.sdc
source $kit/setRC.tcl
set_propagated_clock [all_clocks]

# Every row is filled, with fill of the threshold voltage of its neighbours.
# The taps stay.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
report_design_area

# threshold voltages of the cells, fill, taps and partitions aside
set counts {L 0 R 0 SL 0}
set flops_off_lvt 0
set clock_cells_off_lvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [regexp {^(FILLER|TAPCELL)} $master]} {
    continue
  }
  dict incr counts $vt
  if {$vt ne "L" && [regexp {^(SDF|DFF)} $master]} {
    incr flops_off_lvt
  }
  if {$vt ne "L"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_cells_off_lvt
      }
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "final: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, %d flops and %d clock cells not LVT" $cells \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts R] / $cells}] $flops_off_lvt $clock_cells_off_lvt]

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/5_final.odb
write_def $build/5_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/5_final.v
write_sdc $build/5_final.sdc

# parasitics of the top by OpenRCX, read for each corner, with the
# partitions timed by their views
source flow/hebden_das/extracted.tcl
read_extracted $build/5_final.spef {} rcx

# timing
foreach corner {slow fast} {
  puts "final: $corner setup [format %.1f [sta::worst_slack -max -scene $corner]] ps,\
    tns [format %.1f [sta::total_negative_slack -max -scene $corner]] ps,\
    hold [format %.1f [sta::worst_slack -min -scene $corner]] ps"
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/hebden_das/clock_report.tcl
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes typical
report_clock_latency -scenes fast
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
