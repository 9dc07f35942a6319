// Streaming resampler. Table entries are fetched ahead into a short queue,
// where the effective index (never below the one before) and the samples it
// needs are worked out, and output k is made as soon as samples i and i+1 are
// in the two-sample window. A multiply unit of fte_xform, idle while a column
// loads, forms the product, and each output goes to the lane and to the
// transform memory in the same cycle.
module fte_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        column_start,
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic        sample_short,
  input  logic        sample_long,
  output logic        sample_take,

  output logic        out_valid,
  output logic [8:0]  out_index,
  output logic [15:0] out_data,
  output logic        load_done,
  output logic [2:0]  load_flags,
  output logic [16:0] multiply_difference,
  output logic [15:0] multiply_fraction,
  input  logic [15:0] multiply_product,

  input  logic        rtab_req,
  input  logic        rtab_write,
  input  logic [8:0]  rtab_addr,
  input  logic [31:0] rtab_wdata,
  output logic [31:0] rtab_rdata,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic        read_ones,
  output logic        read_zeros
);

  logic active;

  // table memory, shared with the register host port while no column runs
  logic        table_request;
  logic [8:0]  table_address;
  logic [31:0] table_rdata;

  fte_sram_512x32 u_table (
    .clk       (clk),
    .scan_en   (scan_en),
    .req       (active ? table_request : rtab_req),
    .write     (~active & rtab_write),
    .addr      (active ? table_address : rtab_addr),
    .wdata     (rtab_wdata),
    .wmask     ('1),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata({32{bist_data}}),
    .rdata     (table_rdata)
  );

  assign rtab_rdata = table_rdata;
  assign read_ones = &table_rdata;
  assign read_zeros = ~|table_rdata;

  // Fetch: occupancy counts reads on the way, the queue and the head entry.
  // Five places cover the five cycles from a fetch to the earliest use of
  // its entry, so the table keeps up with one output a cycle without the
  // consumer's pop in the fetch decision.
  logic [9:0] fetched;
  logic [2:0] occupancy;
  logic [1:0] read_delay;
  logic       fetch;
  logic       head_pop;

  assign fetch = active & ~fetched[9] & (occupancy != 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_address <= '0;
      fetched <= '0;
      occupancy <= '0;
      read_delay <= '0;
    end else begin
      table_request <= fetch;
      table_address <= fetched[8:0];
      read_delay <= {read_delay[0], table_request};
      occupancy <= occupancy + {2'b00, fetch} - {2'b00, head_pop};
      if (column_start) begin
        fetched <= '0;
      end else if (fetch) begin
        fetched <= fetched + 10'd1;
      end
    end
  end

  // entry: sample count needed, index-511 flag and fraction
  logic [8:0]  index_floor;
  logic [8:0]  table_index;
  logic [8:0]  effective_index;
  logic        table_order;
  logic [26:0] entry;

  assign table_index = table_rdata[24:16];
  assign effective_index = (table_index < index_floor) ? index_floor : table_index;
  assign entry = {(effective_index == 9'd511) ? 10'd512 : {1'b0, effective_index} + 10'd2,
                  effective_index == 9'd511, table_rdata[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_floor <= '0;
      table_order <= 1'b0;
    end else begin
      if (column_start) begin
        index_floor <= '0;
        table_order <= 1'b0;
      end else if (read_delay[1]) begin
        index_floor <= effective_index;
        if (table_index < index_floor) begin
          table_order <= 1'b1;
        end
      end
    end
  end

  // head entry in front of a four-entry queue
  logic [3:0][26:0] queue;
  logic [1:0]       queue_read;
  logic [1:0]       queue_write;
  logic [2:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic             head_valid;
  logic             head_load;
  logic [9:0]       head_need;
  logic             head_end;
  logic [15:0]      head_fraction;

  assign head_load = ~head_valid | head_pop;
  assign queue_pop = head_load & (queue_count != 3'd0);
  assign queue_push = read_delay[1] & ~(head_load & (queue_count == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      head_need <= '0;
      head_end <= 1'b0;
      head_fraction <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_write] <= entry;
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};

      if (head_load) begin
        head_valid <= (queue_count != 3'd0) | read_delay[1];
        {head_need, head_end, head_fraction} <= (queue_count != 3'd0) ? queue[queue_read] : entry;
      end
    end
  end

  // window over the samples: newer is s[received-1], older s[received-2]
  logic [9:0]  received;
  logic [9:0]  received_next;
  logic [9:0]  emitted;
  logic [15:0] older;
  logic [15:0] newer;
  logic        reached;
  logic        reached_with_take;
  logic        draining;
  logic        emit;
  logic        column_short;
  logic        column_long;

  assign draining = emitted[9];
  assign reached = received == head_need;
  assign reached_with_take = received_next == head_need;
  assign sample_take = active & sample_valid & (draining ? ~received[9] : (head_valid & ~reached));
  assign emit = head_valid & ~draining & (reached | (sample_take & reached_with_take));
  assign head_pop = emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      received_next <= 10'd1;
      emitted <= '0;
      older <= '0;
      newer <= '0;
      column_short <= 1'b0;
      column_long <= 1'b0;
    end else begin
      if (column_start) begin
        received <= '0;
        received_next <= 10'd1;
        emitted <= '0;
      end else begin
        if (sample_take) begin
          received <= received_next;
          received_next <= received_next + 10'd1;
          older <= newer;
          newer <= sample_data;
          if (received == 10'd511) begin
            column_short <= sample_short;
            column_long <= sample_long;
          end
        end
        if (emit) begin
          emitted <= emitted + 10'd1;
        end
      end
    end
  end

  // interpolation: y = lo + ((FRAC (hi - lo)) >>> 16)
  logic               stage1_valid;
  logic signed [15:0] stage1_lo;
  logic signed [15:0] stage1_hi;
  logic [15:0]        stage1_fraction;
  logic [3:0]         product_valid;
  logic [3:0][15:0]   product_lo;
  logic [15:0]        window_lo;
  logic [15:0]        window_hi;

  assign window_hi = sample_take ? sample_data : newer;
  assign window_lo = head_end ? window_hi : (sample_take ? newer : older);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_lo <= '0;
      stage1_hi <= '0;
      stage1_fraction <= '0;
      multiply_difference <= '0;
      multiply_fraction <= '0;
      product_valid <= '0;
      product_lo <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
      out_data <= '0;
    end else begin
      stage1_valid <= emit;
      if (emit) begin
        stage1_lo <= window_lo;
        stage1_hi <= window_hi;
        stage1_fraction <= head_fraction;
      end

      // bits 31:16 of the product return four cycles later
      multiply_difference <= 17'(stage1_hi) - 17'(stage1_lo);
      multiply_fraction <= stage1_fraction;
      product_valid <= {product_valid[2:0], stage1_valid};
      product_lo <= {product_lo[2:0], stage1_lo};

      out_valid <= product_valid[3];
      if (out_valid) begin
        out_index <= out_index + 9'd1;
      end
      if (product_valid[3]) begin
        out_data <= product_lo[3] + multiply_product;
      end
    end
  end

  // column end: every output made and every sample taken
  logic outputs_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      outputs_done <= 1'b0;
      load_done <= 1'b0;
      load_flags <= '0;
    end else begin
      load_done <= 1'b0;
      if (column_start) begin
        active <= 1'b1;
        outputs_done <= 1'b0;
      end else if (active) begin
        if (out_valid && out_index == 9'd511) begin
          outputs_done <= 1'b1;
        end
        if (outputs_done && received[9]) begin
          active <= 1'b0;
          load_done <= 1'b1;
          load_flags <= {table_order, column_long, column_short};
        end
      end
    end
  end

endmodule
