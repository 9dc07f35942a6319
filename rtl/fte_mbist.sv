// March C- controller for every memory of one level, all in parallel.
// A rise of run starts the six elements, one access per cycle across the
// address space, and the same access goes to each memory through its BIST
// port. Read data leaves the wrapper's output register two cycles after the
// request and is compared one cycle later. The verdict is held with done
// until run falls.
module fte_mbist #(
  parameter int COUNT = 4,
  parameter int ADDR_BITS = 9,
  parameter logic [COUNT-1:0] SHORT = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 done,
  output logic [COUNT-1:0]     fail,
  output logic                 bist_en,
  output logic [COUNT-1:0]     bist_req,
  output logic                 bist_write,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic                 bist_data,
  input  logic [COUNT-1:0]     read_ones,
  input  logic [COUNT-1:0]     read_zeros
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LEAD,
    STATE_TEST,
    STATE_TAIL,
    STATE_ABORT,
    STATE_FLUSH,
    STATE_DONE
  } state_t;

  localparam logic [2:0] FIRST_DOWN = 3'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic [2:0] element;
  logic phase;

  logic [COUNT-1:0] read_issued;
  logic [COUNT-1:0] read_landed;
  logic [COUNT-1:0] mismatch;
  logic [COUNT-1:0] failed;
  logic expect_issued;
  logic expect_landed;

  // Operation of an element step
  function automatic logic element_write(input logic [2:0] step_element, input logic step_phase);
    if (step_element == 3'd0) begin
      return 1'b1;
    end
    if (step_element == LAST_ELEMENT) begin
      return 1'b0;
    end
    return step_phase;
  endfunction

  function automatic logic element_data(input logic [2:0] step_element, input logic step_phase);
    case (step_element)
      3'd1, 3'd3: return step_phase;
      3'd2, 3'd4: return ~step_phase;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [COUNT-1:0] memory_select(input logic [ADDR_BITS-1:0] step_address);
    return ~(SHORT & {COUNT{step_address[ADDR_BITS-1]}});
  endfunction

  // Next access
  logic paired;
  logic descending;
  logic address_last;
  logic sequence_end;
  logic [2:0] next_element;
  logic next_phase;
  logic [ADDR_BITS-1:0] next_address;

  always_comb begin
    paired = (element != 3'd0) && (element != LAST_ELEMENT);
    descending = element >= FIRST_DOWN;
    address_last = descending ? (bist_addr == '0) : (bist_addr == '1);
    sequence_end = 1'b0;
    next_element = element;
    next_phase = 1'b0;
    next_address = bist_addr;

    if (paired && !phase) begin
      next_phase = 1'b1;
    end else if (address_last) begin
      sequence_end = element == LAST_ELEMENT;
      next_element = element + 3'd1;
      next_address = (next_element >= FIRST_DOWN) ? '1 : '0;
    end else if (descending) begin
      next_address = bist_addr - 1'b1;
    end else begin
      next_address = bist_addr + 1'b1;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      phase <= 1'b0;
      bist_en <= 1'b0;
      bist_req <= '0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          done <= 1'b0;
          fail <= '0;
          if (run) begin
            bist_en <= 1'b1;
            state <= STATE_LEAD;
          end
        end

        STATE_LEAD: begin
          if (run) begin
            element <= '0;
            phase <= 1'b0;
            bist_addr <= '0;
            bist_write <= element_write(3'd0, 1'b0);
            bist_data <= element_data(3'd0, 1'b0);
            bist_req <= memory_select('0);
            state <= STATE_TEST;
          end else begin
            state <= STATE_ABORT;
          end
        end

        STATE_TEST: begin
          if (!run) begin
            bist_req <= '0;
            state <= STATE_ABORT;
          end else if (sequence_end) begin
            bist_req <= '0;
            state <= STATE_TAIL;
          end else begin
            element <= next_element;
            phase <= next_phase;
            bist_addr <= next_address;
            bist_write <= element_write(next_element, next_phase);
            bist_data <= element_data(next_element, next_phase);
            bist_req <= memory_select(next_address);
          end
        end

        STATE_TAIL: begin
          bist_en <= 1'b0;
          if (run) begin
            state <= STATE_FLUSH;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_ABORT: begin
          bist_en <= 1'b0;
          state <= STATE_IDLE;
        end

        STATE_FLUSH: begin
          if (!run) begin
            state <= STATE_IDLE;
          end else if (!(|read_issued) && !(|read_landed) && !(|mismatch)) begin
            done <= 1'b1;
            fail <= failed;
            state <= STATE_DONE;
          end
        end

        STATE_DONE: begin
          if (!run) begin
            done <= 1'b0;
            fail <= '0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Read check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_landed <= '0;
      mismatch <= '0;
      failed <= '0;
      expect_issued <= 1'b0;
      expect_landed <= 1'b0;
    end else if (state == STATE_IDLE) begin
      read_issued <= '0;
      read_landed <= '0;
      mismatch <= '0;
      failed <= '0;
      expect_issued <= 1'b0;
      expect_landed <= 1'b0;
    end else begin
      read_issued <= bist_req & {COUNT{~bist_write}};
      expect_issued <= bist_data;
      read_landed <= read_issued;
      expect_landed <= expect_issued;
      mismatch <= read_landed & (expect_landed ? ~read_ones : ~read_zeros);
      failed <= failed | mismatch;
    end
  end

endmodule
