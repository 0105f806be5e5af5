// Filler reference of every frame, written at the end of a pass and read by the confidence tests.
module history_store (
  input  logic        clk,
  input  logic        early_rst_n,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data        // three cycles after the read
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [31:0] macro_din;
  logic [31:0] macro_dout;

  // MACRO PINS
  // Writes and reads never fall in one cycle: the end-of-pass write comes
  // before the tests and a clear needs the confidence unit idle.
  always_ff @(posedge clk) begin
    macro_enable <= early_rst_n && (write || read);
    macro_write <= early_rst_n && write;
    macro_read <= early_rst_n && read;
  end

  always_ff @(posedge clk) begin
    macro_address <= write ? write_address : read_address;
    macro_din <= write_data;
  end

  sram_history u_history_ram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data(macro_din),
    .read_data (macro_dout)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
