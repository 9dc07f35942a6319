// Fit lane, the hardened partition placed four times under fte_top. It holds
// two spectrum buffers, the model and trig tables, the Gauss-Newton fit and
// its own memory BIST. FIT_WIDTH may be set from 14 to 18.
module fte_lane #(
  parameter int FIT_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]  scan_out,

  input  logic        in_wr_valid,
  input  logic [15:0] in_wr_data,
  input  logic        in_start_valid,
  input  logic [23:0] in_start_value,
  input  logic [3:0]  in_start_tag,
  input  logic [3:0]  in_start_flags,
  output logic        in_credit,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [3:0]  res_tag,
  input  logic        res_ack,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  input  logic        bist_run,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // Chains are stitched after placement; scan_in is connected by the flow.
  assign scan_out = '0;

  // reset
  logic lane_rst_n;

  fte_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // memory BIST
  logic       bist_run_q;
  logic       mbist_done;
  logic [3:0] mbist_fail;
  logic       bist_en;
  logic [3:0] bist_req;
  logic       bist_write;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic [3:0] read_ones;
  logic [3:0] read_zeros;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      bist_run_q <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_run_q <= bist_run;
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  fte_mbist #(
    .COUNT    (4),
    .ADDR_BITS(9),
    .SHORT    (4'b0010)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .run       (bist_run_q),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .read_ones (read_ones),
    .read_zeros(read_zeros)
  );

  // input and spectrum buffers
  logic [1:0]       buffer_req;
  logic [1:0]       buffer_write;
  logic [1:0][8:0]  buffer_addr;
  logic [15:0]      buffer_wdata;
  logic [1:0][15:0] buffer_rdata;
  logic             spectrum_req;
  logic [8:0]       spectrum_addr;
  logic [15:0]      spectrum_rdata;
  logic             column_ready;
  logic [23:0]      column_start;
  logic [3:0]       column_tag;
  logic [3:0]       column_flags;
  logic             column_free;
  logic [1:0]       busy;

  fte_lane_in u_in (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_wr_valid   (in_wr_valid),
    .in_wr_data    (in_wr_data),
    .in_start_valid(in_start_valid),
    .in_start_value(in_start_value),
    .in_start_tag  (in_start_tag),
    .in_start_flags(in_start_flags),
    .in_credit     (in_credit),
    .buffer_req    (buffer_req),
    .buffer_write  (buffer_write),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata  (buffer_rdata),
    .spectrum_req  (spectrum_req),
    .spectrum_addr (spectrum_addr),
    .spectrum_rdata(spectrum_rdata),
    .column_ready  (column_ready),
    .column_start  (column_start),
    .column_tag    (column_tag),
    .column_flags  (column_flags),
    .column_free   (column_free),
    .busy          (busy)
  );

  for (genvar b = 0; b < 2; b++) begin : g_spectrum
    fte_sram_512x16 u_spectrum (
      .clk       (clk),
      .scan_en   (scan_en),
      .req       (buffer_req[b]),
      .write     (buffer_write[b]),
      .addr      (buffer_addr[b]),
      .wdata     (buffer_wdata),
      .wmask     ({16{1'b1}}),
      .bist_en   (bist_en),
      .bist_req  (bist_req[2+b]),
      .bist_write(bist_write),
      .bist_addr (bist_addr),
      .bist_wdata({16{bist_data}}),
      .rdata     (buffer_rdata[b])
    );

    assign read_ones[2+b] = &buffer_rdata[b];
    assign read_zeros[2+b] = ~|buffer_rdata[b];
  end

  // configuration and tables
  logic        fit_model_req;
  logic [8:0]  fit_model_addr;
  logic        fit_trig_req;
  logic [7:0]  fit_trig_addr;
  logic        model_req;
  logic        model_write;
  logic [8:0]  model_addr;
  logic [63:0] model_wdata;
  logic [63:0] model_wmask;
  logic [63:0] model_rdata;
  logic        trig_req;
  logic        trig_write;
  logic [7:0]  trig_addr;
  logic [31:0] trig_wdata;
  logic [31:0] trig_rdata;
  logic        ctrl_idle;
  logic [15:0] tolerance;
  logic [4:0]  max_iter;

  fte_lane_cfg u_cfg (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .fit_model_req (fit_model_req),
    .fit_model_addr(fit_model_addr),
    .fit_trig_req  (fit_trig_req),
    .fit_trig_addr (fit_trig_addr),
    .model_req     (model_req),
    .model_write   (model_write),
    .model_addr    (model_addr),
    .model_wdata   (model_wdata),
    .model_wmask   (model_wmask),
    .model_rdata   (model_rdata),
    .trig_req      (trig_req),
    .trig_write    (trig_write),
    .trig_addr     (trig_addr),
    .trig_wdata    (trig_wdata),
    .trig_rdata    (trig_rdata),
    .status        ({busy, ctrl_idle && (busy == 2'b00)}),
    .tolerance     (tolerance),
    .max_iter      (max_iter)
  );

  fte_sram_512x64 u_model (
    .clk       (clk),
    .scan_en   (scan_en),
    .req       (model_req),
    .write     (model_write),
    .addr      (model_addr),
    .wdata     (model_wdata),
    .wmask     (model_wmask),
    .bist_en   (bist_en),
    .bist_req  (bist_req[0]),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata({64{bist_data}}),
    .rdata     (model_rdata)
  );

  fte_sram_256x32 u_trig (
    .clk       (clk),
    .scan_en   (scan_en),
    .req       (trig_req),
    .write     (trig_write),
    .addr      (trig_addr),
    .wdata     (trig_wdata),
    .wmask     ({32{1'b1}}),
    .bist_en   (bist_en),
    .bist_req  (bist_req[1]),
    .bist_write(bist_write),
    .bist_addr (bist_addr[7:0]),
    .bist_wdata({32{bist_data}}),
    .rdata     (trig_rdata)
  );

  assign read_ones[0] = &model_rdata;
  assign read_zeros[0] = ~|model_rdata;
  assign read_ones[1] = &trig_rdata;
  assign read_zeros[1] = ~|trig_rdata;

  // fit, divider and control
  logic               iteration_start;
  logic [23:0]        estimate;
  logic               sums_ready;
  logic signed [39:0] sum_jr;
  logic signed [39:0] sum_jj;
  logic        [23:0] residual_sum;
  logic               step_done;
  logic               step_zero;
  logic               step_negative;
  logic [14:0]        step_magnitude;

  fte_lane_fit #(
    .FIT_WIDTH(FIT_WIDTH)
  ) u_fit (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .start         (iteration_start),
    .estimate      (estimate),
    .model_req     (fit_model_req),
    .model_addr    (fit_model_addr),
    .model_rdata   (model_rdata[47:0]),
    .trig_req      (fit_trig_req),
    .trig_addr     (fit_trig_addr),
    .trig_rdata    (trig_rdata),
    .spectrum_req  (spectrum_req),
    .spectrum_addr (spectrum_addr),
    .spectrum_rdata(spectrum_rdata),
    .sums_ready    (sums_ready),
    .sum_jr        (sum_jr),
    .sum_jj        (sum_jj),
    .residual_sum  (residual_sum)
  );

  fte_lane_div u_div (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .start      (sums_ready),
    .numerator  (sum_jr),
    .denominator(sum_jj),
    .done       (step_done),
    .zero       (step_zero),
    .negative   (step_negative),
    .magnitude  (step_magnitude)
  );

  fte_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .column_ready   (column_ready),
    .column_start   (column_start),
    .column_tag     (column_tag),
    .column_flags   (column_flags),
    .column_free    (column_free),
    .iteration_start(iteration_start),
    .estimate       (estimate),
    .residual       (residual_sum),
    .step_done      (step_done),
    .step_zero      (step_zero),
    .step_negative  (step_negative),
    .step_magnitude (step_magnitude),
    .tolerance      (tolerance),
    .max_iter       (max_iter),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_ack        (res_ack),
    .idle           (ctrl_idle)
  );

endmodule
