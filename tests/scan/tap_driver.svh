// TAP access as a tester makes it
// tms and tdi change while tck is low, and tdo is taken just before the rising
// edge, half a period after the TAP changed it on the falling edge.

localparam time TCK_HALF = 25ns;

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
task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic unused;
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b1, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  tap_clock(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) begin
    tap_clock(i == 3, code[i], captured[i]);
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
  tap_data(32, '0, captured);
  errors = 0;
  if (captured[31:0] !== 32'h1F7E_0001) begin
    $display("FAULT IDCODE reads %h, not 1f7e0001", captured[31:0]);
    errors = 1;
  end
endtask
