// Lane dispatch. Two credits per lane stand for its spectrum buffers. A buffer
// is reserved before a column may start, on the lane with the most free
// buffers and round-robin among equals. The resampled samples then stream to
// that lane, and the start transfer follows in column order once fte_peak has
// the start value.
module fte_dispatch (
  input  logic        clk,
  input  logic        rst_n,

  output logic        lane_reserved,
  input  logic        column_start,
  output logic [1:0]  column_lane,
  output logic [3:0]  column_tag,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic        start_valid,
  input  logic [23:0] start_value,
  input  logic [3:0]  start_flags,

  input  logic [3:0]  lane_credit,
  output logic [3:0]  in_wr_valid,
  output logic [15:0] in_wr_data,
  output logic [3:0]  in_start_valid,
  output logic [23:0] in_start_value,
  output logic [3:0]  in_start_tag,
  output logic [3:0]  in_start_flags
);

  // credits and lane choice
  logic [3:0][1:0] credits;
  logic [1:0]      reserved_lane;
  logic [1:0]      next_lane;
  logic [3:0]      both_free;
  logic [3:0]      one_free;
  logic [3:0]      candidates;
  logic [1:0]      choice;
  logic            choice_valid;
  logic            reserve;
  logic [3:0]      credit_taken;

  for (genvar k = 0; k < 4; k++) begin : g_free
    assign both_free[k] = credits[k] == 2'd2;
    assign one_free[k] = credits[k] != 2'd0;
    assign credit_taken[k] = reserve & (choice == 2'(k));
  end

  assign candidates = (|both_free) ? both_free : one_free;
  assign choice_valid = |candidates;
  assign reserve = ~lane_reserved & choice_valid;

  // first candidate at or after next_lane
  always_comb begin
    choice = next_lane;
    for (int i = 3; i >= 0; i--) begin
      if (candidates[2'(next_lane + 2'(i))]) begin
        choice = 2'(next_lane + 2'(i));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= {4{2'd2}};
      lane_reserved <= 1'b0;
      reserved_lane <= '0;
      next_lane <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        credits[k] <= credits[k] + {1'b0, lane_credit[k]} - {1'b0, credit_taken[k]};
      end

      if (column_start) begin
        lane_reserved <= 1'b0;
      end else if (reserve) begin
        lane_reserved <= 1'b1;
        reserved_lane <= choice;
        next_lane <= choice + 2'd1;
      end
    end
  end

  // Lane and tag of each column until its start transfer. Two places are
  // enough, because column n+2 can start only after the transform of column
  // n+1, which waits for the split of column n.
  logic [1:0]      load_lane;
  logic [3:0]      tag_count;
  logic [1:0][5:0] order;
  logic            order_write;
  logic            order_read;
  logic [5:0]      order_head;

  assign column_lane = reserved_lane;
  assign order_head = order[order_read];
  assign column_tag = tag_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lane <= '0;
      tag_count <= '0;
      order <= '0;
      order_write <= 1'b0;
      order_read <= 1'b0;
    end else begin
      if (column_start) begin
        load_lane <= reserved_lane;
        tag_count <= tag_count + 4'd1;
        order[order_write] <= {reserved_lane, tag_count};
        order_write <= ~order_write;
      end
      if (start_valid) begin
        order_read <= ~order_read;
      end
    end
  end

  // lane transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_wr_valid <= '0;
      in_wr_data <= '0;
      in_start_valid <= '0;
      in_start_value <= '0;
      in_start_tag <= '0;
      in_start_flags <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        in_wr_valid[k] <= sample_valid & (load_lane == 2'(k));
        in_start_valid[k] <= start_valid & (order_head[5:4] == 2'(k));
      end
      in_wr_data <= sample_data;
      if (start_valid) begin
        in_start_value <= start_value;
        in_start_tag <= order_head[3:0];
        in_start_flags <= start_flags;
      end
    end
  end

endmodule
