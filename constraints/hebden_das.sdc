# The flow reads this file alone, with scan_en and test_mode left free so
# that the shift paths get hold repair. Sign-off reads it through
# hebden_das_func.sdc and hebden_das_shift.sdc, which hold both.
set flow [expr {![info exists mode]}]
set timing [expr {$flow ? "func" : $mode}]

# core clock
set core_period [dict get {func 709 shift 10000} $timing]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [dict get {func 21 shift 150} $timing] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
set register_period [dict get {func 5000 shift 10000} $timing]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]
set core_quarter [expr {0.25 * $core_period}]
set register_quarter [expr {0.25 * $register_period}]

# snapshot
set snapshot [get_ports {snap_valid snap_sop snap_data[*]}]
set_input_delay {*}$core_outside -max [dict get {func 250 shift 2500} $timing] $snapshot
set_input_delay {*}$core_outside -min 0 $snapshot

# readout
set_input_delay {*}$core_outside -max [dict get {func 355 shift 2500} $timing] [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rd_ready]
set readout [get_ports {rd_valid rd_sop rd_data[*]}]
set_output_delay {*}$core_outside -max [dict get {func 355 shift 2500} $timing] $readout
set_output_delay {*}$core_outside -min 0 $readout

# polarization flag
set_output_delay {*}$core_outside -max [dict get {func 390 shift 2500} $timing] [get_ports pol_flag]
set_output_delay {*}$core_outside -min 0 [get_ports pol_flag]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max [dict get {func 2250 shift 2500} $timing] $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max [dict get {func 2250 shift 2500} $timing] $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# resets
set_input_delay {*}$core_outside -max $core_quarter [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$register_outside -max [dict get {func 2250 shift 2500} $timing] [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]

# test ports and chains 0 to 55 on the core clock, chain 56 on the register clock
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 56} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_quarter [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_quarter [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_outside -max $register_quarter [get_ports {scan_in[56]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[56]}]
set_output_delay {*}$register_outside -max $register_quarter [get_ports {scan_out[56]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[56]}]

# Both resets are asynchronous at the pin. They reach their two-stage
# synchronizers (the core reset a second one on reg_clk, for the register
# port) and, in test mode, every register through the bypass.
# Assertion is bounded to 10 ns, one shift period and well inside the 16 core
# cycles that a reset is held, and release is synchronized, so no hold check
# applies from the pin.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
set_false_path -hold -from [get_ports reg_rst_n]

# The register handshake crosses between the unrelated clocks as request and
# acknowledge levels through two-stage synchronizers, with address, write data
# and read data held while they are qualified. Every crossing path is bounded
# to one core period, well inside the two cycles that a level takes through a
# synchronizer, and hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {$flow} {
    # scan_en and test_mode are constants in both sign-off modes. The tester
    # moves them only between tests and between shift and capture, at the 10 ns
    # shift clock, so the flow gives their paths four core cycles.
    set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
    # Their paths into the register port are otherwise held to the crossing
    # bound of one core period, counted from the core tree's arrival, which
    # the four cycles above are meant to replace.
    set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk] [expr {4 * $core_period}]
}
