// TAP access as a tester makes it
// tms and tdi change while tck is low, and tdo is taken just before the rising
// edge, half a period after the TAP changed it on the falling edge.

localparam time TCK_HALF = 25ns;

// Instructions and register lengths, compared with doc/test_access.rst by check_map.py
localparam int IR_LENGTH = 4;
localparam logic [IR_LENGTH-1:0] IR_IDCODE = 4'b0001;
localparam logic [IR_LENGTH-1:0] IR_BYPASS = 4'b1111;
localparam logic [IR_LENGTH-1:0] IR_SCAN_MODE = 4'b0100;
localparam logic [IR_LENGTH-1:0] IR_MBIST_CTRL = 4'b0101;
localparam logic [IR_LENGTH-1:0] IR_MBIST_STATUS = 4'b0110;
localparam int IDCODE_LENGTH = 32;
localparam int MBIST_CTRL_LENGTH = 1;
localparam int MBIST_STATUS_LENGTH = 40;
localparam logic [IDCODE_LENGTH-1:0] IDCODE = 32'h1F7E_0001;

task automatic tap_clock(input logic mode, input logic data, output logic sampled);
  tms = mode;
  tdi = data;
  #(TCK_HALF);
  sampled = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

task automatic tap_reset();
  logic unused;
  repeat (5) tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
task automatic tap_instruction(input logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] captured);
  logic unused;
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  for (int i = 0; i < IR_LENGTH; i++) begin
    tap_clock(i == IR_LENGTH - 1, code[i], captured[i]);
  end
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
task automatic tap_data(input int width, input logic [63:0] value, output logic [63:0] captured);
  logic unused;
  captured = '0;
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  for (int i = 0; i < width; i++) begin
    tap_clock(i == width - 1, value[i], captured[i]);
  end
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
endtask

// IDCODE is selected after Test-Logic-Reset
task automatic check_idcode(output int errors);
  logic [63:0] captured;
  tap_reset();
  tap_data(IDCODE_LENGTH, '0, captured);
  errors = 0;
  if (captured[IDCODE_LENGTH-1:0] !== IDCODE) begin
    $display("FAULT IDCODE reads %h, not %h", captured[IDCODE_LENGTH-1:0], IDCODE);
    errors = 1;
  end
endtask
