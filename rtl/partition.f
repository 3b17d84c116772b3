rtl/das_pkg.sv
rtl/das_clock_gate.sv
rtl/das_regfile.sv
rtl/das_histbank.sv
rtl/das_history.sv
rtl/das_readout.sv
rtl/das_config.sv
rtl/das_bist.sv
rtl/das_input.sv
rtl/das_control.sv
rtl/das_products.sv
rtl/das_log2.sv
rtl/das_polar.sv
rtl/das_cordic.sv
rtl/das_stats.sv
rtl/das_rank_lane.sv
rtl/das_goertzel_lane.sv
rtl/das_energy.sv
rtl/das_capture.sv
rtl/das_partition.sv
