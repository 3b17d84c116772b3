set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last
read_liberty $::env(SYNTH_LIBERTY)

# Every flop must have a scan twin among the SDFH cells, so only the LVT
# DFFHQNx1 to x3 are left, with the asynchronous DFFASRHQNx1 for the reset
# synchronizers. The small xp cells stay barred as in the platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFL* DHL* DLL*
    DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Each SLVT cell counts 20% larger, which keeps their share near a fifth.
# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth is not taken off them (latency 0).
set_layout_estimate -figures {leak_price 0.2 latency 0}

# registers keep their names, values and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, one path a line
set sources {}
foreach file_list $::env(SYNTH_LISTS) {
    set list [open $file_list]
    foreach line [split [read $list] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
            lappend sources $line
        }
    }
    close $list
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    read_rtl -top $top -blackbox $::env(SYNTH_BLACKBOX) $sources
} else {
    read_rtl -top $top $sources
}
link_design

# clock gates stay as instantiated, also where always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# reports
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_design_area > $out/$top.area.txt
report_checks -path_count 20 -group_count 20 -fields {slew cap fanout} > $out/$top.paths.txt
report_wns > $out/$top.wns.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
write_register_record $out/$top.registers.tsv

# threshold voltage shares of all cells, macros included
set shares [dict create L 0 R 0 SL 0 other 0]
set cells [get_cells *]
foreach cell $cells {
    if {![regexp {_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        set vt other
    }
    dict incr shares $vt
}
set report [open $out/$top.vt.txt w]
dict for {vt count} $shares {
    puts $report [format "%-5s %6d %5.1f%%" $vt $count [expr {100.0 * $count / [llength $cells]}]]
}
close $report
write_netlist $out/$top.v
