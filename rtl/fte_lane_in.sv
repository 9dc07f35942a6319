// Lane input: port registers, spectrum buffer fill and the start queue.
// Samples fill the two buffers alternately, 512 to a column, and start
// transfers wait in a two-entry queue. The fit takes the buffers in the same
// order, so the queue head always belongs to the buffer under fit. A buffer
// is busy from its first sample until its result is loaded, and freeing it
// pops the queue and returns a credit.
module fte_lane_in (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_wr_valid,
  input  logic [15:0]      in_wr_data,
  input  logic             in_start_valid,
  input  logic [23:0]      in_start_value,
  input  logic [3:0]       in_start_tag,
  input  logic [3:0]       in_start_flags,
  output logic             in_credit,

  output logic [1:0]       buffer_req,
  output logic [1:0]       buffer_write,
  output logic [1:0][8:0]  buffer_addr,
  output logic [15:0]      buffer_wdata,
  input  logic [1:0][15:0] buffer_rdata,

  input  logic             spectrum_req,
  input  logic [8:0]       spectrum_addr,
  output logic [15:0]      spectrum_rdata,

  output logic             column_ready,
  output logic [23:0]      column_start,
  output logic [3:0]       column_tag,
  output logic [3:0]       column_flags,
  input  logic             column_free,

  output logic [1:0]       busy
);

  // port registers
  logic        write_valid;
  logic        start_valid;
  logic [31:0] start_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      buffer_wdata <= '0;
      start_valid <= 1'b0;
      start_entry <= '0;
      in_credit <= 1'b0;
    end else begin
      write_valid <= in_wr_valid;
      buffer_wdata <= in_wr_data;
      start_valid <= in_start_valid;
      start_entry <= {in_start_flags, in_start_tag, in_start_value};
      in_credit <= column_free;
    end
  end

  // buffer fill and fit order
  logic       fill_buffer;
  logic [8:0] fill_count;
  logic       fit_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_count <= '0;
      fit_buffer <= 1'b0;
      busy <= '0;
    end else begin
      if (write_valid) begin
        fill_count <= fill_count + 9'd1;
        if (fill_count == 9'd511) begin
          fill_buffer <= ~fill_buffer;
        end
      end
      if (column_free) begin
        fit_buffer <= ~fit_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (write_valid && (fill_count == 9'd0) && (fill_buffer == b[0])) begin
          busy[b] <= 1'b1;
        end else if (column_free && (fit_buffer == b[0])) begin
          busy[b] <= 1'b0;
        end
      end
    end
  end

  // A busy buffer is full unless it is the one being filled.
  logic fit_buffer_full;

  assign fit_buffer_full = busy[fit_buffer] && !((fill_buffer == fit_buffer) && (fill_count != 9'd0));

  // memory ports; the top writes only a free buffer, never the one under fit
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b] = write_valid && (fill_buffer == b[0]);
      buffer_req[b] = buffer_write[b] || (spectrum_req && (fit_buffer == b[0]));
      buffer_addr[b] = buffer_write[b] ? fill_count : spectrum_addr;
    end
  end

  assign spectrum_rdata = buffer_rdata[fit_buffer];

  // start queue
  logic [31:0] queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        push;

  assign push = start_valid && (queue_count != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[queue_tail] <= start_entry;
        queue_tail <= ~queue_tail;
      end
      if (column_free) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, column_free};
    end
  end

  assign column_ready = fit_buffer_full && (queue_count != 2'd0);
  assign column_start = queue[queue_head][23:0];
  assign column_tag = queue[queue_head][27:24];
  assign column_flags = queue[queue_head][31:28];

endmodule
