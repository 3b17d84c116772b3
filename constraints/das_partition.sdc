# The flow reads this file alone, with scan_en and test_mode left free so
# that the shift paths get hold repair. Sign-off reads it through
# das_partition_func.sdc and das_partition_shift.sdc, which hold both.
set flow [expr {![info exists mode]}]
set timing [expr {$flow ? "func" : $mode}]

# core clock
set core_period [dict get {func 709 shift 10000} $timing]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [dict get {func 21 shift 150} $timing] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every partition port is registered inside and beside a register of the top,
# so each side of the boundary gets 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.4 * $core_period}]

# south edge: positions and reset in, events out
set south_inputs [get_ports {core_rst_n pos_valid pos_sop pos_data[*]}]
set_input_delay {*}$outside -max $boundary $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {evt_valid evt_index[*]}]
set_output_delay {*}$outside -max $boundary $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# north edge: ranking and readout
set readout_inputs [get_ports {act_credit ro_cmd_valid ro_cmd_energy ro_cmd_slot[*] ro_ready}]
set_input_delay {*}$outside -max $boundary $readout_inputs
set_input_delay {*}$outside -min 0 $readout_inputs
set readout_outputs [get_ports {act_valid act_ranked act_index[*] act_value[*] act_open act_close ro_valid ro_data[*] ro_last en_pending en_drop hist_done hist_snap[*]}]
set_output_delay {*}$outside -max $boundary $readout_outputs
set_output_delay {*}$outside -min 0 $readout_outputs

# north edge: configuration and memory test
set control_inputs [get_ports {cfg_valid cfg_addr[*] cfg_wdata[*] bist_start}]
set_input_delay {*}$outside -max $boundary $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set control_outputs [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -max $boundary $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# north edge: scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $boundary $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $boundary $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {$flow} {
    # scan_en and test_mode are constants in both sign-off modes. The tester
    # moves them only between tests and between shift and capture, at the 10 ns
    # shift clock, so the flow gives their paths four core cycles.
    set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
}
