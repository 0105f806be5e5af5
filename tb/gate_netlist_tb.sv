`timescale 1ns/10fs
module gate_netlist_tb;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real SHIFT_PERIOD = 50.0;     // both clocks in shift
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.1005;
  localparam real DRIVE_LATE = 1.0;        // inputs change and windows are marked this long after a clock edge
  localparam real RESET_LOW = 250.0;
  localparam int  IDLE_CYCLES = 20000;
  localparam int  QUIET_CYCLES = 200;
  localparam int  SHIFT_CYCLES = 40;
  localparam int  FINISH = 272;            // last beat to the frame-end word
  localparam int  TEST_CYCLES = 40;        // confidence tests and their pushes after the frame-end word
  localparam real TIME_LIMIT = 2_000_000.0;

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
  // Every clk edge and window mark falls on a 2.5 ps grid. The extra half
  // picosecond of RING_PHASE keeps every ring_clk edge off that grid, so no
  // mark shares a time step with a ring edge and the edge counts never race.
  real clk_half = CLK_PERIOD / 2.0;
  int  clk_edges = 0, ring_edges = 0;

  initial forever #(clk_half) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // RESULTS
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("gatenet: FAIL %s", message);
    $error("%s", message);
  endtask

  task automatic verdict(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("gatenet: %s passed", name);
    end else begin
      failed++;
      $display("gatenet: %s failed with %0d errors", name, errors - errors_before);
    end
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("gatenet: time limit of %0.0f ns reached", TIME_LIMIT);
    $fatal(1, "gatenet: the bench did not finish");
  end

  // GATING TABLE
  localparam int GATES = 18;
  localparam int FIRST_RING_GATE = 16;     // the last two gates run on ring_clk

  string gate_name [GATES] = '{
    "g_lane[0].u_lane.u_clock_gate.u_cell",
    "g_lane[1].u_lane.u_clock_gate.u_cell",
    "g_lane[2].u_lane.u_clock_gate.u_cell",
    "g_lane[3].u_lane.u_clock_gate.u_cell",
    "g_lane[4].u_lane.u_clock_gate.u_cell",
    "u_beam.u_clock_gate.u_cell",
    "u_intake.u_clock_gate.u_cell",
    "u_sequencer.u_config_gate.u_cell",
    "u_sequencer.u_pass_gate.u_cell",
    "u_history.u_clock_gate.u_cell",
    "u_confidence.u_queue_gate.u_cell",
    "u_confidence.u_test_gate.u_cell",
    "u_detection_queue.u_clock_gate.u_cell",
    "u_detection_queue.u_word_gate.u_cell",
    "u_dma.u_stage1_gate.u_cell",
    "u_dma.u_stage2_gate.u_cell",
    "u_ring_node.u_clock_gate.u_cell",
    "u_crossing.u_entry_gate.u_cell"
  };

  typedef bit [GATES-1:0] gate_set;
  localparam gate_set NONE               = '0;
  localparam gate_set EVERY              = '1;
  localparam gate_set LANES              = gate_set'(5'b11111);
  localparam gate_set BEAM               = gate_set'(1) << 5;
  localparam gate_set INTAKE             = gate_set'(1) << 6;
  localparam gate_set CONFIG             = gate_set'(1) << 7;
  localparam gate_set PASS               = gate_set'(1) << 8;
  localparam gate_set HISTORY            = gate_set'(1) << 9;
  localparam gate_set CONFIDENCE_QUEUE   = gate_set'(1) << 10;
  localparam gate_set CONFIDENCE_TEST    = gate_set'(1) << 11;
  localparam gate_set DETECTION_POINTERS = gate_set'(1) << 12;
  localparam gate_set DETECTION_WORDS    = gate_set'(1) << 13;
  localparam gate_set DMA_STAGE1         = gate_set'(1) << 14;
  localparam gate_set DMA_STAGE2         = gate_set'(1) << 15;
  localparam gate_set REGISTER_FILE      = gate_set'(1) << 16;
  localparam gate_set FIFO_ENTRIES       = gate_set'(1) << 17;

  localparam gate_set DMA_BEAT       = DMA_STAGE1 | DMA_STAGE2;
  localparam gate_set REGISTER_WRITE = REGISTER_FILE | FIFO_ENTRIES | CONFIG;
  localparam gate_set BEAM_WRITE     = REGISTER_WRITE | PASS;
  localparam gate_set GRAPH_LOAD     = REGISTER_WRITE | PASS | LANES | HISTORY;
  localparam gate_set DECODED_FRAME  = INTAKE | PASS | LANES | BEAM | HISTORY | CONFIDENCE_QUEUE | CONFIDENCE_TEST
                                     | DETECTION_POINTERS | DETECTION_WORDS;

  // NETLIST GATES
  // The include lists every clock gate cell of the netlist under test, with
  // its CLK and GCLK pins, and each must match exactly one table entry.
  `include "gate_cells.svh"

  int slot_of [GATES];

  task automatic match_gates();
    int start_errors = errors;
    bit claimed [NETLIST_GATES];
    foreach (gate_name[entry]) begin
      slot_of[entry] = -1;
      foreach (netlist_gate[slot]) begin
        if (netlist_gate[slot] == gate_name[entry]) begin
          slot_of[entry] = slot;
          claimed[slot] = 1'b1;
        end
      end
      if (slot_of[entry] < 0) fail($sformatf("%s of the gating table is not in the netlist", gate_name[entry]));
    end
    foreach (netlist_gate[slot]) begin
      if (!claimed[slot]) fail($sformatf("%s is a clock gate cell outside the gating table", netlist_gate[slot]));
    end
    $display("gatenet: %0d clock gate cells in the netlist, %0d in the gating table", NETLIST_GATES, GATES);
    verdict("gate list", start_errors);
  endtask

  // EDGE COUNTS
  // A rising edge counts when the pin reaches 1. An output that goes unknown
  // is counted apart.
  int output_edges [NETLIST_GATES];
  int clock_edges [NETLIST_GATES];
  int unknown_outputs [NETLIST_GATES];

  for (genvar slot = 0; slot < NETLIST_GATES; slot++) begin : g_watch
    always @(posedge netlist_output[slot]) if (netlist_output[slot] === 1'b1) output_edges[slot]++;
    always @(posedge netlist_clock[slot]) if (netlist_clock[slot] === 1'b1) clock_edges[slot]++;
    always @(netlist_output[slot]) if ($isunknown(netlist_output[slot])) unknown_outputs[slot]++;
  end

  // WINDOWS
  // Every gate's CLK pin must see each edge of its own clock. Gates in
  // must_open pass at least one edge, gates in may_open are free, and all
  // others pass none. In shift every gate passes every edge.
  int mark_output [NETLIST_GATES];
  int mark_clock [NETLIST_GATES];
  int mark_unknown [NETLIST_GATES];
  int mark_clk, mark_ring, mark_errors;

  task automatic open_window();
    @(posedge clk); #(DRIVE_LATE);
    mark_output = output_edges;
    mark_clock = clock_edges;
    mark_unknown = unknown_outputs;
    mark_clk = clk_edges;
    mark_ring = ring_edges;
    mark_errors = errors;
  endtask

  task automatic close_window(input string name, input gate_set must_open, input gate_set may_open = NONE, input bit shift = 1'b0);
    int clk_cycles, ring_cycles, expected, seen, gated;
    int opened = 0;
    int shut = 0;
    string names = "";
    @(posedge clk); #(DRIVE_LATE);
    clk_cycles = clk_edges - mark_clk;
    ring_cycles = ring_edges - mark_ring;
    foreach (gate_name[entry]) begin
      int slot = slot_of[entry];
      if (slot < 0) continue;
      expected = entry >= FIRST_RING_GATE ? ring_cycles : clk_cycles;
      seen = clock_edges[slot] - mark_clock[slot];
      gated = output_edges[slot] - mark_output[slot];
      if (seen != expected)
        fail($sformatf("%s: %s saw %0d edges on CLK where %s had %0d", name, gate_name[entry], seen,
                       entry >= FIRST_RING_GATE ? "ring_clk" : "clk", expected));
      if (unknown_outputs[slot] != mark_unknown[slot])
        fail($sformatf("%s: %s drove GCLK unknown %0d times", name, gate_name[entry], unknown_outputs[slot] - mark_unknown[slot]));
      if (shift) begin
        if (gated != seen) fail($sformatf("%s: %s passed %0d of %0d edges", name, gate_name[entry], gated, seen));
      end else if (must_open[entry] && gated == 0) begin
        fail($sformatf("%s: %s passed no edge, it must open", name, gate_name[entry]));
      end else if (!must_open[entry] && !may_open[entry] && gated != 0) begin
        fail($sformatf("%s: %s passed %0d edges, it must stay shut", name, gate_name[entry], gated));
      end
      if (gated != 0) begin
        opened++;
        names = {names, " ", gate_name[entry]};
      end else begin
        shut++;
      end
    end
    $display("gatenet: %s, %0d clk and %0d ring_clk cycles, %0d gates opened, %0d shut%s",
             name, clk_cycles, ring_cycles, opened, shut, opened != 0 && !shift ? {":", names} : "");
    verdict(name, mark_errors);
  endtask

  task automatic quiet_window(input string name, input int cycles = QUIET_CYCLES);
    open_window();
    repeat (cycles - 1) @(posedge clk);
    close_window(name, NONE);
  endtask

  // DMA BUS
  int dma_beats_out = 0;

  always @(negedge clk) if (dma_out_valid === 1'b1) dma_beats_out++;

  task automatic dma_send(input string name, input string pattern);
    int sent = 0;
    int seen = dma_beats_out;
    open_window();
    foreach (pattern[index]) begin
      dma_in_valid = pattern[index] == "1";
      dma_in_data = {$urandom, $urandom, $urandom, $urandom};
      sent += dma_in_valid;
      @(posedge clk); #(DRIVE_LATE);
    end
    dma_in_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (dma_beats_out - seen != sent) fail($sformatf("%s: %0d beats sent, %0d seen at dma_out_valid", name, sent, dma_beats_out - seen));
    close_window(name, DMA_BEAT);
  endtask

  // REGISTER RING
  localparam logic [3:0] RING_NODE = 4'd1;

  function automatic logic [15:0] ring_header(input logic [3:0] node, input bit write, input logic [9:0] address);
    return {node, write, 1'b0, address};
  endfunction

  // Header and data in two ring cycles. Each word leaves one ring cycle
  // later and is read in the middle of that cycle.
  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data,
                               output logic [15:0] header_out, output logic [15:0] data_out, output bit valid_out);
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_data = data;
    @(negedge ring_clk);
    header_out = ring_out_data;
    valid_out = ring_out_valid === 1'b1;
    @(posedge ring_clk); #(DRIVE_LATE);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    data_out = ring_out_data;
    valid_out &= ring_out_valid === 1'b1;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [15:0] value, input logic [3:0] node = RING_NODE);
    logic [15:0] header = ring_header(node, 1'b1, address);
    logic [15:0] header_out, data_out;
    bit valid_out;
    ring_transfer(header, value, header_out, data_out, valid_out);
    if (!valid_out || header_out !== header || data_out !== value)
      fail($sformatf("ring: write %h %h left the node as %h %h (valid %b)", header, value, header_out, data_out, valid_out));
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value, input logic [3:0] node = RING_NODE);
    logic [15:0] header = ring_header(node, 1'b0, address);
    logic [15:0] header_out;
    logic [15:0] expected = node == RING_NODE ? header | 16'h0400 : header;
    bit valid_out;
    ring_transfer(header, 16'h5a5a, header_out, value, valid_out);
    if (!valid_out || header_out !== expected)
      fail($sformatf("ring: read header %h left the node as %h (valid %b)", header, header_out, valid_out));
  endtask

  // STATUS.ready high and busy low
  task automatic wait_ready(input string name);
    logic [15:0] status;
    int reads = 0;
    int waited = 0;
    do begin
      ring_read(10'h002, status);
      reads++;
    end while ((status[5] !== 1'b1 || status[4] !== 1'b0) && reads < 200);
    if (status[5] !== 1'b1 || status[4] !== 1'b0) fail($sformatf("%s: STATUS is %h after %0d reads", name, status, reads));
    while (score_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (score_ready !== 1'b1) fail($sformatf("%s: score_ready is %b with STATUS ready", name, score_ready));
  endtask

  // A register write through the ring, read back once the core has it
  task automatic register_write(input string name, input logic [9:0] address, input logic [15:0] value, input gate_set must_open);
    logic [15:0] read_back;
    open_window();
    ring_write(address, value);
    repeat (4) @(posedge ring_clk);
    repeat (8) @(posedge clk);
    ring_read(address, read_back);
    if (read_back !== value) fail($sformatf("%s: address %h reads back %h, written %h", name, address, read_back, value));
    close_window(name, must_open);
  endtask

  // Words for another node pass the ring node unchanged, and reads of this
  // node only use its word path.
  task automatic ring_traffic(input string name);
    logic [15:0] value;
    open_window();
    ring_write(10'h001, 16'h0123, 4'd2);
    ring_read(10'h001, value, 4'd2);
    if (value !== 16'h5a5a) fail($sformatf("%s: a read for node 2 came back with data %h", name, value));
    ring_read(10'h000, value);
    ring_read(10'h001, value);
    ring_read(10'h002, value);
    repeat (4) @(posedge ring_clk);
    close_window(name, NONE);
  endtask

  // GRAPHS
  // Lane 0 holds one entry arc. Lane 1 holds an entry arc to final state 1
  // (keyword 0) and an arc from state 1 to final state 2 (keyword 1), so the
  // first pass queues a final token of no duration and the second sends a
  // detection of keyword 1 with a duration of one frame.
  localparam int PHONE_FILLER = 5;
  localparam int PHONE_ENTRY = 10;
  localparam int PHONE_FINAL = 20;

  function automatic logic [47:0] arc_word(input logic [7:0] source, input logic [7:0] dest, input int phone,
                                           input logic [15:0] weight, input bit final_flag, input bit entry, input logic [2:0] keyword);
    return {4'd0, keyword, entry, final_flag, weight, 7'(phone), dest, source};
  endfunction

  task automatic arc_write(input logic [47:0] arc);
    ring_write(10'h00d, arc[15:0]);
    ring_write(10'h00e, arc[31:16]);
    ring_write(10'h00f, arc[47:32]);
  endtask

  task automatic graph_load(input string name);
    open_window();
    ring_write(10'h00c, 16'h0000);
    arc_write(arc_word(8'd0, 8'd1, PHONE_FILLER, 16'sd100, 1'b0, 1'b1, 3'd0));
    ring_write(10'h00c, 16'h0100);
    arc_write(arc_word(8'd0, 8'd1, PHONE_ENTRY, 16'sd0, 1'b1, 1'b1, 3'd0));
    arc_write(arc_word(8'd1, 8'd2, PHONE_FINAL, 16'sd3000, 1'b1, 1'b0, 3'd1));
    ring_write(10'h004, 16'd1);
    ring_write(10'h005, 16'd2);
    wait_ready(name);
    close_window(name, GRAPH_LOAD);
  endtask

  // SCORE FRAMES
  // A beat is taken at the edge that ends a cycle with score_valid and
  // score_ready high. The phones of the graphs score 0, the rest at random.
  logic [31:0] words [$];

  always @(negedge clk) if (det_valid === 1'b1 && det_ready) words.push_back(det_data);

  task automatic send_frame();
    int waited;
    for (int beat = 0; beat < 32; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        int phone = 4 * beat + slot;
        score_data[16 * slot +: 16] = phone inside {PHONE_FILLER, PHONE_ENTRY, PHONE_FINAL} ? 16'd0 : 16'($urandom_range(0, 8191)) - 16'd4096;
      end
      score_valid = 1'b1;
      score_last = beat == 31;
      waited = 0;
      while (score_ready !== 1'b1 && waited < 1000) begin
        @(posedge clk); #(DRIVE_LATE);
        waited++;
      end
      if (score_ready !== 1'b1) fail($sformatf("score: beat %0d not taken in %0d cycles", beat, waited));
      @(posedge clk); #(DRIVE_LATE);
    end
    score_valid = 1'b0;
    score_last = 1'b0;
    score_data = '0;
  endtask

  task automatic undecoded_frame(input string name);
    open_window();
    send_frame();
    repeat (20) @(posedge clk);
    if (words.size() != 0) fail($sformatf("%s: %0d words on the detection stream", name, words.size()));
    close_window(name, INTAKE, PASS | LANES);
  endtask

  // Returns the words that the pass sent
  task automatic decoded_frame(input string name, output logic [31:0] sent [$]);
    open_window();
    words.delete();
    send_frame();
    repeat (FINISH + TEST_CYCLES) @(posedge clk);
    sent = words;
    close_window(name, DECODED_FRAME);
  endtask

  task automatic check_frame_end(input string name, input logic [31:0] sent [$], input int frame, input int detections);
    int ends = 0;
    int found = 0;
    foreach (sent[index]) begin
      if (!sent[index][31]) begin
        ends++;
        if (sent[index][30:22] != 9'(frame)) fail($sformatf("%s: frame-end word %h is not for frame %0d", name, sent[index], frame));
      end else if (sent[index][30:29] == 2'd0 && sent[index][28:26] == 3'd1 && sent[index][25:17] == 9'd1) begin
        found++;
      end else begin
        fail($sformatf("%s: detection word %h is not keyword 1 of lane 1 over one frame", name, sent[index]));
      end
    end
    if (ends != 1) fail($sformatf("%s: %0d frame-end words", name, ends));
    if (found != detections) fail($sformatf("%s: %0d detections, expected %0d", name, found, detections));
    $display("gatenet: %s, %0d words on the detection stream, %0d of them detections", name, sent.size(), found);
  endtask

  // SHIFT
  // Both clocks run at the shift rate. The window starts after both have
  // had a low phase with scan_en high, so every latch is already open.
  task automatic shift_window();
    @(posedge clk); #(DRIVE_LATE);
    scan_mode = 1'b1;
    clk_half = SHIFT_PERIOD / 2.0;
    repeat (2) @(posedge clk);
    #(DRIVE_LATE);
    scan_en = 1'b1;
    repeat (2) @(posedge ring_clk);
    open_window();
    repeat (SHIFT_CYCLES - 1) @(posedge clk);
    close_window("shift", EVERY, NONE, 1'b1);
    scan_en = 1'b0;
  endtask

  // RESETS
  // The clocks run while every reset is low, and a reset already low at the
  // start has no falling edge.
  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    dma_rst_n = 1'b0;
    #(DRIVE_LATE);
    scan_mode = 1'b0;
    clk_half = CLK_PERIOD / 2.0;
    #(RESET_LOW);
    @(posedge clk); #(DRIVE_LATE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dma_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] sent [$];

    match_gates();
    reset_all();
    wait_ready("reset");
    repeat (20) @(posedge clk);
    quiet_window("idle after reset", IDLE_CYCLES);

    dma_send("DMA beat", "1");
    quiet_window("quiet after DMA beat");
    dma_send("DMA burst", "1110100100011");
    quiet_window("quiet after DMA burst");

    ring_traffic("ring traffic without a write to this node");
    quiet_window("quiet after ring traffic");
    register_write("BEAM write", 10'h001, 16'h1000, BEAM_WRITE);
    quiet_window("quiet after BEAM write");
    register_write("THRESH write", 10'h011, 16'h0010, REGISTER_WRITE);
    quiet_window("quiet after THRESH write");
    graph_load("graph load");
    quiet_window("quiet after graph load");

    // run is still clear, and the first frame also realigns the intake after the reset
    undecoded_frame("frame with run clear");
    quiet_window("quiet after frame with run clear");
    undecoded_frame("aligned frame with run clear");
    quiet_window("quiet after aligned frame");
    register_write("CTRL write", 10'h000, 16'h0003, REGISTER_WRITE);
    quiet_window("quiet after CTRL write");

    decoded_frame("frame 0", sent);
    check_frame_end("frame 0", sent, 0, 0);
    quiet_window("quiet after frame 0");
    decoded_frame("frame 1", sent);
    check_frame_end("frame 1", sent, 1, 1);
    quiet_window("idle after traffic", IDLE_CYCLES);

    shift_window();
    reset_all();
    wait_ready("reset after shift");
    repeat (20) @(posedge clk);
    quiet_window("idle after shift and reset", IDLE_CYCLES);

    $display("gatenet: %0d passed, %0d failed", passed, failed);
    if (errors != 0) $fatal(1, "gatenet: %0d checks failed", errors);
    $display("gatenet: every gate passed");
    $finish;
  end

endmodule
