// Four-state reset check of fte_top: no control output unknown after reset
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

  always #4.1665 clk = ~clk;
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
    #600;
    expect_known("after power-up reset");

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
