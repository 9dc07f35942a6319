// Lane configuration: port registers, TOLERANCE and MAX_ITER, and table
// access. Every request is acted on in the cycle after it arrives and
// completes two cycles later, once read data is in the memory's output
// register, so cfg_done follows cfg_valid by four cycles. A table access
// takes the memory port ahead of the fit, which the top allows only while
// the engine is idle.
module fte_lane_cfg (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  input  logic        fit_model_req,
  input  logic [8:0]  fit_model_addr,
  input  logic        fit_trig_req,
  input  logic [7:0]  fit_trig_addr,

  output logic        model_req,
  output logic        model_write,
  output logic [8:0]  model_addr,
  output logic [63:0] model_wdata,
  output logic [63:0] model_wmask,
  input  logic [63:0] model_rdata,

  output logic        trig_req,
  output logic        trig_write,
  output logic [7:0]  trig_addr,
  output logic [31:0] trig_wdata,
  input  logic [31:0] trig_rdata,

  input  logic [2:0]  status,
  output logic [15:0] tolerance,
  output logic [4:0]  max_iter
);

  // access kinds, kept with the request until it completes
  typedef enum logic [2:0] {
    MODEL_LOW,
    MODEL_HIGH,
    TRIG,
    TOLERANCE,
    MAX_ITER,
    STATUS,
    NONE
  } target_t;

  // port registers
  logic        request;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else begin
      request <= cfg_valid;
      write <= cfg_write;
      addr <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // decode
  target_t target;

  always_comb begin
    if (addr[11] && addr[0]) begin
      target = MODEL_HIGH;
    end else if (addr[11]) begin
      target = MODEL_LOW;
    end else if (addr[10]) begin
      target = TRIG;
    end else begin
      case (addr[9:0])
        10'd0: target = TOLERANCE;
        10'd1: target = MAX_ITER;
        10'd2: target = STATUS;
        default: target = NONE;
      endcase
    end
  end

  // table ports
  logic model_access;
  logic trig_access;

  assign model_access = request && addr[11];
  assign trig_access = request && (target == TRIG);

  assign model_req = model_access || fit_model_req;
  assign model_write = model_access && write;
  assign model_addr = model_access ? addr[9:1] : fit_model_addr;
  assign model_wdata = {wdata, wdata};
  assign model_wmask = addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign trig_req = trig_access || fit_trig_req;
  assign trig_write = trig_access && write;
  assign trig_addr = trig_access ? addr[7:0] : fit_trig_addr;
  assign trig_wdata = wdata;

  // lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance <= 16'd1;
      max_iter <= 5'd16;
    end else if (request && write) begin
      if (target == TOLERANCE) begin
        tolerance <= wdata[15:0];
      end
      if (target == MAX_ITER) begin
        max_iter <= wdata[4:0];
      end
    end
  end

  // completion, two cycles after the access
  logic [1:0] pending;
  logic [1:0] pending_read;
  target_t    pending_target [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_read <= '0;
      pending_target[0] <= MODEL_LOW;
      pending_target[1] <= MODEL_LOW;
    end else begin
      pending <= {pending[0], request};
      pending_read <= {pending_read[0], request && !write};
      pending_target[0] <= target;
      pending_target[1] <= pending_target[0];
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (pending_target[1])
      MODEL_LOW: read_value = model_rdata[31:0];
      MODEL_HIGH: read_value = model_rdata[63:32];
      TRIG: read_value = trig_rdata;
      TOLERANCE: read_value = {16'd0, tolerance};
      MAX_ITER: read_value = {27'd0, max_iter};
      STATUS: read_value = {29'd0, status};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= pending[1];
      if (pending_read[1]) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
