// Register write FIFO from the ring to the core, register image and status.
module config_crossing
  import kws_pkg::*;
#(
  parameter int KW_LANES = 4
) (
  input  logic        ring_clk,
  input  logic        scan_en,
  // Each reset is also synchronized into the other domain as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        write_valid,
  input  logic [9:0]  write_addr,
  input  logic [15:0] write_data,
  output logic [9:0]  image_addr,
  input  logic [15:0] image_data,
  output logic        lost_write_set,
  output logic [6:0]  status_ring,
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        cfg_valid,
  output logic [9:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cfg_image,
  input  logic        cfg_pop,
  output logic        image_pending,
  input  logic [5:0]  core_status
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int IMAGE_ROOM = 27;                  // free entries kept for ring writes
  localparam int COUNT_END = 3 + KW_LANES;         // image steps 2 to COUNT_END-1 send ARC_COUNT
  localparam int IMAGE_LENGTH = COUNT_END + 8 * KW_LANES + 2;
  localparam int STEP_BITS = $clog2(IMAGE_LENGTH);
  localparam int THRESHOLD_END = COUNT_END + 8 * KW_LANES;
  localparam logic [9:0] MARKER_ADDRESS = 10'h3FF;

  // FIFO STORAGE
  // Written in the ring domain and never reset. The core reads the head only
  // once the synchronized write pointer has passed it. The top bit marks an
  // entry of the register image.
  logic [DEPTH-1:0][26:0] entries;
  logic                   entry_clk;

  // RING SIDE
  logic                    core_running;       // core reset released, as the ring sees it
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] fill;
  logic                    full;
  logic                    image_room;
  logic                    ring_request;
  logic                    graph_class;
  logic                    ring_push;
  logic                    image_push;
  logic [26:0]             push_entry;
  logic                    graph_queued;       // last graph write not yet seen read
  logic [POINTER_BITS-1:0] graph_end;          // write pointer just past it
  logic                    image_active;
  logic [STEP_BITS-1:0]    image_step;
  logic [15:0]             image_value;

  // CORE SIDE
  logic                    ring_running;       // ring reset released, as the core sees it
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_next;
  logic [26:0]             head;
  logic                    head_valid;
  logic                    head_marker;
  logic                    pop;

  // RING SIDE SYNCHRONIZERS
  // The core counts as in reset until the ring has seen otherwise, so nothing
  // is pushed after a ring reset before the core's pointer is known to be zero.
  sync_cell #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  sync_cell #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  sync_cell #(
    .WIDTH(6)
  ) u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_status),
    .q    (status_ring[5:0])
  );

  assign status_ring[6] = !core_running;

  // The pointer takes one stage more than the reset indication. A reset
  // zeroes the pointer in one step, not in Gray code, and the extra stage
  // makes sure the reset is seen no later than that jump.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_synced;
    end
  end

  always_comb begin
    read_pointer_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      read_pointer_seen[bit_index] = read_pointer_seen[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  assign fill = write_pointer - read_pointer_seen;
  assign full = fill[POINTER_BITS-1];
  assign image_room = fill <= POINTER_BITS'(DEPTH - IMAGE_ROOM);

  // PUSH
  // Address 0x3FF is the image's end marker, so a ring write there is not
  // passed on. Ring writes go ahead of image entries, and the image leaves
  // room for the writes that the ring can deliver while a pass holds the FIFO.
  // A ring write can thus land between image entries; the image's entries are
  // marked so that the core applies them whatever such a write has set.
  assign ring_request = write_valid && write_addr != MARKER_ADDRESS;
  assign graph_class = (write_addr >= ADDR_ARC_COUNT && write_addr <= ADDR_ARC_COUNT_LAST)
                    || (write_addr >= ADDR_ARC_ADDR && write_addr <= ADDR_ARC_DATA2);
  assign ring_push = ring_request && core_running && !full;
  assign image_push = image_active && core_running && image_room && !ring_push;
  assign push_entry = ring_push ? {1'b0, write_addr, write_data} : {1'b1, image_addr, image_value};
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!core_running) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (ring_push || image_push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // The entries are clocked only by a push.
  clock_gate u_entry_gate (
    .clk    (ring_clk),
    .enable (ring_push || image_push),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (ring_push || image_push) begin
      entries[write_pointer[POINTER_BITS-2:0]] <= push_entry;
    end
  end

  // LOST WRITES
  // The last graph write counts as queued until the read pointer seen here
  // has passed it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      graph_queued <= 1'b0;
    end else if (!core_running) begin
      graph_queued <= 1'b0;
    end else if (ring_push && graph_class) begin
      graph_queued <= 1'b1;
    end else if (fill <= write_pointer - graph_end) begin
      graph_queued <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_push && graph_class) begin
      graph_end <= write_next;
    end
  end

  assign lost_write_set = (ring_request && core_running && full)
                       || (write_valid && !core_running && graph_class)
                       || (!core_running && graph_queued);

  // REGISTER IMAGE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      image_active <= 1'b1;
      image_step <= '0;
    end else if (!core_running) begin
      image_active <= 1'b1;
      image_step <= '0;
    end else if (image_push) begin
      image_active <= image_step != STEP_BITS'(IMAGE_LENGTH - 1);
      image_step <= image_step + 1'b1;
    end
  end

  // CTRL with run cleared, BEAM, ARC_COUNT, THRESH, CTRL, end marker
  always_comb begin
    if (image_step == '0) begin
      image_addr = ADDR_CTRL;
    end else if (image_step == STEP_BITS'(1)) begin
      image_addr = ADDR_BEAM;
    end else if (image_step < STEP_BITS'(COUNT_END)) begin
      image_addr = 10'(image_step) - 10'd2 + ADDR_ARC_COUNT;
    end else if (image_step < STEP_BITS'(THRESHOLD_END)) begin
      image_addr = 10'(image_step) - 10'(COUNT_END) + ADDR_THRESH;
    end else if (image_step == STEP_BITS'(THRESHOLD_END)) begin
      image_addr = ADDR_CTRL;
    end else begin
      image_addr = MARKER_ADDRESS;
    end
  end

  assign image_value = {image_data[15:1], image_data[0] && image_step != '0};

  // CORE SIDE SYNCHRONIZERS
  sync_cell #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_ring_reset_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (ring_rst_n),
    .q    (ring_running)
  );

  sync_cell #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  // Extra stage, as on the ring side
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  // HEAD
  assign head = entries[read_pointer[POINTER_BITS-2:0]];
  assign head_valid = ring_running && read_gray != write_gray_seen;
  assign head_marker = head[25:16] == MARKER_ADDRESS;
  assign cfg_valid = head_valid && !head_marker;
  assign cfg_addr = head[25:16];
  assign cfg_data = head[15:0];
  assign cfg_image = head[26];

  // POP
  // The end marker is taken here and never reaches the core
  assign pop = (cfg_valid && cfg_pop) || (head_valid && head_marker);
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!ring_running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      image_pending <= 1'b1;
    end else if (head_valid && head_marker) begin
      image_pending <= 1'b0;
    end
  end

endmodule
