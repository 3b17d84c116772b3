source flow/das_partition/setup.tcl

# outline, 1972 sites by 938 rows: the routed cells and macros at 63%
set width 106.488
set height 253.26
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $kit/openRoad/make_tracks.tcl

# macro columns
# Macro origins go on multiples of 2.16 um in y, where the rows meet the M4
# tracks, so that every macro pin lies on a track.
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

set history [macros_of fakeram_256x64]
set regfiles [macros_of fakeregfile_64x64]
set stats [lsearch -all -inline $regfiles *stat*]
set regfiles [concat $stats [lsearch -all -inline -not $regfiles *stat*]]
if {[llength $history] != 8 || [llength $stats] != 2} {
  error "expected 8 history banks and 2 stats regfiles, found [llength $history] and [llength $stats]"
}

set channel 6.0
set history_x_west 0
set history_x_east [on_grid [expr {$width - 16.72}] 0.054]
set regfile_x_west [on_grid [expr {16.72 + $channel}] 0.054]
set regfile_x_east [on_grid [expr {$width - 16.72 - $channel - 8.36}] 0.054]

set history_pitch 43.2
set regfile_pitch 30.24
set history_y [on_grid [expr {($height - 3 * $history_pitch - 42) / 2}] 2.16]
set regfile_rows [expr {([llength $regfiles] + 1) / 2}]
set regfile_y [on_grid [expr {($height - ($regfile_rows - 1) * $regfile_pitch - 28) / 2}] 2.16]

# stats regfiles at the south end beside the input, bands above them
foreach {west east} $regfiles {
  place_macro -macro_name $west -location [list $regfile_x_west $regfile_y] -orientation MY
  if {$east ne ""} {
    place_macro -macro_name $east -location [list $regfile_x_east $regfile_y] -orientation R0
  }
  set regfile_y [expr {$regfile_y + $regfile_pitch}]
}

foreach west [lrange $history 0 3] east [lrange $history 4 7] {
  place_macro -macro_name $west -location [list $history_x_west $history_y] -orientation MY
  place_macro -macro_name $east -location [list $history_x_east $history_y] -orientation R0
  set history_y [expr {$history_y + $history_pitch}]
}

# scan flops
source flow/common/scan_swap.tcl

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

source flow/das_partition/grid.tcl

# pins
# The scan pins go west of the clock pin in the middle of the south edge,
# where the top reaches them from its own south pins and the chains start
# and end at the south end of their stripes. The pin placer finds them
# tracks clear of the M5 straps.
# The ranking, configuration and BIST ports face the south channel too,
# where the top's merge, configuration bus and BIST control stand beside the
# register file: the north channel has room for the readout alone. The
# ranking pins go east of the datapath column and the others west of it.
set south [get_ports {pos_* evt_* core_rst_n}]
set north [get_ports {ro_* en_* hist_*}]
set middle [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.042]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:[expr {$middle - 12.0}]-[expr {$middle - 0.5}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$regfile_x_west + 8.36}]-$regfile_x_east
set_io_pin_constraint -pin_names [get_ports act_*] -region bottom:[expr {$regfile_x_east + 1.0}]-[expr {$regfile_x_east + 15.0}]
set_io_pin_constraint -pin_names [get_ports {cfg_* bist_*}] -region bottom:1.0-[expr {$regfile_x_west - 1.0}]
set_io_pin_constraint -pin_names $north -region top:*

# The M5 straps stop short of the edges, so the pin placer would take their
# tracks, and the pins there could not be left on M5. Their spans are kept
# free on both edges.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend spans [format %.3f-%.3f [expr {double([$wire xMin]) / $micron - 0.1}] [expr {double([$wire xMax]) / $micron + 0.1}]]
    }
  }
}
set excludes {}
foreach span [lsort -unique $spans] {
  lappend excludes -exclude bottom:$span -exclude top:$span
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 {*}$excludes

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
