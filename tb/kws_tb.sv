module kws_tb;

  // REGISTER MAP
  localparam logic [9:0] CTRL = 10'h000, BEAM = 10'h001, STATUS = 10'h002, ARC_COUNT = 10'h004;
  localparam logic [9:0] ARC_ADDR = 10'h00C, ARC_DATA0 = 10'h00D, ARC_DATA2 = 10'h00F, THRESH = 10'h010;
  localparam int MAX_LANES = 5;            // the filler lane and up to four keyword lanes
  localparam logic [3:0] NODE = 4'd1;

  // TIMING
  localparam real RING_PERIOD = 50.0;
  localparam real SAMPLE_EARLY = 0.02;     // outputs are sampled this long before the rising edge
  localparam int LEAD = 16;                // clk cycles from queueing a ring write to its arrival in the core, 12 to 18 measured
  localparam int CLEAR_CYCLES = 512;
  localparam int CHECK_AFTER = 400;        // clk cycles from a checked frame's last beat to its STATUS read
  localparam int FORMAT = 32'h4B575301;

  real clk_period = 8.695;
  real clk_high, clk_low;
  bit clk_stopped = 1'b0;                  // clk is held low in place of its rising edges
  real ring_phase;
  int seed = 1;
  string test = "workload";

  // PORTS
  logic         clk = 1'b0, ring_clk = 1'b0;
  logic         rst_n = 1'b0, ring_rst_n = 1'b0, dma_rst_n = 1'b0;
  logic         score_valid = 1'b0, score_last = 1'b0;
  logic [63:0]  score_data = '0;
  wire          score_ready;
  wire          det_valid;
  logic         det_ready = 1'b1;
  wire  [31:0]  det_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         dma_in_valid = 1'b0;
  logic [127:0] dma_in_data = '0;
  wire          dma_out_valid;
  wire  [127:0] dma_out_data;
  logic         scan_en = 1'b0, scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  kws_decoder dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .dma_rst_n(dma_rst_n),
    .score_valid(score_valid), .score_ready(score_ready), .score_last(score_last), .score_data(score_data),
    .det_valid(det_valid), .det_ready(det_ready), .det_data(det_data),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .dma_in_valid(dma_in_valid), .dma_in_data(dma_in_data),
    .dma_out_valid(dma_out_valid), .dma_out_data(dma_out_data),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH STATE
  string case_name = "";
  int n_cycles, n_frames, n_writes, n_ready, n_expect, n_setup, n_dets;
  int kw_lanes = 4;                // KW_LANES of the design, as the cases were made for
  logic [3:0] end_sticky;

  logic [16:0] ring_queue [$];     // {valid, word}
  logic [16:0] ring_now = '0, ring_before = '0;
  int ring_quiet = 8;              // idle ring cycles still owed after a ring reset
  bit ring_parse_header = 1'b0;    // the word before was a header
  logic [15:0] ring_header;
  bit ring_held_low = 1'b1;        // the last sample saw ring_rst_n low
  int reads_done = 0;
  logic [15:0] read_values [0:63];
  int forwarded = 0;
  int ring_sent = 0;
  bit ring_force = 1'b0;          // send queued words even inside a ring reset

  localparam int SRC_IDLE = 0, SRC_TRACE = 1, SRC_FLUSH = 2;

  longint cycle = 0;
  real cycle_start = 0.0;
  int src_mode = SRC_IDLE;
  int src_frame = 0, src_beat = 0;
  int flush_template = 0, flush_beat = 0, flush_beats = 32;
  bit flush_done = 1'b1;

  bit seg_on = 1'b0, seg_based = 1'b0, cmp_on = 1'b0, prefix_mode = 1'b0, seg_done = 1'b0;
  longint seg_base = 0;
  int expect_index, ready_index, write_index, det_index, finish_index;
  int prefix_matches = 0;
  bit took_1 = 1'b0, took_2 = 1'b0, took_3 = 1'b0;
  int frame_first [0:1023];
  int frame_last [0:1023];
  int worst_frame_cycles = 0, worst_finish = 0;
  bit det_quiet = 1'b0;

  bit prev_det_valid = 1'b0, prev_det_ready = 1'b0;
  logic [31:0] prev_det_data = '0;
  bit prev_rst_low = 1'b1;
  real rst_fall_time = 0.0;
  longint rst_release_cycle = -100000;
  bit dma_force = 1'b0;
  int dma_burst = 0, dma_gap = 0;
  logic [128:0] dma_history [0:1];
  longint dma_release_cycle = -100000;
  bit dma_strict = 1'b0;
  int dma_settle = 6;              // cycles after dma_rst_n rises in which a beat may be dropped

  // ERRORS
  int errors = 0;

  // The simulator may stop at the first $error, so the verdict is printed ahead of it.
  task automatic fail(input string text);
    errors++;
    if (errors == 1) $display("BENCH FAIL at the first error below");
    if (errors <= 30) $error("cycle %0d (segment cycle %0d): %s", cycle, seg_based ? cycle - seg_base : -1, text);
  endtask

  // CLOCKS
  // The clk halves are rounded to the picosecond with the full period kept exact.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low) clk = !clk_stopped;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_phase = 1.0 + ($urandom % 4800) / 100.0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // CASE DATA
  logic [31:0] meta_mem [0:15];
  logic [31:0] setup_mem [0:4095];
  logic [63:0] template_mem [0:8191];
  logic [95:0] frame_mem [0:1023];
  logic [39:0] ready_mem [0:4095];
  logic [63:0] write_mem [0:255];
  logic [71:0] expect_mem [0:16383];
  logic [63:0] det_mem [0:4095];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[11] !== FORMAT) begin
      fail({"case ", name, " is missing or of another format; run tests/gen_cases.py"});
      finish_run();
    end
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "templates.hex"}, template_mem);
    $readmemh({folder, "frames.hex"}, frame_mem);
    $readmemh({folder, "ready.hex"}, ready_mem);
    $readmemh({folder, "writes.hex"}, write_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "dets.hex"}, det_mem);
    n_cycles = meta_mem[0];
    n_frames = meta_mem[1];
    n_writes = meta_mem[3];
    n_ready = meta_mem[4];
    n_expect = meta_mem[5];
    n_setup = meta_mem[6];
    end_sticky = meta_mem[7][3:0];
    n_dets = meta_mem[8];
    kw_lanes = meta_mem[9];
    case_name = name;
  endtask

  function automatic int frame_earliest(input int f);
    return frame_mem[f][95:64];
  endfunction

  function automatic int frame_template(input int f);
    return frame_mem[f][63:48];
  endfunction

  function automatic int frame_beats(input int f);
    return frame_mem[f][47:40];
  endfunction

  function automatic int frame_stride(input int f);
    return frame_mem[f][39:32];
  endfunction

  function automatic bit frame_no_last(input int f);
    return frame_mem[f][24];
  endfunction

  function automatic bit frame_checked(input int f);
    return frame_mem[f][25];
  endfunction

  function automatic logic [3:0] frame_sticky(input int f);
    return frame_mem[f][31:28];
  endfunction

  function automatic bit frame_decoded(input int f);
    return frame_mem[f][16];
  endfunction

  function automatic int frame_number(input int f);
    return frame_mem[f][8:0];
  endfunction

  // SHADOW OF THE RING NODE'S REGISTER FILE
  logic [15:0] reg_ctrl, reg_beam;
  logic [15:0] reg_count [0:MAX_LANES-1];
  logic [15:0] reg_thresh [0:8*MAX_LANES-9];

  task automatic shadow_reset();
    reg_ctrl = 16'h0000;
    reg_beam = 16'h0800;
    for (int i = 0; i < MAX_LANES; i++) reg_count[i] = 16'h0000;
    for (int i = 0; i < 8 * MAX_LANES - 8; i++) reg_thresh[i] = 16'h0000;
  endtask

  function automatic logic [15:0] shadow_read(input logic [9:0] addr);
    if (addr == CTRL) return reg_ctrl;
    if (addr == BEAM) return reg_beam;
    if (addr >= ARC_COUNT && addr <= ARC_COUNT + kw_lanes) return reg_count[addr - ARC_COUNT];
    if (addr >= THRESH && addr < THRESH + 8 * kw_lanes) return reg_thresh[addr - THRESH];
    return 16'h0000;
  endfunction

  task automatic shadow_write(input logic [9:0] addr, input logic [15:0] data);
    if (addr == CTRL) reg_ctrl = data;
    else if (addr == BEAM) reg_beam = data;
    else if (addr >= ARC_COUNT && addr <= ARC_COUNT + kw_lanes) reg_count[addr - ARC_COUNT] = data;
    else if (addr >= THRESH && addr < THRESH + 8 * kw_lanes) reg_thresh[addr - THRESH] = data;
  endtask

  // RING DRIVER AND REFERENCE NODE
  always @(negedge ring_clk) begin
    logic [16:0] word;
    word = {1'b0, 16'($urandom)};
    if ((ring_quiet == 0 || ring_force) && ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_sent++;
    end
    if (!word[16]) word[15:0] = 16'($urandom);
    ring_before = ring_now;
    ring_now = word;
    ring_in_valid = word[16];
    ring_in_data = word[15:0];
    #(RING_PERIOD / 2.0 - SAMPLE_EARLY);
    ring_sample();
  end

  task automatic ring_sample();
    logic [16:0] expected;
    bit is_header;
    logic [15:0] header;
    expected = '0;
    if (!ring_rst_n) begin
      if (ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
      ring_parse_header = 1'b0;
      ring_quiet = 4;
      ring_held_low = 1'b1;
      shadow_reset();
    end else begin
      if (ring_held_low) begin
        // the word of the cycle in which the pin rose was sent in reset and is ignored
        ring_before = '0;
        ring_held_low = 1'b0;
      end
      if (ring_quiet > 0) ring_quiet--;
      if (ring_before[16]) begin
        is_header = !ring_parse_header;
        if (is_header) begin
          header = ring_before[15:0];
          expected = ring_before;
          if (header[15:12] == NODE && !header[10] && !header[11]) expected[10] = 1'b1;
          ring_parse_header = ring_now[16];
          ring_header = header;
        end else begin
          header = ring_header;
          expected = ring_before;
          ring_parse_header = 1'b0;
          if (header[15:12] == NODE && !header[10]) begin
            if (header[11]) begin
              shadow_write(header[9:0], ring_before[15:0]);
            end else begin
              expected[15:0] = shadow_read(header[9:0]);
              if (header[9:0] == STATUS) expected[15:0] = ring_out_data;
              read_values[reads_done % 64] = ring_out_data;
              reads_done++;
            end
          end else begin
            forwarded++;
          end
        end
      end else begin
        ring_parse_header = 1'b0;
      end
      if (ring_out_valid !== expected[16] || (expected[16] && ring_out_data !== expected[15:0]))
        fail($sformatf("ring_out %0b/%04h, expected %0b/%04h (ring_in before %0b/%04h, last header %04h)",
                       ring_out_valid, ring_out_data, expected[16], expected[15:0], ring_before[16],
                       ring_before[15:0], ring_header));
    end
  endtask

  task automatic ring_push(input logic [16:0] word);
    ring_queue.push_back(word);
  endtask

  task automatic ring_write(input logic [9:0] addr, input logic [15:0] data);
    ring_push({1'b1, NODE, 1'b1, 1'b0, addr});
    ring_push({1'b1, data});
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [9:0] addr, output logic [15:0] value);
    int id;
    int waited;
    ring_drain();
    id = reads_done;
    ring_push({1'b1, NODE, 1'b0, 1'b0, addr});
    ring_push({1'b1, 16'($urandom)});
    waited = 0;
    while (reads_done <= id) begin
      @(posedge ring_clk);
      if (++waited > 40) begin
        fail($sformatf("no answer to a read of %03h", addr));
        value = 'x;
        return;
      end
    end
    value = read_values[id % 64];
  endtask

  // CLK DOMAIN: SCORE SOURCE, DETECTION SINK, DMA, CHECKS
  function automatic logic [63:0] beat_data(input int t, input int b);
    return template_mem[t * 32 + (b % 32)];
  endfunction

  always @(posedge clk) cycle_start = $realtime;

  always @(negedge clk) begin
    clk_drive();
    #(clk_low - SAMPLE_EARLY);
    clk_sample();
  end

  task automatic clk_drive();
    longint rel;
    int earliest;
    bit valid, last;
    logic [63:0] data;
    rel = seg_based ? cycle - seg_base : 0;
    valid = 1'b0;
    last = 1'($urandom);
    data = {$urandom, $urandom};

    // score beats
    if (src_mode == SRC_TRACE && src_frame < n_frames) begin
      earliest = frame_earliest(src_frame) + src_beat * frame_stride(src_frame);
      if (seg_based ? rel >= earliest : (src_frame == 0 && src_beat == 0)) begin
        valid = 1'b1;
        data = beat_data(frame_template(src_frame), src_beat);
        last = src_beat == frame_beats(src_frame) - 1 && !frame_no_last(src_frame);
      end
    end else if (src_mode == SRC_FLUSH) begin
      valid = 1'b1;
      data = beat_data(flush_template, flush_beat);
      last = flush_beat == flush_beats - 1;
    end
    score_valid = valid;
    score_last = last;
    score_data = data;

    // detection sink
    if (seg_on && !prefix_mode) begin
      while (ready_index + 1 < n_ready && ready_mem[ready_index + 1][39:8] <= rel) ready_index++;
      det_ready = ready_mem[ready_index][0];
    end else begin
      det_ready = 1'b1;
    end

    // ring writes during the trace
    if (seg_on && seg_based && cmp_on) begin
      while (write_index < n_writes && rel + LEAD >= write_mem[write_index][63:32]) begin
        ring_write(write_mem[write_index][25:16], write_mem[write_index][15:0]);
        write_index++;
      end
    end

    // DMA traffic in bursts
    if (dma_burst > 0) begin
      dma_in_valid = 1'b1;
      dma_burst--;
    end else if (dma_gap > 0) begin
      dma_in_valid = 1'b0;
      dma_gap--;
    end else begin
      dma_burst = $urandom % 24;
      dma_gap = $urandom % 10;
      dma_in_valid = 1'b1;
    end
    if (dma_force) dma_in_valid = 1'b1;
    dma_in_data = {$urandom, $urandom, $urandom, $urandom};
    scan_in = 8'($urandom);
  endtask

  task automatic clk_sample();
    bit ready_now, valid_now, took, det_took, rst_low, strict;
    logic [31:0] data_now;
    longint rel;
    logic [71:0] entry;
    bit expected_ready;
    ready_now = score_ready;
    valid_now = det_valid;
    data_now = det_data;
    took = score_valid && ready_now;
    det_took = det_ready && valid_now;
    rst_low = !rst_n;

    // core reset rules
    strict = rst_low && rst_fall_time <= cycle_start && cycle >= 3;
    if (strict && ready_now) fail("score_ready high while rst_n is low");
    if (strict && valid_now) fail("det_valid high while rst_n is low");
    if (!rst_low && prev_rst_low) rst_release_cycle = cycle;
    if (!rst_low && cycle - rst_release_cycle <= CLEAR_CYCLES && ready_now)
      fail($sformatf("score_ready high %0d cycles after rst_n rose, inside the token clear", cycle - rst_release_cycle));
    if (!rst_low && det_quiet && valid_now) fail("det_valid high while no frame was decoded");

    // detection stream rule
    if (prev_det_valid && !prev_det_ready && !rst_low && !prev_rst_low && (!valid_now || data_now !== prev_det_data))
      fail($sformatf("det_data %08h changed to %0b/%08h before it was taken", prev_det_data, valid_now, data_now));

    // cycle 0 is the cycle the first beat is taken
    if (seg_on && !seg_based && took && src_mode == SRC_TRACE) begin
      seg_based = 1'b1;
      seg_base = cycle;
    end
    rel = cycle - seg_base;

    // cycle for cycle against the model
    if (seg_on && seg_based && cmp_on && rel < n_cycles) begin
      while (expect_index + 1 < n_expect && expect_mem[expect_index + 1][71:40] <= rel) expect_index++;
      entry = expect_mem[expect_index];
      expected_ready = !(took_1 || took_2 || took_3) ^ entry[33];
      if (ready_now !== expected_ready || valid_now !== entry[32] || (entry[32] && data_now !== entry[31:0]))
        fail($sformatf("%s: score_ready %0b det_valid %0b det_data %08h, model %0b %0b %08h", case_name,
                       ready_now, valid_now, data_now, expected_ready, entry[32], entry[31:0]));
    end

    // the words taken, in order
    if (seg_on && det_took && (cmp_on || prefix_mode)) begin
      if (det_index >= n_dets) begin
        fail($sformatf("%s: word %08h taken, the model sends no more", case_name, data_now));
      end else begin
        if (data_now !== det_mem[det_index][31:0] || (cmp_on && rel != det_mem[det_index][63:32]))
          fail($sformatf("%s: word %08h taken, model word %0d is %08h at cycle %0d", case_name, data_now,
                         det_index, det_mem[det_index][31:0], det_mem[det_index][63:32]));
        det_index++;
        if (prefix_mode) prefix_matches++;
      end
    end

    // finish time: the frame-end word reaches the head
    if (seg_on && seg_based && cmp_on && valid_now && !data_now[31] && (!prev_det_valid || prev_det_ready)) begin
      while (finish_index < n_frames && !(frame_decoded(finish_index) && frame_number(finish_index) == data_now[30:22]))
        finish_index++;
      if (finish_index < n_frames) begin
        if (rel - frame_last[finish_index] > worst_finish) worst_finish = rel - frame_last[finish_index];
        finish_index++;
      end
    end

    // the source moves on
    if (took) begin
      if (src_mode == SRC_TRACE) begin
        if (src_beat == 0) begin
          frame_first[src_frame] = rel;
          if (src_frame > 0 && rel - frame_first[src_frame - 1] > worst_frame_cycles)
            worst_frame_cycles = rel - frame_first[src_frame - 1];
        end
        if (src_beat == frame_beats(src_frame) - 1) begin
          frame_last[src_frame] = rel;
          src_frame++;
          src_beat = 0;
        end else begin
          src_beat++;
        end
      end else if (src_mode == SRC_FLUSH) begin
        if (flush_beat == flush_beats - 1) begin
          src_mode = SRC_IDLE;
          flush_done = 1'b1;
        end else begin
          flush_beat++;
        end
      end
    end
    took_3 = took_2;
    took_2 = took_1;
    took_1 = took;
    if (seg_on && seg_based && cmp_on && rel + 1 >= n_cycles) seg_done = 1'b1;

    dma_check();

    prev_det_valid = valid_now;
    prev_det_ready = det_ready;
    prev_det_data = data_now;
    prev_rst_low = rst_low;
    cycle++;
  endtask

  // The stages follow their input two cycles late. Across dma_rst_n a beat may be dropped, never altered.
  task automatic dma_check();
    logic [128:0] late;
    bit lenient;
    late = dma_history[1];
    if (!dma_rst_n) begin
      if (dma_out_valid) fail("dma_out_valid high while dma_rst_n is low");
      dma_release_cycle = cycle + 1;
    end else begin
      lenient = cycle - dma_release_cycle < dma_settle;
      if (dma_strict && !lenient) begin
        if (dma_out_valid !== late[128] || (late[128] && dma_out_data !== late[127:0]))
          fail($sformatf("DMA out %0b/%032h, two cycles before in %0b/%032h", dma_out_valid, dma_out_data,
                         late[128], late[127:0]));
      end else if (dma_out_valid && (!late[128] || dma_out_data !== late[127:0])) begin
        fail($sformatf("DMA out %0b/%032h after dma_rst_n, in %0b/%032h", dma_out_valid, dma_out_data,
                       late[128], late[127:0]));
      end
    end
    dma_history[1] = dma_history[0];
    dma_history[0] = {dma_in_valid, dma_in_data};
  endtask

  // SEQUENCING HELPERS
  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic send_setup(input bit with_arcs);
    logic [9:0] addr;
    for (int i = 0; i < n_setup; i++) begin
      addr = setup_mem[i][25:16];
      if (!with_arcs && addr >= ARC_ADDR && addr <= ARC_DATA2) continue;
      ring_write(addr, setup_mem[i][15:0]);
    end
    ring_drain();
  endtask

  task automatic poll_ready();
    logic [15:0] value;
    int tries;
    ring_wait(8);
    tries = 0;
    do begin
      ring_read(STATUS, value);
      if (++tries > 400) begin
        fail($sformatf("the core never became ready, STATUS %04h", value));
        return;
      end
    end while (!(value[5] && !value[4] && !value[6]));
    clk_wait(8);
  endtask

  task automatic status_expect(input logic [15:0] mask, input logic [15:0] want, input string what);
    logic [15:0] value;
    ring_read(STATUS, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: STATUS %04h, expected %04h under mask %04h", what, value, want, mask));
  endtask

  // Trace from cycle 0. The flush that follows a core reset must be finished first.
  task automatic start_segment();
    @(posedge clk);
    seg_on = 1'b1;
    seg_based = 1'b0;
    seg_done = 1'b0;
    cmp_on = 1'b1;
    prefix_mode = 1'b0;
    det_quiet = 1'b0;
    src_frame = 0;
    src_beat = 0;
    expect_index = 0;
    ready_index = 0;
    write_index = 0;
    det_index = 0;
    finish_index = 0;
    prefix_matches = 0;
    src_mode = SRC_TRACE;
  endtask

  task automatic stop_segment();
    @(posedge clk);
    seg_on = 1'b0;
    cmp_on = 1'b0;
    prefix_mode = 1'b0;
    if (src_mode == SRC_TRACE) src_mode = SRC_IDLE;
  endtask

  task automatic finish_segment();
    while (!seg_done) @(posedge clk);
    if (src_frame != n_frames) fail($sformatf("%s: %0d of %0d frames taken", case_name, src_frame, n_frames));
    if (write_index != n_writes) fail($sformatf("%s: %0d of %0d writes sent", case_name, write_index, n_writes));
    if (det_index != n_dets) fail($sformatf("%s: %0d of %0d words taken", case_name, det_index, n_dets));
    $display("%s: %0d cycles compared, %0d frames, %0d words, %0d writes", case_name, n_cycles, src_frame,
             det_index, write_index);
    stop_segment();
  endtask

  // Sticky bits as the model left them, then cleared by writing ones.
  task automatic end_check(input logic [3:0] clear_first = 4'hF);
    logic [15:0] want;
    ring_wait(6);
    want = {9'b0, 1'b0, 1'b1, 1'b0, end_sticky};
    status_expect(16'h007F, want, {case_name, " end"});
    if (clear_first != 4'hF) begin
      ring_write(STATUS, {12'b0, clear_first});
      ring_drain();
      ring_wait(6);
      want[3:0] = end_sticky & ~clear_first;
      status_expect(16'h000F, want, {case_name, " partial clear"});
    end
    ring_write(STATUS, 16'h000F);
    ring_drain();
    ring_wait(6);
    status_expect(16'h007F, 16'h0020, {case_name, " cleared"});
  endtask

  task automatic run_case(input string name, input int with_setup);
    load_case(name);
    if (with_setup >= 0) send_setup(with_setup != 0);
    poll_ready();
    start_segment();
    finish_segment();
    end_check();
  endtask

  // After a core reset the intake discards up to the next score_last, so the sender ends the frame it
  // was in, or sends one whole frame if it was between frames.
  task automatic begin_flush(input bit core);
    if (src_mode == SRC_TRACE && src_frame < n_frames && src_beat > 0) begin
      flush_template = frame_template(src_frame);
      flush_beat = src_beat;
      flush_beats = frame_beats(src_frame);
      src_frame++;
      src_beat = 0;
    end else if (core) begin
      flush_template = 0;
      flush_beat = 0;
      flush_beats = 32;
    end else begin
      src_mode = SRC_IDLE;
      return;
    end
    flush_done = 1'b0;
    src_mode = SRC_FLUSH;
  endtask

  task automatic wait_flush();
    int waited = 0;
    while (!flush_done) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail("the flush frame was never taken");
        return;
      end
    end
  endtask

  // Core reset from a clk falling edge, released after length_ns.
  task automatic pulse_core_reset(input real length_ns);
    real fall;
    @(negedge clk);
    cmp_on = 1'b0;
    rst_n = 1'b0;
    fall = $realtime;
    rst_fall_time = fall;
    det_quiet = 1'b1;
    @(posedge clk);
    seg_on = 1'b0;
    begin_flush(1'b1);
    #(length_ns - ($realtime - fall));
    rst_n = 1'b1;
  endtask

  // The ring driver keeps four idle ring cycles after the release on its own.
  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_dma_reset(input int length_cycles);
    @(negedge clk);
    dma_rst_n = 1'b0;
    repeat (length_cycles) @(negedge clk);
    dma_force = 1'b1;
    dma_rst_n = 1'b1;
    @(negedge clk);
    dma_force = 1'b0;
  endtask

  task automatic finish_run();
    if (errors == 0 && seg_on) fail("a trace was still running at the end");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // WATCHDOG
  // About twice the simulated time of each test.
  real watchdog_us;
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "history", "sweep": watchdog_us = 2600.0;
      "saturation": watchdog_us = 1500.0;
      "workload", "graph": watchdog_us = 1000.0;
      default: watchdog_us = 700.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us in test %s", watchdog_us, test));
    finish_run();
  end

  `include "kws_tests.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    shadow_reset();

    // all resets at their minimum length from the start state
    fork
      begin
        repeat (4) @(negedge clk);
        dma_rst_n = 1'b1;
        dma_release_cycle = cycle;
        repeat (8) @(negedge clk);
        dma_strict = 1'b1;
      end
      begin
        #250.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    join_none
    rst_fall_time = 0.0;
    begin_flush(1'b1);
    det_quiet = 1'b1;
    #300.0;
    wait_flush();

    run_test(test);
    finish_run();
  end

endmodule
