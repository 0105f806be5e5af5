// Reset synchronizer with a test-mode bypass.
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic early_rst_n,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  if (SYNC_ASSERT) begin : g_sampled

    // Both edges are sampled, so the core sees its reset on a clock edge and
    // the macro enables, fed from the second stage, drop a cycle ahead of the
    // registers on the third.
    logic third_stage;

    always_ff @(posedge clk) begin
      first_stage <= rst_n;
      second_stage <= first_stage;
      third_stage <= second_stage;
    end

    assign early_rst_n = scan_mode ? rst_n : second_stage;
    assign rst_n_out = scan_mode ? rst_n : third_stage;

  end else begin : g_released

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign rst_n_out = scan_mode ? rst_n : second_stage;
    assign early_rst_n = rst_n_out;

  end

endmodule
