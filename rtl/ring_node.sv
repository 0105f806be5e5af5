// Register ring node and master register file.
module ring_node
  import kws_pkg::*;
#(
  parameter logic [3:0] RING_NODE = 4'd1,
  parameter int         KW_LANES  = 4
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        write_valid,
  output logic [9:0]  write_addr,
  output logic [15:0] write_data,
  input  logic [9:0]  image_addr,
  output logic [15:0] image_data,
  input  logic        lost_write_set,
  input  logic [6:0]  core_status
);

  localparam int COUNTS = KW_LANES + 1;
  localparam int THRESHOLDS = 8 * KW_LANES;
  localparam int VIEW_BITS = $clog2(16 + THRESHOLDS);
  localparam int VIEW_SIZE = 2 ** VIEW_BITS;

  // RING WORD
  logic        word_valid;
  logic [15:0] word;
  logic        data_due;   // word holds a header and its data word is due now
  logic        read_due;   // that header is a read for this node

  logic        read_header;
  logic        read_now;
  logic        write_now;
  logic [9:0]  header_address;
  logic [15:0] read_value;

  // REGISTER FILE
  logic [1:0]                  control;
  logic [15:0]                 beam;
  logic [KW_LANES:0][8:0]      arc_count;
  logic [THRESHOLDS-1:0][15:0] threshold;
  logic                        lost_write;
  logic [VIEW_SIZE-1:0][15:0]  register_view;   // readable registers by address, zero elsewhere
  logic                        file_clk;

  // TRANSACTION DECODE
  assign read_header = in_valid && !data_due && in_data[15:12] == RING_NODE && in_data[11:10] == 2'b00;
  assign header_address = word[9:0];
  assign read_now = read_due && in_valid;
  assign write_now = data_due && word[15:12] == RING_NODE && word[11:10] == 2'b10 && in_valid;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      data_due <= 1'b0;
      read_due <= 1'b0;
    end else begin
      word_valid <= in_valid;
      data_due <= in_valid && !data_due;
      read_due <= read_header;
    end
  end

  // A read header leaves with the response bit before its data word is
  // seen, and the data word that follows leaves with the register value
  always_ff @(posedge ring_clk) begin
    if (read_now) begin
      word <= read_value;
    end else begin
      word <= {in_data[15:11], in_data[10] || read_header, in_data[9:0]};
    end
  end

  assign out_valid = word_valid;
  assign out_data = word;

  // WRITES
  // The register file is clocked only by a write to this node, the ring word
  // path on the free clock.
  clock_gate u_clock_gate (
    .clk    (ring_clk),
    .enable (!rst_n || write_now),
    .scan_en(scan_en),
    .gclk   (file_clk)
  );

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      beam <= 16'h0800;
      arc_count <= '0;
      threshold <= '0;
    end else if (write_now) begin
      if (header_address == ADDR_CTRL) control <= in_data[1:0];
      if (header_address == ADDR_BEAM) beam <= in_data;
      for (int lane = 0; lane < COUNTS; lane++) begin
        if (header_address == ADDR_ARC_COUNT + 10'(lane)) arc_count[lane] <= in_data[8:0];
      end
      for (int index = 0; index < THRESHOLDS; index++) begin
        if (header_address == ADDR_THRESH + 10'(index)) threshold[index] <= in_data;
      end
    end
  end

  // Lost write sticky, a new loss wins over a clear in the same cycle
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_write <= 1'b0;
    end else if (lost_write_set) begin
      lost_write <= 1'b1;
    end else if (write_now && header_address == ADDR_STATUS && in_data[0]) begin
      lost_write <= 1'b0;
    end
  end

  // READS
  always_comb begin
    register_view = '0;
    register_view[0] = {14'd0, control};
    register_view[1] = beam;
    register_view[2] = {9'd0, core_status[6:1], core_status[0] | lost_write};
    for (int lane = 0; lane < COUNTS; lane++) begin
      register_view[int'(ADDR_ARC_COUNT) + lane] = {7'd0, arc_count[lane]};
    end
    for (int index = 0; index < THRESHOLDS; index++) begin
      register_view[int'(ADDR_THRESH) + index] = threshold[index];
    end
  end

  assign read_value = header_address[9:VIEW_BITS] == '0 ? register_view[header_address[VIEW_BITS-1:0]] : '0;
  assign image_data = image_addr[9:VIEW_BITS] == '0 ? register_view[image_addr[VIEW_BITS-1:0]] : '0;

  // WRITES TO THE CROSSING
  assign write_valid = write_now;
  assign write_addr = header_address;
  assign write_data = in_data;

endmodule
