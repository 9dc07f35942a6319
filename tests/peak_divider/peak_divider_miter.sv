// fte_peak against its restoring-divider reference, both on the same inputs
module peak_divider_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  bin_lo,
  input logic [7:0]  bin_hi,
  input logic [15:0] scale,
  input logic        power_valid,
  input logic        power_last,
  input logic [33:0] power_value,
  input logic [2:0]  power_flags
);

  logic [7:0]  bin_first [2];
  logic [7:0]  bin_last [2];
  logic        peak_idle [2];
  logic        start_valid [2];
  logic [23:0] start_value [2];
  logic [3:0]  start_flags [2];

  fte_peak lookahead (
    .clk, .rst_n, .bin_lo, .bin_hi, .scale,
    .bin_first(bin_first[0]), .bin_last(bin_last[0]), .peak_idle(peak_idle[0]),
    .power_valid, .power_last, .power_value, .power_flags,
    .start_valid(start_valid[0]), .start_value(start_value[0]), .start_flags(start_flags[0])
  );

  fte_peak_restoring restoring (
    .clk, .rst_n, .bin_lo, .bin_hi, .scale,
    .bin_first(bin_first[1]), .bin_last(bin_last[1]), .peak_idle(peak_idle[1]),
    .power_valid, .power_last, .power_value, .power_flags,
    .start_valid(start_valid[1]), .start_value(start_value[1]), .start_flags(start_flags[1])
  );

  // The formal model takes rst_n as a synchronous reset (async2sync), so a
  // low rst_n sets every register in the cycle it is seen. Reset is forced
  // only in the first cycle and is free after it.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) assume (!rst_n);
  end

  // outputs
`define SAME_OUTPUT(name) always_comb output_``name: assert (name[0] == name[1]);
  `SAME_OUTPUT(bin_first)
  `SAME_OUTPUT(bin_last)
  `SAME_OUTPUT(peak_idle)
  `SAME_OUTPUT(start_valid)
  `SAME_OUTPUT(start_value)
  `SAME_OUTPUT(start_flags)
`undef SAME_OUTPUT

  // matched registers
`define SAME(name) always_comb same_``name: assert (lookahead.name == restoring.name);
  `SAME(range_lo)
  `SAME(range_hi)
  `SAME(arrived)
  `SAME(arrived_power)
  `SAME(arrived_last)
  `SAME(arrived_greater)
  `SAME(state)
  `SAME(searching)
  `SAME(have_best)
  `SAME(next_pending)
  `SAME(bin)
  `SAME(best_bin)
  `SAME(previous_power)
  `SAME(power_below)
  `SAME(power_peak)
  `SAME(power_above)
  `SAME(column_flags)
  `SAME(numerator)
  `SAME(denominator)
  `SAME(remainder)
  `SAME(quotient)
  `SAME(divide_count)
  `SAME(flat)
  `SAME(delta_magnitude)
  `SAME(bin_position)
  `SAME(multiplier)
  `SAME(accumulator)
  `SAME(multiply_count)
  `SAME(start_valid)
  `SAME(start_value)
  `SAME(start_flags)
`undef SAME

  // look-ahead divider invariants
  // The look-ahead remainder_doubled drops the remainder's top bit, which is
  // safe only while the remainder stays below the denominator, so induction
  // needs these to rule out states that reset never reaches.
  // Yosys cannot reach an enum member through the instance, so the two
  // states are written as their codes, in state_t's order.
  localparam logic [2:0] LIMIT = 3'd3;
  localparam logic [2:0] DIVIDE = 3'd4;

  logic limiting;
  logic dividing;

  assign limiting = lookahead.state == LIMIT;
  assign dividing = lookahead.state == DIVIDE;

  always_comb begin
    if (limiting || dividing) begin
      denominator_positive: assert (lookahead.denominator > 0);
      denominator_tripled: assert (lookahead.denominator_triple == 39'(lookahead.denominator) * 39'd3);
    end
    if (dividing) begin
      remainder_below: assert (lookahead.remainder < lookahead.denominator);
      quotient_bit_ahead: assert (lookahead.quotient_bit == ({lookahead.remainder, 1'b0} >= lookahead.denominator));
    end
  end

endmodule
