  // HELPERS FOR THE TESTS
  task automatic wait_frame_taken(input int frame);
    while (!(src_frame > frame || src_mode != SRC_TRACE)) @(posedge clk);
  endtask

  task automatic wait_segment_cycle(input longint target);
    while (!(seg_based && cycle - seg_base >= target)) @(posedge clk);
  endtask

  task automatic read_all_registers();
    logic [15:0] value;
    ring_read(CTRL, value);
    ring_read(BEAM, value);
    for (int lane = 0; lane <= kw_lanes; lane++) ring_read(ARC_COUNT + lane, value);
    for (int index = 0; index < 8 * kw_lanes; index++) ring_read(THRESH + index, value);
  endtask

  // WORKLOAD
  // Full graphs loaded at the ring's full rate (R5), then about 60 frames on time, late and early (R6).
  task automatic test_workload();
    logic [15:0] value;
    load_case("workload");
    send_setup(1'b1);
    status_expect(16'h0001, 16'h0000, "full-rate graph load");
    read_all_registers();
    poll_ready();
    start_segment();
    while (!seg_done) begin
      ring_read(STATUS, value);
      if (value[6] || !value[5] || (value[3:0] & ~end_sticky) != 0)
        fail($sformatf("STATUS %04h during the workload", value));
      ring_wait(10 + $urandom % 30);
    end
    finish_segment();
    end_check();
    $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    $display("FIGURE finish_cycles %0d", worst_finish);
  endtask

  // R1 START-FRAME ALIASING
  // A partial path held over 512 frames must not reach a final on stale history, and finals of
  // duration 0 are dropped while duration 1 detects.
  task automatic test_history();
    run_case("r1_history", 1);
  endtask

  // R2 AND CASES A, F
  // Lanes shorter than 256 arcs over junk arcs, sources never written, a frame that prunes every arc
  // into a state; every filler token pruned; ARC_COUNT to zero and back.
  task automatic test_graph();
    run_case("r2_short_graph", 1);
    run_case("a_filler_pruned", 1);
    run_case("f_arc_count", 1);
  endtask

  // R4 AND CASES C, D
  // Beam, threshold and control writes during passes, a graph write while running (lost_write),
  // graph writes after run is cleared early in a pass, and run clear over many frames.
  task automatic test_writes();
    run_case("r4_beam_thresh", 1);
    run_case("c_graph_writes", 1);
    run_case("d_run_clear", 1);
  endtask

  // CORE RESET: R3, R4, CASES B AND E
  task automatic test_core_reset();
    logic [15:0] value;
    int frame;
    real length;
    load_case("cr_base");
    send_setup(1'b1);
    poll_ready();
    start_segment();

    // R3: rst_n alone at its minimum length, in mid-frame and in a DMA burst
    while (!(src_frame == 3 && src_beat == 10)) @(posedge clk);
    dma_force = 1'b1;
    pulse_core_reset(250.0);
    ring_read(CTRL, value);
    clk_wait(2);
    dma_force = 1'b0;
    wait_flush();
    poll_ready();

    // R4: the register image brings back the programmed values, frames decode from a fresh start
    start_segment();
    finish_segment();
    end_check();

    // B: rst_n at any phase of a pass, the arcs kept
    send_setup(1'b0);
    poll_ready();
    start_segment();
    frame = 2 + $urandom % 3;
    wait_frame_taken(frame);
    wait_segment_cycle(frame_last[frame] + 5 + $urandom % 266);
    length = 800.0 + $urandom % 1000;
    fork
      pulse_core_reset(length);
      begin
        #400.0;
        status_expect(16'h0070, 16'h0040, "STATUS in core reset");
      end
    join
    wait_flush();
    poll_ready();
    start_segment();
    finish_segment();
    end_check();

    // E: rst_n during a graph load sets lost_write. The reset spans at least two ARC_DATA2 writes.
    load_case("cr_graph2");
    for (int i = 0; i < n_setup; i++) ring_write(setup_mem[i][25:16], setup_mem[i][15:0]);
    while (ring_queue.size() > 2 * n_setup - 200) @(posedge ring_clk);
    pulse_core_reset(700.0 + $urandom % 400);
    @(posedge ring_clk);
    while (ring_queue.size() % 2 != 0) @(posedge ring_clk);
    ring_queue.delete();
    wait_flush();
    poll_ready();
    status_expect(16'h0001, 16'h0001, "lost_write after rst_n in a graph load");
    ring_write(STATUS, 16'h0001);
    send_setup(1'b1);
    poll_ready();
    status_expect(16'h0001, 16'h0000, "lost_write cleared and the graph reloaded");
    start_segment();
    finish_segment();
    end_check();
  endtask

  // RING, DMA AND ALL RESETS
  task automatic test_resets();
    logic [15:0] value;
    int waited;
    load_case("cr_base");
    send_setup(1'b1);
    poll_ready();
    start_segment();

    // ring_rst_n alone at its minimum length inside a pass: the core finishes the pass
    wait_frame_taken(2);
    wait_segment_cycle(frame_last[2] + 100);
    @(negedge clk);
    cmp_on = 1'b0;
    prefix_mode = 1'b1;
    @(posedge clk);
    begin_flush(1'b0);
    @(posedge ring_clk);
    #1;
    fork
      pulse_ring_reset(250.0);
      begin
        // words sent inside the reset are ignored
        ring_wait(1);
        ring_force = 1'b1;
        ring_write(BEAM, 16'h1234);
        ring_wait(2);
        ring_force = 1'b0;
      end
    join
    ring_read(BEAM, value);
    if (value !== 16'h0800) fail($sformatf("BEAM %04h after a ring reset", value));
    waited = 0;
    while (prefix_matches == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (prefix_matches == 0) fail("no word of the pass in progress after ring_rst_n");
    wait_flush();
    ring_wait(80);
    stop_segment();
    send_setup(1'b0);
    poll_ready();

    // dma_rst_n alone at its minimum length, twice, with decoding compared as it runs
    start_segment();
    wait_segment_cycle(700 + $urandom % 200);
    pulse_dma_reset(4);
    wait_segment_cycle(1900 + $urandom % 200);
    pulse_dma_reset(4 + $urandom % 8);
    finish_segment();
    end_check();

    // all three together at their minimum lengths, inside a pass
    send_setup(1'b0);
    poll_ready();
    start_segment();
    wait_frame_taken(1);
    wait_segment_cycle(frame_last[1] + 150);
    fork
      pulse_core_reset(250.0);
      begin
        @(posedge ring_clk);
        #1 pulse_ring_reset(250.0);
      end
      begin
        @(negedge clk);
        dma_rst_n = 1'b0;
        repeat (4) @(negedge clk);
        dma_rst_n = 1'b1;
      end
    join
    wait_flush();
    ring_wait(80);
    send_setup(1'b0);
    poll_ready();
    start_segment();
    finish_segment();
    end_check();
  endtask

  // RESETS SWEPT OVER ONE WRITE'S CROSSING
  // A CTRL write toggles frame_report, and a reset is asserted from 0 to 35 clk cycles after the ring
  // edge that takes its data word. The image or the reprogramming must bring the new value in.
  task automatic test_sweep();
    bit report;
    int sent;
    load_case("sweep_fr1");
    send_setup(1'b1);
    poll_ready();
    start_segment();
    finish_segment();
    end_check();
    report = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 36; offset += (kind == 0 ? 1 : kind == 1 ? 2 : 3)) begin
        report = !report;
        ring_write(CTRL, {14'b0, report, 1'b1});
        sent = ring_sent + ring_queue.size();
        while (ring_sent < sent) @(posedge ring_clk);
        repeat (offset) @(negedge clk);
        case (kind)
          0: pulse_core_reset(250.0);
          1: pulse_ring_reset(250.0);
          default: fork
            pulse_core_reset(250.0);
            pulse_ring_reset(250.0);
          join
        endcase
        load_case(report ? "sweep_fr1" : "sweep_fr0");
        if (kind != 1) wait_flush();
        ring_wait(60);
        if (kind != 0) send_setup(1'b0);
        poll_ready();
        start_segment();
        finish_segment();
        end_check();
      end
    end
  endtask

  // WRITES JUST AFTER A RESET
  // A ring write in each ring cycle after rst_n rises lands among the register image's entries, and a
  // setup sent in each ring cycle after the ring's idle time at a ring reset lands among the image of
  // reset values. The image must restore every register either way: the graph decodes as before and no
  // write is lost.
  task automatic test_image_race();
    load_case("cr_base");
    send_setup(1'b1);
    poll_ready();
    for (int delay = 0; delay < 12; delay++) begin
      pulse_core_reset(250.0);
      ring_wait(delay);
      ring_write(CTRL, shadow_read(CTRL));
      ring_drain();
      wait_flush();
      poll_ready();
      status_expect(16'h0001, 16'h0000, $sformatf("lost_write after a CTRL write %0d ring cycles after rst_n", delay));
      start_segment();
      finish_segment();
      end_check();
    end
    for (int delay = 0; delay < 6; delay++) begin
      pulse_ring_reset(250.0);
      ring_wait(delay);
      send_setup(1'b0);
      poll_ready();
      status_expect(16'h0001, 16'h0000, $sformatf("lost_write after a setup %0d ring cycles after ring_rst_n", delay));
      start_segment();
      finish_segment();
      end_check();
    end
  endtask

  // STREAMS AND REGISTERS
  task automatic test_stream();
    run_stream_case("s_det_overflow", 4'b1000);

    // rst_n with a full detection queue held by det_ready: det_valid must fall with the reset
    send_setup(1'b0);
    poll_ready();
    start_segment();
    wait_segment_cycle(ready_mem[1][39:8] + 2000);
    if (!det_valid || det_ready) fail("the detection queue is not held full before the reset");
    pulse_core_reset(400.0);
    wait_flush();
    poll_ready();

    // a full FIFO drops writes: thresholds rewritten with their own values at the full rate while
    // passes follow each other every 285 cycles
    start_segment();
    @(posedge clk);
    cmp_on = 1'b0;
    wait_frame_taken(2);
    for (int i = 0; i < 120; i++) ring_write(THRESH + i % (8 * kw_lanes), shadow_read(THRESH + i % (8 * kw_lanes)));
    while (src_frame < n_frames) @(posedge clk);
    stop_segment();
    poll_ready();
    status_expect(16'h0001, 16'h0001, "lost_write after writes to a full FIFO");
    ring_write(STATUS, 16'h000F);

    run_stream_case("s_framing", 4'b0100);
    test_registers();
    run_stream_case("s_conf_overflow", 4'b0010);
  endtask

  task automatic run_stream_case(input string name, input logic [3:0] clear_first);
    load_case(name);
    send_setup(1'b1);
    poll_ready();
    start_segment();
    finish_segment();
    end_check(clear_first);
  endtask

  task automatic test_registers();
    logic [15:0] value;
    logic [9:0] unused [0:10];
    unused = '{10'h003, 10'h009, 10'h00A, 10'h00B, 10'h030, 10'h037, 10'h03F, 10'h040, 10'h0FF, 10'h100, 10'h3FF};

    // every register, before and after writes of random values
    read_all_registers();
    ring_write(CTRL, 16'h0000);
    ring_write(BEAM, 16'($urandom));
    for (int lane = 0; lane <= kw_lanes; lane++) ring_write(ARC_COUNT + lane, 16'($urandom % 512));
    for (int index = 0; index < 8 * kw_lanes; index++) ring_write(THRESH + index, 16'($urandom));
    ring_write(CTRL, 16'h0002);
    read_all_registers();

    // write-only and unused addresses read 0
    ring_write(ARC_ADDR, 16'h0405);
    ring_write(ARC_DATA0, 16'hBEEF);
    ring_write(ARC_DATA0 + 1, 16'hCAFE);
    for (int a = ARC_ADDR; a <= ARC_DATA2; a++) begin
      ring_read(10'(a), value);
      if (value !== 16'h0000) fail($sformatf("write-only address %03h reads %04h", a, value));
    end
    for (int i = 0; i < 11; i++) begin
      ring_write(unused[i], 16'($urandom) | 16'h0001);
      ring_read(unused[i], value);
      if (value !== 16'h0000) fail($sformatf("unused address %03h reads %04h", unused[i], value));
    end
    read_all_registers();

    // abandoned headers: a write goes on unchanged, a read with its response bit
    ring_drain();
    ring_push({1'b1, NODE, 1'b1, 1'b0, BEAM});
    ring_push(17'h0_0000);
    ring_push({1'b1, NODE, 1'b0, 1'b0, CTRL});
    ring_push(17'h0_0000);
    ring_push({1'b1, NODE, 1'b1, 1'b0, BEAM});
    ring_push(17'h0_0000);
    ring_write(THRESH + 5, 16'h0ABC);
    read_all_registers();

    // words of other nodes and answered headers pass unchanged
    ring_drain();
    for (int node = 0; node < 16; node++) begin
      if (node == NODE) continue;
      ring_push({1'b1, 4'(node), 1'b1, 1'b0, BEAM});
      ring_push({1'b1, 16'($urandom)});
      ring_push({1'b1, 4'(node), 1'b0, 1'b0, CTRL});
      ring_push({1'b1, 16'($urandom)});
      ring_push({1'b1, 4'(node), 1'b0, 1'b1, STATUS});
      ring_push({1'b1, 16'($urandom)});
    end
    ring_push({1'b1, NODE, 1'b1, 1'b1, BEAM});
    ring_push({1'b1, 16'h7777});
    ring_push({1'b1, NODE, 1'b0, 1'b1, CTRL});
    ring_push({1'b1, 16'h5555});
    ring_drain();
    read_all_registers();
    if (forwarded < 47) fail($sformatf("%0d transactions of others seen", forwarded));

    // STATUS: sticky bits clear on ones only
    poll_ready();
    status_expect(16'h007F, 16'h0020, "STATUS after the register writes");
  endtask

  // R9 AND R10, DEAD SOURCES, A POSITIVE CANDIDATE LESS BEAM
  // Sums past the live range at the floor and at the ceiling, passes with no candidate at all, and a
  // best set far above the last pass's best.
  task automatic test_saturation();
    run_case("r9_floor", 1);
    run_case("r9_ceiling", 1);
    run_case("s_dead_sources", 1);
    run_case("s_beam_winner", 1);
  endtask

  // STATUS DURING AND AFTER PASSES
  // Busy in every pass, the sticky bits after every pass as the model holds them, busy and not ready
  // in a token clear; then THRESH, BEAM and CTRL writes held behind back-to-back tests.
  task automatic test_status();
    load_case("s_sticky");
    send_setup(1'b1);
    poll_ready();
    start_segment();
    for (int f = 0; f < n_frames; f++) begin
      if (!frame_checked(f)) continue;
      wait_frame_taken(f);
      if (frame_decoded(f)) begin
        wait_segment_cycle(frame_last[f] + 120);
        status_expect(16'h0070, 16'h0030, $sformatf("%s frame %0d in its pass", case_name, f));
      end
      wait_segment_cycle(frame_last[f] + CHECK_AFTER);
      status_expect(16'h007F, {9'b0, 3'b010, frame_sticky(f)}, $sformatf("%s after frame %0d", case_name, f));
    end
    finish_segment();
    end_check();

    ring_write(CTRL, 16'h0002);
    ring_write(ARC_COUNT + 1, 16'd13);
    ring_drain();
    status_expect(16'h0070, 16'h0010, "STATUS in a token clear");
    poll_ready();

    run_case("r4_thresh_wait", 1);
    scan_mode_resets();
    scan_mode_clock_stop();
  endtask

  // With scan_mode high the reset synchronizers are bypassed. The DMA stages then follow their input
  // from the first edge after dma_rst_n rises, and rst_n acts from its pin under the usual port rules.
  // The arcs kept through the reset decode the last case again.
  task automatic scan_mode_resets();
    @(negedge clk);
    scan_mode = 1'b1;
    dma_settle = 2;
    pulse_dma_reset(4);
    clk_wait(8);
    pulse_core_reset(250.0);
    wait_flush();
    clk_wait(CLEAR_CYCLES + 8);
    @(negedge clk);
    scan_mode = 1'b0;
    dma_settle = 6;
    run_case("r4_thresh_wait", 0);
  endtask

  // In a test mode rst_n acts from its pin even while clk is stopped, where the sampled path would never
  // see it. The reset must show in STATUS at once, clear the core's frame_error and ready, and on the
  // restart start the token clear and a decode from frame 0.
  task automatic scan_mode_clock_stop();
    // frame_error from a short frame
    flush_template = 0;
    flush_beat = 0;
    flush_beats = 8;
    flush_done = 1'b0;
    src_mode = SRC_FLUSH;
    wait_flush();
    ring_wait(6);
    status_expect(16'h0078, 16'h0028, "STATUS before the clock stop");

    // clk held low, then rst_n pulsed in test mode
    @(negedge clk);
    clk_stopped = 1'b1;
    #(clk_period);
    scan_mode = 1'b1;
    rst_n = 1'b0;
    det_quiet = 1'b1;
    ring_wait(6);
    status_expect(16'h0040, 16'h0040, "STATUS with rst_n low and clk stopped");
    rst_n = 1'b1;
    ring_wait(6);
    status_expect(16'h0078, 16'h0000, "STATUS after rst_n with clk stopped");
    scan_mode = 1'b0;

    // restart
    begin_flush(1'b1);
    rst_release_cycle = cycle;
    clk_stopped = 1'b0;
    wait_flush();
    poll_ready();
    run_case("r4_thresh_wait", 0);
  endtask

  // An ARC_ADDR write while rst_n is low sets lost_write, and a write to an unused address then updates
  // only the ring node, so it must not.
  task automatic test_reset_writes();
    load_case("cr_base");
    send_setup(1'b1);
    poll_ready();
    ring_write(STATUS, 16'h000F);
    ring_drain();
    for (int kind = 0; kind < 2; kind++) begin
      fork
        pulse_core_reset(2000.0);
        begin
          #600.0;
          ring_write(kind == 0 ? ARC_ADDR : 10'h009, 16'h0100);
          ring_drain();
        end
      join
      wait_flush();
      poll_ready();
      status_expect(16'h0001, {15'b0, kind == 0}, kind == 0 ? "lost_write after an ARC_ADDR write in rst_n"
                                                          : "lost_write after a write to 009 in rst_n");
      ring_write(STATUS, 16'h000F);
      send_setup(1'b0);
      poll_ready();
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":   test_workload();
      "history":    test_history();
      "graph":      test_graph();
      "writes":     test_writes();
      "core_reset": test_core_reset();
      "resets":     test_resets();
      "sweep":      test_sweep();
      "image_race": test_image_race();
      "stream":     test_stream();
      "saturation": test_saturation();
      "status":     test_status();
      "reset_writes": test_reset_writes();
      default:      fail({"unknown test ", name});
    endcase
  endtask
