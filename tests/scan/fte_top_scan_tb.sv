// Scan shift and capture through every chain of the fte_top netlist
`timescale 1ns / 1ps

module fte_top_scan_tb;

  localparam time SHIFT_HALF = 20ns;
  localparam time CAPTURE_HALF = 4.167ns;
  localparam time RING_HALF = 23ns;
  localparam int EXTRA = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic spec_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  fte_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .spec_valid    (1'b0),
    .spec_data     (16'd0),
    .spec_last     (1'b0),
    .spec_ready    (spec_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b1),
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

  `include "chains.svh"
  `include "tap_driver.svh"

  // The ring clock keeps running at its own rate, so that a ring flop that
  // still hangs on it in test mode shows up as a shift error.
  initial begin
    #7ns;
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(2ms);
    $display("FAIL scan simulation: time-out");
    $finish;
  end

  // The tester changes the ring inputs only while it shifts. The capture
  // mode of the SDC bounds their paths by a ring period on that promise, so
  // every capture edge must see the values of the last shift edge.
  logic [16:0] ring_in_shifted;
  logic ring_in_known = 1'b0;
  int ring_input_errors;

  always @(posedge clk) begin
    if (scan_en) begin
      ring_in_shifted <= {ring_in_valid, ring_in_data};
      ring_in_known <= 1'b1;
    end else if (ring_in_known && {ring_in_valid, ring_in_data} !== ring_in_shifted) begin
      $display("FAULT ring inputs changed between the last shift edge and a capture edge");
      ring_input_errors++;
    end
  end

  // The same promise covers rst_n, which reaches the reset pins through the
  // bypassed synchronizers in capture. The testbench keeps it high from the
  // SCAN_MODE load on, because a low rst_n also clears test_mode.
  logic rst_n_shifted;
  logic rst_n_known = 1'b0;
  int reset_errors;

  always @(posedge clk) begin
    if (scan_en) begin
      rst_n_shifted <= rst_n;
      rst_n_known <= 1'b1;
    end else if (rst_n_known && rst_n !== rst_n_shifted) begin
      $display("FAULT rst_n changed between the last shift edge and a capture edge");
      reset_errors++;
    end
  end

  // The capture mode of the SDC gives scan_en three clk periods from the
  // edge it follows, of which the tester may spend 16 ns outside the chip.
  // Every clk edge must therefore come at least 9 ns after scan_en moves.
  localparam realtime SCAN_ENABLE_SETTLE = 9.0;
  realtime scan_enable_moved = -1.0e6;
  int scan_enable_errors;

  always @(posedge scan_en or negedge scan_en) begin
    scan_enable_moved = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - scan_enable_moved < SCAN_ENABLE_SETTLE) begin
      $display("FAULT scan_en moved %0.3f ns before a clk edge, under %0.1f ns", $realtime - scan_enable_moved,
               SCAN_ENABLE_SETTLE);
      scan_enable_errors++;
    end
  end

  // What the testbench knows of each chain, position 0 next to scan_in
  logic [LONGEST-1:0] contents [CHAINS];
  logic [LONGEST-1:0] known [CHAINS];
  logic [LONGEST-1:0] state [CHAINS];
  logic [LONGEST-1:0] next_state [CHAINS];
  int shift_errors [CHAINS];
  int load_errors [CHAINS];
  int capture_errors [CHAINS];
  int changed;
  int total_errors;

  function automatic void report(string phase, int chain, int position, logic seen, logic wanted);
    $display("FAULT %s chain %0d position %0d (%s): %b, expected %b", phase, chain, position,
             flop_names[chain][position], seen, wanted);
  endfunction

  // Shifts one bit into every chain and checks scan_out against the bit
  // that the last flop of each chain holds, once that bit is known
  task automatic shift_cycle(string phase, input logic [15:0] data);
    logic [15:0] observed;
    int last;
    scan_in = data;
    {ring_in_valid, ring_in_data} = 17'($urandom);
    #(SHIFT_HALF);
    observed = scan_out;
    clk = 1'b1;
    #(SHIFT_HALF);
    clk = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      last = CHAIN_LENGTH[c] - 1;
      if (known[c][last] && observed[c] !== contents[c][last]) begin
        if (shift_errors[c] == 0) begin
          report(phase, c, last, observed[c], contents[c][last]);
        end
        shift_errors[c]++;
      end
      contents[c] = {contents[c][LONGEST-2:0], data[c]};
      known[c] = {known[c][LONGEST-2:0], 1'b1};
    end
  endtask

  task automatic check_load(string phase);
    sample_state(state);
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        if (state[c][p] !== contents[c][p]) begin
          if (load_errors[c] == 0) begin
            report(phase, c, p, state[c][p], contents[c][p]);
          end
          load_errors[c]++;
        end
      end
    end
  endtask

  initial begin
    logic [3:0] captured_ir;
    int tap_errors;

    // power-up reset of both the core and the TAP
    repeat (10) begin
      #(SHIFT_HALF) clk = 1'b1;
      #(SHIFT_HALF) clk = 1'b0;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #(SHIFT_HALF);

    // SCAN_MODE through the TAP; +no_scan_mode leaves it out to show that the
    // shift depends on it
    check_idcode(tap_errors);
    if (!$test$plusargs("no_scan_mode")) begin
      tap_instruction(4'b0100, captured_ir);
      if (captured_ir[1:0] !== 2'b01) begin
        $display("FAULT Capture-IR gives %b", captured_ir);
        tap_errors++;
      end
      $display("SCAN_MODE loaded at %0.0f ns", $realtime);
    end

    // Flush with 0101, which tells every pair of neighbours apart, then load
    // random bits. From the first bit out, scan_out shows each chain's length.
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      known[c] = '0;
    end
    for (int t = 0; t < LONGEST + EXTRA; t++) begin
      shift_cycle("flush", {16{t[0]}});
    end
    check_load("flush load");
    for (int t = 0; t < LONGEST; t++) begin
      shift_cycle("shift", 16'($urandom));
    end
    check_load("random load");

    // one capture cycle at the functional period
    if ($test$plusargs("scan_en_late")) begin
      #(SHIFT_HALF - 5ns) scan_en = 1'b0;
      #(5ns);
    end else begin
      scan_en = 1'b0;
      #(SHIFT_HALF);
    end
    if ($test$plusargs("ring_in_in_capture")) begin
      ring_in_data = ~ring_in_data;
    end
    if ($test$plusargs("rst_n_in_capture")) begin
      rst_n = ~rst_n;
    end
    sample_next(next_state);
    clk = 1'b1;
    #(CAPTURE_HALF);
    clk = 1'b0;
    #(CAPTURE_HALF);
    sample_state(state);
    changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < CHAIN_LENGTH[c]; p++) begin
        changed += int'(state[c][p] !== contents[c][p]);
        if (state[c][p] !== next_state[c][p]) begin
          if (capture_errors[c] == 0) begin
            report("capture", c, p, state[c][p], next_state[c][p]);
          end
          capture_errors[c]++;
        end
      end
      contents[c] = state[c];
    end

    // unload: the captured state leaves the last flop first
    scan_en = 1'b1;
    for (int t = 0; t < LONGEST; t++) begin
      shift_cycle("unload", 16'($urandom));
    end

    // results
    total_errors = tap_errors + ring_input_errors + reset_errors + scan_enable_errors;
    $display("chain  port          flops  shift  load  capture");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  scan_in[%2d]  %5d  %5d  %4d  %7d", c, c, CHAIN_LENGTH[c], shift_errors[c],
               load_errors[c], capture_errors[c]);
      total_errors += shift_errors[c] + load_errors[c] + capture_errors[c];
    end
    $display("capture changed %0d flops", changed);
    if (changed == 0) begin
      $display("FAULT the capture cycle changed no flop");
      total_errors++;
    end
    if (total_errors == 0) begin
      $display("PASS scan simulation");
    end else begin
      $display("FAIL scan simulation: %0d errors", total_errors);
    end
    $finish;
  end

endmodule
