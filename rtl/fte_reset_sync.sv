// Reset synchronizer. With SYNC_ASSERT the reset also enters on a clock
// edge, so that no SRAM pin changes close to an edge when the core resets.
// In test mode the raw reset passes straight through for the tester.
module fte_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
