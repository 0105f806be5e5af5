// Score stream intake, four scores a beat written one a cycle into the lanes.
module score_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // low from the moment rst_n falls
  input  logic        scan_en,

  // score stream
  input  logic        score_valid,
  output logic        score_ready,
  input  logic        score_last,
  input  logic [63:0] score_data,

  // core state
  input  logic        run,
  input  logic        image_pending,
  input  logic        clear_active,
  input  logic        pass_busy,

  // frame events
  output logic        frame_begin,    // beat 0 of a decoded frame taken
  output logic        frame_end,      // last beat of a decoded frame taken
  output logic        frame_error,
  output logic        read_half,      // half of the score memory holding the last decoded frame

  // score memory writes
  output logic        score_write,
  output logic [7:0]  score_write_address,
  output logic [15:0] score_write_data
);

  logic [4:0]  beat;            // index of the next beat
  logic        decoded;         // the frame in progress is decoded
  logic        resync;          // discarding up to the next last beat
  logic        writing;         // scores of the last beat are going out
  logic [1:0]  slot;            // score of the beat going out
  logic        store;           // the beat going out belongs to a decoded frame
  logic        write_half;
  logic [5:0]  write_base;      // half and beat of the beat going out
  logic [63:0] beat_data;

  logic        pacing;
  logic        last_held;
  logic        take;
  logic        in_frame;
  logic        first_beat;
  logic        final_beat;
  logic        decide;
  logic        beat_decoded;
  logic        early_last;
  logic        missing_last;
  logic        intake_clk;

  // HANDSHAKE
  // The last beat of a decoded frame waits for the previous pass, so every
  // pass starts five cycles after its last beat.
  assign pacing = writing && slot != 2'd3;
  assign last_held = final_beat && decoded && pass_busy;
  assign score_ready = port_rst_n && !clear_active && !pacing && !last_held;
  assign take = score_valid && score_ready;

  // CLOCK GATE
  // Every register of the intake moves only on a taken beat or while its
  // scores go out, so a beat opens the gate in the cycle it is taken.
  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (!rst_n || take || writing),
    .scan_en(scan_en),
    .gclk   (intake_clk)
  );

  // FRAMING
  assign in_frame = take && !resync;
  assign first_beat = beat == 5'd0;
  assign final_beat = beat == 5'd31;
  assign decide = run && !image_pending;
  assign beat_decoded = first_beat ? decide : decoded;
  assign early_last = in_frame && score_last && !final_beat;
  assign missing_last = in_frame && !score_last && final_beat;

  assign frame_begin = in_frame && first_beat && decide;
  assign frame_end = in_frame && final_beat && score_last && decoded;
  assign frame_error = early_last || missing_last;

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      decoded <= 1'b0;
      resync <= 1'b1;
    end else if (take) begin
      if (resync) begin
        resync <= !score_last;
      end else begin
        decoded <= beat_decoded;
        resync <= missing_last;
        beat <= (score_last || final_beat) ? 5'd0 : beat + 5'd1;
      end
    end
  end

  // Halves swap at the last beat of a decoded frame, whose scores still go
  // to the old half through write_base.
  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else if (frame_end) begin
      write_half <= !write_half;
    end
  end

  assign read_half = !write_half;

  // PACING AND SCORE WRITES
  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      slot <= '0;
      store <= 1'b0;
    end else if (take) begin
      writing <= 1'b1;
      slot <= '0;
      store <= in_frame && beat_decoded;
    end else if (writing) begin
      writing <= slot != 2'd3;
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge intake_clk) begin
    if (take) begin
      write_base <= {write_half, beat};
      beat_data <= score_data;
    end else if (writing) begin
      beat_data <= {16'd0, beat_data[63:16]};
    end
  end

  assign score_write = writing && store;
  assign score_write_address = {write_base, slot};
  assign score_write_data = beat_data[15:0];

endmodule
