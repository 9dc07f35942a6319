// Iteration control and result register. A column starts once its buffer is
// full and its start transfer has arrived. After each iteration the divider's
// step updates the estimate and either ends the fit or starts the next
// iteration in the following cycle. A finished fit waits for a free result
// register, loads it and frees the buffer.
module fte_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        column_ready,
  input  logic [23:0] column_start,
  input  logic [3:0]  column_tag,
  input  logic [3:0]  column_flags,
  output logic        column_free,

  output logic        iteration_start,
  output logic [23:0] estimate,
  input  logic [23:0] residual,
  input  logic        step_done,
  input  logic        step_zero,
  input  logic        step_negative,
  input  logic [14:0] step_magnitude,

  input  logic [15:0] tolerance,
  input  logic [4:0]  max_iter,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [3:0]  res_tag,
  input  logic        res_ack,

  output logic        idle
);

  typedef enum logic [1:0] {
    IDLE,
    FIT,
    HOLD
  } state_t;

  state_t     state;
  logic [4:0] iterations;
  logic       not_converged;
  logic       zero_divisor;
  logic       ack_q;

  // estimate update
  logic signed [25:0] stepped;
  logic [23:0]        next_estimate;
  logic [4:0]         next_iterations;
  logic [4:0]         iteration_limit;
  logic               converged;
  logic               limit_reached;

  assign stepped = step_negative ? $signed({2'b00, estimate}) - $signed({11'd0, step_magnitude})
                                 : $signed({2'b00, estimate}) + $signed({11'd0, step_magnitude});

  always_comb begin
    if (stepped[25]) begin
      next_estimate = '0;
    end else if (stepped[24]) begin
      next_estimate = '1;
    end else begin
      next_estimate = stepped[23:0];
    end
  end

  assign next_iterations = iterations + 5'd1;
  assign iteration_limit = (max_iter == 5'd0) ? 5'd1 : max_iter;
  assign converged = ({1'b0, step_magnitude} <= tolerance);
  assign limit_reached = (next_iterations >= iteration_limit);

  // iteration sequence
  logic result_free;

  assign result_free = !res_valid && !ack_q;
  assign iteration_start = ((state == IDLE) && column_ready)
                        || ((state == FIT) && step_done && !step_zero && !converged && !limit_reached);
  assign column_free = (state == HOLD) && result_free;
  assign idle = (state == IDLE) && !res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      estimate <= '0;
      iterations <= '0;
      not_converged <= 1'b0;
      zero_divisor <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (column_ready) begin
            state <= FIT;
            estimate <= column_start;
            iterations <= '0;
            not_converged <= 1'b0;
            zero_divisor <= 1'b0;
          end
        end
        FIT: begin
          if (step_done) begin
            if (step_zero) begin
              state <= HOLD;
              zero_divisor <= 1'b1;
            end else begin
              estimate <= next_estimate;
              iterations <= next_iterations;
              if (converged) begin
                state <= HOLD;
              end else if (limit_reached) begin
                state <= HOLD;
                not_converged <= 1'b1;
              end
            end
          end
        end
        default: begin  // HOLD
          if (result_free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
      res_tag <= '0;
    end else begin
      ack_q <= res_ack;
      if (column_free) begin
        res_valid <= 1'b1;
        res_data <= {2'b00, column_flags, zero_divisor, not_converged, 3'b000, iterations,
                     residual, estimate};
        res_tag <= column_tag;
      end else if (ack_q) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
