// Film-thickness engine: spine datapath, control, test logic and four fit lanes
module fte_top #(
  parameter logic [7:0] NODE_ID = 8'h21
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spec_valid,
  input  logic [15:0] spec_data,
  input  logic        spec_last,
  output logic        spec_ready,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------
  // clocks and resets

  logic test_mode;
  // Each lane samples core_rst_n again in its own reset synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic ring_clock;
  logic ring_reset_n;

  fte_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  fte_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .test_clk (clk),
    .test_mode(test_mode),
    .clk_out  (ring_clock)
  );

  fte_reset_sync #(
    .SYNC_ASSERT(1'b0)
  ) u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // ---------------------------------------------------------------------
  // control: ring node, registers, TAP, memory BIST

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [1:0]   reg_status;
  logic [31:0]  reg_rdata;
  logic         datapath_idle;
  logic [3:0]   lane_busy;
  logic [3:0]   columns_in_flight;
  logic         column_start;
  logic         result_released;
  logic         intake_enable;
  logic [7:0]   bin_lo;
  logic [7:0]   bin_hi;
  logic [15:0]  scale;
  logic         rtab_req;
  logic         rtab_write;
  logic [8:0]   rtab_addr;
  logic [31:0]  rtab_wdata;
  logic [31:0]  rtab_rdata;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_done;
  logic [127:0] cfg_rdata;
  logic         tap_bist_request;
  logic         bist_request;
  logic         bist_run;
  logic         top_bist_done;
  logic [2:0]   top_bist_fail;
  logic [3:0]   lane_bist_done;
  logic [15:0]  lane_bist_fail;
  logic [39:0]  mbist_status;

  fte_ring_node #(
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_reset_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_status    (reg_status),
    .reg_rdata     (reg_rdata)
  );

  fte_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_status       (reg_status),
    .reg_rdata        (reg_rdata),
    .datapath_idle    (datapath_idle),
    .lane_busy        (lane_busy),
    .columns_in_flight(columns_in_flight),
    .column_taken     (column_start),
    .result_released  (result_released),
    .intake_enable    (intake_enable),
    .bin_lo           (bin_lo),
    .bin_hi           (bin_hi),
    .scale            (scale),
    .rtab_req         (rtab_req),
    .rtab_write       (rtab_write),
    .rtab_addr        (rtab_addr),
    .rtab_wdata       (rtab_wdata),
    .rtab_rdata       (rtab_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .bist_request     (bist_request),
    .bist_run         (bist_run),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail),
    .lane_bist_done   (lane_bist_done),
    .lane_bist_fail   (lane_bist_fail),
    .mbist_status     (mbist_status)
  );

  fte_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .bist_request(tap_bist_request),
    .mbist_status(mbist_status)
  );

  fte_sync #(
    .WIDTH(1)
  ) u_bist_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (tap_bist_request),
    .q    (bist_request)
  );

  // memories: 0 resampler table, 1 and 2 transform memories 0 and 1
  logic       bist_en;
  logic [2:0] bist_req;
  logic       bist_write;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic [2:0] read_ones;
  logic [2:0] read_zeros;

  fte_mbist #(
    .COUNT    (3),
    .ADDR_BITS(9),
    .SHORT    (3'b110)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .run       (bist_run),
    .done      (top_bist_done),
    .fail      (top_bist_fail),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .read_ones (read_ones),
    .read_zeros(read_zeros)
  );

  // ---------------------------------------------------------------------
  // spine datapath

  logic        lane_reserved;
  logic        load_ready;
  logic        port_busy;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        sample_short;
  logic        sample_long;
  logic        sample_take;
  logic        resampled_valid;
  logic [8:0]  resampled_index;
  logic [15:0] resampled_data;
  logic        load_done;
  logic [2:0]  load_flags;
  logic [16:0] multiply_difference;
  logic [15:0] multiply_fraction;
  logic [15:0] multiply_product;
  logic [7:0]  bin_first;
  logic [7:0]  bin_last;
  logic        peak_idle;
  logic        power_valid;
  logic        power_last;
  logic [33:0] power_value;
  logic [2:0]  power_flags;
  logic        start_valid;
  logic [23:0] start_value;
  logic [3:0]  start_flags;
  logic [1:0]  column_lane;
  logic [3:0]  column_tag;

  // A column is in flight from column_start until its result leaves.
  assign datapath_idle = (columns_in_flight == 4'd0) & ~port_busy;

  fte_spec_in u_spec_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .spec_valid   (spec_valid),
    .spec_data    (spec_data),
    .spec_last    (spec_last),
    .spec_ready   (spec_ready),
    .lane_reserved(lane_reserved),
    .load_ready   (load_ready),
    .intake_enable(intake_enable),
    .column_start (column_start),
    .port_busy    (port_busy),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_short (sample_short),
    .sample_long  (sample_long),
    .sample_take  (sample_take)
  );

  fte_resampler u_resampler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .column_start       (column_start),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .sample_short       (sample_short),
    .sample_long        (sample_long),
    .sample_take        (sample_take),
    .out_valid          (resampled_valid),
    .out_index          (resampled_index),
    .out_data           (resampled_data),
    .load_done          (load_done),
    .load_flags         (load_flags),
    .multiply_difference(multiply_difference),
    .multiply_fraction  (multiply_fraction),
    .multiply_product   (multiply_product),
    .rtab_req           (rtab_req),
    .rtab_write         (rtab_write),
    .rtab_addr          (rtab_addr),
    .rtab_wdata         (rtab_wdata),
    .rtab_rdata         (rtab_rdata),
    .bist_en            (bist_en),
    .bist_req           (bist_req[0]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .read_ones          (read_ones[0]),
    .read_zeros         (read_zeros[0])
  );

  fte_xform u_xform (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .column_start       (column_start),
    .load_ready         (load_ready),
    .load_valid         (resampled_valid),
    .load_index         (resampled_index),
    .load_data          (resampled_data),
    .load_done          (load_done),
    .load_flags         (load_flags),
    .resample_difference(multiply_difference),
    .resample_fraction  (multiply_fraction),
    .resample_product   (multiply_product),
    .bin_first          (bin_first),
    .bin_last           (bin_last),
    .peak_idle          (peak_idle),
    .power_valid        (power_valid),
    .power_last         (power_last),
    .power_value        (power_value),
    .power_flags        (power_flags),
    .bist_en            (bist_en),
    .bist_req           (bist_req[2:1]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr[7:0]),
    .bist_data          (bist_data),
    .read_ones          (read_ones[2:1]),
    .read_zeros         (read_zeros[2:1])
  );

  fte_peak u_peak (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bin_lo     (bin_lo),
    .bin_hi     (bin_hi),
    .scale      (scale),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .peak_idle  (peak_idle),
    .power_valid(power_valid),
    .power_last (power_last),
    .power_value(power_value),
    .power_flags(power_flags),
    .start_valid(start_valid),
    .start_value(start_value),
    .start_flags(start_flags)
  );

  // lane-side signals before and after the slices
  logic [3:0]   dispatch_wr_valid;
  logic [15:0]  dispatch_wr_data;
  logic [3:0]   dispatch_start_valid;
  logic [23:0]  dispatch_start_value;
  logic [3:0]   dispatch_start_tag;
  logic [3:0]   dispatch_start_flags;
  logic [3:0]   collect_res_ack;
  logic [3:0]   slice_credit;
  logic [3:0]   slice_res_valid;
  logic [255:0] slice_res_data;
  logic [15:0]  slice_res_tag;

  fte_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_reserved (lane_reserved),
    .column_start  (column_start),
    .column_lane   (column_lane),
    .column_tag    (column_tag),
    .sample_valid  (resampled_valid),
    .sample_data   (resampled_data),
    .start_valid   (start_valid),
    .start_value   (start_value),
    .start_flags   (start_flags),
    .lane_credit   (slice_credit),
    .in_wr_valid   (dispatch_wr_valid),
    .in_wr_data    (dispatch_wr_data),
    .in_start_valid(dispatch_start_valid),
    .in_start_value(dispatch_start_value),
    .in_start_tag  (dispatch_start_tag),
    .in_start_flags(dispatch_start_flags)
  );

  fte_collect u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .column_start     (column_start),
    .column_lane      (column_lane),
    .column_tag       (column_tag),
    .lane_res_valid   (slice_res_valid),
    .lane_res_data    (slice_res_data),
    .lane_res_tag     (slice_res_tag),
    .lane_res_ack     (collect_res_ack),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .lane_busy        (lane_busy),
    .columns_in_flight(columns_in_flight),
    .result_released  (result_released)
  );

  // ---------------------------------------------------------------------
  // reserved result bits are zero, so the slices leave them out
  for (genvar k = 0; k < 4; k++) begin : g_reserved
    assign slice_res_data[64*k+53 +: 3] = 3'b000;
    assign slice_res_data[64*k+62 +: 2] = 2'b00;
  end

  // register slices beside each lane's pin window

  logic         lane_wr_valid [4];
  logic [15:0]  lane_wr_data [4];
  logic         lane_start_valid [4];
  logic [23:0]  lane_start_value [4];
  logic [3:0]   lane_start_tag [4];
  logic [3:0]   lane_start_flags [4];
  logic         lane_res_ack [4];
  logic         lane_cfg_valid [4];
  logic         lane_cfg_write [4];
  logic [11:0]  lane_cfg_addr [4];
  logic [31:0]  lane_cfg_wdata [4];
  logic         lane_bist_run [4];
  logic         lane_credit [4];
  logic         lane_res_valid [4];
  logic [63:0]  lane_res_data [4];
  logic [3:0]   lane_res_tag [4];
  logic         lane_cfg_done [4];
  logic [31:0]  lane_cfg_rdata [4];
  logic         lane_bist_done_pin [4];
  logic [3:0]   lane_bist_fail_pin [4];

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_wr_valid[k] <= 1'b0;
        lane_wr_data[k] <= '0;
        lane_start_valid[k] <= 1'b0;
        lane_start_value[k] <= '0;
        lane_start_tag[k] <= '0;
        lane_start_flags[k] <= '0;
        lane_res_ack[k] <= 1'b0;
        lane_cfg_valid[k] <= 1'b0;
        lane_cfg_write[k] <= 1'b0;
        lane_cfg_addr[k] <= '0;
        lane_cfg_wdata[k] <= '0;
        lane_bist_run[k] <= 1'b0;
        slice_credit[k] <= 1'b0;
        slice_res_valid[k] <= 1'b0;
        slice_res_data[64*k +: 53] <= '0;
        slice_res_data[64*k+56 +: 6] <= '0;
        slice_res_tag[4*k +: 4] <= '0;
        cfg_done[k] <= 1'b0;
        cfg_rdata[32*k +: 32] <= '0;
        lane_bist_done[k] <= 1'b0;
        lane_bist_fail[4*k +: 4] <= '0;
      end else begin
        lane_wr_valid[k] <= dispatch_wr_valid[k];
        lane_wr_data[k] <= dispatch_wr_data;
        lane_start_valid[k] <= dispatch_start_valid[k];
        lane_start_value[k] <= dispatch_start_value;
        lane_start_tag[k] <= dispatch_start_tag;
        lane_start_flags[k] <= dispatch_start_flags;
        lane_res_ack[k] <= collect_res_ack[k];
        lane_cfg_valid[k] <= cfg_valid[k];
        lane_cfg_write[k] <= cfg_write;
        lane_cfg_addr[k] <= cfg_addr;
        lane_cfg_wdata[k] <= cfg_wdata;
        lane_bist_run[k] <= bist_run;
        slice_credit[k] <= lane_credit[k];
        slice_res_valid[k] <= lane_res_valid[k];
        slice_res_data[64*k +: 53] <= lane_res_data[k][52:0];
        slice_res_data[64*k+56 +: 6] <= lane_res_data[k][61:56];
        slice_res_tag[4*k +: 4] <= lane_res_tag[k];
        cfg_done[k] <= lane_cfg_done[k];
        cfg_rdata[32*k +: 32] <= lane_cfg_rdata[k];
        lane_bist_done[k] <= lane_bist_done_pin[k];
        lane_bist_fail[4*k +: 4] <= lane_bist_fail_pin[k];
      end
    end
  end

  // ---------------------------------------------------------------------
  // lanes; scan bits 4+3k+j are chain j of lane k, bits 3..0 the top's own

  assign scan_out[3:0] = '0;

  fte_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6:4]),
    .scan_out      (scan_out[6:4]),
    .in_wr_valid   (lane_wr_valid[0]),
    .in_wr_data    (lane_wr_data[0]),
    .in_start_valid(lane_start_valid[0]),
    .in_start_value(lane_start_value[0]),
    .in_start_tag  (lane_start_tag[0]),
    .in_start_flags(lane_start_flags[0]),
    .in_credit     (lane_credit[0]),
    .res_valid     (lane_res_valid[0]),
    .res_data      (lane_res_data[0]),
    .res_tag       (lane_res_tag[0]),
    .res_ack       (lane_res_ack[0]),
    .cfg_valid     (lane_cfg_valid[0]),
    .cfg_write     (lane_cfg_write[0]),
    .cfg_addr      (lane_cfg_addr[0]),
    .cfg_wdata     (lane_cfg_wdata[0]),
    .cfg_done      (lane_cfg_done[0]),
    .cfg_rdata     (lane_cfg_rdata[0]),
    .bist_run      (lane_bist_run[0]),
    .bist_done     (lane_bist_done_pin[0]),
    .bist_fail     (lane_bist_fail_pin[0])
  );

  fte_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:7]),
    .scan_out      (scan_out[9:7]),
    .in_wr_valid   (lane_wr_valid[1]),
    .in_wr_data    (lane_wr_data[1]),
    .in_start_valid(lane_start_valid[1]),
    .in_start_value(lane_start_value[1]),
    .in_start_tag  (lane_start_tag[1]),
    .in_start_flags(lane_start_flags[1]),
    .in_credit     (lane_credit[1]),
    .res_valid     (lane_res_valid[1]),
    .res_data      (lane_res_data[1]),
    .res_tag       (lane_res_tag[1]),
    .res_ack       (lane_res_ack[1]),
    .cfg_valid     (lane_cfg_valid[1]),
    .cfg_write     (lane_cfg_write[1]),
    .cfg_addr      (lane_cfg_addr[1]),
    .cfg_wdata     (lane_cfg_wdata[1]),
    .cfg_done      (lane_cfg_done[1]),
    .cfg_rdata     (lane_cfg_rdata[1]),
    .bist_run      (lane_bist_run[1]),
    .bist_done     (lane_bist_done_pin[1]),
    .bist_fail     (lane_bist_fail_pin[1])
  );

  fte_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12:10]),
    .scan_out      (scan_out[12:10]),
    .in_wr_valid   (lane_wr_valid[2]),
    .in_wr_data    (lane_wr_data[2]),
    .in_start_valid(lane_start_valid[2]),
    .in_start_value(lane_start_value[2]),
    .in_start_tag  (lane_start_tag[2]),
    .in_start_flags(lane_start_flags[2]),
    .in_credit     (lane_credit[2]),
    .res_valid     (lane_res_valid[2]),
    .res_data      (lane_res_data[2]),
    .res_tag       (lane_res_tag[2]),
    .res_ack       (lane_res_ack[2]),
    .cfg_valid     (lane_cfg_valid[2]),
    .cfg_write     (lane_cfg_write[2]),
    .cfg_addr      (lane_cfg_addr[2]),
    .cfg_wdata     (lane_cfg_wdata[2]),
    .cfg_done      (lane_cfg_done[2]),
    .cfg_rdata     (lane_cfg_rdata[2]),
    .bist_run      (lane_bist_run[2]),
    .bist_done     (lane_bist_done_pin[2]),
    .bist_fail     (lane_bist_fail_pin[2])
  );

  fte_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:13]),
    .scan_out      (scan_out[15:13]),
    .in_wr_valid   (lane_wr_valid[3]),
    .in_wr_data    (lane_wr_data[3]),
    .in_start_valid(lane_start_valid[3]),
    .in_start_value(lane_start_value[3]),
    .in_start_tag  (lane_start_tag[3]),
    .in_start_flags(lane_start_flags[3]),
    .in_credit     (lane_credit[3]),
    .res_valid     (lane_res_valid[3]),
    .res_data      (lane_res_data[3]),
    .res_tag       (lane_res_tag[3]),
    .res_ack       (lane_res_ack[3]),
    .cfg_valid     (lane_cfg_valid[3]),
    .cfg_write     (lane_cfg_write[3]),
    .cfg_addr      (lane_cfg_addr[3]),
    .cfg_wdata     (lane_cfg_wdata[3]),
    .cfg_done      (lane_cfg_done[3]),
    .cfg_rdata     (lane_cfg_rdata[3]),
    .bist_run      (lane_bist_run[3]),
    .bist_done     (lane_bist_done_pin[3]),
    .bist_fail     (lane_bist_fail_pin[3])
  );

endmodule
