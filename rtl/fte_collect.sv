// Result collector. The lane and tag of every started column wait in a FIFO,
// and the head lane's result is taken with the four-phase res_valid/res_ack
// handshake once its tag matches. Results leave on res_* in column order.
module fte_collect (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         column_start,
  input  logic [1:0]   column_lane,
  input  logic [3:0]   column_tag,

  input  logic [3:0]   lane_res_valid,
  input  logic [255:0] lane_res_data,
  input  logic [15:0]  lane_res_tag,
  output logic [3:0]   lane_res_ack,

  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  output logic [3:0]   lane_busy,
  output logic [3:0]   columns_in_flight,
  output logic         result_released
);

  // Column order. A lane holds at most three columns (two buffers and its
  // result register), so twelve places are ever in use.
  logic [15:0][5:0] order;
  logic [3:0]       order_read;
  logic [3:0]       order_write;
  logic [5:0]       head;
  logic [1:0]       head_lane;
  logic [3:0]       head_tag;
  logic             capture;

  assign head = order[order_read];
  assign head_lane = head[5:4];
  assign head_tag = head[3:0];
  assign result_released = res_valid & res_ready;

  // A result whose tag is not the head's is never taken, so a lost or
  // reordered result stops the port rather than releasing a wrong word.
  assign capture = (order_read != order_write) & lane_res_valid[head_lane] & ~lane_res_ack[head_lane]
                   & (lane_res_tag[4*head_lane +: 4] == head_tag) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_read <= '0;
      order_write <= '0;
    end else begin
      if (column_start) begin
        order[order_write] <= {column_lane, column_tag};
        order_write <= order_write + 4'd1;
      end
      if (capture) begin
        order_read <= order_read + 4'd1;
      end
    end
  end

  // handshake: ack rises with the capture and falls once res_valid is seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_res_ack <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (capture && head_lane == 2'(k)) begin
          lane_res_ack[k] <= 1'b1;
        end else if (!lane_res_valid[k]) begin
          lane_res_ack[k] <= 1'b0;
        end
      end
    end
  end

  // result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (capture) begin
        res_valid <= 1'b1;
        res_data <= lane_res_data[64*head_lane +: 64];
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // status
  logic [3:0][1:0] lane_columns;

  for (genvar k = 0; k < 4; k++) begin : g_busy
    assign lane_busy[k] = lane_columns[k] != 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_columns <= '0;
      columns_in_flight <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_columns[k] <= lane_columns[k] + {1'b0, column_start && column_lane == 2'(k)}
                           - {1'b0, capture && head_lane == 2'(k)};
      end
      columns_in_flight <= columns_in_flight + {3'd0, column_start} - {3'd0, result_released};
    end
  end

endmodule
