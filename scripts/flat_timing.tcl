set out $::env(CHECK_OUT)
file mkdir $out

# A session without CHECK_CORNER starts one session for each corner and mode,
# so that no corner's delays reach another's, and judges them together.
if {![info exists ::env(CHECK_CORNER)]} {
  set failures 0
  foreach mode {func shift} {
    foreach corner {slow typical fast} {
      set log $out/flat_timing_${mode}_$corner.log
      set status [catch {
        exec env CHECK_CORNER=$corner CHECK_MODE=$mode {*}$::env(CHECK_RUNNER) [info script] > $log 2>@1
      }]
      set items 0
      set misses 0
      set stream [open $log]
      foreach line [split [read $stream] "\n"] {
        if {[regexp {^(ok|FAIL|info) } $line -> verdict]} {
          puts $line
          incr items [expr {$verdict ne "info"}]
          incr misses [expr {$verdict eq "FAIL"}]
        }
      }
      close $stream
      incr failures $misses
      if {$items != 3 || ($status && !$misses)} {
        puts [format "FAIL     %-6s %-8s session stopped after %d of 3 checks, see %s" $mode $corner $items $log]
        incr failures
      }
    }
  }
  puts [expr {$failures ? "FAIL" : "PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set corners [list $corner]
set failed 0
if {[catch {source scripts/flat_design.tcl} message]} {
  puts [format "FAIL     %-6s %-8s %s" $mode $corner $message]
  exit 1
}

proc item {passed text} {
  global mode corner failed
  puts [format "%-8s %-6s %-8s %s" [expr {$passed ? "ok" : "FAIL"}] $mode $corner $text]
  if {!$passed} {
    set failed 1
  }
}

item [expr {[llength $bare_loaded] == 0}] [string trim "[llength $bare_loaded] loaded drivers without parasitics [lrange $bare_loaded 0 2]"]

# Paths between registers, clock gates included, are judged here. Port paths
# are only reported, because their budgets count from the mean clock arrival
# at the registers, which a flat run takes over the partitions' flops as well
# and sign-off over the level's own.
set launch [all_registers -clock_pins]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set capture [concat [all_registers -data_pins] [get_pins -quiet -of_objects $gates -filter "name == ENA"]]
foreach {check side} {setup max hold min} {
  set worst [lmap end [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1] {get_property $end slack}]
  set failing [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total [tcl::mathop::+ 0.0 {*}[lmap end $failing {get_property $end slack}]]
  if {[llength $worst] == 0} {
    item 0 "$check: no path between registers was timed"
    continue
  }
  set worst [tcl::mathfunc::min {*}$worst]
  item [expr {$worst >= 0}] [format "%-5s WNS %.1f ps, TNS %.1f ps, %d failing endpoints between registers" $check $worst $total [llength $failing]]

  set ports {}
  foreach {option objects label} [list -from [all_inputs] "from the inputs" -to [all_outputs] "to the outputs"] {
    set slacks [lmap end [find_timing_paths $option $objects -path_delay $side -group_path_count 1] {get_property $end slack}]
    lappend ports [expr {[llength $slacks] ? [format "%.1f ps %s" [tcl::mathfunc::min {*}$slacks] $label] : "no path $label"}]
  }
  puts [format "%-8s %-6s %-8s %-5s at the ports %s" info $mode $corner $check [join $ports ", "]]
}

set report $out/flat_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
exit $failed
