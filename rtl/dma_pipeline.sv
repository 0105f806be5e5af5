// Two register stages of the DMA bus, west to east.
module dma_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // DATA
  // Each stage takes a word only with its valid, so the data holds the last
  // beat while the bus is idle.
  clock_gate u_stage1_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk    (clk),
    .enable (stage1_valid),
    .scan_en(scan_en),
    .gclk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data = stage2_data;

endmodule
