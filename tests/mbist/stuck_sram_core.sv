// SRAM core with one stuck cell, built in place of the kit's behavioural core
// for the BIST fault runs. +stuck_memory=TEXT picks every instance whose path
// holds TEXT, +stuck_address and +stuck_bit the cell, +stuck_value its level.
module SRAM_1P_behavioral_bm_bist #(
  parameter int P_DATA_WIDTH = 24,
  parameter int P_ADDR_WIDTH = 14
) (
  input  logic [P_ADDR_WIDTH-1:0] A_ADDR,
  input  logic [P_DATA_WIDTH-1:0] A_DIN,
  input  logic [P_DATA_WIDTH-1:0] A_BM,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic                    A_CLK,
  input  logic                    A_DLY,
  output logic [P_DATA_WIDTH-1:0] A_DOUT,
  input  logic                    A_BIST_EN,
  input  logic [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic                    A_BIST_CLK
);

  logic [P_DATA_WIDTH-1:0] memory [2**P_ADDR_WIDTH];
  logic [P_DATA_WIDTH-1:0] read_data;
  logic [P_DATA_WIDTH-1:0] written;
  logic stuck = 1'b0;
  int stuck_address = 0;
  int stuck_bit = 0;
  int stuck_value = 1;

  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;

  function automatic logic [P_DATA_WIDTH-1:0] kept(input logic [P_ADDR_WIDTH-1:0] where,
                                                   input logic [P_DATA_WIDTH-1:0] word);
    if (stuck && int'(where) == stuck_address) begin
      word[stuck_bit] = stuck_value[0];
    end
    return word;
  endfunction

  initial begin : choose
    string scope;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_memory=%s", scope)) begin
      for (int i = 0; i + scope.len() <= path.len(); i++) begin
        if (path.substr(i, i + scope.len() - 1) == scope) begin
          stuck = 1'b1;
        end
      end
    end
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (stuck) begin
      $display("stuck cell in %s: word %0d bit %0d at %0d", path, stuck_address, stuck_bit, stuck_value);
    end
  end

  assign written = kept(address, (memory[address] & ~mask) | (data & mask));

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= kept(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

endmodule
