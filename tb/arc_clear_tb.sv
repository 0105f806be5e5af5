`timescale 1ns/1ps
package arc_tally_pkg;

  // Cycles counted by each lane's checker, sampled at the rising clk edge
  localparam int READ = 0;          // arc_read high
  localparam int STORE = 1;         // arc_store high
  localparam int ENABLE = 2;        // arc_enable high
  localparam int PINS = 3;          // any arc pin register high
  localparam int BY_CLEAR = 4;      // arc pin high with clear_active
  localparam int BY_LOAD = 5;       // arc pin high with an arc load to the lane
  localparam int BY_PASS = 6;       // arc pin high with pass_active
  localparam int BY_RESET = 7;      // arc pin high with the core reset low
  localparam int BY_REST = 8;       // arc pin high with score_write or a token or score pin
  localparam int EARLY = 9;         // arc pin high with the early reset low and the core reset high
  localparam int SCAN = 10;         // arc pin high with scan_en
  localparam int MISSED = 11;       // arc pin high with no other term and scan_en low
  localparam int LOADS = 12;        // arc load to the lane
  localparam int BURST = 13;        // arc load in two cycles running
  localparam int UNCLEARED = 14;    // arc load without clear_active
  localparam int TALLIES = 15;

endpackage

module arc_clear_tb;
  import arc_tally_pkg::*;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.1;       // ring_clk is asynchronous, so its edges fall between clk edges
  localparam real SAMPLE_EARLY = 0.02;     // outputs are sampled this long before each rising edge
  localparam real DRIVE_LATE = 1.0;        // inputs change this long after a rising edge
  localparam real PIN_RESET_LATE = 3.3;    // rst_n in scan mode falls this long after a rising edge
  localparam real RESET_LOW = 250.0;
  localparam int  PASS_CYCLES = 300;       // last beat to the end of its pass, with margin
  localparam real TIME_LIMIT = 4_000_000.0;

  // REGISTER MAP
  localparam logic [9:0] CTRL = 10'h000, STATUS = 10'h002, ARC_COUNT = 10'h004;
  localparam logic [9:0] ARC_ADDR = 10'h00c, ARC_DATA0 = 10'h00d, ARC_DATA1 = 10'h00e, ARC_DATA2 = 10'h00f;
  localparam logic [3:0] NODE = 4'd1;
  localparam int LANES = 5;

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
  int   cycle = 0;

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

  // RESULTS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("arcclear: FAIL %s", message);
    $error("%s", message);
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("arcclear: time limit of %0.0f ns reached", TIME_LIMIT);
    $fatal(1, "arcclear: the bench did not finish");
  end

  // LANE TALLIES
  logic [TALLIES-1:0][31:0] tally [LANES];
  int failures [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tally
    assign tally[lane] = dut.g_lane[lane].u_lane.u_arc_check.tally;
    assign failures[lane] = dut.g_lane[lane].u_lane.u_arc_check.failures;
  end

  // PASSES AND ARC LOADS SEEN
  int passes = 0;
  int arc_writes = 0;

  always @(clk_sample) begin
    if (dut.fetch_start === 1'b1) passes++;
    if (dut.arc_write === 1'b1) arc_writes++;
  end

  // RING DRIVER
  // Queued words go out one a ring cycle, header then data.
  logic [16:0] ring_queue [$];

  always @(negedge ring_clk) begin
    logic [16:0] word;
    word = ring_queue.size() > 0 ? ring_queue.pop_front() : 17'h0;
    ring_in_valid = word[16];
    ring_in_data = word[15:0];
  end

  // Read answers, the word after a header of this node that left with its response bit
  bit          ring_data_due = 1'b0;
  bit          ring_answer_due = 1'b0;
  int          ring_answers = 0;
  logic [15:0] ring_answer;

  always @(ring_sample) begin
    if (ring_out_valid !== 1'b1) begin
      ring_data_due = 1'b0;
    end else if (ring_data_due) begin
      if (ring_answer_due) begin
        ring_answer = ring_out_data;
        ring_answers++;
      end
      ring_data_due = 1'b0;
    end else begin
      ring_answer_due = ring_out_data[15:12] == NODE && ring_out_data[11:10] == 2'b01;
      ring_data_due = 1'b1;
    end
  end

  task automatic ring_write(input logic [9:0] address, input logic [15:0] value);
    ring_queue.push_back({1'b1, NODE, 2'b10, address});
    ring_queue.push_back({1'b1, value});
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value);
    int answers;
    int waited = 0;
    ring_drain();
    answers = ring_answers;
    ring_queue.push_back({1'b1, NODE, 2'b00, address});
    ring_queue.push_back({1'b1, 16'h0000});
    while (ring_answers == answers && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answers == answers) fail($sformatf("no answer to a read of %03h", address));
    value = ring_answer;
  endtask

  // Every write crossed and applied, the clear done and the core out of reset
  task automatic wait_ready(input string what);
    logic [15:0] status;
    int reads = 0;
    ring_drain();
    repeat (40) @(posedge clk);
    do begin
      ring_read(STATUS, status);
      if (++reads > 200) begin
        fail($sformatf("%s: STATUS %04h, the core never became ready", what, status));
        return;
      end
    end while (status[6:4] !== 3'b010);
  endtask

  // SCORE STREAM
  task automatic send_frame();
    int waited;
    @(posedge clk); #(DRIVE_LATE);
    for (int beat = 0; beat < 32; beat++) begin
      score_valid = 1'b1;
      score_last = beat == 31;
      score_data = {$urandom, $urandom};
      waited = 0;
      forever begin
        @(clk_sample);
        if (score_ready === 1'b1) break;
        if (++waited > 2000) begin
          fail($sformatf("beat %0d not taken in %0d cycles", beat, waited));
          break;
        end
      end
      @(posedge clk); #(DRIVE_LATE);
    end
    score_valid = 1'b0;
    score_last = 1'b0;
    score_data = '0;
  endtask

  // GRAPH WRITES
  task automatic arc_address(input int lane, input int address);
    ring_write(ARC_ADDR, {5'b0, 3'(lane), 8'(address)});
  endtask

  task automatic arc_words(input int count);
    logic [47:0] word;
    for (int arc = 0; arc < count; arc++) begin
      word = {16'($urandom), $urandom};
      ring_write(ARC_DATA0, word[15:0]);
      ring_write(ARC_DATA1, word[31:16]);
      ring_write(ARC_DATA2, word[47:32]);
    end
  endtask

  task automatic arc_counts(input int counts [LANES]);
    foreach (counts[lane]) ring_write(ARC_COUNT + 10'(lane), 16'(counts[lane]));
  endtask

  task automatic wait_arc_write();
    int waited = 0;
    do begin
      @(clk_sample);
      if (++waited > 5000) begin
        fail("no arc word went out to the lanes");
        return;
      end
    end while (dut.arc_write !== 1'b1);
  endtask

  task automatic wait_fetch_start();
    int waited = 0;
    do begin
      @(clk_sample);
      if (++waited > 5000) begin
        fail("no pass started");
        return;
      end
    end while (dut.fetch_start !== 1'b1);
  endtask

  // CORE RESET
  // In scan mode rst_n acts from its pin, between edges, on both reset copies at once.
  task automatic core_reset(input bit pin);
    if (pin) begin
      #(PIN_RESET_LATE - DRIVE_LATE);
      scan_mode = 1'b1;
    end
    rst_n = 1'b0;
    #(RESET_LOW);
    scan_mode = 1'b0;
    @(posedge clk); #(DRIVE_LATE);
    rst_n = 1'b1;
  endtask

  // SCENARIOS
  // Every lane filled from two start addresses, and a few words to lane
  // numbers that are not built
  task automatic load_graph();
    int writes_before = arc_writes;
    ring_write(CTRL, 16'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      arc_address(lane, 128);
      arc_words(128);
      arc_address(lane, 0);
      arc_words(128);
    end
    for (int lane = LANES; lane < 8; lane++) begin
      arc_address(lane, 17 * lane);
      arc_words(3);
    end
    wait_ready("graph load");
    $display("arcclear: graph load, %0d arc words sent out, cycle %0d", arc_writes - writes_before, cycle);
  endtask

  // Counts from none to above 256, with run set and frames decoded
  task automatic run_passes(input int counts [LANES], input int frames);
    int passes_before = passes;
    ring_write(CTRL, 16'h0000);
    arc_counts(counts);
    ring_write(CTRL, 16'h0001);
    wait_ready("passes");
    repeat (frames) send_frame();
    repeat (PASS_CYCLES) @(posedge clk);
    $display("arcclear: counts %p, %0d passes, cycle %0d", counts, passes - passes_before, cycle);
    if (passes - passes_before != frames) fail($sformatf("%0d passes for %0d frames", passes - passes_before, frames));
  endtask

  // Graph writes queued behind a pass leave the FIFO back to back when it
  // ends, so arc loads follow each other and meet ARC_ADDR writes
  task automatic queue_behind_pass(input int lane, input int other_lane);
    ring_write(CTRL, 16'h0001);
    wait_ready("run set");
    send_frame();
    ring_write(CTRL, 16'h0000);
    arc_address(lane, 16);
    arc_words(1);
    repeat (3) ring_write(ARC_DATA2, 16'($urandom));
    arc_address(other_lane, 254);
    repeat (3) ring_write(ARC_DATA2, 16'($urandom));
    arc_address(6, 0);
    repeat (2) ring_write(ARC_DATA2, 16'($urandom));
    arc_address(0, 5);
    repeat (2) ring_write(ARC_DATA2, 16'($urandom));
    ring_write(ARC_COUNT + 10'd2, 16'd9);
  endtask

  task automatic held_writes(input int lane, input int other_lane, input bit scan);
    int writes_before = arc_writes;
    queue_behind_pass(lane, other_lane);
    if (scan) begin
      wait_arc_write();
      @(posedge clk); #(DRIVE_LATE);
      scan_en = 1'b1;
      repeat (6) @(posedge clk);
      #(DRIVE_LATE);
      scan_en = 1'b0;
    end
    wait_ready("held writes");
    $display("arcclear: writes held behind a pass to lanes %0d and %0d%s, %0d arc words, cycle %0d",
             lane, other_lane, scan ? " with scan_en" : "", arc_writes - writes_before, cycle);
  endtask

  // rst_n falls a given number of edges after the first arc load of a burst
  task automatic reset_in_load(input int offset, input bit pin);
    queue_behind_pass(1 + offset % 4, 4 - offset % 4);
    wait_arc_write();
    repeat (offset) @(posedge clk);
    #(DRIVE_LATE);
    core_reset(pin);
    wait_ready("reset in a load");
    send_frame();
    $display("arcclear: %s reset %0d edges into an arc load burst, cycle %0d", pin ? "pin" : "sampled", offset, cycle);
  endtask

  // rst_n falls a given number of edges after fetch_start, while the arcs are read
  task automatic reset_in_pass(input int offset, input bit pin);
    ring_write(CTRL, 16'h0001);
    wait_ready("run set");
    send_frame();
    wait_fetch_start();
    repeat (offset) @(posedge clk);
    #(DRIVE_LATE);
    core_reset(pin);
    wait_ready("reset in a pass");
    send_frame();
    $display("arcclear: %s reset %0d edges into a pass, cycle %0d", pin ? "pin" : "sampled", offset, cycle);
  endtask

  // REPORT
  task automatic report();
    int total [TALLIES];
    string names [TALLIES] = '{"read", "store", "enable", "pins", "clear", "load", "pass", "reset",
                               "rest", "early", "scan", "missed", "loads", "burst", "uncleared"};
    string line;
    foreach (total[index]) total[index] = 0;
    line = "arcclear: lane";
    foreach (names[index]) line = {line, $sformatf(" %9s", names[index])};
    $display("%s", line);
    for (int lane = 0; lane < LANES; lane++) begin
      line = $sformatf("arcclear: %4d", lane);
      for (int index = 0; index < TALLIES; index++) begin
        line = {line, $sformatf(" %9d", tally[lane][index])};
        total[index] += tally[lane][index];
      end
      $display("%s", line);
      if (failures[lane] != 0) fail($sformatf("lane %0d failed %0d assertions", lane, failures[lane]));
      if (tally[lane][READ] == 0) fail($sformatf("lane %0d never read an arc", lane));
      if (tally[lane][STORE] == 0) fail($sformatf("lane %0d never stored an arc", lane));
      if (tally[lane][BURST] == 0) fail($sformatf("lane %0d never took two arc loads running", lane));
    end
    line = "arcclear:  all";
    foreach (total[index]) line = {line, $sformatf(" %9d", total[index])};
    $display("%s", line);

    if (total[MISSED] != 0) fail($sformatf("%0d arc pin cycles with no other gate term", total[MISSED]));
    if (total[UNCLEARED] != 0) fail($sformatf("%0d arc loads without a clear", total[UNCLEARED]));
    if (total[EARLY] == 0) fail("no arc pin was high in the cycle of the early reset");
    if (total[BY_RESET] == 0) fail("no arc pin was high with the core reset low");
    if (total[SCAN] == 0) fail("no arc pin was high with scan_en");
    $display("arcclear: %0d passes, %0d arc words sent out, %0d cycles", passes, arc_writes, cycle);
    if (errors != 0) $fatal(1, "arcclear: %0d checks failed", errors);
    $display("arcclear: every arc pin cycle is covered by another gate term (%0d cycles)", total[PINS]);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    dma_rst_n = 1'b1;
  end

  initial begin
    int counts [LANES];
    #(RESET_LOW);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready("reset");
    send_frame();

    load_graph();
    counts = '{511, 40, 0, 1, 256};
    run_passes(counts, 3);
    counts = '{255, 2, 17, 256, 3};
    run_passes(counts, 2);

    held_writes(1, 4, 1'b0);
    held_writes(3, 2, 1'b1);
    counts = '{256, 256, 256, 256, 256};
    run_passes(counts, 1);

    for (int offset = 0; offset <= 5; offset++) reset_in_load(offset, 1'b0);
    for (int offset = 0; offset <= 2; offset++) reset_in_load(offset, 1'b1);
    foreach (counts[lane]) counts[lane] = 511;
    run_passes(counts, 1);
    for (int offset = 0; offset <= 3; offset++) reset_in_pass(offset, 1'b0);
    for (int offset = 253; offset <= 257; offset++) reset_in_pass(offset, 1'b0);
    reset_in_pass(0, 1'b1);
    reset_in_pass(1, 1'b1);
    reset_in_pass(255, 1'b1);
    reset_in_pass(256, 1'b1);

    report();
    $finish;
  end

endmodule

// Gate terms of one decode lane, bound into every instance
module arc_clear_check
  import arc_tally_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic clk,
  input logic rst_n,
  input logic early_rst_n,
  input logic scan_en,
  input logic arc_read,
  input logic arc_store,
  input logic arc_enable,
  input logic arc_load,
  input logic pass_active,
  input logic clear_active,
  input logic score_write,
  input logic token_read,
  input logic score_read,
  input logic token_write,
  input logic score_store,
  input logic gate_enable
);

  logic arc_pins;
  logic rest_terms;
  logic other_terms;
  bit   armed = 1'b0;
  bit   load_before = 1'b0;
  logic [TALLIES-1:0][31:0] tally = '0;

  // The lane enable less its arc pin terms
  assign arc_pins = arc_read || arc_store || arc_enable;
  assign rest_terms = score_write || token_read || score_read || token_write || score_store;
  assign other_terms = !rst_n || pass_active || clear_active || arc_load || rest_terms;

  // The pin registers have no reset. Checks start after the first edge at
  // which both reset copies were low, since the gate was open and the early
  // copy turned them off there.
  always @(posedge clk) begin
    if (armed) begin
      if (arc_read) tally[READ] <= tally[READ] + 1;
      if (arc_store) tally[STORE] <= tally[STORE] + 1;
      if (arc_enable) tally[ENABLE] <= tally[ENABLE] + 1;
      if (arc_pins) begin
        tally[PINS] <= tally[PINS] + 1;
        if (clear_active) tally[BY_CLEAR] <= tally[BY_CLEAR] + 1;
        if (arc_load) tally[BY_LOAD] <= tally[BY_LOAD] + 1;
        if (pass_active) tally[BY_PASS] <= tally[BY_PASS] + 1;
        if (!rst_n) tally[BY_RESET] <= tally[BY_RESET] + 1;
        if (rest_terms) tally[BY_REST] <= tally[BY_REST] + 1;
        if (!early_rst_n && rst_n) tally[EARLY] <= tally[EARLY] + 1;
        if (scan_en) tally[SCAN] <= tally[SCAN] + 1;
        if (!(other_terms || scan_en)) tally[MISSED] <= tally[MISSED] + 1;
      end
      if (arc_load) begin
        tally[LOADS] <= tally[LOADS] + 1;
        if (load_before) tally[BURST] <= tally[BURST] + 1;
        if (!clear_active) tally[UNCLEARED] <= tally[UNCLEARED] + 1;
      end
    end
    load_before <= arc_load;
    armed <= armed || (!rst_n && !early_rst_n);
  end

  // GATE TERMS
  // Failures are counted for the bench's verdict, and only the first few
  // of each lane are printed.
  int failures = 0;

  task automatic flag(input string message);
    failures++;
    if (failures <= 10) $error("lane %0d: %s", LANE, message);
  endtask

  // The terms above must rebuild the enable that the lane gives its gate.
  enable_rebuilt: assert property (@(posedge clk) disable iff (!armed) gate_enable == (other_terms || arc_pins))
    else flag($sformatf("gate enable %b, rebuilt from its terms %b", $sampled(gate_enable), $sampled(other_terms || arc_pins)));

  // With scan_en high the gate passes every edge through its test pin.
  pins_covered: assert property (@(posedge clk) disable iff (!armed) arc_pins |-> other_terms || scan_en)
    else flag($sformatf("arc pins (read store enable) %b hold the gate open alone",
                        $sampled({arc_read, arc_store, arc_enable})));

  pins_known: assert property (@(posedge clk) disable iff (!armed) !$isunknown(arc_pins))
    else flag($sformatf("arc pins (read store enable) %b unknown", $sampled({arc_read, arc_store, arc_enable})));

  // A load starts the token clear, which outlasts the stores it causes, and
  // every arc read lies inside a pass.
  load_clears: assert property (@(posedge clk) disable iff (!armed) arc_load |-> clear_active)
    else flag("arc load without a token clear");

  store_in_clear: assert property (@(posedge clk) disable iff (!armed) arc_store |-> clear_active)
    else flag("arc store outside a token clear");

  read_in_pass: assert property (@(posedge clk) disable iff (!armed) arc_read |-> pass_active || !rst_n)
    else flag("arc read outside a pass");

endmodule

bind decode_lane arc_clear_check #(.LANE(LANE)) u_arc_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .early_rst_n (early_rst_n),
  .scan_en     (scan_en),
  .arc_read    (arc_read),
  .arc_store   (arc_store),
  .arc_enable  (arc_enable),
  .arc_load    (arc_load),
  .pass_active (pass_active),
  .clear_active(clear_active),
  .score_write (score_write),
  .token_read  (token_read),
  .score_read  (score_read),
  .token_write (token_write),
  .score_store (score_store),
  .gate_enable (u_clock_gate.enable)
);
