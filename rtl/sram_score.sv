// Score memory of one lane, port A writes the next frame and port B reads.
module sram_score (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data
);

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write),
    .A_WEN      (write),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (clk),
    .B_MEN      (read),
    .B_WEN      (1'b0),
    .B_REN      (read),
    .B_ADDR     (read_address),
    .B_DIN      ('0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

endmodule
