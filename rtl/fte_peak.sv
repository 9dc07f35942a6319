// Peak search and start value. The power of bins lo-1 to hi+1 arrives from
// fte_xform one bin every second cycle, so each bin is compared in one cycle
// and taken in the next, keeping the lowest bin of lo to hi with the largest
// power and its two neighbours. A three-point refinement with a serial divider
// gives the offset in 1/256 bin, and a serial multiply by SCALE the start value.
module fte_peak (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  bin_lo,
  input  logic [7:0]  bin_hi,
  input  logic [15:0] scale,
  output logic [7:0]  bin_first,
  output logic [7:0]  bin_last,
  output logic        peak_idle,

  input  logic        power_valid,
  input  logic        power_last,
  input  logic [33:0] power_value,
  input  logic [2:0]  power_flags,

  output logic        start_valid,
  output logic [23:0] start_value,
  output logic [3:0]  start_flags
);

  typedef enum logic [2:0] {
    SEARCH,
    CURVATURE,
    CHECK,
    LIMIT,
    DIVIDE,
    OFFSET,
    MULTIPLY,
    DONE
  } state_t;

  state_t state;

  // search range
  logic [7:0] range_lo;
  logic [7:0] range_hi;
  logic [7:0] lo_clamped;
  logic [7:0] hi_clamped;

  assign lo_clamped = (bin_lo == 8'd0) ? 8'd1 : ((bin_lo > 8'd254) ? 8'd254 : bin_lo);
  assign hi_clamped = (bin_hi < range_lo) ? range_lo : ((bin_hi > 8'd254) ? 8'd254 : bin_hi);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_lo <= 8'd1;
      range_hi <= 8'd254;
    end else begin
      range_lo <= lo_clamped;
      range_hi <= hi_clamped;
    end
  end

  assign bin_first = range_lo - 8'd1;
  assign bin_last = range_hi + 8'd1;

  // search
  logic        searching;
  logic        have_best;
  logic        next_pending;
  logic [7:0]  bin;
  logic [7:0]  best_bin;
  logic [33:0] previous_power;
  logic [33:0] power_below;
  logic [33:0] power_peak;
  logic [33:0] power_above;
  logic [2:0]  column_flags;
  logic        arrived;
  logic [33:0] arrived_power;
  logic        arrived_last;
  logic        arrived_greater;
  logic        in_range;
  logic        new_best;

  assign peak_idle = (state == SEARCH) & ~searching;

  // The first and last bins of the stream are neighbours only.
  assign in_range = searching & ~arrived_last;
  assign new_best = arrived & in_range & (~have_best | arrived_greater);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_power <= '0;
      arrived_last <= 1'b0;
      arrived_greater <= 1'b0;
    end else begin
      arrived <= power_valid;
      if (power_valid) begin
        arrived_power <= power_value;
        arrived_last <= power_last;
        arrived_greater <= power_value > power_peak;
      end
    end
  end

  // refinement
  logic signed [34:0] numerator;
  logic signed [36:0] denominator;
  logic [34:0]        magnitude;
  logic [35:0]        remainder;
  logic [35:0]        remainder_doubled;
  logic [35:0]        remainder_reduced;
  // The divider decides each quotient bit one step ahead: quotient_bit holds
  // whether twice the remainder reaches the denominator, and the next bit is
  // read from both outcomes of the current step. The remainder's select then
  // comes from a register, and the step's longest path is one comparison.
  logic               quotient_bit;
  logic               quotient_bit_next;
  logic [38:0]        denominator_triple;
  logic [37:0]        remainder_quadrupled;
  logic [5:0]         quotient;
  logic [6:0]         quotient_next;
  logic [2:0]         divide_count;
  logic               flat;
  // The offset is held as a magnitude and takes the numerator's sign in
  // OFFSET, so that the divider's last step ends at a register rather than
  // running on through a negation.
  logic [7:0]         delta_magnitude;
  logic [8:0]         delta;
  logic [15:0]        bin_position;
  logic [15:0]        multiplier;
  logic [31:0]        accumulator;
  logic [3:0]         multiply_count;

  assign magnitude = numerator[34] ? 35'(-numerator) : 35'(numerator);
  assign remainder_doubled = {remainder[34:0], 1'b0};
  assign remainder_reduced = remainder_doubled - denominator[35:0];
  assign quotient_next = {quotient[5:0], quotient_bit};
  // The remainder stays below the denominator, so the next step compares
  // 2(2r - d) or 2(2r) with d, that is 4r with 3d or with d.
  assign remainder_quadrupled = {remainder, 2'b00};
  assign quotient_bit_next = quotient_bit ? ({1'b0, remainder_quadrupled} >= denominator_triple)
                                          : (remainder_quadrupled >= 38'(denominator));
  assign delta = numerator[34] ? -{1'b0, delta_magnitude} : {1'b0, delta_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      searching <= 1'b0;
      have_best <= 1'b0;
      next_pending <= 1'b0;
      bin <= '0;
      best_bin <= '0;
      previous_power <= '0;
      power_below <= '0;
      power_peak <= '0;
      power_above <= '0;
      column_flags <= '0;
      numerator <= '0;
      denominator <= '0;
      remainder <= '0;
      quotient_bit <= 1'b0;
      denominator_triple <= '0;
      quotient <= '0;
      divide_count <= '0;
      flat <= 1'b0;
      delta_magnitude <= '0;
      bin_position <= '0;
      multiplier <= '0;
      accumulator <= '0;
      multiply_count <= '0;
      start_valid <= 1'b0;
      start_value <= '0;
      start_flags <= '0;
    end else begin
      start_valid <= 1'b0;

      case (state)
        SEARCH: begin
          if (arrived) begin
            if (!searching) begin
              searching <= 1'b1;
              have_best <= 1'b0;
              next_pending <= 1'b0;
              bin <= bin_first + 8'd1;
              column_flags <= power_flags;
            end else begin
              bin <= bin + 8'd1;
            end
            previous_power <= arrived_power;

            if (new_best) begin
              have_best <= 1'b1;
              best_bin <= bin;
              power_below <= previous_power;
              power_peak <= arrived_power;
              next_pending <= 1'b1;
            end else if (next_pending) begin
              power_above <= arrived_power;
              next_pending <= 1'b0;
            end

            if (arrived_last) begin
              searching <= 1'b0;
              state <= CURVATURE;
            end
          end
        end

        CURVATURE: begin
          numerator <= 35'(power_above) - 35'(power_below);
          denominator <= ((37'(power_peak) << 1) - 37'(power_below) - 37'(power_above)) << 1;
          state <= CHECK;
        end

        // no curvature: offset 0 and FLAT_PEAK
        CHECK: begin
          flat <= denominator[36] || denominator == '0;
          delta_magnitude <= '0;
          remainder <= {magnitude, 1'b0};
          denominator_triple <= 39'(denominator) + 39'({denominator, 1'b0});
          if (denominator[36] || denominator == '0) begin
            state <= OFFSET;
          end else begin
            state <= LIMIT;
          end
        end

        // An offset of half a bin or more is clamped to 128 without dividing.
        LIMIT: begin
          quotient <= '0;
          divide_count <= '0;
          quotient_bit <= {remainder, 1'b0} >= denominator;
          if ({1'b0, remainder} >= denominator) begin
            delta_magnitude <= 8'd128;
            state <= OFFSET;
          end else begin
            state <= DIVIDE;
          end
        end

        // 2|num| < den here, so the quotient has seven bits
        DIVIDE: begin
          remainder <= quotient_bit ? remainder_reduced : remainder_doubled;
          quotient_bit <= quotient_bit_next;
          quotient <= quotient_next[5:0];
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd6) begin
            delta_magnitude <= {1'b0, quotient_next};
            state <= OFFSET;
          end
        end

        OFFSET: begin
          bin_position <= {best_bin, 8'd0} + {{7{delta[8]}}, delta};
          multiplier <= scale;
          accumulator <= '0;
          multiply_count <= '0;
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          accumulator <= {accumulator[30:0], 1'b0} + (multiplier[15] ? {16'd0, bin_position} : 32'd0);
          multiplier <= {multiplier[14:0], 1'b0};
          multiply_count <= multiply_count + 4'd1;
          if (multiply_count == 4'd15) begin
            state <= DONE;
          end
        end

        default: begin
          start_valid <= 1'b1;
          start_value <= accumulator[31:8];
          start_flags <= {flat, column_flags};
          state <= SEARCH;
        end
      endcase
    end
  end

endmodule
