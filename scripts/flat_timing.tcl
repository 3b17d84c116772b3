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
        if {[regexp {^(ok|FAIL) } $line -> verdict]} {
          puts $line
          incr items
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

# A slack of a microsecond or more means that no path was timed.
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set timed [expr {abs($worst) < 1e6}]
  item [expr {$timed && $worst >= 0}] [format "%-5s WNS %.1f ps, TNS %.1f ps" $check $worst $total]
}

set report $out/flat_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
exit $failed
