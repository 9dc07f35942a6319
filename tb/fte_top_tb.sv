`timescale 1ns / 1ps

// Self-checking testbench of fte_top, driven and observed at its ports only
module fte_top_tb;

  import fte_model_pkg::*;

  // must match the default of fte_lane
  localparam int FIT_WIDTH = 16;

  localparam logic [7:0] NODE_ID = 8'h21;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_BIN_RANGE = 16'h0008;
  localparam logic [15:0] ADDR_SCALE = 16'h0009;
  localparam logic [15:0] ADDR_TOLERANCE = 16'h000A;
  localparam logic [15:0] ADDR_MAX_ITER = 16'h000B;
  localparam logic [15:0] ADDR_LANE_SEL = 16'h000C;
  localparam logic [15:0] ADDR_RESAMPLER = 16'h1000;
  localparam logic [15:0] ADDR_MODEL = 16'h2000;
  localparam logic [15:0] ADDR_TRIG = 16'h3000;

  localparam logic [31:0] ID_VALUE = 32'h5EF7_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F7E_0001;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BUSY = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [39:0] MBIST_ALL_PASS = 40'hD5_5555_5555;

  // columns.hex
  localparam int COLUMN_COUNT = 17;
  localparam int WORKLOAD_FIRST = 0;
  localparam int QUICK_FIRST = 8;
  localparam int FULL_SCALE = 14;
  localparam int ALL_NEGATIVE = 15;
  localparam int NOISE = 16;
  localparam int ORDER_ENTRY = 200;
  localparam int SINGLE_ENTRY = 100;

  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef struct {
    logic [15:0] data;
    logic        last;
  } sample_t;

  typedef struct {
    logic        valid;
    logic [15:0] data;
    int          tag;
  } flit_t;

  typedef struct {
    logic [15:0] flits [4];
    longint      cycle;
    int          tag;
    int          length;
  } packet_t;

  // ports
  logic        clk;
  logic        rst_n;
  logic        spec_valid;
  logic [15:0] spec_data;
  logic        spec_last;
  logic        spec_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fte_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .spec_valid    (spec_valid),
    .spec_data     (spec_data),
    .spec_last     (spec_last),
    .spec_ready    (spec_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name;
  int    seed;
  real   period_ns;

  // failure

  bit failed;

  function automatic void step(input string name);
    $display("%0d ns: %s", $time, name);
  endfunction

  // The process that fails may run on to the end of its time step, so the
  // pass line checks the flag as well.
  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (at %0d ns, test %s)", message, $time, test_name);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // clocks

  bit  ring_clock_enable;
  real ring_phase_ns;
  real tck_phase_ns;

  initial begin
    real high_ns;

    test_name = "workload";
    seed = 1;
    period_ns = 8.333;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    ring_phase_ns = 1.0 + real'($urandom_range(0, 3700)) / 100.0;
    tck_phase_ns = 1.0 + real'($urandom_range(0, 4700)) / 100.0;

    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_clock_enable = 1'b1;
    #(0.001);
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ring_clock_enable;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // A TAP operation may hold tck low until tck_rise_ns, to place a rising
  // edge at a chosen point of a core cycle.
  realtime tck_rise_ns;

  initial begin
    tck = 1'b0;
    tck_rise_ns = 0.0;
    #(0.001);
    #(tck_phase_ns);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_rise_ns > $realtime) begin
        #(tck_rise_ns - $realtime);
      end
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
    end
  end

  realtime clk_rise_ns;

  initial begin
    clk_rise_ns = 0.0;
  end

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  // test data

  logic [31:0]        file_resampler [512];
  logic [31:0]        file_resampler_order [512];
  logic [63:0]        file_model [512];
  logic [31:0]        file_trig [256];
  logic [31:0]        file_recipe [4];
  logic signed [15:0] file_columns [COLUMN_COUNT * 512];

  // what the engine should hold
  logic [31:0]        dut_resampler [512];
  logic [63:0]        dut_model [512];
  logic [31:0]        dut_trig [256];
  logic [31:0]        reg_bin_range;
  logic [31:0]        reg_scale;
  logic [31:0]        reg_tolerance;
  logic [31:0]        reg_max_iter;
  logic [31:0]        reg_lane_sel;
  logic               reg_run;

  initial begin
    $readmemh("tests/cases/resampler.hex", file_resampler);
    $readmemh("tests/cases/resampler_order.hex", file_resampler_order);
    $readmemh("tests/cases/model.hex", file_model);
    $readmemh("tests/cases/trig.hex", file_trig);
    $readmemh("tests/cases/recipe.hex", file_recipe);
    $readmemh("tests/cases/columns.hex", file_columns);
  end

  function automatic void registers_to_reset_values();
    reg_bin_range = 32'h00FE_0001;
    reg_scale = 32'h0000_0100;
    reg_tolerance = 32'h0000_0001;
    reg_max_iter = 32'h0000_0010;
    reg_lane_sel = 32'h0;
    reg_run = 1'b0;
  endfunction

  function automatic recipe_t current_recipe();
    recipe_t recipe;
    recipe.bin_lo = reg_bin_range[7:0];
    recipe.bin_hi = reg_bin_range[23:16];
    recipe.scale = reg_scale[15:0];
    recipe.tolerance = reg_tolerance[15:0];
    recipe.max_iter = reg_max_iter[4:0];
    return recipe;
  endfunction

  // reset views

  // The bench keeps its own copy of each two-flop reset synchronizer, so that
  // it knows in which cycles the ports must be quiet.
  logic [1:0] core_sync;
  logic [1:0] ring_sync;
  logic [1:0] tap_sync;
  logic       test_mode_expected;
  bit         checks_armed;
  longint     cycle;
  longint     ring_cycle;

  initial begin
    core_sync = 2'b00;
    ring_sync = 2'b00;
    tap_sync = 2'b00;
    test_mode_expected = 1'b0;
    checks_armed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync <= 2'b00;
    end else begin
      ring_sync <= {ring_sync[0], 1'b1};
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_sync <= 2'b00;
    end else begin
      tap_sync <= {tap_sync[0], 1'b1};
    end
  end

  function automatic bit core_in_reset();
    return test_mode_expected ? !rst_n : !core_sync[1];
  endfunction

  function automatic bit ring_in_reset();
    return test_mode_expected ? !ring_rst_n : !ring_sync[1];
  endfunction

  // spectrum source and result sink

  sample_t     source_queue [$];
  int          source_gap;
  int          source_wait;
  int          sink_mode;
  int          sink_stall;

  // framing, as the engine must see it
  logic signed [15:0] frame_samples [512];
  int                 frame_count;
  bit                 frame_dropping;
  recipe_t            frame_recipe;
  logic [63:0]        expected_results [$];
  int                 columns_started;
  int                 columns_complete;
  int                 results_released;
  longint             result_cycles [$];
  logic [5:0]         flags_seen;
  int                 flag_counts [6];
  int                 flag_counts_marked [6];
  realtime            intake_end_times [$];
  longint             boundary_cycle;
  int                 max_in_flight;

  // intake rules that the bench knows to hold
  bit                 run_settled;
  bit                 bist_settled;

  bit                 previous_reset_window;
  bit                 previous_res_valid;
  bit                 previous_res_ready;
  logic [63:0]        previous_res_data;

  initial begin
    source_gap = 0;
    source_wait = 0;
    sink_mode = 0;
    sink_stall = 0;
    frame_count = 0;
    frame_dropping = 1'b0;
    columns_started = 0;
    columns_complete = 0;
    results_released = 0;
    boundary_cycle = 0;
    max_in_flight = 0;
    flags_seen = '0;
    foreach (flag_counts[f]) begin
      flag_counts[f] = 0;
    end
    flag_counts_marked = flag_counts;
    run_settled = 1'b0;
    bist_settled = 1'b0;
    previous_reset_window = 1'b0;
    previous_res_valid = 1'b0;
    previous_res_ready = 1'b0;
    previous_res_data = '0;
    registers_to_reset_values();
  end

  function automatic void finish_column(input bit short_column, input bit long_column);
    logic [63:0] expected;
    for (int i = frame_count; i < 512; i++) begin
      frame_samples[i] = 16'sd0;
    end
    expected = column(frame_samples, short_column, long_column, dut_resampler, dut_model, dut_trig,
                      frame_recipe, FIT_WIDTH);
    expected_results.push_back(expected);
    columns_complete++;
    intake_end_times.push_back($realtime);
    boundary_cycle = cycle;
    frame_count = 0;
  endfunction

  function automatic void take_sample(input logic [15:0] data, input logic last);
    if (frame_dropping) begin
      if (last) begin
        frame_dropping = 1'b0;
        boundary_cycle = cycle;
      end
      return;
    end
    if (frame_count == 0) begin
      frame_recipe = current_recipe();
      columns_started++;
    end
    frame_samples[frame_count] = signed'(data);
    frame_count++;
    if (last) begin
      finish_column(frame_count < 512, 1'b0);
    end else if (frame_count == 512) begin
      finish_column(1'b0, 1'b1);
      frame_dropping = 1'b1;
    end
  endfunction

  function automatic bit at_boundary();
    return frame_count == 0 && !frame_dropping;
  endfunction

  function automatic int in_flight();
    return columns_started - results_released;
  endfunction

  // Inputs are driven and outputs sampled at the falling edge, so a transfer
  // at the next rising edge is known here from the driven valid and the
  // sampled ready.
  always @(negedge clk) begin
    bit reset_window;

    reset_window = core_in_reset();

    // quiet outputs in reset and in the first cycle after it
    if (checks_armed && (reset_window || previous_reset_window)) begin
      if (spec_ready !== 1'b0) begin
        fail("spec_ready high during core reset");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid high during core reset");
      end
    end

    // a core reset loses every column and result in flight
    if (reset_window) begin
      frame_count = 0;
      frame_dropping = 1'b0;
      expected_results.delete();
      columns_started = 0;
      columns_complete = 0;
      results_released = 0;
      registers_to_reset_values();
      run_settled = 1'b0;
      boundary_cycle = cycle;
    end

    // known outputs
    if (checks_armed && !reset_window) begin
      if ($isunknown(spec_ready) || $isunknown(res_valid)) begin
        fail("spectrum or result handshake unknown");
      end
      if (res_valid && $isunknown(res_data)) begin
        fail("res_data unknown while valid");
      end
    end

    // result held under backpressure
    if (checks_armed && !reset_window && !previous_reset_window && previous_res_valid && !previous_res_ready) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid dropped before the result was taken");
      end
      if (res_data !== previous_res_data) begin
        fail($sformatf("res_data changed under backpressure: %h to %h", previous_res_data, res_data));
      end
    end

    // sink
    case (sink_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'b0;
      2: res_ready = ($urandom_range(0, 3) != 0);
      default: begin
        if (sink_stall > 0) begin
          sink_stall--;
          res_ready = 1'b0;
        end else begin
          res_ready = 1'b1;
          if ($urandom_range(0, 15) == 0) begin
            sink_stall = $urandom_range(1, 80);
          end
        end
      end
    endcase
    if (reset_window) begin
      res_ready = $urandom_range(0, 1);
    end

    if (!reset_window && res_valid && res_ready) begin
      if (expected_results.size() == 0) begin
        fail($sformatf("result %h without a column", res_data));
      end
      if (res_data !== expected_results[0]) begin
        fail($sformatf("result %0d: got %h, expected %h", results_released, res_data, expected_results[0]));
      end
      void'(expected_results.pop_front());
      flags_seen = flags_seen | res_data[61:56];
      for (int f = 0; f < 6; f++) begin
        flag_counts[f] += int'(res_data[56 + f]);
      end
      results_released++;
      result_cycles.push_back(cycle);
    end

    // intake closed by RUN or a BIST request
    if (checks_armed && !reset_window && (!run_settled || bist_settled) && at_boundary()
        && cycle > boundary_cycle + 1 && spec_ready !== 1'b0) begin
      fail($sformatf("spec_ready high at a column boundary with intake closed (run %0b, bist %0b, %0d cycles after)",
                     run_settled, bist_settled, cycle - boundary_cycle));
    end

    // source
    if (source_wait > 0) begin
      source_wait--;
      spec_valid = 1'b0;
    end else begin
      spec_valid = (source_queue.size() > 0);
    end
    if (spec_valid) begin
      spec_data = source_queue[0].data;
      spec_last = source_queue[0].last;
    end else begin
      spec_data = 16'($urandom);
      spec_last = 1'($urandom);
    end

    if (!reset_window && spec_valid && spec_ready) begin
      take_sample(spec_data, spec_last);
      void'(source_queue.pop_front());
      source_wait = source_gap;
    end

    if (in_flight() > max_in_flight) begin
      max_in_flight = in_flight();
    end

    previous_reset_window = reset_window;
    previous_res_valid = res_valid;
    previous_res_ready = res_ready;
    previous_res_data = res_data;
  end

  function automatic void queue_column(input int number, input int length = 512, input int extra = 0);
    sample_t sample;
    for (int i = 0; i < length; i++) begin
      sample.data = file_columns[number * 512 + i];
      sample.last = (i == length - 1) && (extra == 0);
      source_queue.push_back(sample);
    end
    for (int i = 0; i < extra; i++) begin
      sample.data = file_columns[number * 512 + i];
      sample.last = (i == extra - 1);
      source_queue.push_back(sample);
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int timeout_cycles);
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || !at_boundary() || expected_results.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("results not back: %0d samples queued, %0d results pending",
                       source_queue.size(), expected_results.size()));
      end
    end
  endtask

  // ring master

  flit_t   ring_tx [$];
  packet_t ring_responses [$];
  packet_t ring_forwards [$];
  int      forward_tag;
  longint  forward_cycles [int];

  // ring output parser
  logic [15:0] out_flits [4];
  int          out_count;
  bit          out_broken_by_reset;
  longint      last_response_cycle;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    out_count = 0;
    out_broken_by_reset = 1'b0;
    forward_tag = 0;
    last_response_cycle = -100;
  end

  always @(negedge ring_clk) begin
    flit_t flit;
    if (ring_tx.size() > 0) begin
      flit = ring_tx.pop_front();
      ring_in_valid = flit.valid;
      ring_in_data = flit.valid ? flit.data : 16'($urandom);
      if (flit.tag > 0) begin
        forward_cycles[flit.tag] = ring_cycle;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
  end

  always @(negedge ring_clk) begin
    packet_t packet;
    bit      in_reset;

    in_reset = ring_in_reset();
    if (in_reset) begin
      if (checks_armed && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
      out_broken_by_reset = out_broken_by_reset || out_count != 0;
      out_count = 0;
    end else if (checks_armed && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end else if (ring_out_valid === 1'b1) begin
      out_flits[out_count] = ring_out_data;
      out_count++;
      if (out_count == 4) begin
        out_count = 0;
        packet.flits = out_flits;
        packet.cycle = ring_cycle;
        packet.tag = 0;
        packet.length = 4;
        if (out_flits[0][15:8] == NODE_ID && out_flits[0][7:6] == 2'b11) begin
          if (out_flits[0][3:0] != 4'h0) begin
            fail($sformatf("response header %h has bits 3:0 set", out_flits[0]));
          end
          ring_responses.push_back(packet);
          last_response_cycle = ring_cycle;
        end else begin
          check_forward(packet);
        end
      end
    end else if (out_count != 0) begin
      if (!out_broken_by_reset) begin
        check_broken_forward();
      end
      out_count = 0;
    end
    if (!in_reset && out_count == 0) begin
      out_broken_by_reset = 1'b0;
    end
  end

  // A forwarded packet leaves one cycle after it came in, unless the node's
  // own response was on the output just before it.
  function automatic void check_forward(input packet_t packet);
    packet_t expected;
    longint  delay;
    int      tag;
    if (ring_forwards.size() == 0) begin
      fail($sformatf("unexpected packet on the ring output: %h %h %h %h", packet.flits[0], packet.flits[1],
                     packet.flits[2], packet.flits[3]));
    end
    expected = ring_forwards.pop_front();
    if (packet.flits != expected.flits) begin
      fail($sformatf("forwarded packet %h %h %h %h, expected %h %h %h %h", packet.flits[0], packet.flits[1],
                     packet.flits[2], packet.flits[3], expected.flits[0], expected.flits[1], expected.flits[2],
                     expected.flits[3]));
    end
    tag = expected.tag;
    delay = packet.cycle - forward_cycles[tag] - 3;
    forward_cycles.delete(tag);
    if (delay < 1 || delay > 4) begin
      fail($sformatf("forwarded packet after %0d ring cycles", delay));
    end
    if (delay != 1 && packet.cycle - last_response_cycle > 12) begin
      fail($sformatf("forwarded packet delayed %0d ring cycles with no response under way", delay));
    end
  endfunction

  // A broken sequence of another node is passed on as it came.
  function automatic void check_broken_forward();
    packet_t expected;
    if (ring_forwards.size() == 0 || ring_forwards[0].length != out_count) begin
      fail($sformatf("ring output packet broken after %0d flits", out_count));
    end
    expected = ring_forwards.pop_front();
    for (int i = 0; i < out_count; i++) begin
      if (out_flits[i] != expected.flits[i]) begin
        fail($sformatf("flit %0d of a broken sequence forwarded as %h, expected %h", i, out_flits[i],
                       expected.flits[i]));
      end
    end
    forward_cycles.delete(expected.tag);
  endfunction

  task automatic send_packet(input logic [15:0] flits [4]);
    flit_t flit;
    for (int i = 0; i < 4; i++) begin
      flit.valid = 1'b1;
      flit.data = flits[i];
      flit.tag = 0;
      ring_tx.push_back(flit);
    end
  endtask

  // a packet of another node, which must come out unchanged, whole or broken
  task automatic send_foreign(input logic [7:0] node, input logic [1:0] kind, input int length = 4);
    packet_t expected;
    flit_t   flit;
    forward_tag++;
    expected.flits[0] = {node, kind, (kind == 2'b11) ? 2'($urandom) : 2'b00, 4'h0};
    expected.flits[1] = 16'($urandom);
    expected.flits[2] = 16'($urandom);
    expected.flits[3] = 16'($urandom);
    expected.cycle = 0;
    expected.tag = forward_tag;
    expected.length = length;
    ring_forwards.push_back(expected);
    for (int i = 0; i < length; i++) begin
      flit.valid = 1'b1;
      flit.data = expected.flits[i];
      flit.tag = (i == 0) ? forward_tag : 0;
      ring_tx.push_back(flit);
    end
  endtask

  task automatic ring_gap(input int cycles);
    flit_t flit;
    flit.valid = 1'b0;
    flit.data = '0;
    flit.tag = 0;
    repeat (cycles) ring_tx.push_back(flit);
  endtask

  task automatic send_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [15:0] flits [4];
    flits[0] = {NODE_ID, write ? 2'b10 : 2'b01, 6'b0};
    flits[1] = address;
    flits[2] = write ? data[31:16] : 16'h0;
    flits[3] = write ? data[15:0] : 16'h0;
    send_packet(flits);
  endtask

  // waits for the response to the request on address; responded is 0 on a time-out
  task automatic wait_response(input bit write, input logic [15:0] address, input int timeout, output bit responded,
                               output logic [1:0] status, output logic [31:0] data);
    int waited;
    responded = 1'b0;
    status = 2'bxx;
    data = 'x;
    waited = 0;
    while (!responded && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
      for (int i = 0; i < ring_responses.size(); i++) begin
        if (ring_responses[i].flits[1] == address) begin
          responded = 1'b1;
          status = ring_responses[i].flits[0][5:4];
          data = {ring_responses[i].flits[2], ring_responses[i].flits[3]};
          ring_responses.delete(i);
          break;
        end
      end
    end
    if (responded && (write || status != STATUS_OK) && data != 32'h0) begin
      fail($sformatf("response to %s %h with status %b carries data %h", write ? "write" : "read", address, status,
                     data));
    end
  endtask

  // bench copy of the engine state after a write that was done
  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    int entry;
    case (address)
      ADDR_CTRL: reg_run = data[0];
      ADDR_BIN_RANGE: reg_bin_range = data & 32'h00FF_00FF;
      ADDR_SCALE: reg_scale = data & 32'h0000_FFFF;
      ADDR_TOLERANCE: reg_tolerance = data & 32'h0000_FFFF;
      ADDR_MAX_ITER: reg_max_iter = data & 32'h0000_001F;
      ADDR_LANE_SEL: reg_lane_sel = data & 32'h0000_0003;
      default: begin
        if (address >= ADDR_RESAMPLER && address < ADDR_RESAMPLER + 16'd512) begin
          dut_resampler[address - ADDR_RESAMPLER] = data;
        end else if (address >= ADDR_MODEL && address < ADDR_MODEL + 16'd1024) begin
          entry = int'(address - ADDR_MODEL) / 2;
          if (address[0]) begin
            dut_model[entry][63:32] = data;
          end else begin
            dut_model[entry][31:0] = data;
          end
        end else if (address >= ADDR_TRIG && address < ADDR_TRIG + 16'd256) begin
          dut_trig[address - ADDR_TRIG] = data;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_table(input logic [15:0] address);
    int entry;
    if (address >= ADDR_RESAMPLER && address < ADDR_RESAMPLER + 16'd512) begin
      return dut_resampler[address - ADDR_RESAMPLER];
    end
    if (address >= ADDR_MODEL && address < ADDR_MODEL + 16'd1024) begin
      entry = int'(address - ADDR_MODEL) / 2;
      return address[0] ? dut_model[entry][63:32] : dut_model[entry][31:0];
    end
    return dut_trig[address - ADDR_TRIG];
  endfunction

  // One process serves every access, so that the many callers stay small
  // when the simulator inlines them.
  bit          op_go;
  bit          op_write;
  logic [15:0] op_address;
  logic [31:0] op_data;
  bit          op_check;
  logic [1:0]  op_expected;
  bit          op_compare;
  logic [31:0] op_compare_value;
  int          op_timeout;
  bit          op_responded;
  logic [1:0]  op_status;
  logic [31:0] op_read_data;

  initial begin
    op_go = 1'b0;
    forever begin
      wait (op_go);
      wait (ring_tx.size() == 0);
      send_request(op_write, op_address, op_data);
      wait_response(op_write, op_address, op_timeout, op_responded, op_status, op_read_data);
      if (op_check) begin
        if (!op_responded) begin
          fail($sformatf("no response to the %s of %h", op_write ? "write" : "read", op_address));
        end
        if (op_status != op_expected) begin
          fail($sformatf("%s %h: status %b, expected %b", op_write ? "write" : "read", op_address, op_status,
                         op_expected));
        end
        if (op_write && op_status == STATUS_OK) begin
          note_write(op_address, op_data);
        end
        if (op_compare && op_read_data !== op_compare_value) begin
          fail($sformatf("%h reads %h, expected %h", op_address, op_read_data, op_compare_value));
        end
      end
      op_go = 1'b0;
    end
  end

  task automatic start_op(input bit write, input logic [15:0] address, input logic [31:0] data, input bit check,
                          input logic [1:0] expected, input bit compare, input logic [31:0] compare_value,
                          input int timeout);
    if (op_go) begin
      fail("two ring accesses at once");
    end
    op_write = write;
    op_address = address;
    op_data = data;
    op_check = check;
    op_expected = expected;
    op_compare = compare;
    op_compare_value = compare_value;
    op_timeout = timeout;
    op_go = 1'b1;
    wait (!op_go);
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output bit responded, output logic [1:0] status, output logic [31:0] read_data,
                             input int timeout = 60);
    start_op(write, address, data, 1'b0, STATUS_OK, 1'b0, 32'h0, timeout);
    responded = op_responded;
    status = op_status;
    read_data = op_read_data;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = STATUS_OK);
    start_op(1'b1, address, data, 1'b1, expected, 1'b0, 32'h0, 60);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = STATUS_OK);
    start_op(1'b0, address, 32'h0, 1'b1, expected, 1'b0, 32'h0, 60);
    data = op_read_data;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    start_op(1'b0, address, 32'h0, 1'b1, STATUS_OK, 1'b1, expected, 60);
  endtask

  task automatic expect_table(input logic [15:0] address);
    expect_reg(address, expected_table(address));
  endtask

  // retries while the core is still in reset
  task automatic wait_core_ready();
    bit          responded;
    logic [1:0]  status;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1'b0, ADDR_ID, 32'h0, responded, status, data);
      if (!responded) begin
        fail("no response while waiting for the core");
      end
      if (status == STATUS_OK) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
      if (status != STATUS_RESET) begin
        fail($sformatf("status %b while waiting for the core", status));
      end
    end
    fail("core never left reset");
  endtask

  // flag bits 56 to 61 that some result must have carried
  task automatic expect_flags(input logic [5:0] flags);
    if ((flags_seen & flags) != flags) begin
      fail($sformatf("results carried flags %b of %b", flags_seen & flags, flags));
    end
  endtask

  function automatic void mark_flags();
    flag_counts_marked = flag_counts;
  endfunction

  // results since mark_flags that carried ZERO_DIVISOR and NOT_CONVERGED
  task automatic expect_flags_since_mark(input int zero_divisor, input int not_converged);
    int zero_divisor_seen;
    int not_converged_seen;
    zero_divisor_seen = flag_counts[1] - flag_counts_marked[1];
    not_converged_seen = flag_counts[0] - flag_counts_marked[0];
    if (zero_divisor_seen != zero_divisor || not_converged_seen != not_converged) begin
      fail($sformatf("%0d results with ZERO_DIVISOR and %0d with NOT_CONVERGED, expected %0d and %0d",
                     zero_divisor_seen, not_converged_seen, zero_divisor, not_converged));
    end
  endtask

  task automatic expect_status_idle();
    expect_reg(ADDR_STATUS, {30'h0, reg_run, 1'b1});
    expect_reg(ADDR_COUNT, {16'(results_released), 16'(columns_started)});
  endtask

  // The bench holds the engine to a closed intake only once RUN is known to
  // be clear, and stops doing so before RUN is set.
  task automatic set_run(input bit run);
    if (run) begin
      run_settled = 1'b1;
    end
    write_reg(ADDR_CTRL, {31'h0, run});
    run_settled = run;
  endtask

  task automatic write_recipe();
    write_reg(ADDR_BIN_RANGE, file_recipe[0]);
    write_reg(ADDR_SCALE, file_recipe[1]);
    write_reg(ADDR_TOLERANCE, file_recipe[2]);
    write_reg(ADDR_MAX_ITER, file_recipe[3]);
  endtask

  task automatic load_tables();
    for (int i = 0; i < 512; i++) begin
      write_reg(ADDR_RESAMPLER + 16'(i), file_resampler[i]);
    end
    for (int i = 0; i < 512; i++) begin
      write_reg(ADDR_MODEL + 16'(2 * i), file_model[i][31:0]);
      write_reg(ADDR_MODEL + 16'(2 * i + 1), file_model[i][63:32]);
    end
    for (int i = 0; i < 256; i++) begin
      write_reg(ADDR_TRIG + 16'(i), file_trig[i]);
    end
  endtask

  // waits until every column has left and the engine reports idle
  task automatic wait_idle(input int timeout_cycles);
    logic [31:0] status;
    wait_results(timeout_cycles);
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_reg(ADDR_STATUS, status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("engine not idle, STATUS %h", status));
  endtask

  // TAP driver

  tap_state_t tap_state;

  initial begin
    tap_state = TLR;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  bit tap_abort;

  initial begin
    tap_abort = 1'b0;
  end

  // TAP copy, and tdo_en checked on every rising edge
  always @(posedge tck) begin
    bit in_reset;
    in_reset = test_mode_expected ? !trst_n : !tap_sync[1];
    if (checks_armed && !in_reset) begin
      if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
      end
    end
    tap_state = in_reset ? TLR : tap_next(tap_state, tms);
  end

  // earliest rising edge that comes 0.4 of a core cycle after a core clock edge
  function automatic realtime core_aligned_rise();
    realtime earliest;
    earliest = $realtime + TCK_PERIOD_NS / 2.0 - clk_rise_ns - 0.4 * period_ns;
    return clk_rise_ns + period_ns * $ceil(earliest / period_ns) + 0.4 * period_ns;
  endfunction

  // One TAP cycle: drive on the falling edge, sample tdo before the rising
  // edge. rise_ns holds tck low until then, and align places the rising edge
  // in the core cycle.
  task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out,
                           input realtime rise_ns = 0.0, input bit align = 1'b0);
    data_out = 1'bx;
    if (tap_abort) begin
      return;
    end
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    tck_rise_ns = align ? core_aligned_rise() : rise_ns;
    @(posedge tck);
    data_out = tdo;
  endtask

  // tdo as driven after the falling edge, before tms is chosen
  task automatic tap_peek(output logic data_out);
    @(negedge tck);
    #(1.0);
    data_out = tdo;
  endtask

  // one IR or DR scan; align_update places the Update edge in the core cycle
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, output realtime update_ns, input bit align_update = 1'b0);
    logic bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, bit_out);
    end
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out, 0.0, align_update);
    update_ns = tck_rise_ns;
  endtask

  // TAP operations, served by one process from Run-Test/Idle to Run-Test/Idle
  localparam int TAP_IDLE = 0;
  localparam int TAP_RESET = 1;
  localparam int TAP_IR = 2;
  localparam int TAP_DR = 3;
  localparam int TAP_ONSET = 4;

  // MBIST_STATUS capture spacing in core cycles, just over five tck cycles.
  // March C- makes ten accesses a word, so the status is still zero at the
  // first capture.
  localparam int ONSET_STRIDE = 31;
  localparam int ONSET_LIMIT = 400;
  localparam int ONSET_FIRST = 200;

  bit          tap_go;
  int          tap_op;
  int          tap_length;
  logic [63:0] tap_in;
  logic [63:0] tap_out;
  int          onset_first;
  int          onset_capture;
  logic [39:0] onset_value;

  initial begin
    logic        bit_out;
    logic [63:0] data_out;
    realtime     update_ns;
    realtime     request_ns;
    tap_go = 1'b0;
    forever begin
      wait (tap_go);
      tap_out = '0;
      case (tap_op)
        TAP_IDLE: begin
          repeat (tap_length) tap_cycle(1'b0, 1'b0, bit_out);
        end
        TAP_RESET: begin
          repeat (5) tap_cycle(1'b1, 1'b0, bit_out);
          tap_cycle(1'b0, 1'b0, bit_out);
        end

        // With MBIST_CTRL loaded: request BIST, then capture MBIST_STATUS
        // onset_first + k ONSET_STRIDE core cycles after the request's
        // Update-DR edge, shifting out only bit 0 until a capture is not zero.
        // That capture is shifted out whole.
        TAP_ONSET: begin
          tap_scan(1'b0, 1, 64'h1, data_out, request_ns, 1'b1);
          tap_scan(1'b1, 4, 64'(IR_MBIST_STATUS), data_out, update_ns);
          if (data_out[3:0] !== 4'b0001) begin
            fail($sformatf("Capture-IR gave %b", data_out[3:0]));
          end
          tap_cycle(1'b1, 1'b0, bit_out);
          onset_capture = -1;
          for (int k = 0; onset_capture < 0; k++) begin
            int capture;
            if (k == ONSET_LIMIT) begin
              fail("MBIST_STATUS still zero long after the BIST request");
            end
            capture = onset_first + ONSET_STRIDE * k;
            tap_cycle(1'b0, 1'b0, bit_out);
            tap_cycle(1'b0, 1'b0, bit_out, request_ns + real'(capture) * period_ns);
            tap_peek(bit_out);
            tdi = 1'b0;
            if (bit_out === 1'b1) begin
              onset_capture = capture;
              tms = 1'b0;
              @(posedge tck);
              onset_value[0] = tdo;
              for (int i = 1; i < 40; i++) begin
                tap_cycle(i == 39, 1'b0, bit_out);
                onset_value[i] = bit_out;
              end
              tap_cycle(1'b1, 1'b0, bit_out);
              tap_cycle(1'b0, 1'b0, bit_out);
            end else begin
              tms = 1'b1;
              @(posedge tck);
              tap_cycle(1'b1, 1'b0, bit_out);
              tap_cycle(1'b1, 1'b0, bit_out);
            end
          end
        end

        default: begin
          tap_scan(tap_op == TAP_IR, tap_length, tap_in, tap_out, update_ns);
        end
      endcase
      tap_go = 1'b0;
    end
  end

  task automatic tap_run(input int operation, input int length, input logic [63:0] data_in);
    if (tap_go) begin
      fail("two TAP operations at once");
    end
    tap_op = operation;
    tap_length = length;
    tap_in = data_in;
    tap_go = 1'b1;
    wait (!tap_go);
  endtask

  task automatic tap_idle(input int cycles);
    tap_run(TAP_IDLE, cycles, 64'h0);
  endtask

  task automatic tap_logic_reset();
    tap_run(TAP_RESET, 0, 64'h0);
  endtask

  task automatic tap_instruction_load(input logic [3:0] code);
    tap_run(TAP_IR, 4, 64'(code));
    if (tap_out[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b", tap_out[3:0]));
    end
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(TAP_DR, length, data_in);
    data_out = tap_out;
  endtask

  task automatic expect_idcode();
    tap_run(TAP_DR, 32, 64'h0);
    if (tap_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h", tap_out[31:0]));
    end
  endtask

  task automatic read_mbist_status(output logic [39:0] value);
    logic [63:0] data_out;
    tap_instruction_load(IR_MBIST_STATUS);
    tap_shift_dr(40, 64'h0, data_out);
    value = data_out[39:0];
    for (int m = 0; m < 19; m++) begin
      if (!value[2 * m] && value[2 * m + 1]) begin
        fail($sformatf("MBIST status %h: fail bit of memory %0d without its done bit", value, m));
      end
    end
  endtask

  // resets

  // Resets change away from the clock edges of their own domain, so the
  // bench copy of each synchronizer knows what the edge saw.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    test_mode_expected = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // With keep_traffic the flits still queued run on through the reset
  task automatic pulse_ring_reset(input int cycles, input bit keep_traffic = 1'b0);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    if (!keep_traffic) begin
      ring_tx.delete();
    end
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(input int cycles);
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b0;
    test_mode_expected = 1'b0;
    repeat (cycles) @(posedge tck);
    @(negedge tck);
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 1'b1;
  endtask

  // first cycle in which the ring node or the TAP is out of reset again
  task automatic wait_ring_out_of_reset();
    while (ring_in_reset()) @(posedge ring_clk);
  endtask

  task automatic wait_tap_out_of_reset();
    while (!tap_sync[1]) @(posedge tck);
  endtask

  task automatic power_up(input bit minimum);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    spec_valid = 1'b0;
    spec_data = '0;
    spec_last = 1'b0;
    res_ready = 1'b0;
    fork
      begin
        repeat (minimum ? CORE_RESET_CYCLES : 4 * CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? RING_RESET_CYCLES : 2 * RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (minimum ? TAP_RESET_CYCLES : 2 * TAP_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        #(TCK_PERIOD_NS / 4.0);
        trst_n = 1'b1;
      end
    join
    @(negedge clk);
    checks_armed = 1'b1;
  endtask

  // figures

  function automatic int cycles_per_column(input int first, input int last);
    return int'((result_cycles[last] - result_cycles[first]) / longint'(last - first));
  endfunction

  // tests

  // Sustained workload: fits of 12 to 14 iterations, so the lanes set the
  // rate. The source first sends at full rate, then one sample every two
  // cycles.
  task automatic test_workload();
    int columns;
    int per_column;

    load_tables();
    write_recipe();
    set_run(1'b1);

    step("full rate");
    columns = 16;
    for (int c = 0; c < columns; c++) begin
      queue_column(WORKLOAD_FIRST + c % 8);
    end
    wait_results(columns * 4000);
    if (max_in_flight < 8) begin
      fail($sformatf("at most %0d columns in flight, so not every lane buffer was used", max_in_flight));
    end
    per_column = cycles_per_column(4, 12);
    $display("FIGURE cycles_per_column %0d", per_column);
    if (per_column > 2000) begin
      fail($sformatf("%0d cycles per column at full rate", per_column));
    end

    // Activity window: the start value of a column reaches its lane during the
    // next column's intake, because split and peak overlap that load. At the
    // end of the eighth intake, columns 0 to 6 therefore sit in lanes with
    // their start values, and since a lane holds at most two columns all four
    // lanes are iterating. From then on the source keeps every buffer full, so
    // the window runs to the end of the last intake, while the transform still
    // runs once per column.
    $display("FIGURE full_load_start_ns %0d", longint'(intake_end_times[7]));
    $display("FIGURE full_load_end_ns %0d", longint'(intake_end_times[columns - 1]));

    step("one sample every two cycles");
    source_gap = 1;
    for (int c = 0; c < columns; c++) begin
      queue_column(WORKLOAD_FIRST + (c + 3) % 8);
    end
    wait_results(columns * 4000);
    per_column = cycles_per_column(columns + 4, columns + 12);
    $display("FIGURE cycles_per_column_half_rate %0d", per_column);
    if (per_column > 2000) begin
      fail($sformatf("%0d cycles per column at half rate", per_column));
    end
    set_run(1'b0);
    expect_status_idle();
  endtask

  // BIST leaves every table at zero. The last 64 resampler entries then
  // make each column's start value depend on its samples, while the fits
  // stop after one pass with a zero Jacobian.
  task automatic zero_tables();
    run_mbist();
    for (int k = 448; k < 512; k++) begin
      write_reg(ADDR_RESAMPLER + 16'(k), {7'h0, 9'((k - 448) * 8), 16'((k * 1237) % 65536)});
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [14];
    logic [15:0] address;
    bit          responded;
    logic [1:0]  status;
    logic [31:0] read_data;

    step("reset values");
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_COUNT, 32'h0);
    expect_reg(ADDR_BIN_RANGE, 32'h00FE_0001);
    expect_reg(ADDR_SCALE, 32'h0000_0100);
    expect_reg(ADDR_TOLERANCE, 32'h0000_0001);
    expect_reg(ADDR_MAX_ITER, 32'h0000_0010);
    expect_reg(ADDR_LANE_SEL, 32'h0);

    step("unmapped and read-only");
    unmapped = '{16'h0004, 16'h0007, 16'h000D, 16'h0010, 16'h0800, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h2400,
                 16'h2FFF, 16'h3100, 16'h4000, 16'h8003, 16'hFFFF};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, STATUS_ERROR);
      write_reg(unmapped[i], 32'hFFFF_FFFF, STATUS_ERROR);
    end
    write_reg(ADDR_ID, 32'h0, STATUS_ERROR);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_ERROR);
    write_reg(ADDR_COUNT, 32'hFFFF_FFFF, STATUS_ERROR);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_status_idle();

    step("field masks");
    write_reg(ADDR_BIN_RANGE, 32'hFFFF_FFFF);
    write_reg(ADDR_SCALE, 32'hFFFF_FFFF);
    write_reg(ADDR_TOLERANCE, 32'hFFFF_FFFF);
    write_reg(ADDR_MAX_ITER, 32'hFFFF_FFFF);
    write_reg(ADDR_LANE_SEL, 32'hFFFF_FFFF);
    expect_reg(ADDR_BIN_RANGE, 32'h00FF_00FF);
    expect_reg(ADDR_SCALE, 32'h0000_FFFF);
    expect_reg(ADDR_TOLERANCE, 32'h0000_FFFF);
    expect_reg(ADDR_MAX_ITER, 32'h0000_001F);
    expect_reg(ADDR_LANE_SEL, 32'h0000_0003);
    write_reg(ADDR_BIN_RANGE, 32'h5A00_A5C3);
    write_reg(ADDR_SCALE, 32'hFFFF_A55A);
    write_reg(ADDR_TOLERANCE, 32'h1234_5AA5);
    write_reg(ADDR_MAX_ITER, 32'h0000_000A);
    write_reg(ADDR_LANE_SEL, 32'h0000_0002);
    expect_reg(ADDR_BIN_RANGE, 32'h0000_00C3);
    expect_reg(ADDR_SCALE, 32'h0000_A55A);
    expect_reg(ADDR_TOLERANCE, 32'h0000_5AA5);
    expect_reg(ADDR_MAX_ITER, 32'h0000_000A);
    expect_reg(ADDR_LANE_SEL, 32'h0000_0002);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_reg(ADDR_CTRL, 32'h0);

    step("tables, read back from every lane");
    load_tables();
    for (int i = 0; i < 512; i++) begin
      expect_table(ADDR_RESAMPLER + 16'(i));
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_reg(ADDR_LANE_SEL, lane);
      for (int b = 0; b < 9; b++) begin
        expect_table(ADDR_MODEL + 16'(2 * (1 << b)));
        expect_table(ADDR_MODEL + 16'(2 * (511 - (1 << b)) + 1));
        expect_table(ADDR_TRIG + 16'((1 << b) % 256));
        expect_table(ADDR_TRIG + 16'(255 - (1 << b) % 256));
      end
      for (int i = 0; i < 6; i++) begin
        address = ADDR_MODEL + 16'($urandom_range(0, 1023));
        expect_table(address);
        expect_table(ADDR_TRIG + 16'($urandom_range(0, 255)));
      end
    end
    write_recipe();

    step("ring traffic of other nodes passes through");
    send_foreign(8'h20, 2'b10);
    send_foreign(8'h22, 2'b01);
    ring_gap(3);
    send_foreign(8'h00, 2'b11);
    send_foreign(8'hFF, 2'b10);
    send_foreign(8'h12, 2'b11);
    ring_gap(2);
    send_foreign(8'hA1, 2'b01);
    send_foreign(8'h07, 2'b10, 2);
    ring_gap(1);
    send_foreign(8'hC4, 2'b01, 3);
    ring_gap(3);
    send_foreign(8'h5E, 2'b01, 1);
    ring_gap(1);
    wait (ring_tx.size() == 0);
    repeat (12) @(negedge ring_clk);

    step("a foreign packet while the node answers");
    send_request(1'b0, ADDR_ID, 32'h0);
    for (int i = 0; i < 6; i++) begin
      ring_gap(1);
      send_foreign(8'h30 + 8'(i), 2'b01);
    end
    wait_response(1'b0, ADDR_ID, 80, responded, status, read_data);
    if (!responded || status != STATUS_OK || read_data !== ID_VALUE) begin
      fail("read with foreign traffic");
    end

    step("a broken request is dropped");
    begin
      flit_t flit;
      flit.valid = 1'b1;
      flit.tag = 0;
      flit.data = {NODE_ID, 2'b10, 6'b0};
      ring_tx.push_back(flit);
      flit.data = ADDR_SCALE;
      ring_tx.push_back(flit);
      ring_gap(2);
      wait (ring_tx.size() == 0);
      repeat (30) @(negedge ring_clk);
    end
    expect_reg(ADDR_SCALE, reg_scale);

    step("second request while one is outstanding, third dropped");
    send_request(1'b1, ADDR_LANE_SEL, 32'h1);
    send_request(1'b1, ADDR_SCALE, 32'h0000_7777);
    for (int i = 0; i < 12; i++) begin
      send_foreign(8'h40 + 8'(i), 2'b10);
      if (i == 1) begin
        send_request(1'b1, ADDR_TOLERANCE, 32'h0000_0333);
      end
    end
    wait_response(1'b1, ADDR_LANE_SEL, 200, responded, status, read_data);
    if (!responded || status != STATUS_OK) begin
      fail($sformatf("first of three requests: responded %0b status %b", responded, status));
    end
    note_write(ADDR_LANE_SEL, 32'h1);
    wait_response(1'b1, ADDR_SCALE, 100, responded, status, read_data);
    if (!responded || status != STATUS_BUSY) begin
      fail($sformatf("second of three requests: responded %0b status %b", responded, status));
    end
    wait_response(1'b1, ADDR_TOLERANCE, 60, responded, status, read_data);
    if (responded) begin
      fail("third request answered");
    end
    expect_reg(ADDR_LANE_SEL, 32'h1);
    expect_reg(ADDR_SCALE, reg_scale);
    expect_reg(ADDR_TOLERANCE, reg_tolerance);

    step("access rules with RUN set");
    set_run(1'b1);
    expect_reg(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_STATUS, 32'h3);
    write_reg(ADDR_SCALE, 32'h1111, STATUS_BUSY);
    write_reg(ADDR_BIN_RANGE, 32'h0, STATUS_BUSY);
    write_reg(ADDR_TOLERANCE, 32'h0, STATUS_BUSY);
    write_reg(ADDR_MAX_ITER, 32'h0, STATUS_BUSY);
    write_reg(ADDR_RESAMPLER + 16'd5, 32'h0, STATUS_BUSY);
    write_reg(ADDR_MODEL + 16'd9, 32'h0, STATUS_BUSY);
    write_reg(ADDR_TRIG + 16'd255, 32'h0, STATUS_BUSY);
    read_reg(ADDR_RESAMPLER + 16'd5, data, STATUS_BUSY);
    read_reg(ADDR_MODEL + 16'd9, data, STATUS_BUSY);
    read_reg(ADDR_TRIG + 16'd255, data, STATUS_BUSY);
    write_reg(ADDR_ID, 32'h0, STATUS_ERROR);
    write_reg(16'h1200, 32'h0, STATUS_ERROR);
    expect_reg(ADDR_SCALE, reg_scale);
    write_reg(ADDR_LANE_SEL, 32'h3);
    expect_reg(ADDR_LANE_SEL, 32'h3);

    step("columns, STATUS and COUNT while they run");
    for (int c = 0; c < 3; c++) begin
      queue_column(QUICK_FIRST + c);
    end
    wait (columns_complete == 1);
    wait_cycles(700);
    begin
      int complete_before;
      int released_before;
      int low;
      int high;
      complete_before = columns_complete;
      released_before = results_released;
      read_reg(ADDR_STATUS, data);
      low = complete_before - results_released;
      high = columns_started - released_before;
      if (data[0] !== 1'b0 || data[1] !== 1'b1 || data[3:2] !== 2'b00 || data[7:4] == 4'h0
          || data[31:12] != 0 || int'(data[11:8]) < low || int'(data[11:8]) > high) begin
        fail($sformatf("STATUS %h with %0d to %0d columns in flight", data, low, high));
      end
      read_reg(ADDR_COUNT, data);
      if (int'(data[15:0]) < columns_complete || int'(data[15:0]) > columns_started || data[31:16] != 16'h0) begin
        fail($sformatf("COUNT %h with %0d columns taken", data, columns_started));
      end
    end

    step("RUN cleared in mid-column: the column finishes and no other starts");
    wait (columns_started == 3 && frame_count > 100);
    set_run(1'b0);
    queue_column(QUICK_FIRST + 3);
    write_reg(ADDR_SCALE, 32'h2222, STATUS_BUSY);
    write_reg(ADDR_MODEL + 16'd9, 32'h0, STATUS_BUSY);
    read_reg(ADDR_TRIG + 16'd1, data, STATUS_BUSY);
    wait (expected_results.size() == 0 && columns_complete == 3);
    wait_cycles(400);
    if (columns_started != 3 || source_queue.size() != 512) begin
      fail("a column started with RUN cleared");
    end
    expect_status_idle();
    write_reg(ADDR_MAX_ITER, 32'h0000_000C);
    set_run(1'b1);
    queue_column(QUICK_FIRST + 4);
    wait_results(20000);
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MAX_ITER, file_recipe[3]);
    backpressure();
  endtask

  // Results held back until the engine fills, then random backpressure
  task automatic backpressure();
    int taken_before;

    set_run(1'b1);

    step("stall the result port until the engine stops taking columns");
    sink_mode = 1;
    for (int c = 0; c < 20; c++) begin
      queue_column(QUICK_FIRST + c % 6);
    end
    wait (columns_complete >= 8);
    taken_before = -1;
    while (taken_before != columns_started) begin
      taken_before = columns_started;
      wait_cycles(6000);
    end
    if (spec_ready !== 1'b0 || res_valid !== 1'b1) begin
      fail("engine full but spectrum port open or no result offered");
    end
    $display("engine full with %0d columns in flight", in_flight());

    step("random backpressure");
    sink_mode = 2;
    wait_cycles(3000);
    sink_mode = 3;
    wait_results(200000);
    sink_mode = 0;
    set_run(1'b0);
    expect_status_idle();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] data_out;
    bit          responded;
    logic [1:0]  status;
    logic [31:0] read_data;
    int          results_before;

    zero_tables();
    write_recipe();
    tap_instruction_load(IR_BYPASS);
    set_run(1'b1);
    sink_mode = 2;
    for (int c = 0; c < 6; c++) begin
      queue_column(QUICK_FIRST + c);
    end

    step("ring reset in mid-traffic: a read under way and a packet being forwarded");
    wait (columns_complete == 2);
    results_before = results_released;
    fork
      ring_access(1'b0, ADDR_STATUS, 32'h0, responded, status, read_data, 30);
      begin
        repeat (6) @(negedge ring_clk);
        send_foreign(8'h55, 2'b10);
        @(negedge ring_clk);
        ring_forwards.delete();
        pulse_ring_reset(RING_RESET_CYCLES);
      end
    join
    ring_responses.delete();
    wait_ring_out_of_reset();
    write_reg(ADDR_LANE_SEL, 32'h2);
    expect_reg(ADDR_LANE_SEL, 32'h2);
    expect_reg(ADDR_BIN_RANGE, reg_bin_range);
    expect_reg(ADDR_CTRL, 32'h1);

    step("TAP reset in mid-shift");
    fork
      tap_shift_dr(32, 64'hFFFF_FFFF, data_out);
      begin
        repeat (12) @(posedge tck);
        tap_abort = 1'b1;
        pulse_tap_reset(TAP_RESET_CYCLES);
      end
    join
    tap_abort = 1'b0;
    tms = 1'b0;
    wait_tap_out_of_reset();
    tap_idle(1);
    expect_idcode();
    for (int waited = 0; results_released < results_before + 2; waited++) begin
      if (waited > 10000) begin
        fail("columns stopped after the ring and TAP resets");
      end
      wait_cycles(1);
    end

    step("core reset in mid-column with results pending and a ring access outstanding");
    tap_instruction_load(IR_BYPASS);
    queue_column(QUICK_FIRST + 2);
    queue_column(QUICK_FIRST + 4);
    wait (frame_count > 200);
    fork
      ring_access(1'b1, ADDR_RESAMPLER + 16'd17, dut_resampler[17], responded, status, read_data);
      begin
        repeat (5) @(negedge ring_clk);
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            bit          second_responded;
            logic [1:0]  second_status;
            logic [31:0] second_data;
            send_request(1'b1, ADDR_SCALE, 32'h5555);
            wait_response(1'b1, ADDR_SCALE, 40, second_responded, second_status, second_data);
            if (!second_responded || second_status != STATUS_BUSY) begin
              fail($sformatf("second access during a core reset: responded %0b status %b", second_responded,
                             second_status));
            end
          end
        join
      end
    join
    if (!responded || (status != STATUS_OK && status != STATUS_RESET && status != STATUS_BUSY)) begin
      fail($sformatf("access over a core reset: responded %0b status %b", responded, status));
    end

    step("an access as the reset ends, then the registers at their reset values");
    ring_access(1'b0, ADDR_CTRL, 32'h0, responded, status, read_data);
    if (!responded || !(status == STATUS_RESET || (status == STATUS_OK && read_data == 32'h0))) begin
      fail($sformatf("first access after the core reset: status %b data %h", status, read_data));
    end
    wait_core_ready();
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1);
    expect_reg(ADDR_COUNT, 32'h0);
    expect_reg(ADDR_BIN_RANGE, 32'h00FE_0001);
    expect_reg(ADDR_SCALE, 32'h0000_0100);
    expect_reg(ADDR_TOLERANCE, 32'h0000_0001);
    expect_reg(ADDR_MAX_ITER, 32'h0000_0010);
    expect_reg(ADDR_LANE_SEL, 32'h0);

    step("a ring access while the core is held in reset");
    fork
      pulse_core_reset(200);
      begin
        repeat (6) @(negedge ring_clk);
        ring_access(1'b1, ADDR_SCALE, 32'h4444, responded, status, read_data);
        if (!responded || status != STATUS_RESET) begin
          fail($sformatf("write during core reset: status %b", status));
        end
        ring_access(1'b0, ADDR_ID, 32'h0, responded, status, read_data);
        if (!responded || status != STATUS_RESET) begin
          fail($sformatf("read during core reset: status %b", status));
        end
      end
    join
    wait_core_ready();
    expect_reg(ADDR_SCALE, 32'h0000_0100);

    step("the TAP kept its instruction through the core reset");
    tap_shift_dr(8, 64'hA5, data_out);
    if (data_out[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS after core reset shifted %h", data_out[7:0]));
    end

    step("the tables survived: the rest of the broken column comes as a short one");
    write_recipe();
    set_run(1'b1);
    wait_results(40000);
    if (columns_complete < 2) begin
      fail("no columns after the core reset");
    end
    set_run(1'b0);
    expect_status_idle();
    expect_flags(6'b000100);
  endtask

  // Minimum-length resets alone and together, from random points in traffic.
  task automatic test_reset_minimum();
    bit          responded;
    logic [1:0]  status;
    logic [31:0] read_data;

    step("first accesses right after the power-up resets");
    fork
      begin
        wait_tap_out_of_reset();
        @(negedge tck);
        tms = 1'b0;
        tap_idle(1);
        expect_idcode();
      end
      begin
        wait_ring_out_of_reset();
        wait_core_ready();
      end
    join

    zero_tables();
    write_recipe();
    set_run(1'b1);
    sink_mode = 2;

    for (int trial = 0; trial < 8; trial++) begin
      int choice;
      choice = (trial < 4) ? trial : $urandom_range(0, 3);
      queue_column(QUICK_FIRST + trial % 6);
      queue_column(QUICK_FIRST + (trial + 3) % 6);
      wait_cycles($urandom_range(50, 1500));
      fork
        if (choice == 0 || choice == 3) begin
          #($urandom_range(0, 400) * 1.0);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
        if (choice == 1 || choice == 3) begin
          #($urandom_range(0, 400) * 1.0);
          pulse_ring_reset(RING_RESET_CYCLES);
        end
        if (choice == 2 || choice == 3) begin
          #($urandom_range(0, 400) * 1.0);
          pulse_tap_reset(TAP_RESET_CYCLES);
        end
      join
      ring_responses.delete();
      ring_forwards.delete();

      // every port works again
      wait_ring_out_of_reset();
      tms = 1'b0;
      wait_tap_out_of_reset();
      tap_idle(2);
      if (choice >= 2) begin
        expect_idcode();
      end
      wait_core_ready();
      if (choice == 0 || choice == 3) begin
        write_recipe();
        set_run(1'b1);
      end
      send_foreign(8'h60 + 8'(trial), 2'b10);
      wait_results(60000);
      expect_reg(ADDR_CTRL, 32'h1);
    end
    set_run(1'b0);
    expect_status_idle();
  endtask

  // Each reset in each core cycle of a ring write and a ring read: the
  // access is done or not done, never corrupted, and its answer agrees.
  task automatic test_reset_crossing();
    bit          responded;
    logic [1:0]  status;
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] after;
    logic [15:0] address;
    int          offsets;
    int          trial;
    int          outcomes [3][4];

    wait_core_ready();
    for (int e = 0; e < 8; e++) begin
      write_reg(ADDR_MODEL + 16'(e), 32'h1000_0000 + e);
      write_reg(ADDR_RESAMPLER + 16'(e), 32'h0100_0000 + e);
    end

    offsets = 72;
    trial = 0;
    foreach (outcomes[k, o]) begin
      outcomes[k][o] = 0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 1) begin
        write_reg(ADDR_SCALE, 32'h0000_3000);
      end
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < offsets; offset += (kind == 2) ? 5 : 1) begin
          int lane;
          trial++;
          case (trial % 3)
            0: address = ADDR_MODEL + 16'(trial % 8);
            1: address = ADDR_RESAMPLER + 16'(trial % 8);
            default: address = (kind == 1) ? ADDR_SCALE : ADDR_MODEL + 16'(trial % 8);
          endcase
          old_value = (address == ADDR_SCALE) ? reg_scale : expected_table(address);
          new_value = (address == ADDR_SCALE) ? 32'(trial & 16'hFFFF) : 32'h2000_0000 + trial;

          fork
            ring_access(write[0], address, new_value, responded, status, read_data, 40);
            begin
              @(negedge ring_clk);
              repeat (offset) @(posedge clk);
              case (kind)
                0: pulse_core_reset(CORE_RESET_CYCLES);
                1: pulse_ring_reset(RING_RESET_CYCLES);
                default: pulse_tap_reset(TAP_RESET_CYCLES);
              endcase
            end
          join
          wait_ring_out_of_reset();

          // the answer, if any
          if (kind != 1 && !responded) begin
            fail($sformatf("no response with %s reset at cycle %0d", kind == 0 ? "core" : "TAP", offset));
          end
          if (responded) begin
            if (kind == 2 && status != STATUS_OK) begin
              fail($sformatf("status %b with a TAP reset", status));
            end
            if (status == STATUS_ERROR || status == STATUS_BUSY) begin
              fail($sformatf("status %b for an access over a reset at cycle %0d", status, offset));
            end
            if (!write && status == STATUS_OK && read_data !== old_value) begin
              fail($sformatf("read of %h over a reset at cycle %0d gave %h, expected %h", address, offset,
                             read_data, old_value));
            end
          end

          // an access in the first cycle after the ring reset
          if (kind == 1) begin
            ring_responses.delete();
            read_reg(ADDR_ID, after);
            if (after !== ID_VALUE) begin
              fail("first read after the ring reset");
            end
          end
          wait_core_ready();

          // what the engine holds now
          lane = trial % 4;
          write_reg(ADDR_LANE_SEL, lane);
          read_reg(address, after);
          if (write) begin
            if (responded && status == STATUS_OK && after !== new_value) begin
              fail($sformatf("write of %h answered OK over a reset at cycle %0d but not done (lane %0d)", address,
                             offset, lane));
            end
            if (responded && status == STATUS_RESET && after !== old_value) begin
              fail($sformatf("write of %h answered RESET at cycle %0d but done", address, offset));
            end
            if (after !== old_value && after !== new_value) begin
              fail($sformatf("write of %h over a reset at cycle %0d left %h", address, offset, after));
            end
            if (after === new_value) begin
              note_write(address, new_value);
            end
            outcomes[kind][{responded, after === new_value}]++;
            if (address[15:12] == 4'h2) begin
              for (int other = 0; other < 4; other++) begin
                write_reg(ADDR_LANE_SEL, other);
                expect_reg(address, after);
              end
            end
          end else if (after !== old_value) begin
            fail($sformatf("read of %h changed it to %h", address, after));
          end
        end
      end
    end
    if (ring_responses.size() != 0) begin
      fail("responses nobody asked for");
    end

    // writes by outcome: lost answer and not done, lost answer and done, refused, done
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s reset: %0d %0d %0d %0d", kind == 0 ? "core" : kind == 1 ? "ring" : "TAP", outcomes[kind][0],
               outcomes[kind][1], outcomes[kind][2], outcomes[kind][3]);
    end
    if (outcomes[0][2] == 0 || outcomes[0][3] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0) begin
      fail("the sweep missed an outcome of the crossing");
    end
  endtask

  // A run of back-to-back packets of node 0x11 with a ring reset in it.
  // Flits 1 to 3 of each packet and flit 0 of the next read as a write of
  // SCALE to this node, so a node that frames the run at the release takes
  // it. The fall and length of the reset sweep the release over all four
  // flits of a packet.
  task automatic test_ring_reset_run();
    int released [4];
    int phase;

    write_reg(ADDR_SCALE, 32'h0000_5A3C);
    foreach (released[p]) begin
      released[p] = 0;
    end

    for (int fall = 6; fall < 10; fall++) begin
      for (int low = RING_RESET_CYCLES; low < RING_RESET_CYCLES + 4; low++) begin
        ring_reset_run(fall, low, phase);
        released[phase]++;
      end
    end

    $display("releases at packet flits 0 to 3: %0d %0d %0d %0d", released[0], released[1], released[2],
             released[3]);
    foreach (released[p]) begin
      if (released[p] == 0) begin
        fail($sformatf("the sweep never released the ring reset at flit %0d of a packet", p));
      end
    end
  endtask

  localparam int RUN_PACKETS = 40;

  // ring_rst_n falls while flit fall of the run is driven and stays low for
  // low cycles; phase is the flit of a packet that the node meets first
  task automatic ring_reset_run(input int fall, input int low, output int phase);
    packet_t expected;
    flit_t   flit;
    int      first_tag;
    int      remaining;
    string   release_point;

    step($sformatf("run of %0d packets for node 11, ring reset at flit %0d for %0d cycles", RUN_PACKETS, fall,
                   low));
    wait (ring_tx.size() == 0);
    repeat (8) @(negedge ring_clk);

    // run, one idle cycle, one more packet
    @(posedge ring_clk);
    first_tag = forward_tag + 1;
    for (int p = 0; p < RUN_PACKETS; p++) begin
      forward_tag++;
      expected.flits = '{16'h1180, 16'h2180, ADDR_SCALE, 16'h4A00 + 16'(p)};
      expected.cycle = 0;
      expected.tag = forward_tag;
      expected.length = 4;
      ring_forwards.push_back(expected);
      for (int i = 0; i < 4; i++) begin
        flit.valid = 1'b1;
        flit.data = expected.flits[i];
        flit.tag = (i == 0) ? forward_tag : 0;
        ring_tx.push_back(flit);
      end
    end
    ring_gap(1);
    send_foreign(8'h11, 2'b10);

    // reset in mid-run
    repeat (fall) @(negedge ring_clk);
    pulse_ring_reset(low, 1'b1);

    // Drop the expectations of the run once the reset is in. The packets
    // that the output finished before the fall have been checked already,
    // and the rest need not come out.
    remaining = 0;
    for (int i = ring_forwards.size() - 1; i >= 0; i--) begin
      if (ring_forwards[i].tag >= first_tag && ring_forwards[i].tag < first_tag + RUN_PACKETS) begin
        ring_forwards.delete(i);
        remaining++;
      end
    end
    if (RUN_PACKETS - remaining != fall / 4) begin
      fail($sformatf("%0d packets of the run forwarded before the ring reset at flit %0d, expected %0d",
                     RUN_PACKETS - remaining, fall, fall / 4));
    end

    // silent output up to the first idle cycle
    phase = -1;
    for (int k = fall + low + 1; k <= 4 * RUN_PACKETS + 1; k++) begin
      @(negedge ring_clk);
      if (phase < 0 && !ring_in_reset()) begin
        phase = k % 4;
      end
      if (ring_out_valid === 1'b1) begin
        release_point = $sformatf("a ring reset released at flit %0d of a packet (fall at %0d, %0d cycles low)",
                                  phase, fall, low);
        if (ring_out_data[15:8] == NODE_ID && ring_out_data[7:6] == 2'b11) begin
          fail($sformatf("response %h to no request after %s", ring_out_data, release_point));
        end
        fail($sformatf("flit %h forwarded after %s", ring_out_data, release_point));
      end
    end
    if (phase < 0) begin
      fail("ring node still in reset at the end of the run");
    end

    // the packet after the idle cycle
    wait (ring_tx.size() == 0);
    repeat (20) @(negedge ring_clk);
    if (ring_forwards.size() != 0) begin
      fail("packet after the idle cycle not forwarded");
    end
    if (ring_responses.size() != 0) begin
      fail($sformatf("response %h %h %h %h to no request", ring_responses[0].flits[0], ring_responses[0].flits[1],
                     ring_responses[0].flits[2], ring_responses[0].flits[3]));
    end
    for (int tag = first_tag; tag < first_tag + RUN_PACKETS; tag++) begin
      if (forward_cycles.exists(tag)) begin
        forward_cycles.delete(tag);
      end
    end

    // recipe unchanged, one response to each read
    expect_reg(ADDR_SCALE, reg_scale);
    expect_reg(ADDR_BIN_RANGE, reg_bin_range);
    expect_reg(ADDR_TOLERANCE, reg_tolerance);
    expect_reg(ADDR_MAX_ITER, reg_max_iter);
    repeat (20) @(negedge ring_clk);
    if (ring_responses.size() != 0) begin
      fail("more than one response to a read after the ring reset");
    end
  endtask

  // The ring node runs on clk while test_mode is set. With ring_clk
  // stopped, a packet driven on clk edges comes out one clk cycle later
  // only in test mode. With reset_first, ring_rst_n is released two cycles
  // before the packet, with ring_in_valid low in between, and the node takes
  // the packet only with its reset synchronizer bypassed. The idle cycle is
  // needed because a node out of reset forwards nothing before one.
  task automatic forward_on_clk(input bit expected_forward, input bit reset_first = 1'b0);
    logic [15:0] flits [4];
    int          seen;
    ring_clock_enable = 1'b0;
    #(2.0 * RING_PERIOD_NS);
    for (int i = 0; i < 4; i++) begin
      flits[i] = (i == 0) ? 16'h7780 : 16'($urandom);
    end
    seen = 0;
    @(negedge clk);
    if (reset_first) begin
      ring_rst_n = 1'b0;
      @(negedge clk);
      ring_rst_n = 1'b1;
      ring_in_valid = 1'b0;
      @(negedge clk);
    end
    for (int c = 0; c < 10; c++) begin
      ring_in_valid = (c < 4);
      ring_in_data = (c < 4) ? flits[c] : 16'h0;
      if (ring_out_valid === 1'b1) begin
        if (seen >= 4 || ring_out_data !== flits[seen]) begin
          fail($sformatf("flit %0d forwarded on clk as %h", seen, ring_out_data));
        end
        if (c - 1 != seen) begin
          fail("forwarding on clk not one cycle later");
        end
        seen++;
      end
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    if (expected_forward && seen != 4) begin
      fail($sformatf("test_mode set but %0d flits forwarded on clk", seen));
    end
    if (!expected_forward && seen != 0) begin
      fail("ring node runs on clk with test_mode clear");
    end
    ring_clock_enable = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic run_mbist(input bit idle_after = 1'b1, input logic [39:0] expected = MBIST_ALL_PASS);
    logic [39:0] value;
    logic [39:0] previous;
    logic [63:0] data_out;
    logic [31:0] status;
    bit          seen_running;

    tap_instruction_load(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h1, data_out);
    if (data_out[0] !== 1'b0) begin
      fail("MBIST_CTRL captured a request before one was made");
    end
    bist_settled = 1'b1;
    tap_shift_dr(1, 64'h1, data_out);
    if (data_out[0] !== 1'b1) begin
      fail("MBIST_CTRL does not capture the request");
    end

    previous = '0;
    seen_running = 1'b0;
    for (int poll = 0; poll < 60; poll++) begin
      read_reg(ADDR_STATUS, status);
      if (status[0] !== 1'b0) begin
        fail($sformatf("STATUS %h reports idle during BIST", status));
      end
      seen_running = seen_running || status[2];
      read_mbist_status(value);
      for (int m = 0; m < 19; m++) begin
        if (previous[2 * m] && !value[2 * m]) begin
          fail("MBIST done bit fell");
        end
      end
      previous = value;
      if (value[38]) begin
        break;
      end
    end
    if (value !== expected) begin
      fail($sformatf("MBIST_STATUS %h, expected %h", value, expected));
    end
    read_mbist_status(value);
    if (value !== expected) begin
      fail($sformatf("MBIST_STATUS %h on the second read, expected %h held", value, expected));
    end
    if (!seen_running) begin
      fail("STATUS never showed the BIST bit");
    end

    // BIST busy for table accesses
    read_reg(ADDR_RESAMPLER, status, STATUS_BUSY);
    write_reg(ADDR_TRIG, 32'h0, STATUS_BUSY);

    tap_instruction_load(IR_MBIST_CTRL);
    bist_settled = 1'b0;
    tap_shift_dr(1, 64'h0, data_out);
    tables_after_bist();
    wait_cycles(20);
    if (idle_after) begin
      expect_reg(ADDR_STATUS, {30'h0, reg_run, 1'b1});
    end
  endtask

  function automatic void tables_after_bist();
    for (int i = 0; i < 512; i++) begin
      dut_resampler[i] = '0;
      dut_model[i] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      dut_trig[i] = '0;
    end
  endfunction

  // March C- with a fault in one memory, which the SRAM model places by
  // +sram_fault or +sram_couple: exactly memory +fault_memory must fail.
  task automatic test_mbist_fault();
    int          faulty;
    logic [39:0] expected;

    if (!$value$plusargs("fault_memory=%d", faulty) || faulty < 0 || faulty > 18) begin
      fail("+fault_memory must give a memory from 0 to 18");
    end
    expected = MBIST_ALL_PASS;
    expected[2 * faulty + 1] = 1'b1;
    expected[39] = 1'b0;

    wait_tap_out_of_reset();
    @(negedge tck);
    tms = 1'b0;
    tap_idle(1);
    step($sformatf("memory BIST with memory %0d faulty", faulty));
    run_mbist(1'b1, expected);
  endtask

  // With IDLE set, no BIST and no table access, no memory read is due, so
  // the SRAM model counts every access that a memory still takes.
  task automatic watch_idle_memories(input int cycles, input string what);
    logic [31:0] status;
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h, engine not idle", what, status));
    end
    fte_sram_watch::idle_accesses = 0;
    fte_sram_watch::idle = 1'b1;
    wait_cycles(cycles);
    fte_sram_watch::idle = 1'b0;
    if (fte_sram_watch::idle_accesses != 0) begin
      fail($sformatf("%s: %0d memory accesses while the engine was idle, the first in %s", what,
                     fte_sram_watch::idle_accesses, fte_sram_watch::first_idle_access));
    end
  endtask

  // A BIST run with MBIST_STATUS captured every ONSET_STRIDE core cycles
  // from first cycles after the request. The first capture that is not zero
  // must hold the whole status, and onset is its cycle.
  task automatic probe_mbist_status(input int first, output int onset);
    logic [63:0] data_out;

    tap_instruction_load(IR_MBIST_CTRL);
    onset_first = first;
    tap_run(TAP_ONSET, 0, 64'h0);
    onset = onset_capture;
    if (onset_value !== MBIST_ALL_PASS) begin
      fail($sformatf("MBIST_STATUS %h at %0d cycles after the request, expected zero or %h", onset_value, onset,
                     MBIST_ALL_PASS));
    end

    tap_instruction_load(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h0, data_out);
    tables_after_bist();
    wait_cycles(20);
  endtask

  // Twelve columns, three to a lane, with the result port held off until
  // every lane has a finished fit waiting behind its full result register
  task automatic stalled_batch();
    int complete_before;
    complete_before = columns_complete;
    sink_mode = 1;
    for (int c = 0; c < 12; c++) begin
      queue_column(QUICK_FIRST + c % 6);
    end
    wait (columns_complete == complete_before + 12);
    wait_cycles(3000);
    sink_mode = 0;
    wait_results(40000);
  endtask

  // TAP cycles from Run-Test/Idle with the given tms bits, tdi from
  // data_in, and tdo collected on every edge taken in a Shift state
  task automatic tap_walk(input bit modes [$], input logic [63:0] data_in, output logic [63:0] data_out,
                          output int shifted);
    tap_state_t state;
    logic       bit_out;
    state = RTI;
    shifted = 0;
    data_out = '0;
    foreach (modes[i]) begin
      bit shifting;
      shifting = (state == SHIFT_DR) || (state == SHIFT_IR);
      tap_cycle(modes[i], shifting ? data_in[shifted] : 1'b0, bit_out);
      if (shifting) begin
        data_out[shifted] = bit_out;
        shifted++;
      end
      state = tap_next(state, modes[i]);
    end
    if (state != RTI) begin
      fail($sformatf("TAP walk ended in %s", state.name()));
    end
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] data_out;
    logic [3:0]  codes [8];
    logic [39:0] value;
    logic [31:0] status;
    int          onset;
    int          low;
    int          high;
    int          middle;
    bit          modes [$];
    int          shifted;

    step("IDCODE straight out of reset");
    wait_tap_out_of_reset();
    @(negedge tck);
    tms = 1'b0;
    tap_idle(1);
    expect_idcode();
    expect_idcode();

    step("BYPASS, also for codes not listed");
    codes = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1010, 4'b1110};
    foreach (codes[i]) begin
      tap_instruction_load(codes[i]);
      tap_shift_dr(20, 64'hB_5A93, data_out);
      if (data_out[19:0] !== 20'h6_B526) begin
        fail($sformatf("instruction %b shifted %h", codes[i], data_out[19:0]));
      end
    end

    step("Test-Logic-Reset brings IDCODE back");
    tap_logic_reset();
    expect_idcode();

    // Every Exit, Pause and Exit2 arc, checked through the data that
    // survives the pauses and through tdo_en on every edge
    step("IDCODE shifted out in two parts around Pause-DR");
    modes = {1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    repeat (9) modes.push_back(1'b0);
    modes = {modes, 1'b1, 1'b0, 1'b1, 1'b0};
    repeat (21) modes.push_back(1'b0);
    modes = {modes, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    tap_walk(modes, 64'h0, data_out, shifted);
    if (shifted != 32 || data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%0d bits around Pause-DR gave %h", shifted, data_out[31:0]));
    end

    step("BYPASS loaded in two parts around Pause-IR");
    modes = {1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0,
             1'b1, 1'b1, 1'b0};
    tap_walk(modes, 64'hF, data_out, shifted);
    if (shifted != 4 || data_out[3:0] !== 4'b0001) begin
      fail($sformatf("%0d bits around Pause-IR gave %b", shifted, data_out[3:0]));
    end
    tap_shift_dr(20, 64'hB_5A93, data_out);
    if (data_out[19:0] !== 20'h6_B526) begin
      fail($sformatf("BYPASS after Pause-IR shifted %h", data_out[19:0]));
    end

    step("Update-IR straight after Capture-IR loads the captured IDCODE");
    modes = {1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    tap_walk(modes, 64'h0, data_out, shifted);
    expect_idcode();

    step("SCAN_MODE: captures 0, moves the ring node onto clk");
    wait_core_ready();
    forward_on_clk(1'b0);
    tap_instruction_load(IR_SCAN_MODE);
    test_mode_expected = 1'b1;
    tap_shift_dr(1, 64'h1, data_out);
    if (data_out[0] !== 1'b0) begin
      fail("SCAN_MODE data register did not capture 0");
    end
    forward_on_clk(1'b1);

    step("ring reset synchronizer bypassed: the node takes a packet at once");
    forward_on_clk(1'b1, 1'b1);

    step("another instruction ends it");
    tap_instruction_load(IR_IDCODE);
    test_mode_expected = 1'b0;
    forward_on_clk(1'b0);
    expect_idcode();
    wait_core_ready();

    step("a core reset alone ends it too");
    tap_instruction_load(IR_SCAN_MODE);
    test_mode_expected = 1'b1;
    forward_on_clk(1'b1);
    pulse_core_reset(CORE_RESET_CYCLES);
    forward_on_clk(1'b0);
    wait_core_ready();
    tap_instruction_load(IR_IDCODE);
    expect_idcode();

    step("memory BIST; afterwards every table holds zeros");
    run_mbist();
    expect_reg(ADDR_RESAMPLER, 32'h0);
    expect_reg(ADDR_RESAMPLER + 16'd511, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      write_reg(ADDR_LANE_SEL, lane);
      expect_reg(ADDR_MODEL + 16'd1, 32'h0);
      expect_reg(ADDR_MODEL + 16'd1022, 32'h0);
      expect_reg(ADDR_TRIG + 16'd128, 32'h0);
    end

    step("zero tables: no curvature and no Jacobian");
    write_recipe();
    set_run(1'b1);
    queue_column(QUICK_FIRST);
    queue_column(NOISE);
    wait_results(20000);

    step("BIST requested while a column loads waits for the engine to empty");
    queue_column(QUICK_FIRST + 1);
    queue_column(QUICK_FIRST + 2);
    wait (columns_started == 3 && frame_count > 50);
    fork
      run_mbist(1'b0);
      begin
        wait (columns_complete == 3);
        wait_cycles(30);
        if (columns_started != 3) begin
          fail("a column started while BIST was requested");
        end
      end
    join
    wait_results(20000);

    step("trst_n stops a running BIST");
    set_run(1'b0);
    tap_instruction_load(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h1, data_out);
    bist_settled = 1'b1;
    tap_idle(20);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("STATUS %h: BIST not running", status));
    end
    bist_settled = 1'b0;
    pulse_tap_reset(TAP_RESET_CYCLES);
    tms = 1'b0;
    wait_tap_out_of_reset();
    tap_idle(2);
    wait_cycles(40);
    expect_reg(ADDR_STATUS, 32'h1);
    run_mbist();
    set_run(1'b1);
    queue_column(QUICK_FIRST + 5);
    wait_results(20000);
    set_run(1'b0);
    expect_status_idle();
    expect_flags(6'b100010);

    // The status must be zero until the all-done bit has crossed into tck,
    // and then whole. Halving the step between captures brings one to
    // within two core cycles of the first that is not zero.
    step("MBIST_STATUS reads zero until every memory is done");
    probe_mbist_status(ONSET_FIRST, onset);
    if (onset == ONSET_FIRST) begin
      fail("MBIST_STATUS not zero right after the BIST request");
    end
    low = onset - ONSET_STRIDE;
    high = onset;
    while (high - low > 2) begin
      middle = (low + high) / 2;
      probe_mbist_status(ONSET_FIRST + (middle - ONSET_FIRST) % ONSET_STRIDE, onset);
      if (onset <= middle) begin
        high = onset;
      end else begin
        low = middle;
      end
    end
    $display("MBIST_STATUS first whole %0d core cycles after the request", high);

    step("in every lane ZERO_DIVISOR, then NOT_CONVERGED, then neither");
    set_run(1'b1);
    mark_flags();
    stalled_batch();
    expect_flags_since_mark(12, 0);

    // one sample with a Jacobian, all at phase 0x4000 since the start value is 0
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_SCALE, 32'h0);
    write_reg(ADDR_MAX_ITER, 32'h1);
    write_reg(ADDR_MODEL + 16'(2 * SINGLE_ENTRY), 32'h4000_2000);
    write_reg(ADDR_MODEL + 16'(2 * SINGLE_ENTRY + 1), 32'h0000_4000);
    write_reg(ADDR_TRIG + 16'h40, 32'h4000_C000);
    set_run(1'b1);
    mark_flags();
    stalled_batch();
    expect_flags_since_mark(0, 12);

    // -32768 times -32768 is the one product that overflows the model and
    // the scaled sine
    step("full-scale amplitude and trig entry saturate the model and the Jacobian");
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MODEL + 16'(2 * SINGLE_ENTRY + 1), 32'h0000_8000);
    write_reg(ADDR_TRIG + 16'h40, 32'h8000_8000);
    set_run(1'b1);
    queue_column(QUICK_FIRST);
    wait_results(20000);
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MODEL + 16'(2 * SINGLE_ENTRY + 1), 32'h0000_4000);
    write_reg(ADDR_TRIG + 16'h40, 32'h4000_C000);

    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_TOLERANCE, 32'hFFFF);
    set_run(1'b1);
    mark_flags();
    for (int c = 0; c < 4; c++) begin
      queue_column(QUICK_FIRST + c);
    end
    wait_results(20000);
    expect_flags_since_mark(0, 0);

    // The ring node runs on clk in test mode, so the ring stays unused.
    step("SCAN_MODE with scan_en low: every lane still fits");
    tap_instruction_load(IR_SCAN_MODE);
    test_mode_expected = 1'b1;
    for (int c = 0; c < 4; c++) begin
      queue_column(QUICK_FIRST + 2 + c);
    end
    wait_results(20000);
    tap_instruction_load(IR_IDCODE);
    test_mode_expected = 1'b0;
    set_run(1'b0);
    expect_status_idle();
  endtask

  task automatic test_errors();
    load_tables();
    write_recipe();
    set_run(1'b1);
    sink_mode = 2;

    step("short and long columns, then realigned");
    queue_column(QUICK_FIRST, 300);
    queue_column(QUICK_FIRST + 1);
    queue_column(QUICK_FIRST + 2, 512, 37);
    queue_column(QUICK_FIRST + 3);
    queue_column(QUICK_FIRST + 4, 1);
    queue_column(QUICK_FIRST + 5, 512, 1);
    queue_column(QUICK_FIRST);
    wait_results(60000);

    step("core reset in mid-column");
    queue_column(QUICK_FIRST + 1);
    queue_column(QUICK_FIRST + 2);
    wait (frame_count > 333);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    write_recipe();
    set_run(1'b1);
    wait_results(60000);

    step("no convergence within MAX_ITER, and MAX_ITER 0 acting as 1");
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MAX_ITER, 32'h6);
    set_run(1'b1);
    queue_column(NOISE);
    wait_results(20000);
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MAX_ITER, 32'h0);
    set_run(1'b1);
    queue_column(QUICK_FIRST + 2);
    wait_results(20000);

    step("full-scale and -32768 columns");
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_MAX_ITER, file_recipe[3]);
    write_reg(ADDR_TOLERANCE, 32'h0);
    set_run(1'b1);
    queue_column(FULL_SCALE);
    queue_column(ALL_NEGATIVE);
    queue_column(QUICK_FIRST + 3);
    wait_results(60000);

    step("a resampler index below the one before it, and no start thickness");
    set_run(1'b0);
    expect_status_idle();
    write_reg(ADDR_TOLERANCE, file_recipe[2]);
    write_reg(ADDR_RESAMPLER + 16'(ORDER_ENTRY), file_resampler_order[ORDER_ENTRY]);
    write_reg(ADDR_SCALE, 32'h0);
    write_reg(ADDR_BIN_RANGE, 32'h00FF_0000);
    set_run(1'b1);
    queue_column(QUICK_FIRST + 3);
    queue_column(QUICK_FIRST + 5);
    wait_results(60000);
    set_run(1'b0);
    expect_status_idle();
    expect_flags(6'b111101);

    // With AMP at full scale most Jacobians saturate, and S_jj lies just
    // above 2^37 in every iteration.
    step("full-scale AMP: the step divider near the top of its range, in every lane");
    write_recipe();
    write_reg(ADDR_RESAMPLER + 16'(ORDER_ENTRY), file_resampler[ORDER_ENTRY]);
    for (int e = 0; e < 512; e++) begin
      write_reg(ADDR_MODEL + 16'(2 * e + 1), 32'h0000_7FFF);
    end
    set_run(1'b1);
    for (int c = 0; c < 4; c++) begin
      queue_column(WORKLOAD_FIRST + c);
    end
    wait_results(60000);
    set_run(1'b0);
    expect_status_idle();
  endtask

  // main

  // Each test runs in a process of its own, which keeps the generated
  // functions small enough to compile quickly.
  bit started;
  bit finished;

  initial begin
    failed = 1'b0;
    started = 1'b0;
    finished = 1'b0;
    #(0.002);
    case (test_name)
      "workload", "registers", "resets", "reset_minimum", "reset_crossing", "ring_reset_run", "tap", "errors",
          "mbist_fault": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_minimum") begin
      test_reset_minimum();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_crossing") begin
      test_reset_crossing();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset_run") begin
      test_ring_reset_run();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tap") begin
      test_tap();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finished = 1'b1;
    end
  end

  initial begin
    real limit_us;

    for (int i = 0; i < 512; i++) begin
      dut_resampler[i] = 'x;
      dut_model[i] = 'x;
    end
    for (int i = 0; i < 256; i++) begin
      dut_trig[i] = 'x;
    end

    case (test_name)
      "workload": limit_us = 3000.0;
      "reset_crossing": limit_us = 4000.0;
      default: limit_us = 3000.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog");
      end
    join_none

    power_up(test_name == "reset_minimum");
    tms = 1'b0;
    if (test_name != "reset_minimum" && test_name != "tap") begin
      wait_ring_out_of_reset();
      wait_core_ready();
      watch_idle_memories(64, "after reset");
    end

    started = 1'b1;
    wait (finished);
    watch_idle_memories(600, "at the end");

    if (ring_responses.size() != 0 || ring_forwards.size() != 0) begin
      fail("ring packets left over");
    end
    $display("%0d columns, %0d results, %0d cycles", columns_complete, results_released, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
