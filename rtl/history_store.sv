// Filler reference of every frame, written at the end of a pass and read by the confidence tests.
module history_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clear,           // word 0 becomes zero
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
  logic        history_clk;
  logic        access_done;     // the pins held an access last cycle
  logic        dout_due;        // the macro was enabled last cycle

  // CLEAR OF WORD 0
  logic        zero_owed;
  logic        zero_due;        // the zero is not yet in the macro
  logic        zero_write;
  logic        zero_through;
  logic        zero_done;

  // A clear can start while the confidence unit still reads the last pass's
  // words, so its write waits for a cycle without a read. A read of word 0
  // meanwhile writes the zero and reads it back in one write-through access.
  // The end-of-pass write never meets a read, because the tests of a pass end
  // long before the next pass does.
  assign zero_owed = clear || zero_due;
  assign zero_write = zero_owed && !read && !write;
  assign zero_through = zero_owed && read && read_address == '0;
  assign zero_done = zero_write || zero_through;

  // CLOCK GATE
  // Open for an access, for the cycle after it that returns the pins to rest,
  // and for the cycle in which the read word is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      dout_due <= 1'b0;
    end else begin
      access_done <= write || read;
      dout_due <= macro_enable;
    end
  end

  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (!rst_n || write || read || zero_owed || macro_enable || macro_write || macro_read || access_done || dout_due),
    .scan_en(scan_en),
    .gclk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_due <= 1'b0;
    end else begin
      zero_due <= zero_owed && !zero_done;
    end
  end

  // MACRO PINS
  always_ff @(posedge history_clk) begin
    macro_enable <= early_rst_n && (write || zero_write || read);
    macro_write <= early_rst_n && (write || zero_done);
    macro_read <= early_rst_n && read;
  end

  always_ff @(posedge history_clk) begin
    macro_address <= write ? write_address : read ? read_address : 9'd0;
    macro_din <= write ? write_data : 32'd0;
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
  always_ff @(posedge history_clk) begin
    read_data <= macro_dout;
  end

endmodule
