`timescale 1ns/1ps
module gate_tb;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.1;       // ring_clk is asynchronous, so its edges fall between clk edges
  localparam real SAMPLE_EARLY = 0.02;     // outputs are sampled this long before each rising edge
  localparam real DRIVE_LATE = 1.0;        // inputs change this long after a rising edge
  localparam real RESET_LOW = 250.0;
  localparam int  DMA_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 1200;
  localparam int  FINISH = 272;            // last beat to the first cycle of the frame-end word
  localparam int  CLEAR_CYCLES = 512;
  localparam real TIME_LIMIT = 500_000.0;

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

  // CLOCKS
  event clk_sample, ring_sample;
  int   cycle = 0;                         // clk rising edges so far, the number of the cycle now running
  int   ring_cycle = 0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0 - SAMPLE_EARLY) -> clk_sample;
      #(SAMPLE_EARLY) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0 - SAMPLE_EARLY) -> ring_sample;
      #(SAMPLE_EARLY) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // RESULTS
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("gate: FAIL %s", message);
    $error("%s", message);
  endtask

  // A test passes when it adds no error
  task automatic verdict(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("gate: %s passed", name);
    end else begin
      failed++;
      $display("gate: %s failed with %0d errors", name, errors - errors_before);
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("gate: time limit of %0.0f ns reached", TIME_LIMIT);
    $fatal(1, "gate: the bench did not finish");
  end

  // CLOCK GATES
  // The table of the specification, in its order. Every clock_gate instance
  // of the design enrolls itself through the bound probe, and must match
  // exactly one entry.
  localparam int TABLE_GATES = 18;
  localparam int MAX_GATES = 64;

  string table_name [TABLE_GATES] = '{
    "g_lane[0].u_lane.u_clock_gate",
    "g_lane[1].u_lane.u_clock_gate",
    "g_lane[2].u_lane.u_clock_gate",
    "g_lane[3].u_lane.u_clock_gate",
    "g_lane[4].u_lane.u_clock_gate",
    "u_beam.u_clock_gate",
    "u_intake.u_clock_gate",
    "u_sequencer.u_config_gate",
    "u_sequencer.u_pass_gate",
    "u_history.u_clock_gate",
    "u_confidence.u_queue_gate",
    "u_confidence.u_test_gate",
    "u_detection_queue.u_clock_gate",
    "u_detection_queue.u_word_gate",
    "u_dma.u_stage1_gate",
    "u_dma.u_stage2_gate",
    "u_ring_node.u_clock_gate",
    "u_crossing.u_entry_gate"
  };
  localparam int FIRST_RING_GATE = 16;    // the last two rows are on ring_clk

  string enrolled [$];
  int    gated_edges [MAX_GATES];
  int    clock_edges [MAX_GATES];
  int    slot_of [TABLE_GATES];

  function automatic int enroll(input string path);
    enrolled.push_back(path);
    return enrolled.size() - 1;
  endfunction

  function automatic string gate_path(input string probe_path);
    string prefix = "gate_tb.dut.";
    string suffix = ".u_gate_probe";
    if (probe_path.len() <= prefix.len() + suffix.len()) return probe_path;
    return probe_path.substr(prefix.len(), probe_path.len() - suffix.len() - 1);
  endfunction

  task automatic match_gates();
    int start_errors = errors;
    bit claimed [MAX_GATES];
    foreach (slot_of[entry]) begin
      slot_of[entry] = -1;
      foreach (enrolled[slot]) begin
        if (gate_path(enrolled[slot]) == table_name[entry]) begin
          if (slot_of[entry] >= 0) fail($sformatf("%s is enrolled twice", table_name[entry]));
          slot_of[entry] = slot;
          claimed[slot] = 1'b1;
        end
      end
      if (slot_of[entry] < 0) fail($sformatf("%s of the gating table is not in the design", table_name[entry]));
    end
    foreach (enrolled[slot]) begin
      if (!claimed[slot]) fail($sformatf("%s is a clock gate outside the gating table", gate_path(enrolled[slot])));
    end
    $display("gate: %0d clock gates found in the design, %0d in the gating table", enrolled.size(), TABLE_GATES);
    if (enrolled.size() != TABLE_GATES) fail($sformatf("%0d gates watched, the table has %0d", enrolled.size(), TABLE_GATES));
    verdict("gate list", start_errors);
  endtask

  // MEMORY PINS
  // Enable, write and read of every macro as its wrapper sees them: per
  // lane the arc memory's three, then the token and score memories' write and read.
  localparam int LANES = 5;
  logic [LANES-1:0][6:0] lane_pins;
  logic [2:0]            history_pins;
  logic [LANES-1:0]      token_write_pins;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pins
    assign lane_pins[lane] = {dut.g_lane[lane].u_lane.u_arc_ram.enable,
                              dut.g_lane[lane].u_lane.u_arc_ram.write,
                              dut.g_lane[lane].u_lane.u_arc_ram.read,
                              dut.g_lane[lane].u_lane.u_token_ram.write,
                              dut.g_lane[lane].u_lane.u_token_ram.read,
                              dut.g_lane[lane].u_lane.u_score_ram.write,
                              dut.g_lane[lane].u_lane.u_score_ram.read};
    assign token_write_pins[lane] = dut.g_lane[lane].u_lane.u_token_ram.write;
  end

  assign history_pins = {dut.u_history.u_history_ram.enable, dut.u_history.u_history_ram.write, dut.u_history.u_history_ram.read};

  localparam int MEMORY_PINS = LANES * 7 + 3;

  string lane_pin_name [7] = '{"score read", "score write", "token read", "token write", "arc read", "arc write", "arc enable"};
  string history_pin_name [3] = '{"history read", "history write", "history enable"};

  // IDLE WINDOW
  // Inputs stay quiet, every gate's output must show no rising edge, and
  // every memory enable, read and write pin must be low at each clk edge,
  // because the memories stay on the free clock.
  task automatic idle_window(input string name);
    int start_errors = errors;
    int start [MAX_GATES];
    int ring_start;
    int moved;
    int still = 0;
    bit ports_left = 1'b0;
    int lane_high [LANES][7];
    int lane_first [LANES][7];
    int history_high [3];
    int history_first [3];
    int pins_high = 0;
    @(clk_sample);
    start = gated_edges;
    ring_start = ring_cycle;
    repeat (IDLE_CYCLES) begin
      @(clk_sample);
      if (!ports_left && (score_ready !== 1'b1 || det_valid !== 1'b0 || dma_out_valid !== 1'b0 || ring_out_valid !== 1'b0)) begin
        fail($sformatf("%s: the ports left idle at cycle %0d (score_ready %b, det_valid %b, dma_out_valid %b, ring_out_valid %b)",
                       name, cycle, score_ready, det_valid, dma_out_valid, ring_out_valid));
        ports_left = 1'b1;
      end

      // memory pins, sampled just before the edge that the macros see
      for (int lane = 0; lane < LANES; lane++) begin
        for (int pin = 0; pin < 7; pin++) begin
          if (lane_pins[lane][pin] !== 1'b0) begin
            if (lane_high[lane][pin] == 0) lane_first[lane][pin] = cycle;
            lane_high[lane][pin]++;
          end
        end
      end
      for (int pin = 0; pin < 3; pin++) begin
        if (history_pins[pin] !== 1'b0) begin
          if (history_high[pin] == 0) history_first[pin] = cycle;
          history_high[pin]++;
        end
      end
    end

    foreach (table_name[entry]) begin
      if (slot_of[entry] < 0) continue;
      moved = gated_edges[slot_of[entry]] - start[slot_of[entry]];
      if (moved != 0) fail($sformatf("%s: %s had %0d rising edges", name, table_name[entry], moved));
      else still++;
    end
    $display("gate: %s, %0d gates watched for %0d clk and %0d ring_clk cycles, %0d without an edge",
             name, enrolled.size(), IDLE_CYCLES, ring_cycle - ring_start, still);

    foreach (lane_high[lane, pin]) begin
      if (lane_high[lane][pin] == 0) continue;
      pins_high++;
      fail($sformatf("%s: lane %0d %s pin not low at %0d clk edges, the first at cycle %0d",
                     name, lane, lane_pin_name[pin], lane_high[lane][pin], lane_first[lane][pin]));
    end
    foreach (history_high[pin]) begin
      if (history_high[pin] == 0) continue;
      pins_high++;
      fail($sformatf("%s: %s pin not low at %0d clk edges, the first at cycle %0d",
                     name, history_pin_name[pin], history_high[pin], history_first[pin]));
    end
    $display("gate: %s, %0d memory pins watched at %0d clk edges, %0d never high", name, MEMORY_PINS, IDLE_CYCLES, MEMORY_PINS - pins_high);
    verdict(name, start_errors);
  endtask

  // DMA PASS-THROUGH
  // The outputs in cycle t+2 are the inputs of cycle t while valid, and the
  // data hold the last beat while valid is low.
  bit           dma_watch = 1'b0;
  logic [1:0]   dma_valid_delay = '0;
  logic [127:0] dma_data_delay [2];
  logic [127:0] dma_last;
  bit           dma_last_known = 1'b0;
  int           dma_beats = 0;

  always @(clk_sample) begin
    if (dma_watch) begin
      if (dma_out_valid !== dma_valid_delay[1]) begin
        fail($sformatf("DMA: dma_out_valid is %b at cycle %0d, dma_in_valid was %b two cycles earlier",
                       dma_out_valid, cycle, dma_valid_delay[1]));
      end else if (dma_valid_delay[1] && dma_out_data !== dma_data_delay[1]) begin
        fail($sformatf("DMA: dma_out_data is %h at cycle %0d, expected %h", dma_out_data, cycle, dma_data_delay[1]));
      end else if (!dma_valid_delay[1] && dma_last_known && dma_out_data !== dma_last) begin
        fail($sformatf("DMA: dma_out_data changed to %h at cycle %0d with dma_out_valid low, last beat %h",
                       dma_out_data, cycle, dma_last));
      end
      // a wrong word is reported once, and the hold check then follows what the port shows
      if (dma_valid_delay[1] || dma_out_data !== dma_last) begin
        dma_last = dma_out_data;
        dma_last_known = dma_last_known || dma_valid_delay[1];
      end
      if (dma_valid_delay[1]) dma_beats++;
    end
    dma_valid_delay = {dma_valid_delay[0], dma_in_valid};
    dma_data_delay[1] = dma_data_delay[0];
    dma_data_delay[0] = dma_in_data;
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Beats back to back and apart, with random data on the idle cycles too
  task automatic dma_wake();
    int start_errors = errors;
    int beats_before = dma_beats;
    string pattern = "1111010010001000000011000000000000000000001";
    int sent = 0;
    @(posedge clk); #(DRIVE_LATE);
    for (int index = 0; index < pattern.len(); index++) begin
      dma_in_valid = pattern[index] == "1";
      dma_in_data = random_word();
      sent += dma_in_valid;
      @(posedge clk); #(DRIVE_LATE);
    end
    dma_in_valid = 1'b0;
    repeat (4) @(posedge clk);
    #(DRIVE_LATE);
    dma_in_data = '0;
    repeat (4) @(posedge clk);
    if (dma_beats - beats_before != sent) fail($sformatf("DMA: %0d beats sent, %0d seen at the outputs", sent, dma_beats - beats_before));
    $display("gate: DMA, %0d beats sent after the idle window, %0d checked two cycles later", sent, dma_beats - beats_before);
    verdict("DMA wake", start_errors);
  endtask

  // SCAN
  // With scan_en high every gate passes each edge of its own clock.
  task automatic scan_window();
    int start_errors = errors;
    int start_gated [MAX_GATES];
    int start_clock [MAX_GATES];
    int clk_start, ring_start, expected, seen, clock_seen;
    // The DMA data stages follow their input while the gates are open, so
    // the hold check starts again from the word left after the window.
    dma_watch = 1'b0;
    @(posedge clk); #(DRIVE_LATE);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    start_gated = gated_edges;
    start_clock = clock_edges;
    clk_start = cycle;
    ring_start = ring_cycle;
    repeat (6) @(posedge ring_clk);
    @(negedge clk);
    foreach (table_name[entry]) begin
      if (slot_of[entry] < 0) continue;
      expected = entry >= FIRST_RING_GATE ? ring_cycle - ring_start : cycle - clk_start;
      seen = gated_edges[slot_of[entry]] - start_gated[slot_of[entry]];
      clock_seen = clock_edges[slot_of[entry]] - start_clock[slot_of[entry]];
      if (clock_seen != expected)
        fail($sformatf("scan: %s has %0d clock edges where %s had %0d", table_name[entry], clock_seen,
                       entry >= FIRST_RING_GATE ? "ring_clk" : "clk", expected));
      if (seen != expected)
        fail($sformatf("scan: %s passed %0d of %0d edges", table_name[entry], seen, expected));
    end
    $display("gate: scan_en high for %0d clk and %0d ring_clk cycles, every gate counted", cycle - clk_start, ring_cycle - ring_start);
    @(posedge clk); #(DRIVE_LATE);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (2) @(clk_sample);
    dma_last = dma_out_data;
    dma_watch = 1'b1;
    verdict("scan", start_errors);
  endtask

  // REGISTER RING
  localparam logic [3:0] RING_NODE = 4'd1;
  logic [15:0] ring_header_out, ring_data_out;
  bit          ring_valid_out;

  function automatic logic [15:0] ring_header(input bit write, input logic [9:0] address);
    return {RING_NODE, write, 1'b0, address};
  endfunction

  // Header and data in two ring cycles, and the two words as they leave
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data);
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_data = data;
    @(ring_sample);
    ring_header_out = ring_out_data;
    ring_valid_out = ring_out_valid === 1'b1;
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(ring_sample);
    ring_data_out = ring_out_data;
    ring_valid_out &= ring_out_valid === 1'b1;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [15:0] value);
    logic [15:0] header = ring_header(1'b1, address);
    ring_transfer(header, value);
    if (!ring_valid_out || ring_header_out !== header || ring_data_out !== value)
      fail($sformatf("ring: write %h %h left the node as %h %h (valid %b)", header, value,
                     ring_header_out, ring_data_out, ring_valid_out));
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value);
    logic [15:0] header = ring_header(1'b0, address);
    ring_transfer(header, 16'h0000);
    if (!ring_valid_out || ring_header_out !== (header | 16'h0400))
      fail($sformatf("ring: read header %h left the node as %h (valid %b)", header, ring_header_out, ring_valid_out));
    value = ring_data_out;
  endtask

  task automatic wait_ready_status();
    logic [15:0] status;
    int reads = 0;
    do begin
      ring_read(10'h002, status);
      reads++;
      if (reads > 100) begin
        fail($sformatf("STATUS.ready still low after %0d reads (STATUS %h)", reads, status));
        break;
      end
      repeat (4) @(posedge ring_clk);
    end while (status[5] !== 1'b1);
    $display("gate: STATUS %h after %0d reads, cycle %0d", status, reads, cycle);
  endtask

  // A register write through the ring, read back through the ring, and
  // applied in the core within three ring and six clk cycles
  task automatic ring_wake();
    int start_errors = errors;
    logic [15:0] value;
    ring_write(10'h001, 16'h1234);
    repeat (3) @(posedge ring_clk);
    repeat (6) @(posedge clk);
    #(DRIVE_LATE);
    if (dut.u_sequencer.beam !== 16'h1234) fail($sformatf("ring: the core's BEAM is %h after the write", dut.u_sequencer.beam));
    ring_read(10'h001, value);
    if (value !== 16'h1234) fail($sformatf("ring: BEAM reads back %h, written 1234", value));
    ring_write(10'h017, 16'hbeef);
    ring_read(10'h017, value);
    if (value !== 16'hbeef) fail($sformatf("ring: THRESH[1][7] reads back %h, written beef", value));
    ring_write(10'h001, 16'h0800);
    ring_read(10'h001, value);
    if (value !== 16'h0800) fail($sformatf("ring: BEAM reads back %h, written 0800", value));
    $display("gate: ring, BEAM and THRESH[1][7] written and read back on node %0d", RING_NODE);
    verdict("ring wake", start_errors);
  endtask

  // SCORE STREAM
  // After a beat is taken in cycle t, score_ready must be low in t+1 to t+3.
  int score_taken = -100;
  int score_beats = 0;

  always @(clk_sample) begin
    if (score_valid && score_ready === 1'b1) begin
      if (cycle - score_taken <= 3) fail($sformatf("score: beat taken at cycle %0d, %0d after the last", cycle, cycle - score_taken));
      score_taken = cycle;
      score_beats++;
    end
  end

  // Frame-end and detection words, with the cycle in which each is taken
  logic [31:0] det_words [$];
  int          det_cycles [$];

  always @(clk_sample) begin
    if (det_valid === 1'b1 && det_ready) begin
      det_words.push_back(det_data);
      det_cycles.push_back(cycle);
    end
  end

  // One frame, with the given score at the phone and random scores
  // elsewhere. Returns the cycle in which the last beat was taken.
  task automatic send_frame(input int phone, input logic [15:0] score, output int last);
    logic [63:0] beat_data;
    int waited;
    @(posedge clk); #(DRIVE_LATE);
    for (int beat = 0; beat < 32; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        beat_data[16 * slot +: 16] = 4 * beat + slot == phone ? score : 16'($urandom_range(0, 8191)) - 16'd4096;
      end
      score_valid = 1'b1;
      score_last = beat == 31;
      score_data = beat_data;
      waited = 0;
      forever begin
        @(clk_sample);
        if (score_ready === 1'b1) break;
        if (++waited > 1000) begin
          fail($sformatf("score: beat %0d not taken in %0d cycles", beat, waited));
          break;
        end
      end
      last = cycle;
      @(posedge clk); #(DRIVE_LATE);
    end
    score_valid = 1'b0;
    score_last = 1'b0;
    score_data = '0;
  endtask

  // A one-arc filler graph: an entry arc to state 1 on phone 5. Each pass
  // after the clear then makes the one candidate x = S + w + a - N, which is
  // the filler reference, the best, and so the next pass's seed and norm.
  localparam int          PHONE = 5;
  localparam logic [15:0] WEIGHT = 16'sd100;

  function automatic logic [47:0] filler_arc();
    logic [47:0] arc = '0;
    arc[15:8] = 8'd1;
    arc[22:16] = 7'(PHONE);
    arc[38:23] = WEIGHT;
    arc[40] = 1'b1;
    return arc;
  endfunction

  task automatic frame_wake();
    int start_errors = errors;
    int beats_before = score_beats;
    logic [47:0] arc = filler_arc();
    logic [15:0] scores [2] = '{16'sd291, -16'sd1000};
    logic [22:0] seed = '0, norm = '0, reference;
    logic [31:0] expected;
    int last, index;

    // graph load with run clear, then the clear that it starts
    ring_write(10'h00c, 16'h0000);
    ring_write(10'h00d, arc[15:0]);
    ring_write(10'h00e, arc[31:16]);
    ring_write(10'h00f, arc[47:32]);
    ring_write(10'h004, 16'd1);
    repeat (10) @(posedge ring_clk);
    wait_ready_status();

    // The intake resynchronizes after the reset, so the first frame is only
    // taken at the usual pace and leaves no trace.
    send_frame(PHONE, 16'sd0, last);
    if (score_beats - beats_before != 32) fail($sformatf("score: %0d beats taken of the first frame", score_beats - beats_before));
    repeat (FINISH + 20) @(posedge clk);
    if (det_words.size() != 0) fail($sformatf("score: %0d words on the detection stream before run was set", det_words.size()));

    ring_write(10'h000, 16'h0003);
    repeat (20) @(posedge ring_clk);

    for (int frame = 0; frame < 2; frame++) begin
      send_frame(PHONE, scores[frame], last);
      repeat (FINISH + 20) @(posedge clk);
      reference = 23'(25'(signed'(seed)) + 25'(signed'(WEIGHT)) + 25'(signed'(scores[frame])) - 25'(signed'(norm)));
      expected = {1'b0, 9'(frame), reference[22:1]};
      index = -1;
      foreach (det_cycles[word]) if (det_cycles[word] > last) index = index < 0 ? word : index;
      if (index < 0) begin
        fail($sformatf("frames: no frame-end word after the last beat of frame %0d at cycle %0d", frame, last));
      end else begin
        if (det_cycles[index] - last != FINISH)
          fail($sformatf("frames: frame %0d's word came %0d cycles after its last beat, expected %0d", frame, det_cycles[index] - last, FINISH));
        if (det_words[index] !== expected)
          fail($sformatf("frames: frame %0d's word is %h, expected %h", frame, det_words[index], expected));
        if (index != det_words.size() - 1)
          fail($sformatf("frames: %0d words after frame %0d, expected one", det_words.size() - index, frame));
        $display("gate: frame %0d, last beat at cycle %0d, word %h after %0d cycles", frame, last, det_words[index], det_cycles[index] - last);
      end
      seed = reference;
      norm = reference;
    end
    $display("gate: score stream, %0d beats taken in three frames", score_beats - beats_before);
    verdict("frame wake", start_errors);
  endtask

  // EARLY RESET IN SCAN MODE
  // A graph write starts a token clear, which writes every lane's token
  // memory in every cycle. In scan mode rst_n then turns every macro pin
  // off at the first clk edge, through the bypass of the early reset copy.
  task automatic reset_bypass();
    int start_errors = errors;
    int waited = 0;
    int release_cycle;
    logic [15:0] value;
    ring_write(10'h000, 16'h0000);
    ring_read(10'h000, value);
    if (value !== 16'h0000) fail($sformatf("ring: CTRL reads back %h, written 0000", value));
    ring_write(10'h004, 16'd1);
    do begin
      @(clk_sample);
      waited++;
    end while (token_write_pins !== '1 && waited < 200);
    if (token_write_pins !== '1) begin
      fail($sformatf("reset: no token clear seen, token write pins %b", token_write_pins));
    end else begin
      repeat (16) @(clk_sample);
      $display("gate: token clear running at cycle %0d, token write pins %b", cycle, token_write_pins);
      if (token_write_pins !== '1 || score_ready !== 1'b0) fail($sformatf("reset: the clear stopped early, token write pins %b", token_write_pins));
      @(posedge clk); #(DRIVE_LATE);
      scan_mode = 1'b1;
      #(DRIVE_LATE);
      rst_n = 1'b0;
      @(posedge clk); #(DRIVE_LATE);
      foreach (lane_pins[lane]) begin
        if (lane_pins[lane] !== '0) fail($sformatf("reset: lane %0d pins (arc enable write read, token write read, score write read) are %b one edge after rst_n fell",
                                                   lane, lane_pins[lane]));
      end
      if (history_pins !== '0) fail($sformatf("reset: history pins (enable write read) are %b one edge after rst_n fell", history_pins));
      $display("gate: one clk edge after rst_n fell in scan mode, lane pins %b, history pins %b", lane_pins, history_pins);
    end
    #(RESET_LOW);
    scan_mode = 1'b0;
    @(posedge clk); #(DRIVE_LATE);
    rst_n = 1'b1;
    release_cycle = cycle;
    waited = 0;
    do begin
      @(clk_sample);
      waited++;
    end while (score_ready !== 1'b1 && waited < 2 * CLEAR_CYCLES);
    $display("gate: score_ready high %0d cycles after rst_n rose", cycle - release_cycle);
    if (score_ready !== 1'b1 || cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("reset: score_ready %b after %0d cycles, the token clear takes %0d", score_ready, cycle - release_cycle, CLEAR_CYCLES));
    verdict("reset bypass", start_errors);
  endtask

  // SEQUENCE
  initial begin
    #(DMA_RESET_CYCLES * CLK_PERIOD) dma_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    dma_watch = 1'b1;
  end

  initial begin
    int waited;
    #(RESET_LOW);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    match_gates();

    waited = 0;
    do begin
      @(clk_sample);
      waited++;
    end while (score_ready !== 1'b1 && waited < 2 * CLEAR_CYCLES);
    if (score_ready !== 1'b1) fail("score_ready never rose after the resets");
    $display("gate: score_ready high at cycle %0d", cycle);
    wait_ready_status();
    repeat (20) @(posedge clk);

    idle_window("idle after reset");
    dma_wake();
    ring_wake();
    frame_wake();
    repeat (50) @(posedge clk);
    idle_window("idle after traffic");
    scan_window();
    reset_bypass();

    $display("gate: %0d passed, %0d failed", passed, failed);
    if (errors != 0) $fatal(1, "gate: %0d checks failed", errors);
    $display("gate: every check passed");
    $finish;
  end

endmodule

// Counts the edges of each clock gate's clock and output for the bench
module gate_probe (
  input logic clk,
  input logic gclk
);

  int slot = -1;

  initial slot = gate_tb.enroll($sformatf("%m"));

  always @(posedge gclk) if (slot >= 0) gate_tb.gated_edges[slot]++;
  always @(posedge clk) if (slot >= 0) gate_tb.clock_edges[slot]++;

endmodule

bind clock_gate gate_probe u_gate_probe (.clk(clk), .gclk(gclk));
