// Register ring node and its bridge into the core clock domain.
// On ring_clk the node passes foreign packets and all responses on one cycle
// later, drops the flits that arrive after its reset before the first idle
// cycle, takes four-flit requests that carry NODE_ID, and answers each with
// one response that it inserts only between forwarded packets. An access
// crosses to clk through a four-phase request and acknowledge handshake over
// registers that hold address, data and read result without reset.
module fte_ring_node #(
  parameter logic [7:0] NODE_ID = 8'h21
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] STATUS_BUSY = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_START,
    ACCESS_WAIT,
    ACCESS_REPLY
  } access_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic        in_framed;
  logic        flit_valid;
  logic        in_open;
  logic [1:0]  in_next;
  logic        in_forward;
  logic [1:0]  flit_index;
  logic        head_request;
  logic        forward_now;
  logic        take_flit;
  logic        request_complete;

  logic        staged_write;
  logic [15:0] staged_address;
  logic [15:0] staged_high;

  access_state_t access_state;
  logic        bridge_request;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        outstanding;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  logic        refusal_pending;
  logic [1:0]  refusal_status;
  logic [15:0] refusal_address;

  logic        send_active;
  logic [1:0]  send_index;
  logic        send_refusal;
  logic        send_start;
  logic        sending;
  logic        sending_refusal;
  logic [1:0]  send_flit;
  logic [15:0] response_flit;

  logic [15:0] fifo_data [4];
  logic [1:0]  fifo_index [4];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic        candidate_valid;
  logic [1:0]  candidate_index;
  logic [15:0] candidate_data;
  logic        out_open;
  logic        emit_forward;
  logic        push;
  logic        pop;

  core_state_t core_state;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge;
  logic        core_ready;
  logic [1:0]  core_reply_status;
  logic [31:0] core_reply_data;

  // Incoming flits
  // A run of flits that was under way when the ring reset ended has no known
  // packet boundary. Until the node has seen a cycle with ring_in_valid low,
  // it neither takes nor forwards a flit.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_framed <= 1'b0;
    end else if (!ring_in_valid) begin
      in_framed <= 1'b1;
    end
  end

  assign flit_valid = ring_in_valid && in_framed;
  assign flit_index = in_open ? in_next : 2'd0;
  assign head_request = (ring_in_data[15:8] == NODE_ID)
                      && ((ring_in_data[7:6] == KIND_WRITE) || (ring_in_data[7:6] == KIND_READ));
  assign forward_now = flit_valid && ((flit_index == 2'd0) ? !head_request : in_forward);
  assign take_flit = flit_valid && !forward_now;
  assign request_complete = take_flit && (flit_index == 2'd3);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_open <= 1'b0;
      in_next <= 2'd0;
      in_forward <= 1'b0;
    end else begin
      in_open <= flit_valid && (flit_index != 2'd3);
      if (flit_valid) begin
        in_next <= flit_index + 2'd1;
      end
      if (flit_valid && (flit_index == 2'd0)) begin
        in_forward <= !head_request;
      end
    end
  end

  // Request assembly
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      staged_write <= 1'b0;
      staged_address <= '0;
      staged_high <= '0;
    end else if (take_flit) begin
      case (flit_index)
        2'd0: staged_write <= ring_in_data[7:6] == KIND_WRITE;
        2'd1: staged_address <= ring_in_data;
        2'd2: staged_high <= ring_in_data;
        default: ;
      endcase
    end
  end

  assign outstanding = access_state != ACCESS_IDLE;

  // Held request has no reset, because a ring reset must not change what the core reads
  always_ff @(posedge ring_clk) begin
    if (request_complete && !outstanding && !refusal_pending && core_ready_sync) begin
      reg_write <= staged_write;
      reg_addr <= staged_address;
      reg_wdata <= {staged_high, ring_in_data};
    end
  end

  // Access and refusal
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_state <= ACCESS_IDLE;
      bridge_request <= 1'b0;
      reply_status <= '0;
      reply_data <= '0;
      refusal_pending <= 1'b0;
      refusal_status <= '0;
      refusal_address <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_complete && !refusal_pending && core_ready_sync) begin
            access_state <= ACCESS_START;
          end
        end

        // The core may still hold its acknowledge from an access cut short by
        // a ring reset. The new request waits until it has fallen.
        ACCESS_START: begin
          if (!acknowledge_sync) begin
            bridge_request <= 1'b1;
            access_state <= ACCESS_WAIT;
          end
        end

        ACCESS_WAIT: begin
          if (acknowledge_sync) begin
            bridge_request <= 1'b0;
            reply_status <= core_reply_status;
            reply_data <= core_reply_data;
            access_state <= ACCESS_REPLY;
          end
        end

        ACCESS_REPLY: begin
          if (sending && !sending_refusal && (send_flit == 2'd3)) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase

      if (request_complete && !refusal_pending && (outstanding || !core_ready_sync)) begin
        refusal_pending <= 1'b1;
        refusal_status <= outstanding ? STATUS_BUSY : STATUS_RESET;
        refusal_address <= staged_address;
      end else if (sending && sending_refusal && (send_flit == 2'd3)) begin
        refusal_pending <= 1'b0;
      end
    end
  end

  // Response
  assign fifo_empty = fifo_count == 3'd0;
  assign send_start = !send_active
                   && ((access_state == ACCESS_REPLY) || refusal_pending)
                   && fifo_empty
                   && !forward_now
                   && !out_open;
  assign sending = send_start || send_active;
  assign sending_refusal = send_active ? send_refusal : (access_state != ACCESS_REPLY);
  assign send_flit = send_active ? send_index : 2'd0;

  always_comb begin
    case (send_flit)
      2'd0: response_flit = {NODE_ID, KIND_RESPONSE, sending_refusal ? refusal_status : reply_status, 4'b0000};
      2'd1: response_flit = sending_refusal ? refusal_address : reg_addr;
      2'd2: response_flit = sending_refusal ? 16'h0000 : reply_data[31:16];
      default: response_flit = sending_refusal ? 16'h0000 : reply_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_active <= 1'b0;
      send_index <= 2'd0;
      send_refusal <= 1'b0;
    end else if (sending) begin
      send_active <= send_flit != 2'd3;
      send_index <= send_flit + 2'd1;
      send_refusal <= sending_refusal;
    end
  end

  // Forwarding
  // A forwarded flit that has to wait goes through the buffer. A gap is put
  // between an unfinished sequence and the next packet start, because the
  // next node would otherwise count the two as one packet.
  assign candidate_valid = !fifo_empty || forward_now;
  assign candidate_index = fifo_empty ? flit_index : fifo_index[fifo_read_pointer];
  assign candidate_data = fifo_empty ? ring_in_data : fifo_data[fifo_read_pointer];
  assign emit_forward = !sending && candidate_valid && !((candidate_index == 2'd0) && out_open);
  assign pop = emit_forward && !fifo_empty;
  assign push = forward_now && !(emit_forward && fifo_empty);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        fifo_data[i] <= '0;
        fifo_index[i] <= '0;
      end
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_data[fifo_write_pointer] <= ring_in_data;
        fifo_index[fifo_write_pointer] <= flit_index;
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (push && !pop) begin
        fifo_bound: assert (fifo_count != 3'd4);
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      out_open <= 1'b0;
    end else begin
      ring_out_valid <= sending || emit_forward;
      out_open <= emit_forward && (candidate_index != 2'd3);
      if (sending) begin
        ring_out_data <= response_flit;
      end else if (emit_forward) begin
        ring_out_data <= candidate_data;
      end
    end
  end

  fte_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  fte_sync u_ready_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  // Core side
  fte_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bridge_request),
    .q    (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      request_seen <= 1'b0;
      core_state <= CORE_IDLE;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      request_seen <= request_sync;
      reg_req <= 1'b0;

      case (core_state)
        // A request that a ring reset cut after one cycle is never acted on
        CORE_IDLE: begin
          if (request_sync && request_seen) begin
            reg_req <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (reg_done) begin
            acknowledge <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Held result has no reset, because a core reset must not change what the ring reads
  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && reg_done) begin
      core_reply_status <= reg_status;
      core_reply_data <= reg_rdata;
    end
  end

endmodule
