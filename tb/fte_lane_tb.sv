`timescale 1ns / 1ps

// Lane testbench on the pins of fte_lane, driven the way fte_top drives it
module fte_lane_tb;

  import fte_model_pkg::*;

  localparam int SAMPLES = 512;
  localparam int TRIG_ENTRIES = 256;
  localparam int FILM_COLUMNS = 26;
  localparam int SLOTS = 32;
  localparam int ITERATION_BUDGET = SAMPLES + 40;
  localparam int CFG_LIMIT = 8;
  localparam int CREDIT_LAG_LIMIT = 4;
  localparam int BIST_RELEASE_LIMIT = 8;
  localparam int MARCH_ACCESSES = 10 * SAMPLES;
  localparam int START_MARGIN = 4;
  localparam int ERROR_LIMIT = 10;
  localparam int RESET_CYCLES = 8;

  localparam logic [11:0] TOLERANCE_ADDRESS = 12'h000;
  localparam logic [11:0] MAX_ITER_ADDRESS = 12'h001;
  localparam logic [11:0] STATUS_ADDRESS = 12'h002;
  localparam logic [11:0] TRIG_BASE = 12'h400;
  localparam logic [11:0] MODEL_BASE = 12'h800;

  localparam logic [15:0] TOLERANCE_RESET = 16'd1;
  localparam logic [4:0] MAX_ITER_RESET = 5'd16;

  // lane pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = '0;
  logic [2:0]  scan_out;
  logic        in_wr_valid = 1'b0;
  logic [15:0] in_wr_data = '0;
  logic        in_start_valid = 1'b0;
  logic [23:0] in_start_value = '0;
  logic [3:0]  in_start_tag = '0;
  logic [3:0]  in_start_flags = '0;
  logic        in_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic [3:0]  res_tag;
  logic        res_ack = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        bist_run = 1'b0;
  logic        bist_done;
  logic [3:0]  bist_fail;

  fte_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_wr_valid   (in_wr_valid),
    .in_wr_data    (in_wr_data),
    .in_start_valid(in_start_valid),
    .in_start_value(in_start_value),
    .in_start_tag  (in_start_tag),
    .in_start_flags(in_start_flags),
    .in_credit     (in_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_tag       (res_tag),
    .res_ack       (res_ack),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // run options
  string  test_name = "stream";
  int     seed = 1;
  int     fit_width = 16;
  real    period_ns = 8.333;
  longint watchdog_cycles = 400000;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pass and fail
  int errors = 0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
    if (errors >= ERROR_LIMIT) begin
      finish_bench();
    end
  endfunction

  // stimulus random numbers
  // A local generator keeps every run repeatable whatever the simulator does
  // with $urandom seeding.
  logic [31:0] random_state = 32'h9E37_79B9;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  // recipe files
  logic [31:0] trig_file [TRIG_ENTRIES];
  logic [63:0] film_model [SAMPLES];
  logic [15:0] film_columns [FILM_COLUMNS * SAMPLES];
  logic [23:0] film_starts [FILM_COLUMNS];

  // what the lane holds
  logic [31:0] trig_lane [TRIG_ENTRIES];
  logic [63:0] model_lane [SAMPLES];
  logic [15:0] tolerance_lane = TOLERANCE_RESET;
  logic [4:0]  max_iter_lane = MAX_ITER_RESET;

  // columns
  logic signed [15:0] slot_samples [SLOTS][SAMPLES];
  logic [23:0] slot_start [SLOTS];
  logic [3:0]  slot_flags [SLOTS];
  logic [63:0] slot_expected [SLOTS];
  longint      slot_start_edge [SLOTS];
  longint      slot_rise_edge [SLOTS];
  int          column_queue [$];
  int          start_queue [$];
  longint      start_due [$];
  int          result_queue [$];
  int          next_sequence = 0;
  int          last_result_sequence = -1;

  // traffic settings
  int gap_percent = 0;
  int start_delay_max = 0;
  bit start_hold = 1'b0;
  int ack_delay_max = 0;
  int release_delay_min = 0;
  int release_delay_max = 0;
  bit result_stall = 1'b0;
  bit measure_timing = 1'b0;
  bit reset_garbage = 1'b0;
  int worst_cycles_per_iteration = 0;
  int results_checked = 0;
  int accesses_done = 0;
  int resets_done = 0;
  int timed_columns = 0;
  realtime last_result_time = 0;

  // cycle and reset history
  longint edge_count = 0;
  logic   pin_edge0 = 1'b1;
  logic   pin_edge1 = 1'b1;
  logic   pin_edge2 = 1'b1;
  logic   ack_edge = 1'b0;
  logic   cfg_valid_edge = 1'b0;
  logic   bist_run_edge = 1'b0;
  bit     monitor_on = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    pin_edge0 <= rst_n;
    pin_edge1 <= pin_edge0;
    pin_edge2 <= pin_edge1;
    ack_edge <= res_ack;
    cfg_valid_edge <= cfg_valid;
    bist_run_edge <= bist_run;
    if (edge_count > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, edge_count));
      finish_bench();
    end
  end

  // top-side state
  typedef enum logic [1:0] {JOB_IDLE, JOB_POSTED, JOB_ISSUED, JOB_DONE} job_state_t;
  typedef enum logic [1:0] {RESET_NONE, RESET_LOW, RESET_HIGH} reset_phase_t;
  typedef enum logic [1:0] {ACK_WAIT_VALID, ACK_DELAY, ACK_WAIT_LOW, ACK_RELEASE} ack_state_t;

  job_state_t   cfg_job_state = JOB_IDLE;
  logic         cfg_job_write = 1'b0;
  logic [11:0]  cfg_job_address = '0;
  logic [31:0]  cfg_job_data = '0;
  logic [31:0]  cfg_job_read_data = '0;
  longint       cfg_request_edge = 0;
  bit           cfg_pending = 1'b0;

  reset_phase_t reset_phase = RESET_NONE;
  int           reset_request = 0;
  int           reset_length = 0;
  int           reset_count = 0;
  longint       release_edge = 0;

  int     credits = 2;
  int     columns_taken = 0;
  int     credits_received = 0;
  int     results_raised = 0;
  int     credit_lag = 0;
  bit     credit_previous = 1'b0;
  bit     feeding = 1'b0;
  int     feed_sequence = 0;
  int     feed_index = 0;
  longint first_sample_edge = 0;

  ack_state_t ack_state = ACK_WAIT_VALID;
  int         ack_countdown = 0;
  bit         valid_previous = 1'b0;
  bit         ack_high_since_rise = 1'b0;
  bit         ack_low_since_fall = 1'b1;
  logic [63:0] held_data = '0;
  logic [3:0]  held_tag = '0;

  bit     done_previous = 1'b0;
  logic [3:0] fail_previous = '0;
  longint bist_high_edges = 0;
  longint bist_low_edges = 0;

  function automatic void clear_top_state();
    column_queue.delete();
    start_queue.delete();
    start_due.delete();
    result_queue.delete();
    credits = 2;
    columns_taken = 0;
    credits_received = 0;
    results_raised = 0;
    credit_lag = 0;
    feeding = 1'b0;
    feed_index = 0;
    ack_state = ACK_WAIT_VALID;
    res_ack = 1'b0;
    valid_previous = 1'b0;
    ack_high_since_rise = 1'b0;
    ack_low_since_fall = 1'b1;
    cfg_pending = 1'b0;
    last_result_sequence = -1;
    result_stall = 1'b0;
    if (cfg_job_state != JOB_IDLE) begin
      report_error("configuration access cut off by a reset");
      cfg_job_state = JOB_IDLE;
    end
  endfunction

  function automatic string describe(input logic [63:0] word, input logic [3:0] tag);
    return $sformatf("tag %0d thickness %0d residual %0d iterations %0d flags %b zero %b/%b",
                     tag, word[23:0], word[47:24], word[52:48], word[61:56], word[55:53], word[63:62]);
  endfunction

  // monitor
  task automatic check_reset_values();
    if (res_valid !== 1'b0 || in_credit !== 1'b0 || cfg_done !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 4'b0) begin
      report_error($sformatf("outputs not at reset values in reset: res_valid %b in_credit %b cfg_done %b bist_done %b bist_fail %b",
                             res_valid, in_credit, cfg_done, bist_done, bist_fail));
    end
  endtask

  task automatic check_credit();
    if (in_credit === 1'b1) begin
      if (credit_previous) begin
        report_error("in_credit high for more than one cycle");
      end
      credits_received++;
      credits++;
      if (credits_received > columns_taken) begin
        report_error($sformatf("credit %0d for a buffer that holds no column (%0d taken)", credits_received, columns_taken));
      end
      if (credits_received > results_raised + 1) begin
        report_error($sformatf("credit %0d with only %0d results raised", credits_received, results_raised));
      end
    end else if (in_credit !== 1'b0) begin
      report_error("in_credit unknown");
    end
    credit_previous = (in_credit === 1'b1);

    if (credits_received < results_raised) begin
      credit_lag++;
      if (credit_lag > CREDIT_LAG_LIMIT) begin
        report_error($sformatf("no credit %0d cycles after result %0d was raised", credit_lag, results_raised));
        credit_lag = 0;
        credits_received = results_raised;
      end
    end else begin
      credit_lag = 0;
    end
  endtask

  task automatic take_result();
    int     sequence_number;
    int     slot;
    int     passes;
    int     cycles;
    int     per_iteration;
    longint previous_rise;

    results_raised++;
    if (result_queue.size() == 0) begin
      report_error($sformatf("unexpected result: %s", describe(res_data, res_tag)));
      return;
    end

    sequence_number = result_queue.pop_front();
    slot = sequence_number % SLOTS;
    slot_rise_edge[slot] = edge_count;
    last_result_time = $realtime;
    results_checked++;
    if (res_data !== slot_expected[slot] || res_tag !== sequence_number[3:0]) begin
      report_error($sformatf("column %0d result %s, expected %s", sequence_number,
                             describe(res_data, res_tag), describe(slot_expected[slot], sequence_number[3:0])));
    end

    // iteration timing of back-to-back columns
    passes = int'(slot_expected[slot][52:48]) + int'(slot_expected[slot][57]);
    if (measure_timing && last_result_sequence == sequence_number - 1 && sequence_number > 0 && passes > 0) begin
      previous_rise = slot_rise_edge[(sequence_number - 1) % SLOTS];
      if (slot_start_edge[slot] + START_MARGIN <= previous_rise) begin
        cycles = int'(edge_count - previous_rise);
        per_iteration = (cycles + passes - 1) / passes;
        timed_columns++;
        if (per_iteration > worst_cycles_per_iteration) begin
          worst_cycles_per_iteration = per_iteration;
        end
        if (cycles > ITERATION_BUDGET * passes) begin
          report_error($sformatf("column %0d took %0d cycles for %0d iterations, budget %0d",
                                 sequence_number, cycles, passes, ITERATION_BUDGET * passes));
        end
      end
    end
    last_result_sequence = sequence_number;
  endtask

  task automatic check_result_port();
    logic valid_now;
    valid_now = res_valid;
    if (valid_now === 1'bx || valid_now === 1'bz) begin
      report_error("res_valid unknown");
      valid_now = 1'b0;
    end

    if (valid_now && !valid_previous) begin
      if (!ack_low_since_fall) begin
        report_error("res_valid raised before res_ack was seen low");
      end
      held_data = res_data;
      held_tag = res_tag;
      ack_high_since_rise = 1'b0;
      take_result();
    end else if (valid_now && valid_previous) begin
      if (res_data !== held_data || res_tag !== held_tag) begin
        report_error($sformatf("result changed while res_valid held: %s, was %s",
                               describe(res_data, res_tag), describe(held_data, held_tag)));
        held_data = res_data;
        held_tag = res_tag;
      end
    end else if (!valid_now && valid_previous) begin
      if (!ack_high_since_rise) begin
        report_error("res_valid dropped before res_ack");
      end
      ack_low_since_fall = 1'b0;
    end

    if (ack_edge && valid_now) begin
      ack_high_since_rise = 1'b1;
    end
    if (!ack_edge && !valid_now) begin
      ack_low_since_fall = 1'b1;
    end
    valid_previous = valid_now;
  endtask

  task automatic check_configuration_port();
    longint waited;
    if (cfg_done === 1'b1) begin
      waited = edge_count - cfg_request_edge;
      if (!cfg_pending) begin
        report_error("cfg_done without a request");
      end else if (waited < 1 || waited > CFG_LIMIT) begin
        report_error($sformatf("cfg_done %0d cycles after the request", waited));
      end
      if (cfg_pending && cfg_job_state == JOB_ISSUED) begin
        cfg_job_read_data = cfg_rdata;
        cfg_job_state = JOB_DONE;
        accesses_done++;
      end
      cfg_pending = 1'b0;
    end else if (cfg_done !== 1'b0) begin
      report_error("cfg_done unknown");
    end else if (cfg_pending && edge_count - cfg_request_edge >= CFG_LIMIT) begin
      report_error($sformatf("no cfg_done within %0d cycles of the request to 0x%03h", CFG_LIMIT, cfg_job_address));
      cfg_pending = 1'b0;
      if (cfg_job_state == JOB_ISSUED) begin
        cfg_job_read_data = 'x;
        cfg_job_state = JOB_DONE;
      end
    end

    // a request taken at the last edge
    if (cfg_valid_edge && pin_edge2) begin
      cfg_pending = 1'b1;
      cfg_request_edge = edge_count;
    end
  endtask

  task automatic check_bist_port();
    // bist_high_edges keeps the length of the last run after bist_run falls
    if (bist_run_edge) begin
      if (bist_low_edges > 0) begin
        bist_high_edges = 0;
      end
      bist_high_edges++;
      bist_low_edges = 0;
    end else begin
      bist_low_edges++;
    end

    if (bist_done === 1'b1) begin
      if (!done_previous && bist_high_edges < MARCH_ACCESSES) begin
        report_error($sformatf("bist_done after %0d cycles of bist_run, March C- needs %0d", bist_high_edges, MARCH_ACCESSES));
      end
      if (done_previous && bist_fail !== fail_previous) begin
        report_error("bist_fail changed while bist_done held");
      end
      if (bist_low_edges > BIST_RELEASE_LIMIT) begin
        report_error($sformatf("bist_done still high %0d cycles after bist_run fell", bist_low_edges));
      end
    end else if (bist_done === 1'b0) begin
      if (done_previous && bist_low_edges == 0) begin
        report_error("bist_done dropped while bist_run high");
      end
      if (bist_fail !== 4'b0) begin
        report_error($sformatf("bist_fail %b without bist_done", bist_fail));
      end
    end else begin
      report_error("bist_done unknown");
    end
    done_previous = (bist_done === 1'b1);
    fail_previous = bist_fail;
  endtask

  // top side
  task automatic drive_idle_inputs();
    in_wr_valid = 1'b0;
    in_wr_data = 16'(random_word());
    in_start_valid = 1'b0;
    in_start_value = 24'(random_word());
    in_start_tag = 4'(random_word());
    in_start_flags = 4'(random_word());
    cfg_valid = 1'b0;
    cfg_write = 1'(random_word());
    cfg_addr = 12'(random_word());
    cfg_wdata = random_word();
  endtask

  task automatic drive_garbage(input bit all_valid);
    logic [31:0] word;
    word = all_valid ? '1 : random_word();
    in_wr_valid = word[0];
    in_start_valid = word[1];
    cfg_valid = word[2];
    res_ack = word[3];
    bist_run = word[4];
  endtask

  task automatic drive_columns();
    int slot;

    if (!feeding && column_queue.size() > 0 && credits > 0) begin
      feed_sequence = column_queue.pop_front();
      feeding = 1'b1;
      feed_index = 0;
      credits--;
      columns_taken++;
    end

    if (feeding && (edge_count == release_edge || random_below(100) >= gap_percent)) begin
      slot = feed_sequence % SLOTS;
      if (feed_index == 0) begin
        first_sample_edge = edge_count + 1;
      end
      in_wr_valid = 1'b1;
      in_wr_data = slot_samples[slot][feed_index];
      feed_index++;
      if (feed_index == SAMPLES) begin
        feeding = 1'b0;
        start_queue.push_back(feed_sequence);
        start_due.push_back(edge_count + 1 + random_below(start_delay_max + 1));
      end
    end

    if (start_queue.size() > 0 && !start_hold && edge_count >= start_due[0]) begin
      slot = start_queue[0] % SLOTS;
      in_start_valid = 1'b1;
      in_start_value = slot_start[slot];
      in_start_tag = start_queue[0][3:0];
      in_start_flags = slot_flags[slot];
      slot_start_edge[slot] = edge_count + 1;
      result_queue.push_back(start_queue.pop_front());
      void'(start_due.pop_front());
    end
  endtask

  task automatic drive_acknowledge();
    case (ack_state)
      ACK_WAIT_VALID: begin
        if (res_valid === 1'b1 && !result_stall) begin
          ack_countdown = random_below(ack_delay_max + 1);
          ack_state = ACK_DELAY;
        end
      end
      ACK_DELAY: begin
        if (result_stall) begin
          ack_countdown = 0;
        end else if (ack_countdown > 0) begin
          ack_countdown--;
        end
      end
      ACK_WAIT_LOW: begin
        if (res_valid === 1'b0) begin
          ack_countdown = release_delay_min + random_below(release_delay_max - release_delay_min + 1);
          ack_state = ACK_RELEASE;
        end
      end
      default: begin
        if (ack_countdown > 0) begin
          ack_countdown--;
        end
      end
    endcase

    if (ack_state == ACK_DELAY && ack_countdown == 0 && !result_stall) begin
      res_ack = 1'b1;
      ack_state = ACK_WAIT_LOW;
    end else if (ack_state == ACK_RELEASE && ack_countdown == 0) begin
      res_ack = 1'b0;
      ack_state = ACK_WAIT_VALID;
    end
  endtask

  task automatic drive_configuration();
    if (cfg_job_state == JOB_POSTED) begin
      cfg_valid = 1'b1;
      cfg_write = cfg_job_write;
      cfg_addr = cfg_job_address;
      cfg_wdata = cfg_job_data;
      cfg_job_state = JOB_ISSUED;
    end
  endtask

  // Each reset runs RESET_LOW for reset_length edges with the pin low, then two
  // edges in RESET_HIGH while the lane's own synchronizer still holds it. The
  // first transfer after that is driven in the same half cycle.
  task automatic run_reset_sequence();
    case (reset_phase)
      RESET_NONE: begin
        if (reset_request > 0) begin
          reset_length = reset_request;
          reset_request = 0;
          reset_count = 0;
          rst_n = 1'b0;
          bist_run = 1'b0;
          clear_top_state();
          reset_phase = RESET_LOW;
        end
      end
      RESET_LOW: begin
        reset_count++;
        if (reset_count == reset_length) begin
          rst_n = 1'b1;
          reset_count = 0;
          reset_phase = RESET_HIGH;
        end
      end
      default: begin
        reset_count++;
        if (reset_count == 2) begin
          reset_phase = RESET_NONE;
          release_edge = edge_count;
          resets_done++;
          res_ack = 1'b0;
          bist_run = 1'b0;
          monitor_on = 1'b1;
        end
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (monitor_on) begin
      if (!pin_edge1 || !pin_edge2 || (test_mode && !pin_edge0)) begin
        check_reset_values();
      end
      check_bist_port();
      if (pin_edge0) begin
        check_credit();
        check_result_port();
        check_configuration_port();
      end
    end

    run_reset_sequence();

    drive_idle_inputs();
    if (reset_phase != RESET_NONE) begin
      if (reset_garbage && (reset_phase == RESET_HIGH || reset_count >= 2)) begin
        drive_garbage(reset_phase == RESET_HIGH);
      end else begin
        res_ack = 1'b0;
      end
    end else begin
      drive_columns();
      drive_acknowledge();
      drive_configuration();
    end
  end

  // test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lane_reset(input int length, input bit garbage);
    reset_garbage = garbage;
    reset_request = length;
    while (reset_request != 0 || reset_phase == RESET_NONE) begin
      @(negedge clk);
    end
    tolerance_lane = TOLERANCE_RESET;
    max_iter_lane = MAX_ITER_RESET;
  endtask

  task automatic wait_reset_done();
    while (reset_phase != RESET_NONE) begin
      @(negedge clk);
    end
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    cfg_job_write = write;
    cfg_job_address = address;
    cfg_job_data = data;
    cfg_job_state = JOB_POSTED;
    waited = 0;
    while (cfg_job_state != JOB_DONE) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * CFG_LIMIT) begin
        report_error($sformatf("configuration access to 0x%03h never completed", address));
        finish_bench();
      end
    end
    read_data = cfg_job_read_data;
    cfg_job_state = JOB_IDLE;
  endtask

  task automatic cfg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] read_data;
    cfg_access(1'b0, address, '0, read_data);
    if ((read_data & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h (mask 0x%08h)",
                             what, read_data, address, expected, mask));
    end
  endtask

  task automatic write_tolerance(input logic [15:0] value);
    check_lane_idle("TOLERANCE register");
    cfg_write_word(TOLERANCE_ADDRESS, {16'(random_word()), value});
    tolerance_lane = value;
  endtask

  task automatic write_max_iter(input logic [4:0] value);
    check_lane_idle("MAX_ITER register");
    cfg_write_word(MAX_ITER_ADDRESS, {27'(random_word()), value});
    max_iter_lane = value;
  endtask

  task automatic check_registers();
    cfg_expect(TOLERANCE_ADDRESS, {16'h0, tolerance_lane}, 32'h0000_FFFF, "TOLERANCE");
    cfg_expect(MAX_ITER_ADDRESS, {27'h0, max_iter_lane}, 32'h0000_001F, "MAX_ITER");
  endtask

  task automatic check_status(input logic [2:0] expected, input logic [2:0] mask, input string what);
    cfg_expect(STATUS_ADDRESS, {29'h0, expected}, {29'h0, mask}, what);
  endtask

  function automatic void check_lane_idle(input string what);
    if (column_queue.size() != 0 || start_queue.size() != 0 || feeding || result_queue.size() != 0) begin
      report_error($sformatf("bench writes the %s while columns are in the lane", what));
    end
  endfunction

  task automatic load_trig(input logic [31:0] words [TRIG_ENTRIES]);
    check_lane_idle("trig table");
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      cfg_write_word(TRIG_BASE | 12'(t), words[t]);
      trig_lane[t] = words[t];
    end
  endtask

  task automatic load_model(input logic [63:0] words [SAMPLES]);
    check_lane_idle("model table");
    for (int e = 0; e < SAMPLES; e++) begin
      cfg_write_word(MODEL_BASE | 12'(2 * e), words[e][31:0]);
      cfg_write_word(MODEL_BASE | 12'(2 * e + 1), words[e][63:32]);
      model_lane[e] = words[e];
    end
  endtask

  task automatic check_tables(input string what);
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      cfg_expect(TRIG_BASE | 12'(t), trig_lane[t], '1, {what, " trig table"});
    end
    for (int e = 0; e < SAMPLES; e++) begin
      cfg_expect(MODEL_BASE | 12'(2 * e), model_lane[e][31:0], '1, {what, " model table, low half"});
      cfg_expect(MODEL_BASE | 12'(2 * e + 1), model_lane[e][63:32], '1, {what, " model table, high half"});
    end
  endtask

  task automatic load_recipe();
    load_trig(trig_file);
    load_model(film_model);
  endtask

  task automatic load_constant_model(input logic signed [15:0] slope, input logic [15:0] offset,
                                     input logic signed [15:0] amplitude);
    logic [63:0] words [SAMPLES];
    for (int e = 0; e < SAMPLES; e++) begin
      words[e] = {16'(random_word()), amplitude, offset, slope};
    end
    load_model(words);
  endtask

  // Two active entries, J = 2 at sample 100 and J = 3 at sample 300, give
  // S_jj = 6, so the divider sees remainders and tiny sums.
  task automatic load_sparse_model();
    logic [63:0] words [SAMPLES];
    for (int e = 0; e < SAMPLES; e++) begin
      words[e] = {16'(random_word()), 48'h0};
    end
    words[100][47:0] = {16'sd26000, 16'd49216, 16'sd1};
    words[300][47:0] = {16'sd32000, 16'd49216, 16'sd1};
    load_model(words);
  endtask

  function automatic void enqueue_sparse(input logic signed [15:0] first, input logic signed [15:0] second,
                                         input logic signed [15:0] others, input logic [23:0] start);
    logic signed [15:0] samples [SAMPLES];
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = others;
    end
    samples[100] = first;
    samples[300] = second;
    enqueue_column(samples, start, random_flags());
  endfunction

  function automatic void enqueue_column(input logic signed [15:0] samples [SAMPLES], input logic [23:0] start,
                                         input logic [3:0] flags);
    logic [63:0] word;
    int slot;
    slot = next_sequence % SLOTS;
    if (column_queue.size() + start_queue.size() + result_queue.size() >= SLOTS - 2) begin
      report_error("bench column slots exhausted");
    end

    word = fit(samples, model_lane, trig_lane, start, tolerance_lane, max_iter_lane, fit_width);
    if (word[63:58] !== 6'b0 || word[55:53] !== 3'b0) begin
      report_error($sformatf("reference model sets bits outside the lane fields: %s", describe(word, 4'h0)));
    end
    word[61:58] = flags;

    for (int i = 0; i < SAMPLES; i++) begin
      slot_samples[slot][i] = samples[i];
    end
    slot_start[slot] = start;
    slot_flags[slot] = flags;
    slot_expected[slot] = word;
    column_queue.push_back(next_sequence);
    next_sequence++;
  endfunction

  function automatic void enqueue_film(input int index, input logic [3:0] flags);
    logic signed [15:0] samples [SAMPLES];
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = film_columns[index * SAMPLES + i];
    end
    enqueue_column(samples, film_starts[index], flags);
  endfunction

  function automatic void enqueue_constant(input logic signed [15:0] value, input logic [23:0] start,
                                           input logic [3:0] flags);
    logic signed [15:0] samples [SAMPLES];
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = value;
    end
    enqueue_column(samples, start, flags);
  endfunction

  function automatic void enqueue_alternating(input logic [23:0] start, input logic [3:0] flags);
    logic signed [15:0] samples [SAMPLES];
    for (int i = 0; i < SAMPLES; i++) begin
      samples[i] = (i % 2 == 0) ? 16'sh7FFF : 16'sh8000;
    end
    enqueue_column(samples, start, flags);
  endfunction

  function automatic logic [63:0] last_expected();
    return slot_expected[(next_sequence - 1) % SLOTS];
  endfunction

  // Numbers worked out by hand from the fit arithmetic, checked against the
  // model as well. They hold for the 16-bit datapath only.
  function automatic void expect_case(input string what, input logic [23:0] thickness, input int residual,
                                      input int iterations, input bit not_converged, input bit zero_divisor);
    logic [63:0] word;
    if (fit_width != 16) begin
      return;
    end
    word = last_expected();
    if (word[23:0] !== thickness || (residual >= 0 && word[47:24] !== 24'(residual)) ||
        word[52:48] !== 5'(iterations) || word[56] !== not_converged || word[57] !== zero_divisor) begin
      report_error($sformatf("%s: reference model gives %s, the arithmetic gives thickness %0d residual %0d iterations %0d flags %b%b",
                             what, describe(word, 4'h0), thickness, residual, iterations, zero_divisor, not_converged));
    end
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (column_queue.size() != 0 || start_queue.size() != 0 || feeding || result_queue.size() != 0 ||
           res_valid !== 1'b0 || res_ack !== 1'b0 || ack_state != ACK_WAIT_VALID) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: %0d columns unsent, %0d results outstanding after %0d cycles",
                               what, column_queue.size() + start_queue.size(), result_queue.size(), limit));
        finish_bench();
      end
    end
    wait_cycles(CREDIT_LAG_LIMIT + 2);
    if (credits_received != columns_taken || credits != 2) begin
      report_error($sformatf("%s: %0d credits back for %0d columns", what, credits_received, columns_taken));
    end
    check_status(3'b001, 3'b111, {what, ": lane status when drained"});
  endtask

  function automatic logic [3:0] random_flags();
    return 4'(random_word());
  endfunction

  // tests
  task automatic test_config();
    logic [31:0] trig_pattern [TRIG_ENTRIES];
    logic [63:0] model_pattern [SAMPLES];
    logic [31:0] read_data;
    int credits_before;
    int results_before;

    check_registers();
    check_status(3'b001, 3'b111, "status after reset");

    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      trig_pattern[t] = random_word();
    end
    for (int e = 0; e < SAMPLES; e++) begin
      model_pattern[e] = {random_word(), random_word()};
    end
    load_trig(trig_pattern);
    load_model(model_pattern);
    check_tables("random pattern");

    load_recipe();
    check_tables("film recipe");

    // fits with the reset values of the registers
    enqueue_film(0, 4'b0000);
    enqueue_film(14, 4'b1111);
    wait_drained(20000, "reset registers");

    write_tolerance(16'h00A5);
    write_max_iter(5'd5);
    check_registers();
    write_tolerance(16'h5A03);
    write_max_iter(5'd31);
    check_registers();
    write_tolerance(16'd4);
    write_max_iter(5'd9);
    check_registers();

    // buffers filled with their start transfers held back
    credits_before = credits_received;
    results_before = results_raised;
    start_hold = 1'b1;
    enqueue_film(1, 4'b0101);
    while (start_queue.size() < 1) begin
      @(negedge clk);
    end
    wait_cycles(4);
    cfg_access(1'b0, STATUS_ADDRESS, '0, read_data);
    if (read_data[0] !== 1'b0 || $countones(read_data[2:1]) != 1) begin
      report_error($sformatf("status 0x%08h with one column buffered", read_data));
    end
    enqueue_film(16, 4'b1010);
    while (start_queue.size() < 2) begin
      @(negedge clk);
    end
    wait_cycles(4);
    check_status(3'b110, 3'b111, "status with both buffers full");
    if (credits != 0) begin
      report_error("bench sent a column without a credit");
    end
    wait_cycles(200);
    if (credits_received != credits_before || results_raised != results_before) begin
      report_error("lane freed a buffer or fitted a column before its start transfer");
    end
    start_hold = 1'b0;
    wait_cycles(40);
    check_status(3'b110, 3'b111, "status while the first column fits");
    wait_drained(40000, "held starts");
    check_registers();
  endtask

  task automatic test_stream();
    realtime busy_from;

    load_recipe();
    write_tolerance(16'd1);
    write_max_iter(5'd16);
    measure_timing = 1'b1;
    for (int k = 0; k < 22; k++) begin
      enqueue_film(k, random_flags());
    end

    // power window: from the first start transfer to the last result
    while (result_queue.size() == 0) begin
      @(negedge clk);
    end
    busy_from = $realtime;
    wait_drained(200000, "stream");
    $display("FIGURE lane_busy_from_ns %0d", longint'(busy_from));
    $display("FIGURE lane_busy_to_ns %0d", longint'(last_result_time));
    measure_timing = 1'b0;
    if (timed_columns < 10) begin
      report_error($sformatf("only %0d columns timed back to back", timed_columns));
    end
    $display("FIGURE lane_cycles_per_iteration %0d", worst_cycles_per_iteration);
  endtask

  task automatic test_traffic();
    load_recipe();
    write_tolerance(16'd2);
    write_max_iter(5'd12);
    gap_percent = 30;
    start_delay_max = 700;
    ack_delay_max = 50;
    release_delay_max = 20;
    for (int k = 0; k < 16; k++) begin
      enqueue_film(random_below(22), random_flags());
    end
    wait_drained(200000, "traffic");
  endtask

  task automatic test_limits();
    load_trig(trig_file);

    // Sample value s gives a step of exactly 128 s on this model, so
    // tolerance and clamps can be hit exactly (J = 2, COS = 0).
    load_constant_model(16'sd1, 16'd49216, 16'sd26000);

    write_tolerance(16'd0);
    write_max_iter(5'd1);
    enqueue_constant(16'sd0, 24'd5000, 4'b0001);
    expect_case("zero step", 24'd5000, 0, 1, 1'b0, 1'b0);
    wait_drained(5000, "zero step");

    write_tolerance(16'd128);
    enqueue_constant(16'sd1, 24'd5000, 4'b0010);
    expect_case("step at tolerance", 24'd5128, 0, 1, 1'b0, 1'b0);
    enqueue_constant(-16'sd1, 24'd5000, 4'b0100);
    expect_case("negative step at tolerance", 24'd4872, 0, 1, 1'b0, 1'b0);
    wait_drained(5000, "tolerance");

    write_tolerance(16'd127);
    enqueue_constant(16'sd1, 24'd5000, 4'b1000);
    expect_case("step above tolerance", 24'd5128, 0, 1, 1'b1, 1'b0);
    wait_drained(5000, "tolerance minus one");

    write_tolerance(16'h8000);
    enqueue_constant(16'sd1, 24'd5000, 4'b0000);
    expect_case("tolerance bit 15", 24'd5128, 0, 1, 1'b0, 1'b0);
    wait_drained(5000, "tolerance bit 15");

    write_tolerance(16'd0);
    write_max_iter(5'd0);
    enqueue_constant(16'sd1, 24'd5000, 4'b0011);
    expect_case("MAX_ITER 0", 24'd5128, 0, 1, 1'b1, 1'b0);
    wait_drained(5000, "MAX_ITER 0");

    write_max_iter(5'd2);
    enqueue_constant(16'sd1, 24'd5000, 4'b0110);
    expect_case("MAX_ITER 2", 24'd5256, 0, 2, 1'b1, 1'b0);
    wait_drained(5000, "MAX_ITER 2");

    write_max_iter(5'd31);
    enqueue_constant(16'sd1, 24'd100, 4'b1100);
    expect_case("MAX_ITER 31", 24'd4068, 0, 31, 1'b1, 1'b0);
    wait_drained(40000, "MAX_ITER 31");

    write_tolerance(16'hFFFF);
    write_max_iter(5'd1);
    enqueue_constant(-16'sd256, 24'd16765216, 4'b1001);
    expect_case("step clamp low", 24'd16732449, 256, 1, 1'b0, 1'b0);
    enqueue_constant(16'sd256, 24'd16000, 4'b0101);
    expect_case("step clamp high", 24'd48767, 256, 1, 1'b0, 1'b0);
    enqueue_constant(-16'sd255, 24'd40000, 4'b1010);
    expect_case("step below clamp", 24'd7360, 254, 1, 1'b0, 1'b0);
    enqueue_constant(-16'sd1000, 24'd1000, 4'b1110);
    expect_case("estimate clamp at 0", 24'd0, 3906, 1, 1'b0, 1'b0);
    enqueue_constant(16'sd1000, 24'd16776216, 4'b0111);
    expect_case("estimate clamp at 2^24-1", 24'hFFFFFF, 3906, 1, 1'b0, 1'b0);
    enqueue_constant(16'sh7FFF, 24'd16000, 4'b1011);
    expect_case("full-scale residual", 24'd48767, 4194048, 1, 1'b0, 1'b0);
    wait_drained(20000, "clamps");

    write_tolerance(16'd0);
    enqueue_constant(16'sh8000, 24'd16765216, 4'b1101);
    expect_case("-32768 residual", 24'd16732449, 4194304, 1, 1'b1, 1'b0);
    wait_drained(5000, "-32768 residual");

    load_sparse_model();
    write_tolerance(16'hFFFF);
    write_max_iter(5'd1);
    enqueue_sparse(-16'sd4, 16'sd0, 16'sd0, 24'd5000);
    expect_case("S_jr -4 over S_jj 6", 24'd4830, 0, 1, 1'b0, 1'b0);
    enqueue_sparse(-16'sd5, -16'sd5, 16'sd0, 24'd5000);
    expect_case("S_jr -13 over S_jj 6", 24'd4446, 0, 1, 1'b0, 1'b0);
    enqueue_sparse(16'sd7, -16'sd3, 16'sd100, 24'd5000);
    expect_case("S_jr 5 over S_jj 6", 24'd5085, 38, 1, 1'b0, 1'b0);
    enqueue_sparse(-16'sd2, -16'sd1, -16'sd300, 24'd5000);
    expect_case("S_jr -4 over S_jj 6, residual", 24'd4830, 350, 1, 1'b0, 1'b0);
    enqueue_sparse(16'sd200, -16'sd100, 16'sh7FFF, 24'd5000);
    expect_case("S_jr 50 over S_jj 6", 24'd7133, 4177665, 1, 1'b0, 1'b0);
    enqueue_sparse(-16'sd60, -16'sd50, 16'sh8000, 24'd5000);
    expect_case("S_jr -135 over S_jj 6", 24'd0, 4177920, 1, 1'b0, 1'b0);
    wait_drained(10000, "sparse model");
    write_tolerance(16'd3);
    write_max_iter(5'd8);
    enqueue_sparse(16'sd9, -16'sd9, -16'sd7, 24'd5000);
    expect_case("sparse model, eight iterations", 24'd3296, 0, 8, 1'b1, 1'b0);
    wait_drained(10000, "sparse model, eight iterations");

    // Jacobian zero everywhere (SLOPE 0)
    load_constant_model(16'sd0, 16'h1234, 16'sd20000);
    write_tolerance(16'd1);
    write_max_iter(5'd16);
    enqueue_constant(16'sd1234, 24'd777777, 4'b0010);
    expect_case("zero divisor", 24'd777777, 1108414, 0, 1'b0, 1'b1);
    wait_drained(5000, "zero divisor");

    // |J| <= 1 after the first step, so S_jj is 0 in the second iteration
    load_constant_model(16'sd128, 16'd14752, 16'sd204);
    write_tolerance(16'd0);
    enqueue_constant(-16'sd200, 24'd200000, 4'b0100);
    expect_case("zero divisor in iteration 2", 24'd174400, 0, 1, 1'b0, 1'b1);
    wait_drained(5000, "zero divisor in iteration 2");
  endtask

  task automatic test_fullscale();
    logic [31:0] trig_pattern [TRIG_ENTRIES];
    logic [63:0] model_pattern [SAMPLES];
    logic signed [15:0] samples [SAMPLES];
    logic signed [15:0] amplitude;

    load_trig(trig_file);
    write_tolerance(16'd1);
    write_max_iter(5'd6);

    // J at +32767 or -32768 on every sample, r at full scale, so all three
    // sums come within one product of 2^38
    load_constant_model(16'sh7FFF, 16'd36423, 16'sh7FFF);
    enqueue_constant(16'sh8000, 24'd3000000, random_flags());
    expect_case("positive model, -32768 column", 24'd3000000, 4194304, 6, 1'b1, 1'b0);
    enqueue_constant(16'sh7FFF, 24'd3000000, random_flags());
    enqueue_alternating(24'd3000000, random_flags());
    wait_drained(30000, "positive full-scale model");

    load_constant_model(16'sh8000, 16'd8320, 16'sh8000);
    enqueue_constant(16'sh8000, 24'd3000000, random_flags());
    expect_case("negative model, -32768 column", 24'd3000000, 4194304, 6, 1'b1, 1'b0);
    enqueue_constant(16'sh7FFF, 24'd3000000, random_flags());
    enqueue_alternating(24'd3000000, random_flags());
    wait_drained(30000, "negative full-scale model");

    // COS and DSIN at -32768 make the model and derivative products saturate
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      trig_pattern[t] = (t % 4 == 3) ? 32'h7FFF_7FFF : 32'h8000_8000;
    end
    load_trig(trig_pattern);
    load_constant_model(16'sd300, 16'd0, 16'sh8000);
    enqueue_constant(16'sd0, 24'd0, random_flags());
    enqueue_constant(16'sh8000, 24'd1000000, random_flags());
    wait_drained(30000, "saturating trig table");
    load_constant_model(16'sh8000, 16'd16384, 16'sh7FFF);
    enqueue_alternating(24'd77, random_flags());
    wait_drained(30000, "saturating trig table, negative slope");

    // tables and columns of random words
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      trig_pattern[t] = random_word();
    end
    for (int e = 0; e < SAMPLES; e++) begin
      model_pattern[e] = {random_word(), random_word()};
    end
    load_trig(trig_pattern);
    load_model(model_pattern);
    write_tolerance(16'(random_below(64)));
    write_max_iter(5'd4);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        samples[i] = 16'(random_word());
      end
      enqueue_column(samples, 24'(random_word()), random_flags());
    end
    wait_drained(30000, "random tables");

    // COS and DSIN of -1, 0 or 1 against amplitudes of -1, 1 and full scale put
    // every product next to a rounding or carry boundary
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      trig_pattern[t] = {16'(random_below(3) - 1), 16'(random_below(3) - 1)};
    end
    for (int e = 0; e < SAMPLES; e++) begin
      case (random_below(4))
        0: amplitude = -16'sd1;
        1: amplitude = 16'sd1;
        2: amplitude = 16'sh8000;
        default: amplitude = 16'sh7FFF;
      endcase
      model_pattern[e] = {16'(random_word()), amplitude, 16'(random_word()), 16'(random_word())};
    end
    load_trig(trig_pattern);
    load_model(model_pattern);
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        samples[i] = 16'(random_below(9) - 4);
      end
      enqueue_column(samples, 24'(random_word()), random_flags());
    end
    wait_drained(30000, "unit trig entries");

    load_trig(trig_file);
    load_model(film_model);
    write_tolerance(16'd1);
    write_max_iter(5'd16);
    for (int k = 22; k < FILM_COLUMNS; k++) begin
      enqueue_film(k, random_flags());
    end
    wait_drained(60000, "full-scale film columns");
  endtask

  task automatic test_backpressure();
    bit buffers_full;
    logic [31:0] read_data;
    int credits_before;
    int results_before;
    int taken_before;

    load_recipe();
    write_tolerance(16'd1);
    write_max_iter(5'd16);
    ack_delay_max = 2500;
    release_delay_max = 300;
    for (int k = 0; k < 10; k++) begin
      enqueue_film(k, random_flags());
    end
    wait_drained(100000, "slow acknowledge");

    // stop the result port until the lane holds a result and both buffers
    ack_delay_max = 0;
    release_delay_max = 0;
    credits_before = credits_received;
    results_before = results_raised;
    taken_before = columns_taken;
    result_stall = 1'b1;
    for (int k = 10; k < 16; k++) begin
      enqueue_film(k, random_flags());
    end
    buffers_full = 1'b0;
    for (int waited = 0; waited < 10000 && !buffers_full; waited += 100) begin
      wait_cycles(100);
      cfg_access(1'b0, STATUS_ADDRESS, '0, read_data);
      buffers_full = (read_data[2:0] == 3'b110) && res_valid === 1'b1 && column_queue.size() == 3 && !feeding;
    end
    if (!buffers_full) begin
      report_error("lane did not fill up behind a stalled result port");
    end
    wait_cycles(3000);
    if (results_raised - results_before != 1 || credits_received - credits_before != 1 ||
        columns_taken - taken_before != 3) begin
      report_error($sformatf("stalled lane: %0d results, %0d credits, %0d columns taken",
                             results_raised - results_before, credits_received - credits_before,
                             columns_taken - taken_before));
    end
    check_status(3'b110, 3'b111, "status behind a stalled result port");
    result_stall = 1'b0;
    wait_drained(60000, "after the stall");
  endtask

  task automatic reset_with_first_transfer(input int length, input bit garbage, input string what);
    logic [31:0] read_data;
    lane_reset(length, garbage);

    // posted during the reset, sent in the first cycle after it
    enqueue_film(2, 4'b0110);
    enqueue_film(3, 4'b1001);
    cfg_job_write = 1'b0;
    cfg_job_address = TOLERANCE_ADDRESS;
    cfg_job_state = JOB_POSTED;
    wait_reset_done();
    while (cfg_job_state != JOB_DONE) begin
      @(negedge clk);
    end
    read_data = cfg_job_read_data;
    cfg_job_state = JOB_IDLE;
    if (read_data[15:0] !== TOLERANCE_RESET) begin
      report_error($sformatf("%s: TOLERANCE read 0x%04h in the first cycle after reset", what, read_data[15:0]));
    end
    if (first_sample_edge != release_edge + 1) begin
      report_error($sformatf("%s: bench sent the first sample %0d cycles late", what, first_sample_edge - release_edge - 1));
    end
    wait_drained(20000, what);
    check_registers();
  endtask

  task automatic test_reset();
    load_recipe();
    write_tolerance(16'd2);
    write_max_iter(5'd10);

    // mid-column, at the minimum length, with garbage on the inputs
    enqueue_film(4, 4'b0001);
    enqueue_film(5, 4'b0010);
    while (!(feeding && feed_index >= 200 && columns_taken == 1)) begin
      @(negedge clk);
    end
    reset_with_first_transfer(RESET_CYCLES, 1'b1, "reset in mid-column");
    check_tables("after reset");

    // mid-fit, second buffer loaded
    write_tolerance(16'd2);
    enqueue_film(6, 4'b0011);
    enqueue_film(7, 4'b0100);
    while (!(result_queue.size() == 2 && !feeding)) begin
      @(negedge clk);
    end
    wait_cycles(700);
    reset_with_first_transfer(RESET_CYCLES, 1'b0, "reset in mid-fit");

    // result held, next fit waiting
    result_stall = 1'b1;
    enqueue_film(8, 4'b0101);
    enqueue_film(9, 4'b0110);
    while (res_valid !== 1'b1) begin
      @(negedge clk);
    end
    wait_cycles(2500);
    reset_with_first_transfer(RESET_CYCLES, 1'b1, "reset with a result held");

    // result acknowledged but res_ack still high
    release_delay_min = 300;
    release_delay_max = 300;
    enqueue_film(10, 4'b0111);
    while (!(ack_state == ACK_RELEASE && ack_countdown < 250)) begin
      @(negedge clk);
    end
    release_delay_min = 0;
    release_delay_max = 0;
    reset_with_first_transfer(RESET_CYCLES + 3, 1'b1, "reset in the handshake");

    // random points in traffic
    gap_percent = 20;
    start_delay_max = 100;
    ack_delay_max = 30;
    release_delay_max = 10;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) begin
        enqueue_film(random_below(14), random_flags());
      end
      wait_cycles(100 + random_below(3000));
      reset_with_first_transfer(RESET_CYCLES + random_below(4), round[0], "reset in traffic");
    end

    // in test mode the reset passes the synchronizers, so it acts at once
    test_mode = 1'b1;
    wait_cycles(4);
    enqueue_film(12, random_flags());
    wait_cycles(700);
    reset_with_first_transfer(RESET_CYCLES, 1'b0, "reset in test mode");
    test_mode = 1'b0;
  endtask

  // With the lane idle, no BIST and no table access, no memory read is due,
  // so the SRAM model counts every access that a memory still takes.
  task automatic watch_idle_memories(input int cycles, input string what);
    logic [31:0] status;
    cfg_access(1'b0, STATUS_ADDRESS, '0, status);
    if (status[0] !== 1'b1 || bist_run !== 1'b0) begin
      report_error($sformatf("%s: lane status %h, not idle", what, status[2:0]));
      return;
    end
    fte_sram_watch::idle_accesses = 0;
    fte_sram_watch::idle = 1'b1;
    wait_cycles(cycles);
    fte_sram_watch::idle = 1'b0;
    if (fte_sram_watch::idle_accesses != 0) begin
      report_error($sformatf("%s: %0d memory accesses while the lane was idle, the first in %s", what,
                             fte_sram_watch::idle_accesses, fte_sram_watch::first_idle_access));
    end
  endtask

  task automatic bist_start();
    @(negedge clk);
    bist_run = 1'b1;
  endtask

  task automatic bist_stop();
    @(negedge clk);
    bist_run = 1'b0;
    wait_cycles(BIST_RELEASE_LIMIT + 2);
    if (bist_done !== 1'b0) begin
      report_error("bist_done high after bist_run fell");
    end
  endtask

  task automatic test_bist();
    int waited;

    load_recipe();

    bist_start();
    wait_cycles(1500);
    bist_stop();

    bist_start();
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20 * MARCH_ACCESSES) begin
        report_error("March C- did not finish");
        finish_bench();
      end
    end
    $display("FIGURE lane_bist_cycles %0d", waited);
    wait_cycles(50);
    if (bist_done !== 1'b1 || bist_fail !== 4'b0) begin
      report_error($sformatf("after March C-: bist_done %b bist_fail %b", bist_done, bist_fail));
    end
    bist_stop();

    bist_start();
    wait_cycles(2000 + random_below(2000));
    bist_stop();

    // Drop the run in each of its first cycles and of its last eight. The
    // one-cycle run and the drops right at the end reach the sequencer's
    // abort from its lead-in, tail and flush states.
    for (int length = 0; length <= 3; length++) begin
      bist_start();
      wait_cycles(length);
      bist_stop();
    end
    for (int early = 1; early <= 8; early++) begin
      bist_start();
      wait_cycles(waited - early);
      bist_stop();
    end

    load_recipe();
    check_tables("after BIST");
    write_tolerance(16'd1);
    write_max_iter(5'd16);
    enqueue_film(11, random_flags());
    enqueue_film(12, random_flags());
    enqueue_film(20, random_flags());
    wait_drained(40000, "after BIST");
  endtask

  // March C- with a fault in one memory, which the SRAM model places by
  // +sram_fault or +sram_couple: exactly memory +fault_memory must fail
  // (0 model table, 1 trig table, 2 and 3 spectrum buffers 0 and 1).
  task automatic test_bist_fault();
    int faulty;
    int waited;

    if (!$value$plusargs("fault_memory=%d", faulty) || faulty < 0 || faulty > 3) begin
      report_error("+fault_memory must give a memory from 0 to 3");
      finish_bench();
    end

    bist_start();
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20 * MARCH_ACCESSES) begin
        report_error("March C- did not finish");
        finish_bench();
      end
    end
    wait_cycles(50);
    if (bist_done !== 1'b1 || bist_fail !== 4'(1 << faulty)) begin
      report_error($sformatf("after March C- with memory %0d faulty: bist_done %b bist_fail %b", faulty, bist_done,
                             bist_fail));
    end
    bist_stop();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fit_width=%d", fit_width));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ 32'(seed * 32'h0101_0101);
    void'(random_word());

    $readmemh("tests/cases/lane/trig.hex", trig_file);
    $readmemh("tests/cases/lane/film_model.hex", film_model);
    $readmemh("tests/cases/lane/film_columns.hex", film_columns);
    $readmemh("tests/cases/lane/film_starts.hex", film_starts);
    for (int t = 0; t < TRIG_ENTRIES; t++) begin
      trig_lane[t] = '0;
    end
    for (int e = 0; e < SAMPLES; e++) begin
      model_lane[e] = '0;
    end

    $display("lane bench: test %s seed %0d fit width %0d clock %0.3f ns", test_name, seed, fit_width, period_ns);
    reset_request = RESET_CYCLES;
    wait_reset_done();
    wait_cycles(2);
    watch_idle_memories(64, "after reset");

    if (test_name == "config") begin
      test_config();
    end else if (test_name == "stream") begin
      test_stream();
    end else if (test_name == "traffic") begin
      test_traffic();
    end else if (test_name == "limits") begin
      test_limits();
    end else if (test_name == "fullscale") begin
      test_fullscale();
    end else if (test_name == "backpressure") begin
      test_backpressure();
    end else if (test_name == "reset") begin
      test_reset();
    end else if (test_name == "bist") begin
      test_bist();
    end else if (test_name == "bist_fault") begin
      test_bist_fault();
    end else begin
      report_error($sformatf("unknown test %s", test_name));
    end

    // nothing more may come out of the lane, and no memory may be read
    wait_cycles(ITERATION_BUDGET + 50);
    watch_idle_memories(ITERATION_BUDGET, "at the end");
    $display("lane bench: %0d cycles, %0d results checked, %0d configuration accesses, %0d resets",
             edge_count, results_checked, accesses_done, resets_done);
    finish_bench();
  end

endmodule
