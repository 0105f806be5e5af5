// Core register copies, token clear, pass start and end, seed and normalization.
module frame_sequencer
  import kws_pkg::*;
#(
  parameter int KW_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register writes from the crossing
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_image,          // the write is an entry of the register image
  output logic        cfg_pop,
  input  logic        image_pending,
  output logic [5:0]  core_status,

  // intake
  input  logic        frame_begin,
  input  logic        frame_end,
  input  logic        frame_error,
  output logic        run,
  output logic        pass_busy,
  output logic        clear_active,

  // lanes
  output logic        pass_active,
  output logic        fetch_start,
  output logic [KW_LANES:0][8:0] arc_count,
  output logic [8:0]  frame,
  output logic [24:0] entry_base,         // S - N, added to the weight of an entry arc
  output logic [24:0] plain_base,         // -N, added to the weight of any other arc
  output logic [24:0] entry_base_beam,    // the same less the beam
  output logic [24:0] plain_base_beam,
  output logic [8:0]  clear_address,
  output logic        arc_write,
  output logic [2:0]  arc_write_lane,
  output logic [7:0]  arc_write_address,
  output logic [47:0] arc_write_data,

  // beam loop
  input  logic [22:0] best,
  input  logic        any_candidate,
  input  logic [22:0] filler_reference,

  // history
  output logic        history_write,
  output logic [8:0]  history_write_address,
  output logic [31:0] history_write_data,
  output logic        history_clear,

  // confidence and detections
  input  logic        confidence_idle,
  input  logic        conf_overflow,
  input  logic        det_overflow,
  output logic        pass_end,
  output logic        frame_report,
  output logic [22:0] seed,
  output logic [31:0] total,
  output logic [KW_LANES*8-1:0][15:0] threshold
);

  // REGISTER COPIES
  logic [15:0] arc_data0;
  logic [15:0] arc_data1;
  logic [15:0] arc_data2;

  // STICKY STATUS
  logic        lost_write;
  logic        det_lost;
  logic        conf_lost;
  logic        framing;
  logic        status_ready;
  logic        status_busy;

  // PASS STATE
  logic [8:0]  step;
  logic        frame_clean;     // no clear since the first beat of the frame in progress
  logic        pass_clean;      // the same, taken at the last beat
  logic [22:0] norm;
  logic [15:0] beam;

  logic        clear_start;
  logic        clear_first;
  logic        pass_go;
  logic        pass_seed;
  logic        pass_close;
  logic [22:0] next_norm;

  // WRITE DECODE
  logic        write_ctrl;
  logic        write_beam;
  logic        write_status;
  logic        write_count;
  logic        write_arc_addr;
  logic        write_data0;
  logic        write_data1;
  logic        write_data2;
  logic        write_thresh;
  logic        register_class;
  logic        graph_class;
  logic        may_apply;
  logic        apply;
  logic        graph_apply;
  logic [9:0]  count_index;
  logic [9:0]  thresh_index;
  logic        thresh_built;

  // CLOCK GATES
  logic        config_clk;
  logic        pass_clk;
  logic        bases_due;       // seed, norm or beam changed at the last edge
  logic        pass_moving;

  assign write_ctrl = cfg_addr == ADDR_CTRL;
  assign write_beam = cfg_addr == ADDR_BEAM;
  assign write_status = cfg_addr == ADDR_STATUS;
  assign write_count = cfg_addr >= ADDR_ARC_COUNT && cfg_addr <= ADDR_ARC_COUNT_LAST;
  assign write_arc_addr = cfg_addr == ADDR_ARC_ADDR;
  assign write_data0 = cfg_addr == ADDR_ARC_DATA0;
  assign write_data1 = cfg_addr == ADDR_ARC_DATA1;
  assign write_data2 = cfg_addr == ADDR_ARC_DATA2;

  // The threshold block spans four keyword lanes however many are built,
  // and writes to lanes that are not built are taken and dropped.
  assign thresh_index = cfg_addr - ADDR_THRESH;
  assign write_thresh = cfg_addr >= ADDR_THRESH && cfg_addr <= ADDR_THRESH_LAST;
  assign thresh_built = thresh_index < 10'(KW_LANES * 8);
  assign count_index = cfg_addr - ADDR_ARC_COUNT;

  assign register_class = write_ctrl || write_beam || write_arc_addr || write_data0 || write_data1 || write_thresh;
  assign graph_class = write_count || write_data2;

  // Register and graph writes wait for the pass to finish, and a threshold
  // also for the tests of its tokens. Every other address leaves the FIFO at
  // once.
  assign may_apply = !pass_busy && (confidence_idle || !write_thresh);
  assign cfg_pop = cfg_valid && (may_apply || !(register_class || graph_class));
  assign apply = cfg_valid && may_apply;
  // A graph write from the ring is dropped while run is set. An entry of the
  // register image is not: a ring write that set run may have overtaken it.
  assign graph_apply = apply && graph_class && (!run || cfg_image);
  assign clear_start = graph_apply;

  // CLOCK GATES
  // The register copies change only on an applied write or while an arc word
  // goes out. The pass and clear state moves only in a clear, a frame's
  // first and last beat, a pass, and the cycle after the seed, norm or beam
  // changed, when the bases follow.
  assign pass_moving = !rst_n || clear_start || clear_active || frame_begin || frame_end || pass_busy || pass_active
                    || fetch_start || pass_end || bases_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bases_due <= 1'b0;
    end else begin
      bases_due <= pass_end || (apply && write_beam);
    end
  end

  clock_gate u_config_gate (
    .clk    (clk),
    .enable (!rst_n || apply || arc_write),
    .scan_en(scan_en),
    .gclk   (config_clk)
  );

  clock_gate u_pass_gate (
    .clk    (clk),
    .enable (pass_moving),
    .scan_en(scan_en),
    .gclk   (pass_clk)
  );

  // CONTROL AND BEAM
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      frame_report <= 1'b0;
      beam <= 16'h0800;
    end else if (apply) begin
      if (write_ctrl) begin
        run <= cfg_data[0];
        frame_report <= cfg_data[1];
      end
      if (write_beam) begin
        beam <= cfg_data;
      end
    end
  end

  // ARC COUNTS
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      arc_count <= '0;
    end else if (graph_apply && write_count) begin
      for (int lane = 0; lane <= KW_LANES; lane++) begin
        if (count_index == 10'(lane)) begin
          arc_count[lane] <= cfg_data[8:0];
        end
      end
    end
  end

  // THRESHOLDS
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (apply && write_thresh && thresh_built) begin
      threshold[thresh_index] <= cfg_data;
    end
  end

  // ARC LOAD
  // The arc word goes to the lane a cycle after ARC_DATA2 is taken, so the
  // index steps at the end of that cycle, unless ARC_ADDR is written then.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      arc_write <= 1'b0;
      arc_write_lane <= '0;
      arc_write_address <= '0;
    end else begin
      arc_write <= graph_apply && write_data2;
      if (apply && write_arc_addr) begin
        arc_write_lane <= cfg_data[10:8];
        arc_write_address <= cfg_data[7:0];
      end else if (arc_write) begin
        arc_write_address <= arc_write_address + 8'd1;
      end
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      arc_data0 <= '0;
      arc_data1 <= '0;
    end else begin
      if (apply && write_data0) begin
        arc_data0 <= cfg_data;
      end
      if (apply && write_data1) begin
        arc_data1 <= cfg_data;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (graph_apply && write_data2) begin
      arc_data2 <= cfg_data;
    end
  end

  assign arc_write_data = {arc_data2, arc_data1, arc_data0};

  // TOKEN CLEAR
  // The clear runs out of reset as well, so its register resets to one.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_active <= clear_address != CLEAR_LAST;
      clear_address <= clear_address + 9'd1;
    end
  end

  assign clear_first = clear_active && clear_address == '0;

  // PASS CONTROL
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_clean <= 1'b0;
    end else if (clear_start) begin
      frame_clean <= 1'b0;
    end else if (frame_begin) begin
      frame_clean <= 1'b1;
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_clean <= 1'b0;
      step <= '0;
      pass_active <= 1'b0;
      fetch_start <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      if (frame_end) begin
        pass_busy <= 1'b1;
        pass_clean <= frame_clean && !clear_start;
        step <= '0;
      end else if (pass_busy) begin
        step <= step + 9'd1;
      end
      if (pass_busy && step == STEP_START && !pass_active) begin
        pass_busy <= 1'b0;
      end
      if (pass_end) begin
        pass_busy <= 1'b0;
      end
      fetch_start <= pass_go;
      if (pass_go) begin
        pass_active <= 1'b1;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
      pass_end <= pass_close;
    end
  end

  // The pass is decided three cycles before P. Neither run nor a clear can
  // change from L+1 to P, since writes wait while the pass is busy.
  assign pass_go = pass_busy && step == STEP_DECIDE && run && pass_clean;
  assign pass_seed = pass_active && step == STEP_SEED;
  assign pass_close = pass_active && step == STEP_CLOSE;

  // SEED, NORMALIZATION AND FRAME NUMBER
  assign next_norm = any_candidate ? best : '0;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
      norm <= '0;
      total <= '0;
      frame <= '0;
    end else if (clear_first) begin
      seed <= '0;
      norm <= '0;
      total <= '0;
      frame <= '0;
    end else begin
      if (pass_seed) begin
        seed <= filler_reference;
      end
      if (pass_end) begin
        norm <= next_norm;
        total <= total + {{9{next_norm[22]}}, next_norm};
        frame <= frame + 9'd1;
      end
    end
  end

  // Bases of the candidate sums, stable through a pass
  always_ff @(posedge pass_clk) begin
    entry_base <= {{2{seed[22]}}, seed} - {{2{norm[22]}}, norm};
    plain_base <= -{{2{norm[22]}}, norm};
    entry_base_beam <= {{2{seed[22]}}, seed} - {{2{norm[22]}}, norm} - {9'd0, beam};
    plain_base_beam <= -{{2{norm[22]}}, norm} - {9'd0, beam};
  end

  // HISTORY
  assign history_write = pass_close;
  assign history_write_address = frame + 9'd1;
  assign history_write_data = {{9{seed[22]}}, seed} + total;
  assign history_clear = clear_first;

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_write <= 1'b0;
      det_lost <= 1'b0;
      conf_lost <= 1'b0;
      framing <= 1'b0;
      status_ready <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      lost_write <= (apply && graph_class && run && !cfg_image) || (lost_write && !(cfg_valid && write_status && cfg_data[0]));
      det_lost <= det_overflow || (det_lost && !(cfg_valid && write_status && cfg_data[1]));
      conf_lost <= conf_overflow || (conf_lost && !(cfg_valid && write_status && cfg_data[2]));
      framing <= frame_error || (framing && !(cfg_valid && write_status && cfg_data[3]));
      status_ready <= !image_pending && !clear_active;
      status_busy <= pass_busy || clear_active;
    end
  end

  assign core_status = {status_ready, status_busy, framing, conf_lost, det_lost, lost_write};

endmodule
