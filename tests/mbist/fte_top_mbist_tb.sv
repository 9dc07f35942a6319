// March C- memory BIST of the fte_top netlist, started and read through the TAP
`timescale 1ns / 1ps

module fte_top_mbist_tb;

  localparam time CLK_HALF = 4.167ns;
  localparam time RING_HALF = 20ns;
  localparam int MEMORIES = 19;
  localparam int POLLS = 400;
  localparam int ALL_DONE = 2 * MEMORIES;
  localparam int ALL_PASSED = 2 * MEMORIES + 1;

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
  logic [15:0] scan_out;
  logic spec_ready;
  logic res_valid;
  logic [63:0] res_data;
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
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  `include "tap_driver.svh"

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3ns;
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(5ms);
    $display("FAIL memory BIST simulation: time-out");
    $finish;
  end

  function automatic string memory_name(int m);
    if (m == 0) begin
      return "resampler table";
    end
    if (m < 3) begin
      return $sformatf("transform memory %0d", m - 1);
    end
    case ((m - 3) % 4)
      0: return $sformatf("lane %0d model table", (m - 3) / 4);
      1: return $sformatf("lane %0d trig table", (m - 3) / 4);
      default: return $sformatf("lane %0d spectrum buffer %0d", (m - 3) / 4, (m - 3) % 4 - 2);
    endcase
  endfunction

  initial begin
    logic [63:0] captured;
    logic [63:0] status;
    logic [IR_LENGTH-1:0] captured_ir;
    logic unused;
    int errors;
    int polls;
    realtime started;
    realtime finished;

    // reset with every clock running
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);

    check_idcode(errors);
    tap_instruction(IR_MBIST_STATUS, captured_ir);
    tap_data(MBIST_STATUS_LENGTH, '0, status);
    if (status[MBIST_STATUS_LENGTH-1:0] !== '0) begin
      $display("FAULT MBIST_STATUS reads %h before any run", status[MBIST_STATUS_LENGTH-1:0]);
      errors++;
    end

    // request
    tap_instruction(IR_MBIST_CTRL, captured_ir);
    tap_data(MBIST_CTRL_LENGTH, 64'd1, captured);
    started = $realtime;
    if (captured[0] !== 1'b0) begin
      $display("FAULT MBIST_CTRL captured %b before the request", captured[0]);
      errors++;
    end

    // poll until all 19 are done
    tap_instruction(IR_MBIST_STATUS, captured_ir);
    polls = 0;
    do begin
      tap_data(MBIST_STATUS_LENGTH, '0, status);
      polls++;
    end while (status[ALL_DONE] !== 1'b1 && polls < POLLS);
    finished = $realtime;
    if (status[ALL_DONE] !== 1'b1) begin
      $display("FAULT no BIST end after %0d status reads", polls);
      errors++;
    end
    $display("BIST ended within %0.0f ns of the request (%0.0f core cycles), %0d status reads",
             finished - started, (finished - started) / (2 * CLK_HALF), polls);

    // per-memory status
    $display("memory  name                      done  fail  bits");
    for (int m = 0; m < MEMORIES; m++) begin
      $display("%6d  %-24s  %4b  %4b  %0d,%0d", m, memory_name(m), status[2*m], status[2*m+1], 2 * m, 2 * m + 1);
      if (status[2*m] !== 1'b1 || status[2*m+1] !== 1'b0) begin
        $display("FAULT memory %0d (%s): done %b, fail %b", m, memory_name(m), status[2*m], status[2*m+1]);
        errors++;
      end
    end
    $display("MBIST_STATUS %h: all done %b (bit %0d), all passed %b (bit %0d)", status[MBIST_STATUS_LENGTH-1:0],
             status[ALL_DONE], ALL_DONE, status[ALL_PASSED], ALL_PASSED);
    if (status[ALL_PASSED] !== 1'b1) begin
      errors++;
    end

    // end the request
    tap_instruction(IR_MBIST_CTRL, captured_ir);
    tap_data(MBIST_CTRL_LENGTH, 64'd0, captured);
    if (captured[0] !== 1'b1) begin
      $display("FAULT MBIST_CTRL captured %b during the run", captured[0]);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS memory BIST simulation");
    end else begin
      $display("FAIL memory BIST simulation: %0d errors", errors);
    end
    $finish;
  end

endmodule
