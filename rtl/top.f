rtl/das_sync.sv
rtl/das_reset_sync.sv
rtl/das_snapshot_input.sv
rtl/das_flag.sv
rtl/das_rank_merge.sv
rtl/das_rank_store.sv
rtl/das_skid_buffer.sv
rtl/das_readout_lane.sv
rtl/das_readout_merge.sv
rtl/das_reg_port.sv
rtl/das_reg_file.sv
rtl/das_cfg_bus.sv
rtl/das_bist_control.sv
rtl/hebden_das.sv
