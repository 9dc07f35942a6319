// Serial divider for the Gauss-Newton step, trunc(256 S_jr / S_jj) clamped
// to 32767 in magnitude. We divide |S_jr| << 8 by S_jj non-restoring, one
// quotient bit a cycle from the 2**15 bit down, so the loop is one adder with
// no select after it, and a set 2**15 bit saturates the magnitude. The sums
// are read straight from the accumulators, which hold still until long after
// done.
module fte_lane_div (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [39:0] numerator,
  input  logic        [39:0] denominator,

  output logic               done,
  output logic               zero,
  output logic               negative,
  output logic        [14:0] magnitude
);

  logic [39:0]        absolute;
  logic               running;
  logic [3:0]         step_count;
  logic               overflow;
  logic signed [40:0] remainder;
  logic [7:0]         feed;
  logic [14:0]        quotient;

  assign absolute = numerator[39] ? 40'(-numerator) : numerator;

  // The remainder starts at |S_jr| >> 8, so the first step forms
  // |S_jr| >> 7 - S_jj, which is not negative exactly when the quotient
  // reaches 2**15.
  logic signed [41:0] shifted;
  logic signed [41:0] divisor;
  logic signed [41:0] next_remainder;

  assign shifted = {remainder, feed[7]};
  assign divisor = {2'b00, denominator};
  assign next_remainder = remainder[40] ? shifted + divisor : shifted - divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_count <= '0;
      done <= 1'b0;
      zero <= 1'b0;
      negative <= 1'b0;
      overflow <= 1'b0;
      remainder <= '0;
      feed <= '0;
      quotient <= '0;
    end else begin
      done <= running && (step_count == 4'd15);

      if (start) begin
        running <= 1'b1;
        step_count <= '0;
        zero <= (denominator == 40'd0);
        negative <= numerator[39];
        remainder <= {9'd0, absolute[39:8]};
        feed <= absolute[7:0];
      end else if (running) begin
        step_count <= step_count + 4'd1;
        if (step_count == 4'd15) begin
          running <= 1'b0;
        end
        feed <= {feed[6:0], 1'b0};
        remainder <= next_remainder[40:0];
        if (step_count == 4'd0) begin
          overflow <= !next_remainder[41];
        end else begin
          quotient <= {quotient[13:0], !next_remainder[41]};
        end
      end
    end
  end

  assign magnitude = overflow ? 15'h7FFF : quotient;

endmodule
