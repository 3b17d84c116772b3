set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set kit $::env(FLOW_HOME)/platforms/asap7
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $kit/lef/fakeregfile_64x64.lef $kit/lef/fakeram_256x64.lef {*}$::env(CHECK_LEFS)
proc stop {message} {
  puts "FAIL     $message"
  puts FAIL
  exit 1
}

foreach file [concat $lefs $def] {
  if {![file exists $file]} {
    stop "missing input $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def} message]} {
  stop "$def: $message"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc item {passed text} {
  global failures
  puts [format "%-8s %s" [expr {$passed ? "ok" : "FAIL"}] $text]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global micron
  expr {double($value) / $micron}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

if {$level eq "das_partition"} {
  # Cells, taps and macros over the core. Fill takes no share, because it
  # only closes the rows once every cell is placed.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
      incr macros
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [area $master]}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  item [expr {$cells > 0 && $macros > 0 && $core_area > 0}] \
    [format "%d cells of %.0f um2 and %d macros of %.0f um2 in a core of %.2f x %.2f um" \
      $cells $cell_area $macros $macro_area [um [$core dx]] [um [$core dy]]]
  if {$core_area > 0} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    item [expr {$utilization >= 55.0 && $utilization <= 63.0}] [format "utilization %.1f%% (55 to 63)" $utilization]
  }
} else {
  # Channels between the die's edges and the placed partitions' outlines.
  set die [$block getDieArea]
  set boxes {}
  for {set lane 0} {$lane < 6} {incr lane} {
    set inst [$block findInst u_part$lane]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      item 0 "u_part$lane missing or not placed"
      continue
    }
    lappend boxes [$inst getBBox]
  }
  if {[llength $boxes] == 6} {
    set first [lindex $boxes 0]
    set last [lindex $boxes end]
    set channels [list \
      "west margin" [expr {[$first xMin] - [$die xMin]}] \
      "east margin" [expr {[$die xMax] - [$last xMax]}]]
    for {set lane 0} {$lane < 6} {incr lane} {
      set box [lindex $boxes $lane]
      lappend channels "south of u_part$lane" [expr {[$box yMin] - [$die yMin]}]
      lappend channels "north of u_part$lane" [expr {[$die yMax] - [$box yMax]}]
      if {$lane > 0} {
        lappend channels "west of u_part$lane" [expr {[$box xMin] - [[lindex $boxes [expr {$lane - 1}]] xMax]}]
      }
    }
    foreach {name width} $channels {
      item [expr {$width > 0 && [um $width] <= 12.0}] [format "%-18s %.3f um (more than 0, at most 12)" $name [um $width]]
    }
  }
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
