// Four-state check of fte_top: no output unknown from the end of reset, through four columns
`timescale 1ns / 1ps

module fte_top_four_state;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spec_valid = 1'b0;
  logic [15:0] spec_data = '0;
  logic        spec_last = 1'b0;
  logic        spec_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fte_top dut (.*);

  // clocks
  logic ring_running = 1'b1;
  real  clk_half_period = 4.1665;

  always #(clk_half_period) clk = ~clk;
  always #20 ring_clk = ring_running ? ~ring_clk : 1'b0;
  always #25 tck = ~tck;

  int errors = 0;

  task automatic expect_known(input string when);
    logic [5:0] controls;
    controls = {spec_ready, res_valid, ring_out_valid, tdo_en, tdo, |scan_out};
    if ($isunknown(controls)) begin
      $display("FAIL %s: unknown control output (spec_ready %b res_valid %b ring_out_valid %b tdo_en %b tdo %b scan_out %b)",
               when, spec_ready, res_valid, ring_out_valid, tdo_en, tdo, scan_out);
      errors++;
    end else if (res_valid || ring_out_valid || tdo_en) begin
      $display("FAIL %s: res_valid %b ring_out_valid %b tdo_en %b, expected all low",
               when, res_valid, ring_out_valid, tdo_en);
      errors++;
    end else begin
      $display("ok   %s: spec_ready %b res_valid %b ring_out_valid %b tdo_en %b tdo %b",
               when, spec_ready, res_valid, ring_out_valid, tdo_en, tdo);
    end
  endtask

  // every output, watched from the release of the power-up reset
  bit         watching = 1'b0;
  logic [7:0] reported = '0;

  function automatic void report_unknown(input int port, input string name, input string value);
    if (!reported[port]) begin
      reported[port] = 1'b1;
      errors++;
      $display("FAIL unknown output at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endfunction

  function automatic void check_outputs();
    if ($isunknown(spec_ready)) report_unknown(0, "spec_ready", $sformatf("%b", spec_ready));
    if ($isunknown(res_valid)) report_unknown(1, "res_valid", $sformatf("%b", res_valid));
    if ($isunknown(res_data)) report_unknown(2, "res_data", $sformatf("%h", res_data));
    if ($isunknown(ring_out_valid)) report_unknown(3, "ring_out_valid", $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_data)) report_unknown(4, "ring_out_data", $sformatf("%h", ring_out_data));
    if ($isunknown(tdo)) report_unknown(5, "tdo", $sformatf("%b", tdo));
    if ($isunknown(tdo_en)) report_unknown(6, "tdo_en", $sformatf("%b", tdo_en));
    if ($isunknown(scan_out)) report_unknown(7, "scan_out", $sformatf("%b", scan_out));
  endfunction

  always @(spec_ready, res_valid, res_data, ring_out_valid, ring_out_data, tdo, tdo_en, scan_out) begin
    if (watching) begin
      check_outputs();
    end
  end

  // register map
  localparam logic [7:0] NODE_ID = 8'h21;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BIN_RANGE = 16'h0008;
  localparam logic [15:0] ADDR_RESAMPLER = 16'h1000;
  localparam logic [15:0] ADDR_MODEL = 16'h2000;
  localparam logic [15:0] ADDR_TRIG = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h5EF7_0100;

  // test case data, one column for each lane
  localparam int COLUMNS = 4;
  localparam int FILE_COLUMNS = 17;

  logic [31:0]  resampler_table [512];
  logic [63:0]  model_table [512];
  logic [31:0]  trig_table [256];
  logic [31:0]  recipe [4];
  logic [15:0]  samples [FILE_COLUMNS * 512];
  logic [255:0] expected_rows [COLUMNS];

  initial begin
    int    file;
    int    row;
    string line;

    $readmemh("tests/cases/resampler.hex", resampler_table);
    $readmemh("tests/cases/model.hex", model_table);
    $readmemh("tests/cases/trig.hex", trig_table);
    $readmemh("tests/cases/recipe.hex", recipe);
    $readmemh("tests/cases/columns.hex", samples);

    // The expected results begin with columns 0, 1 and so on at the default
    // width, after the comment lines.
    foreach (expected_rows[c]) begin
      expected_rows[c] = 'x;
    end
    file = $fopen("tests/cases/expected.hex", "r");
    row = 0;
    while (file != 0 && row < COLUMNS && $fgets(line, file) > 0) begin
      if (line.substr(0, 1) != "//") begin
        void'($sscanf(line, "%h", expected_rows[row]));
        row++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  end

  // results, taken with res_ready held high
  logic [63:0] results [COLUMNS];
  int          result_count = 0;

  always @(negedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (result_count < COLUMNS) begin
        results[result_count] = res_data;
      end
      result_count++;
    end
  end

  // ring responses, four flits on consecutive ring_clk cycles
  logic [15:0] response_flits [4];
  int          response_count = 0;
  bit          response_ready = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      response_flits[response_count] = ring_out_data;
      response_count++;
      if (response_count == 4) begin
        response_ready = 1'b1;
        response_count = 0;
      end
    end else begin
      response_count = 0;
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit done);
    logic [15:0] flits [4];
    int          waited;

    flits[0] = {NODE_ID, write ? 2'b10 : 2'b01, 6'b0};
    flits[1] = address;
    flits[2] = write ? data[31:16] : 16'h0;
    flits[3] = write ? data[15:0] : 16'h0;
    response_ready = 1'b0;
    for (int flit = 0; flit < 4; flit++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flits[flit];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (!response_ready && waited < 60) begin
      @(negedge ring_clk);
      waited++;
    end
    read_data = {response_flits[2], response_flits[3]};
    done = response_ready && response_flits[0] === {NODE_ID, 2'b11, 2'b00, 4'h0}
           && response_flits[1] === address;
    if (!response_ready) begin
      $display("FAIL ring access to %h: no response", address);
      errors++;
    end else if (!done) begin
      $display("FAIL ring access to %h: response %h %h", address, response_flits[0], response_flits[1]);
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output bit done);
    logic [31:0] unused;
    ring_access(1'b1, address, data, unused, done);
  endtask

  // Every entry is written, because the memories start unknown and a fit
  // reads them all.
  task automatic load_tables(output bit done);
    for (int i = 0; i < 512; i++) begin
      write_register(ADDR_RESAMPLER + 16'(i), resampler_table[i], done);
      if (!done) return;
    end
    for (int i = 0; i < 512; i++) begin
      write_register(ADDR_MODEL + 16'(2 * i), model_table[i][31:0], done);
      if (!done) return;
      write_register(ADDR_MODEL + 16'(2 * i + 1), model_table[i][63:32], done);
      if (!done) return;
    end
    for (int i = 0; i < 256; i++) begin
      write_register(ADDR_TRIG + 16'(i), trig_table[i], done);
      if (!done) return;
    end

    // BIN_RANGE, SCALE, TOLERANCE and MAX_ITER sit at consecutive addresses
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_BIN_RANGE + 16'(i), recipe[i], done);
      if (!done) return;
    end
  endtask

  // One column for each lane, with the tables and recipe of the test cases.
  // A step that fails ends the workload, so that a run without reset
  // finishes quickly.
  task automatic run_columns();
    logic [31:0] data;
    bit          done;
    int          waited;
    int          sample;
    int          mismatches;

    foreach (expected_rows[c]) begin
      if (expected_rows[c][255:216] !== {16'(c), 16'd512, 8'd0} || expected_rows[c][159:152] !== 8'd16) begin
        $display("FAIL expected result %0d is not column %0d, 512 samples at width 16", c, c);
        errors++;
        return;
      end
    end

    ring_access(1'b0, ADDR_ID, 32'h0, data, done);
    if (!done) return;
    if (data !== ID_VALUE) begin
      $display("FAIL ID reads %h", data);
      errors++;
      return;
    end

    // The core clock runs at a quarter of its rate while the tables and the
    // recipe load. The ring bridge is asynchronous, so nothing else changes,
    // and the run takes half as long.
    clk_half_period = 4 * 4.1665;
    load_tables(done);
    clk_half_period = 4.1665;
    if (!done) return;

    write_register(ADDR_CTRL, 32'h1, done);
    if (!done) return;
    $display("ok   tables and recipe loaded at %0.3f ns", $realtime);

    // Spectrum samples at full rate, driven on the falling edge of clk. An
    // unknown handshake is reported by the output watch and ends the wait.
    sample = 0;
    waited = 0;
    while (sample < COLUMNS * 512 && waited < 40000 && !$isunknown(spec_ready)) begin
      @(negedge clk);
      spec_valid = 1'b1;
      spec_data = samples[sample];
      spec_last = (sample % 512 == 511);
      if (spec_ready === 1'b1) begin
        sample++;
      end
      waited++;
    end
    @(negedge clk);
    spec_valid = 1'b0;
    spec_data = '0;
    spec_last = 1'b0;
    if (sample < COLUMNS * 512) begin
      $display("FAIL columns: %0d of %0d samples taken", sample, COLUMNS * 512);
      errors++;
      return;
    end
    $display("ok   %0d columns taken at %0.3f ns", COLUMNS, $realtime);

    waited = 0;
    while (result_count < COLUMNS && waited < 40000 && !$isunknown(res_valid)) begin
      @(negedge clk);
      waited++;
    end
    if (result_count < COLUMNS) begin
      $display("FAIL columns: %0d results for %0d columns", result_count, COLUMNS);
      errors++;
      return;
    end
    mismatches = 0;
    foreach (results[c]) begin
      if (results[c] !== expected_rows[c][127:64]) begin
        $display("FAIL column %0d: result %h, expected %h", c, results[c], expected_rows[c][127:64]);
        mismatches++;
      end
    end
    errors += mismatches;
    if (mismatches == 0) begin
      $display("ok   %0d results as expected at %0.3f ns", COLUMNS, $realtime);
    end

    // RUN cleared, engine idle
    write_register(ADDR_CTRL, 32'h0, done);
    if (!done) return;
    ring_access(1'b0, ADDR_STATUS, 32'h0, data, done);
    if (!done) return;
    if (data !== 32'h1) begin
      $display("FAIL STATUS reads %h after the columns, expected idle", data);
      errors++;
    end
    if (result_count != COLUMNS) begin
      $display("FAIL columns: %0d results for %0d columns", result_count, COLUMNS);
      errors++;
    end
  endtask

  // TMS and TDI change on the falling edge of tck
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    @(negedge tck);
  endtask

  // A four-flit write for another node, which the node passes on
  task automatic send_foreign_packet(output logic seen);
    seen = 1'b0;
    for (int flit = 0; flit < 4; flit++) begin
      @(negedge clk);
      seen |= (ring_out_valid === 1'b1);
      ring_in_valid = 1'b1;
      ring_in_data = (flit == 0) ? 16'h5580 : 16'h1234 + 16'(flit);
    end
    @(negedge clk);
    ring_in_valid = 1'b0;
    repeat (8) begin
      @(negedge clk);
      seen |= (ring_out_valid === 1'b1);
    end
  endtask

  initial begin
    logic passed_on;
    bit skip_reset;

    skip_reset = $test$plusargs("no_reset");

    fork
      begin
        #3_000_000;
        $display("FAIL four-state check: time limit of 3 ms reached");
        $finish;
      end
    join_none

    // Power-up: every reset at once, held past its minimum length
    // (8 clk, 4 ring_clk and 2 tck cycles)
    if (!skip_reset) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      trst_n = 1'b0;
    end
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    watching = 1'b1;
    check_outputs();
    #600;
    expect_known("after power-up reset");

    run_columns();

    // Set SCAN_MODE through the TAP with ring_clk stopped. The ring flops
    // then run on clk, so the node passes a foreign packet on.
    ring_running = 1'b0;
    load_instruction(4'b0100);
    send_foreign_packet(passed_on);
    if (passed_on) begin
      $display("ok   SCAN_MODE: the ring node forwards on clk");
    end else begin
      $display("FAIL SCAN_MODE: no packet passed on, so test_mode did not rise");
      errors++;
    end

    // rst_n alone must clear test_mode: with ring_clk still stopped the
    // node then passes nothing on.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    expect_known("after rst_n alone");
    send_foreign_packet(passed_on);
    if (passed_on) begin
      $display("FAIL rst_n alone: the ring node still runs on clk, so test_mode stayed set");
      errors++;
    end else begin
      $display("ok   rst_n alone: test_mode cleared, ring flops back on the stopped ring_clk");
    end
    expect_known("after the second packet");

    if (errors == 0) begin
      $display("PASS four-state reset check");
    end else begin
      $display("FAIL four-state reset check: %0d errors", errors);
    end
    $finish;
  end

endmodule
