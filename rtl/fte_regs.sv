// Engine registers, table access and memory BIST sequencing.
// Each access from the ring bridge is decoded in one cycle and then either
// answered at once, sent to the resampler table port, or sent over the lane
// configuration bus, where it completes when every addressed lane is done.
// Recipe writes and table accesses are refused with BUSY unless RUN is 0 and
// the engine is idle, and a BIST run starts only between accesses.
module fte_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [1:0]   reg_status,
  output logic [31:0]  reg_rdata,
  input  logic         datapath_idle,
  input  logic [3:0]   lane_busy,
  input  logic [3:0]   columns_in_flight,
  input  logic         column_taken,
  input  logic         result_released,
  output logic         intake_enable,
  output logic [7:0]   bin_lo,
  output logic [7:0]   bin_hi,
  output logic [15:0]  scale,
  output logic         rtab_req,
  output logic         rtab_write,
  output logic [8:0]   rtab_addr,
  output logic [31:0]  rtab_wdata,
  input  logic [31:0]  rtab_rdata,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_done,
  input  logic [127:0] cfg_rdata,
  input  logic         bist_request,
  output logic         bist_run,
  input  logic         top_bist_done,
  input  logic [2:0]   top_bist_fail,
  input  logic [3:0]   lane_bist_done,
  input  logic [15:0]  lane_bist_fail,
  output logic [39:0]  mbist_status
);

  localparam logic [31:0] ENGINE_ID = 32'h5EF7_0100;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BUSY = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_BIN_RANGE = 16'h0008;
  localparam logic [15:0] ADDRESS_SCALE = 16'h0009;
  localparam logic [15:0] ADDRESS_TOLERANCE = 16'h000A;
  localparam logic [15:0] ADDRESS_MAX_ITER = 16'h000B;
  localparam logic [15:0] ADDRESS_LANE_SEL = 16'h000C;

  localparam logic [11:0] LANE_TOLERANCE = 12'h000;
  localparam logic [11:0] LANE_MAX_ITER = 12'h001;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE_ISSUED,
    ACCESS_TABLE_PENDING,
    ACCESS_TABLE_READ,
    ACCESS_LANE_WAIT
  } access_state_t;

  access_state_t access_state;

  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;

  logic        run;
  logic [15:0] tolerance;
  logic [4:0]  max_iter;
  logic [1:0]  lane_sel;
  logic [15:0] taken_count;
  logic [15:0] released_count;

  logic [3:0]  lane_target;
  logic [3:0]  lane_done_seen;
  logic [1:0]  read_lane;

  logic [1:0]  bist_request_age;

  // Decode
  logic idle;
  logic changes_allowed;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_count;
  logic is_bin_range;
  logic is_scale;
  logic is_tolerance;
  logic is_max_iter;
  logic is_lane_sel;
  logic is_resampler_table;
  logic is_model_table;
  logic is_trig_table;
  logic is_read_only;
  logic is_recipe;
  logic is_lane_table;
  logic [1:0]  decode_status;
  logic [31:0] register_value;

  assign idle = datapath_idle && !bist_run;
  assign changes_allowed = !run && idle;

  assign is_id = request_address == ADDRESS_ID;
  assign is_ctrl = request_address == ADDRESS_CTRL;
  assign is_status = request_address == ADDRESS_STATUS;
  assign is_count = request_address == ADDRESS_COUNT;
  assign is_bin_range = request_address == ADDRESS_BIN_RANGE;
  assign is_scale = request_address == ADDRESS_SCALE;
  assign is_tolerance = request_address == ADDRESS_TOLERANCE;
  assign is_max_iter = request_address == ADDRESS_MAX_ITER;
  assign is_lane_sel = request_address == ADDRESS_LANE_SEL;
  assign is_resampler_table = request_address[15:9] == 7'b0001_000;
  assign is_model_table = request_address[15:10] == 6'b0010_00;
  assign is_trig_table = request_address[15:8] == 8'h30;

  assign is_read_only = is_id || is_status || is_count;
  assign is_recipe = is_bin_range || is_scale || is_tolerance || is_max_iter;
  assign is_lane_table = is_model_table || is_trig_table;

  always_comb begin
    if (!(is_read_only || is_ctrl || is_recipe || is_lane_sel || is_resampler_table || is_lane_table)) begin
      decode_status = STATUS_ERROR;
    end else if (request_write && is_read_only) begin
      decode_status = STATUS_ERROR;
    end else if ((is_resampler_table || is_lane_table || (request_write && is_recipe)) && !changes_allowed) begin
      decode_status = STATUS_BUSY;
    end else begin
      decode_status = STATUS_OK;
    end
  end

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = ENGINE_ID;
    end
    if (is_ctrl) begin
      register_value[0] = run;
    end
    if (is_status) begin
      register_value[11:0] = {columns_in_flight, lane_busy, 1'b0, bist_run, run, idle};
    end
    if (is_count) begin
      register_value = {released_count, taken_count};
    end
    if (is_bin_range) begin
      register_value = {8'h00, bin_hi, 8'h00, bin_lo};
    end
    if (is_scale) begin
      register_value[15:0] = scale;
    end
    if (is_tolerance) begin
      register_value[15:0] = tolerance;
    end
    if (is_max_iter) begin
      register_value[4:0] = max_iter;
    end
    if (is_lane_sel) begin
      register_value[1:0] = lane_sel;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      reg_done <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
      run <= 1'b0;
      bin_lo <= 8'h01;
      bin_hi <= 8'hFE;
      scale <= 16'h0100;
      tolerance <= 16'h0001;
      max_iter <= 5'h10;
      lane_sel <= 2'd0;
      rtab_req <= 1'b0;
      rtab_write <= 1'b0;
      rtab_addr <= '0;
      rtab_wdata <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      lane_target <= '0;
      lane_done_seen <= '0;
      read_lane <= 2'd0;
    end else begin
      reg_done <= 1'b0;
      rtab_req <= 1'b0;
      cfg_valid <= '0;

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_req) begin
            request_write <= reg_write;
            request_address <= reg_addr;
            request_wdata <= reg_wdata;
            access_state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          reg_status <= decode_status;
          reg_rdata <= '0;
          access_state <= ACCESS_IDLE;

          if (decode_status != STATUS_OK) begin
            reg_done <= 1'b1;
          end else if (is_resampler_table) begin
            rtab_req <= 1'b1;
            rtab_write <= request_write;
            rtab_addr <= request_address[8:0];
            rtab_wdata <= request_wdata;
            if (request_write) begin
              reg_done <= 1'b1;
            end else begin
              access_state <= ACCESS_TABLE_ISSUED;
            end
          end else if (is_lane_table || (request_write && (is_tolerance || is_max_iter))) begin
            cfg_write <= request_write;
            cfg_wdata <= request_wdata;
            if (is_model_table) begin
              cfg_addr <= {2'b10, request_address[9:0]};
            end else if (is_trig_table) begin
              cfg_addr <= {4'b0100, request_address[7:0]};
            end else if (is_tolerance) begin
              cfg_addr <= LANE_TOLERANCE;
            end else begin
              cfg_addr <= LANE_MAX_ITER;
            end
            if (request_write) begin
              cfg_valid <= 4'b1111;
              lane_target <= 4'b1111;
            end else begin
              cfg_valid <= 4'b0001 << lane_sel;
              lane_target <= 4'b0001 << lane_sel;
            end
            read_lane <= lane_sel;
            lane_done_seen <= '0;
            if (request_write && is_tolerance) begin
              tolerance <= request_wdata[15:0];
            end
            if (request_write && is_max_iter) begin
              max_iter <= request_wdata[4:0];
            end
            access_state <= ACCESS_LANE_WAIT;
          end else begin
            reg_done <= 1'b1;
            if (!request_write) begin
              reg_rdata <= register_value;
            end
            if (request_write && is_ctrl) begin
              run <= request_wdata[0];
            end
            if (request_write && is_bin_range) begin
              bin_lo <= request_wdata[7:0];
              bin_hi <= request_wdata[23:16];
            end
            if (request_write && is_scale) begin
              scale <= request_wdata[15:0];
            end
            if (request_write && is_lane_sel) begin
              lane_sel <= request_wdata[1:0];
            end
          end
        end

        // Resampler table read data is valid two cycles after the request
        ACCESS_TABLE_ISSUED: begin
          access_state <= ACCESS_TABLE_PENDING;
        end

        ACCESS_TABLE_PENDING: begin
          access_state <= ACCESS_TABLE_READ;
        end

        ACCESS_TABLE_READ: begin
          reg_rdata <= rtab_rdata;
          reg_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end

        ACCESS_LANE_WAIT: begin
          lane_done_seen <= lane_done_seen | cfg_done;
          if (cfg_done[read_lane] && !request_write) begin
            reg_rdata <= cfg_rdata[32 * read_lane +: 32];
          end
          if ((lane_done_seen | cfg_done) == lane_target) begin
            reg_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Column counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_count <= '0;
      released_count <= '0;
    end else begin
      if (column_taken) begin
        taken_count <= taken_count + 16'd1;
      end
      if (result_released) begin
        released_count <= released_count + 16'd1;
      end
    end
  end

  // BIST sequencing
  // The run waits until the request has stood for two cycles, to let a column
  // started in the last cycle of intake show in datapath_idle. It never starts
  // under a table access.
  assign intake_enable = run && !bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request_age <= '0;
      bist_run <= 1'b0;
    end else begin
      bist_request_age <= {bist_request_age[0], bist_request};
      if (!bist_request) begin
        bist_run <= 1'b0;
      end else if (bist_request_age[1] && datapath_idle && (access_state == ACCESS_IDLE)) begin
        bist_run <= 1'b1;
      end
    end
  end

  // BIST status
  logic [18:0] memory_done;
  logic [18:0] memory_fail;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      memory_done[m] = top_bist_done;
      memory_fail[m] = top_bist_done && top_bist_fail[m];
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        memory_done[3 + 4 * k + j] = lane_bist_done[k];
        memory_fail[3 + 4 * k + j] = lane_bist_done[k] && lane_bist_fail[4 * k + j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= '0;
    end else begin
      for (int m = 0; m < 19; m++) begin
        mbist_status[2 * m] <= memory_done[m];
        mbist_status[2 * m + 1] <= memory_fail[m];
      end
      mbist_status[38] <= &memory_done;
      mbist_status[39] <= (&memory_done) && !(|memory_fail);
    end
  end

endmodule
