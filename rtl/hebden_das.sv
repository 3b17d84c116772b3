module hebden_das
  import das_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         snap_valid,
  input  logic         snap_sop,
  input  logic [479:0] snap_data,
  output logic         rd_valid,
  output logic         rd_sop,
  output logic [255:0] rd_data,
  input  logic         rd_ready,
  output logic         pol_flag,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // the top's own chains 48 to 56 are stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [56:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [56:0]  scan_out
);

  // resets
  logic                core_reset_n;
  logic                reg_reset_n;
  logic                port_core_ready;
  logic                snapshot_reset_n;
  logic                flag_reset_n;
  logic                register_reset_n;
  logic                channel_reset_n;
  logic                north_reset_n;
  logic                merge_reset_n;
  logic [1:0]          half_reset_n;
  logic [5:0]          part_reset_n;

  // partition ports, lane p in the p-th field
  logic [5:0]          pos_valid;
  logic [5:0]          pos_sop;
  logic [479:0]        pos_data;
  logic [5:0]          evt_valid;
  logic [35:0]         evt_index;
  logic [5:0]          act_valid;
  logic [5:0]          act_ranked;
  logic [35:0]         act_index;
  logic [95:0]         act_value;
  // every list opens in the same cycle, u_part0's counts the snapshots
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]          act_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]          act_close;
  logic [5:0]          act_credit;
  logic [5:0]          ro_cmd_valid;
  logic [5:0]          ro_cmd_energy;
  logic [35:0]         ro_cmd_slot;
  logic [5:0]          ro_valid;
  logic [5:0]          ro_ready;
  logic [383:0]        ro_data;
  logic [5:0]          ro_last;
  logic [5:0]          en_pending;
  logic [5:0]          en_drop;
  // every partition completes a snapshot in the same cycle, u_part0 beside
  // the merge stands for all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]          hist_done;
  logic [95:0]         hist_snap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]          cfg_valid;
  logic [47:0]         cfg_addr;
  logic [191:0]        cfg_wdata;
  logic [5:0]          bist_start;
  logic [5:0]          bist_done;
  logic [6*NMACRO-1:0] bist_fail;

  // register crossing
  logic                request;
  logic                request_write;
  logic [15:0]         request_address;
  logic [31:0]         request_data;
  logic                acknowledge;
  logic [31:0]         read_data;

  // control and status
  logic                ctrl_enable;
  logic                ctrl_rank_en;
  logic                ctrl_energy_en;
  logic                enable_rise;
  logic [7:0]          flag_width;
  logic                sticky_clear;
  logic                flag_sticky;
  logic [8:0]          flag_position;
  logic                snapshot_start;
  logic                cfg_write_valid;
  logic [7:0]          cfg_write_index;
  logic [31:0]         cfg_write_data;
  logic                bist_request;
  logic                bist_refused;
  logic                bist_busy;
  logic                bist_complete;
  logic                bist_fail_any;
  logic                bist_go;
  logic                history_busy;
  logic                history_overrun;
  logic [5:0]          energy_drop;
  logic                remote_request;
  logic [5:0]          remote_address;
  logic                fail_done;
  logic                fail_last;
  logic [31:0]         fail_data;
  logic                rank_done;
  logic                rank_last;
  logic [31:0]         rank_data;

  // register traffic in the vertical channel
  logic                channel_enable;
  logic                channel_rank_en;
  logic                channel_energy_en;
  logic                channel_enable_rise;
  logic                channel_bist_request;
  logic                channel_request;
  logic [5:0]          channel_address;
  logic                channel_bist_busy;
  logic                channel_bist_done;
  logic                channel_bist_fail_any;
  logic                channel_bist_refused;
  logic                channel_history_busy;
  logic                channel_overrun;
  logic [5:0]          channel_energy_drop;
  logic                channel_rank_drop;
  logic                channel_done;
  logic                channel_last;
  logic [31:0]         channel_data;

  // ranking, the merge in the south channel and its results in the north
  logic                merge_begin;
  logic                merging;
  logic [15:0]         merge_snapshot;
  logic                result_write;
  logic                result_last;
  logic [3:0]          result_entry;
  logic [27:0]         result;
  logic                hop_begin;
  logic                hop_merging;
  logic [15:0]         hop_snapshot;
  logic                hop_write;
  logic                hop_last;
  logic [3:0]          hop_entry;
  logic [27:0]         hop_result;
  logic                rank_ready;
  logic [15:0]         rank_snapshot;
  logic [447:0]        rank_record;
  logic                rank_sent;
  logic                rank_drop;

  assign scan_out[56:48] = 9'd0;

  das_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .sync_rst_n(core_reset_n)
  );

  das_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n),
    .sync_rst_n(reg_reset_n)
  );

  // the register port's view of the core reset
  das_reset_sync u_port_core_reset (
    .clk       (reg_clk),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .sync_rst_n(port_core_ready)
  );

  // reset distribution
  // The readout and flag pins take the synchronizer's output itself, so they
  // are low from the first cycle of a reset. Everything else gets a register
  // near each unit group and partition. A reset lasts 16 cycles or more, and
  // every group shares at least 13 of them.
  always_ff @(posedge core_clk) begin
    snapshot_reset_n <= core_reset_n;
    flag_reset_n <= core_reset_n;
    register_reset_n <= core_reset_n;
    channel_reset_n <= core_reset_n;
    north_reset_n <= core_reset_n;
    merge_reset_n <= core_reset_n;
    half_reset_n <= {2{core_reset_n}};
    part_reset_n <= {{3{half_reset_n[1]}}, {3{half_reset_n[0]}}};
  end

  // register traffic, a register each way in the vertical channel between
  // the register file in the south and the units in the north
  always_ff @(posedge core_clk) begin
    if (!channel_reset_n) begin
      channel_enable_rise <= 1'b0;
      channel_bist_request <= 1'b0;
      channel_request <= 1'b0;
      channel_bist_refused <= 1'b0;
      channel_overrun <= 1'b0;
      channel_energy_drop <= 6'd0;
      channel_rank_drop <= 1'b0;
      channel_done <= 1'b0;
      channel_last <= 1'b0;
    end
    else begin
      channel_enable_rise <= enable_rise;
      channel_bist_request <= bist_request;
      channel_request <= remote_request;
      channel_bist_refused <= bist_refused;
      channel_overrun <= history_overrun;
      channel_energy_drop <= energy_drop;
      channel_rank_drop <= rank_drop;
      channel_done <= rank_done || fail_done;
      channel_last <= rank_last || fail_last;
    end
  end

  always_ff @(posedge core_clk) begin
    channel_enable <= ctrl_enable;
    channel_rank_en <= ctrl_rank_en;
    channel_energy_en <= ctrl_energy_en;
    channel_address <= remote_address;
    channel_bist_busy <= bist_busy;
    channel_bist_done <= bist_complete;
    channel_bist_fail_any <= bist_fail_any;
    channel_history_busy <= history_busy;
    channel_data <= rank_done ? rank_data : fail_data;
  end

  das_snapshot_input u_snapshot (
    .clk           (core_clk),
    .rst_n         (snapshot_reset_n),
    .enable        (ctrl_enable),
    .snap_valid    (snap_valid),
    .snap_sop      (snap_sop),
    .snap_data     (snap_data),
    .pos_valid     (pos_valid),
    .pos_sop       (pos_sop),
    .pos_data      (pos_data),
    .snapshot_start(snapshot_start)
  );

  das_flag u_flag (
    .clk          (core_clk),
    .rst_n        (flag_reset_n),
    .pin_rst_n    (core_reset_n),
    .evt_valid    (evt_valid),
    .evt_index    (evt_index),
    .flag_width   (flag_width),
    .sticky_clear (sticky_clear),
    .pol_flag     (pol_flag),
    .flag_sticky  (flag_sticky),
    .flag_position(flag_position)
  );

  // ranking, the merge of the partitions' lists beside their ports in the
  // south channel, the RANK registers apart from it, and the record buffer
  // along the beat bus register that takes the record
  das_rank_merge u_rank_merge (
    .clk           (core_clk),
    .rst_n         (merge_reset_n),
    .enable_rise   (channel_enable_rise),
    .list_opened   (act_open[0]),
    .send_valid    (act_valid),
    .send_first    (act_close),
    .send_ranked   (act_ranked),
    .send_index    (act_index),
    .send_value    (act_value),
    .credit        (act_credit),
    .merge_begin   (merge_begin),
    .merging       (merging),
    .merge_snapshot(merge_snapshot),
    .result_write  (result_write),
    .result_last   (result_last),
    .result_entry  (result_entry),
    .result        (result)
  );

  // The results take one register on the way to the RANK registers, so that
  // the store can stand up to about 500 um from the merge.
  always_ff @(posedge core_clk) begin
    if (!merge_reset_n) begin
      hop_begin <= 1'b0;
      hop_merging <= 1'b0;
      hop_write <= 1'b0;
      hop_last <= 1'b0;
    end
    else begin
      hop_begin <= merge_begin;
      hop_merging <= merging;
      hop_write <= result_write;
      hop_last <= result_last;
    end
  end

  always_ff @(posedge core_clk) begin
    hop_snapshot <= merge_snapshot;
    hop_entry <= result_entry;
    hop_result <= result;
  end

  das_rank_store u_rank_store (
    .clk            (core_clk),
    .rst_n          (north_reset_n),
    .test_mode      (test_mode),
    .rank_enable    (channel_rank_en),
    .merge_begin    (hop_begin),
    .merging        (hop_merging),
    .merge_snapshot (hop_snapshot),
    .result_write   (hop_write),
    .result_last    (hop_last),
    .result_entry   (hop_entry),
    .result         (hop_result),
    .record_ready   (rank_ready),
    .record_snapshot(rank_snapshot),
    .record_entries (rank_record),
    .record_sent    (rank_sent),
    .rank_drop      (rank_drop),
    .remote_request (channel_request),
    .remote_address (channel_address),
    .remote_done    (rank_done),
    .remote_last    (rank_last),
    .remote_data    (rank_data)
  );

  das_readout_merge u_readout (
    .clk            (core_clk),
    .rst_n          (north_reset_n),
    .pin_rst_n      (core_reset_n),
    .test_mode      (test_mode),
    .ro_cmd_valid   (ro_cmd_valid),
    .ro_cmd_energy  (ro_cmd_energy),
    .ro_cmd_slot    (ro_cmd_slot),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_data        (ro_data),
    .ro_last        (ro_last),
    .en_pending     (en_pending),
    .en_drop        (en_drop),
    .hist_done      (hist_done[0]),
    .hist_snap      (hist_snap[15:0]),
    .rd_valid       (rd_valid),
    .rd_sop         (rd_sop),
    .rd_data        (rd_data),
    .rd_ready       (rd_ready),
    .enable_rise    (channel_enable_rise),
    .energy_enable  (channel_energy_en),
    .rank_ready     (rank_ready),
    .rank_snapshot  (rank_snapshot),
    .rank_entries   (rank_record),
    .rank_sent      (rank_sent),
    .history_busy   (history_busy),
    .history_overrun(history_overrun),
    .energy_drop    (energy_drop)
  );

  // registers
  das_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_reset_n),
    .core_ready     (port_core_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  das_reg_file u_reg_file (
    .clk            (core_clk),
    .rst_n          (register_reset_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .ctrl_enable    (ctrl_enable),
    .ctrl_rank_en   (ctrl_rank_en),
    .ctrl_energy_en (ctrl_energy_en),
    .enable_rise    (enable_rise),
    .flag_width     (flag_width),
    .sticky_clear   (sticky_clear),
    .flag_sticky    (flag_sticky),
    .flag_position  (flag_position),
    .bist_request   (bist_request),
    .bist_refused   (channel_bist_refused),
    .bist_busy      (channel_bist_busy),
    .bist_done      (channel_bist_done),
    .bist_fail_any  (channel_bist_fail_any),
    .remote_request (remote_request),
    .remote_address (remote_address),
    .remote_done    (channel_done),
    .remote_last    (channel_last),
    .remote_data    (channel_data),
    .history_busy   (channel_history_busy),

    .snapshot_start (snapshot_start),
    .history_overrun(channel_overrun),
    .energy_drop    (channel_energy_drop),
    .rank_drop      (channel_rank_drop),
    .cfg_valid      (cfg_write_valid),
    .cfg_index      (cfg_write_index),
    .cfg_data       (cfg_write_data)
  );

  das_cfg_bus u_cfg_bus (
    .clk         (core_clk),
    .rst_n       (north_reset_n),
    .write_valid (cfg_write_valid),
    .write_index (cfg_write_index),
    .write_data  (cfg_write_data),
    .bist_request(bist_go),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .bist_start  (bist_start)
  );

  das_bist_control u_bist (
    .clk             (core_clk),
    .rst_n           (north_reset_n),
    .request         (channel_bist_request),
    .extractor_enable(channel_enable),
    .history_busy    (history_busy),
    .start           (bist_go),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .busy            (bist_busy),
    .done            (bist_complete),
    .fail_any        (bist_fail_any),
    .remote_request  (channel_request),
    .remote_address  (channel_address),
    .remote_done     (fail_done),
    .remote_last     (fail_last),
    .remote_data     (fail_data),
    .refused         (bist_refused)
  );

  // partitions, west to east

  das_partition u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[0]),
    .pos_valid    (pos_valid[0]),
    .pos_sop      (pos_sop[0]),
    .pos_data     (pos_data[79:0]),
    .evt_valid    (evt_valid[0]),
    .evt_index    (evt_index[5:0]),
    .act_valid    (act_valid[0]),
    .act_ranked   (act_ranked[0]),
    .act_index    (act_index[5:0]),
    .act_value    (act_value[15:0]),
    .act_open     (act_open[0]),
    .act_close    (act_close[0]),
    .act_credit   (act_credit[0]),
    .ro_cmd_valid (ro_cmd_valid[0]),
    .ro_cmd_energy(ro_cmd_energy[0]),
    .ro_cmd_slot  (ro_cmd_slot[5:0]),
    .ro_valid     (ro_valid[0]),
    .ro_ready     (ro_ready[0]),
    .ro_data      (ro_data[63:0]),
    .ro_last      (ro_last[0]),
    .en_pending   (en_pending[0]),
    .en_drop      (en_drop[0]),
    .hist_done    (hist_done[0]),
    .hist_snap    (hist_snap[15:0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_addr     (cfg_addr[7:0]),
    .cfg_wdata    (cfg_wdata[31:0]),
    .bist_start   (bist_start[0]),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[NMACRO*0 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  das_partition u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[1]),
    .pos_valid    (pos_valid[1]),
    .pos_sop      (pos_sop[1]),
    .pos_data     (pos_data[159:80]),
    .evt_valid    (evt_valid[1]),
    .evt_index    (evt_index[11:6]),
    .act_valid    (act_valid[1]),
    .act_ranked   (act_ranked[1]),
    .act_index    (act_index[11:6]),
    .act_value    (act_value[31:16]),
    .act_open     (act_open[1]),
    .act_close    (act_close[1]),
    .act_credit   (act_credit[1]),
    .ro_cmd_valid (ro_cmd_valid[1]),
    .ro_cmd_energy(ro_cmd_energy[1]),
    .ro_cmd_slot  (ro_cmd_slot[11:6]),
    .ro_valid     (ro_valid[1]),
    .ro_ready     (ro_ready[1]),
    .ro_data      (ro_data[127:64]),
    .ro_last      (ro_last[1]),
    .en_pending   (en_pending[1]),
    .en_drop      (en_drop[1]),
    .hist_done    (hist_done[1]),
    .hist_snap    (hist_snap[31:16]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_addr     (cfg_addr[15:8]),
    .cfg_wdata    (cfg_wdata[63:32]),
    .bist_start   (bist_start[1]),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[NMACRO*1 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  das_partition u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[2]),
    .pos_valid    (pos_valid[2]),
    .pos_sop      (pos_sop[2]),
    .pos_data     (pos_data[239:160]),
    .evt_valid    (evt_valid[2]),
    .evt_index    (evt_index[17:12]),
    .act_valid    (act_valid[2]),
    .act_ranked   (act_ranked[2]),
    .act_index    (act_index[17:12]),
    .act_value    (act_value[47:32]),
    .act_open     (act_open[2]),
    .act_close    (act_close[2]),
    .act_credit   (act_credit[2]),
    .ro_cmd_valid (ro_cmd_valid[2]),
    .ro_cmd_energy(ro_cmd_energy[2]),
    .ro_cmd_slot  (ro_cmd_slot[17:12]),
    .ro_valid     (ro_valid[2]),
    .ro_ready     (ro_ready[2]),
    .ro_data      (ro_data[191:128]),
    .ro_last      (ro_last[2]),
    .en_pending   (en_pending[2]),
    .en_drop      (en_drop[2]),
    .hist_done    (hist_done[2]),
    .hist_snap    (hist_snap[47:32]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_addr     (cfg_addr[23:16]),
    .cfg_wdata    (cfg_wdata[95:64]),
    .bist_start   (bist_start[2]),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[NMACRO*2 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  das_partition u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[3]),
    .pos_valid    (pos_valid[3]),
    .pos_sop      (pos_sop[3]),
    .pos_data     (pos_data[319:240]),
    .evt_valid    (evt_valid[3]),
    .evt_index    (evt_index[23:18]),
    .act_valid    (act_valid[3]),
    .act_ranked   (act_ranked[3]),
    .act_index    (act_index[23:18]),
    .act_value    (act_value[63:48]),
    .act_open     (act_open[3]),
    .act_close    (act_close[3]),
    .act_credit   (act_credit[3]),
    .ro_cmd_valid (ro_cmd_valid[3]),
    .ro_cmd_energy(ro_cmd_energy[3]),
    .ro_cmd_slot  (ro_cmd_slot[23:18]),
    .ro_valid     (ro_valid[3]),
    .ro_ready     (ro_ready[3]),
    .ro_data      (ro_data[255:192]),
    .ro_last      (ro_last[3]),
    .en_pending   (en_pending[3]),
    .en_drop      (en_drop[3]),
    .hist_done    (hist_done[3]),
    .hist_snap    (hist_snap[63:48]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_addr     (cfg_addr[31:24]),
    .cfg_wdata    (cfg_wdata[127:96]),
    .bist_start   (bist_start[3]),
    .bist_done    (bist_done[3]),
    .bist_fail    (bist_fail[NMACRO*3 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  das_partition u_part4 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[4]),
    .pos_valid    (pos_valid[4]),
    .pos_sop      (pos_sop[4]),
    .pos_data     (pos_data[399:320]),
    .evt_valid    (evt_valid[4]),
    .evt_index    (evt_index[29:24]),
    .act_valid    (act_valid[4]),
    .act_ranked   (act_ranked[4]),
    .act_index    (act_index[29:24]),
    .act_value    (act_value[79:64]),
    .act_open     (act_open[4]),
    .act_close    (act_close[4]),
    .act_credit   (act_credit[4]),
    .ro_cmd_valid (ro_cmd_valid[4]),
    .ro_cmd_energy(ro_cmd_energy[4]),
    .ro_cmd_slot  (ro_cmd_slot[29:24]),
    .ro_valid     (ro_valid[4]),
    .ro_ready     (ro_ready[4]),
    .ro_data      (ro_data[319:256]),
    .ro_last      (ro_last[4]),
    .en_pending   (en_pending[4]),
    .en_drop      (en_drop[4]),
    .hist_done    (hist_done[4]),
    .hist_snap    (hist_snap[79:64]),
    .cfg_valid    (cfg_valid[4]),
    .cfg_addr     (cfg_addr[39:32]),
    .cfg_wdata    (cfg_wdata[159:128]),
    .bist_start   (bist_start[4]),
    .bist_done    (bist_done[4]),
    .bist_fail    (bist_fail[NMACRO*4 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  das_partition u_part5 (
    .core_clk     (core_clk),
    .core_rst_n   (part_reset_n[5]),
    .pos_valid    (pos_valid[5]),
    .pos_sop      (pos_sop[5]),
    .pos_data     (pos_data[479:400]),
    .evt_valid    (evt_valid[5]),
    .evt_index    (evt_index[35:30]),
    .act_valid    (act_valid[5]),
    .act_ranked   (act_ranked[5]),
    .act_index    (act_index[35:30]),
    .act_value    (act_value[95:80]),
    .act_open     (act_open[5]),
    .act_close    (act_close[5]),
    .act_credit   (act_credit[5]),
    .ro_cmd_valid (ro_cmd_valid[5]),
    .ro_cmd_energy(ro_cmd_energy[5]),
    .ro_cmd_slot  (ro_cmd_slot[35:30]),
    .ro_valid     (ro_valid[5]),
    .ro_ready     (ro_ready[5]),
    .ro_data      (ro_data[383:320]),
    .ro_last      (ro_last[5]),
    .en_pending   (en_pending[5]),
    .en_drop      (en_drop[5]),
    .hist_done    (hist_done[5]),
    .hist_snap    (hist_snap[95:80]),
    .cfg_valid    (cfg_valid[5]),
    .cfg_addr     (cfg_addr[47:40]),
    .cfg_wdata    (cfg_wdata[191:160]),
    .bist_start   (bist_start[5]),
    .bist_done    (bist_done[5]),
    .bist_fail    (bist_fail[NMACRO*5 +: NMACRO]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

endmodule
