// Behavioural core of the kit's single-port SRAMs, in place of the kit's own
// in the sign-off benches. It reads and writes as the kit's core does, and
// adds array faults and an idle watch for the benches.

// A bench sets idle while it expects no functional access to any memory.
// Every memory counts the accesses that it takes while idle is set.
package fte_sram_watch;
  bit    idle = 1'b0;
  int    idle_accesses = 0;
  string first_idle_access = "";
endpackage

// Faults, each in every memory whose instance path holds the given
// instances (TEXT, as chosen() below reads it):
//   +sram_fault=TEXT +sram_fault_bit=N +sram_fault_value=V
//     array reads return bit N (default 0) at V (default 1)
//   +sram_couple=TEXT +sram_couple_bit=N +sram_aggressor=A +sram_victim=B
//     a write that raises bit N of word A also sets bit N of word B
// Write-through reads come from the write data, so the first fault leaves
// them alone.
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

  logic [P_DATA_WIDTH-1:0] stuck_mask = '0;
  logic                    stuck_value = 1'b1;
  logic [P_DATA_WIDTH-1:0] couple_mask = '0;
  int                      aggressor = 0;
  int                      victim = 0;

  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [P_DATA_WIDTH-1:0] written = (memory[address] & ~mask) | (data & mask);

  // A text names whole instances, each ended by a dot (u_lane0.u_trig.),
  // and is found in a run of the path's instances. A gate netlist keeps the
  // flattened hierarchy in escaped names (u_lane0.\u_trig.u_macro), and the
  // sign-off's gate simulation gives a flattened macro instance one more
  // u_ (u_lane0.u_u_trig.u_macro), so backslashes and spaces are left out
  // and each of the path's instances may carry that u_ in front.
  function automatic void split_path(input string path, output string parts[$]);
    string part;
    parts = {};
    part = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i) == ".") begin
        parts.push_back(part);
        part = "";
      end else if (path.substr(i, i) != "\\" && path.substr(i, i) != " ") begin
        part = {part, path.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic bit chosen(input string path, input string option);
    string text;
    string names[$];
    string wanted[$];
    bit    found;
    if (!$value$plusargs({option, "=%s"}, text) || text.len() == 0) begin
      return 1'b0;
    end
    if (text.substr(text.len() - 1, text.len() - 1) != ".") begin
      $fatal(1, "+%s=%s: the text must end with a dot", option, text);
    end
    split_path(path, names);
    split_path(text.substr(0, text.len() - 2), wanted);
    for (int start = 0; start + wanted.size() <= names.size(); start++) begin
      found = 1'b1;
      foreach (wanted[k]) begin
        if (names[start + k] != wanted[k] && names[start + k] != {"u_", wanted[k]}) begin
          found = 1'b0;
        end
      end
      if (found) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : faults
    string path;
    int    data_bit;
    int    value;
    path = $sformatf("%m");
    if (chosen(path, "sram_fault")) begin
      data_bit = 0;
      value = 1;
      void'($value$plusargs("sram_fault_bit=%d", data_bit));
      void'($value$plusargs("sram_fault_value=%d", value));
      stuck_mask[data_bit] = 1'b1;
      stuck_value = value[0];
      $display("sram fault: %s reads bit %0d of every word at %0d", path, data_bit, stuck_value);
    end
    if (chosen(path, "sram_couple")) begin
      data_bit = 0;
      void'($value$plusargs("sram_couple_bit=%d", data_bit));
      void'($value$plusargs("sram_aggressor=%d", aggressor));
      void'($value$plusargs("sram_victim=%d", victim));
      couple_mask[data_bit] = 1'b1;
      $display("sram fault: %s sets bit %0d of word %0d when it rises in word %0d", path, data_bit, victim, aggressor);
    end
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if ((couple_mask & written & ~memory[address]) != '0 && int'(address) == aggressor) begin
        memory[victim] <= memory[victim] | couple_mask;
      end
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= (memory[address] & ~stuck_mask) | ({P_DATA_WIDTH{stuck_value}} & stuck_mask);
    end
  end

  // idle watch, functional port only
  always @(posedge clock) begin
    if (fte_sram_watch::idle && !A_BIST_EN && A_MEN) begin
      if (fte_sram_watch::idle_accesses == 0) begin
        fte_sram_watch::first_idle_access = $sformatf("%m at %0t", $time);
      end
      fte_sram_watch::idle_accesses++;
    end
  end

  assign A_DOUT = read_data;

endmodule
