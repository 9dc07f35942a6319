// Spectrum input: port register, two-entry skid buffer and column framing.
// spec_ready comes from a flop, so one more sample can arrive after it falls,
// and the skid buffer takes it. A new column needs a permit, which means a
// reserved lane buffer, a free transform memory and intake enabled. Framing
// then hands the resampler exactly 512 samples, padding a short column with
// zeros and dropping the tail of a long one.
module fte_spec_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spec_valid,
  input  logic [15:0] spec_data,
  input  logic        spec_last,
  output logic        spec_ready,

  input  logic        lane_reserved,
  input  logic        load_ready,
  input  logic        intake_enable,
  output logic        column_start,
  output logic        port_busy,

  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        sample_short,
  output logic        sample_long,
  input  logic        sample_take
);

  // port register, no logic in front of it
  logic        port_valid;
  logic        port_open;
  logic [15:0] port_data;
  logic        port_last;
  logic        port_first;
  logic        at_boundary;
  logic        held_valid;

  assign held_valid = port_valid & port_open;
  assign column_start = held_valid & port_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_open <= 1'b0;
      port_data <= '0;
      port_last <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= spec_valid;
      port_open <= spec_ready;
      port_data <= spec_data;
      port_last <= spec_last;
      port_first <= at_boundary;
    end
  end

  // skid buffer, bypassed while empty
  logic [1:0][15:0] skid_data;
  logic [1:0]       skid_last;
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic             head_valid;
  logic [15:0]      head_data;
  logic             head_last;
  logic             head_consume;
  logic             skid_push;
  logic             skid_pop;
  logic [1:0]       skid_count_next;

  assign head_valid = (skid_count != 2'd0) | held_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[skid_read] : port_data;
  assign head_last = (skid_count != 2'd0) ? skid_last[skid_read] : port_last;
  assign skid_push = held_valid & ~((skid_count == 2'd0) & head_consume);
  assign skid_pop = head_consume & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= '0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_data[skid_write] <= port_data;
        skid_last[skid_write] <= port_last;
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
    end
  end

  // Ready for the next cycle. A transfer in this cycle with spec_last, or a
  // column boundary already reached, needs a fresh permit. The permit seen in
  // the cycle of column_start is already spent. Keep the few gates from
  // spec_valid and spec_last to this flop, because the port leaves little
  // of the cycle.
  logic transfer;
  logic boundary_next;
  logic permit;
  logic space;

  assign transfer = spec_valid & spec_ready;
  assign boundary_next = transfer ? spec_last : at_boundary;
  assign permit = lane_reserved & load_ready & intake_enable & ~column_start & ~(transfer & at_boundary);
  assign space = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~spec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_ready <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      spec_ready <= space & (~boundary_next | permit);
      at_boundary <= boundary_next;
    end
  end

  // A first sample may be taken this cycle while intake is already off, so
  // the port counts as busy until spec_ready has fallen.
  assign port_busy = column_start | (spec_ready & at_boundary & ~intake_enable);

  // framing
  typedef enum logic [1:0] {
    TAKE,
    PAD,
    DROP
  } mode_t;

  mode_t      mode;
  logic [8:0] position;
  logic       output_free;

  assign output_free = ~sample_valid | sample_take;
  assign head_consume = head_valid & ((mode == DROP) | ((mode == TAKE) & output_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= TAKE;
      position <= '0;
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_short <= 1'b0;
      sample_long <= 1'b0;
    end else begin
      if (sample_take) begin
        sample_valid <= 1'b0;
      end

      case (mode)
        TAKE: begin
          if (head_valid && output_free) begin
            sample_valid <= 1'b1;
            sample_data <= head_data;
            sample_short <= 1'b0;
            sample_long <= (position == 9'd511) & ~head_last;
            position <= position + 9'd1;
            if (position == 9'd511 && !head_last) begin
              mode <= DROP;
            end else if (position != 9'd511 && head_last) begin
              mode <= PAD;
            end
          end
        end

        PAD: begin
          if (output_free) begin
            sample_valid <= 1'b1;
            sample_data <= '0;
            sample_short <= 1'b1;
            sample_long <= 1'b0;
            position <= position + 9'd1;
            if (position == 9'd511) begin
              mode <= TAKE;
            end
          end
        end

        default: begin
          if (head_valid && head_last) begin
            mode <= TAKE;
          end
        end
      endcase
    end
  end

endmodule
