// Keyword-spotting decoder, Viterbi token passing over a filler loop and keyword graphs.
module kws_decoder #(
  parameter int         KW_LANES  = 4,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         dma_rst_n,

  input  logic         score_valid,
  output logic         score_ready,
  input  logic         score_last,
  input  logic [63:0]  score_data,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [31:0]  det_data,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         dma_in_valid,
  input  logic [127:0] dma_in_data,
  output logic         dma_out_valid,
  output logic [127:0] dma_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_early_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic ring_sync_rst_n;
  logic dma_sync_rst_n;

  // RING AND CROSSING
  logic        write_valid;
  logic [9:0]  write_addr;
  logic [15:0] write_data;
  logic [9:0]  image_addr;
  logic [15:0] image_data;
  logic        lost_write_set;
  logic [6:0]  status_ring;
  logic        cfg_valid;
  logic [9:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        cfg_image;
  logic        cfg_pop;
  logic        image_pending;
  logic [5:0]  core_status;

  // INTAKE AND SEQUENCER
  logic        run;
  logic        pass_busy;
  logic        clear_active;
  logic        frame_begin;
  logic        frame_end;
  logic        frame_error;
  logic        read_half;
  logic        score_write;
  logic [7:0]  score_write_address;
  logic [15:0] score_write_data;
  logic        pass_active;
  logic        fetch_start;
  logic [KW_LANES:0][8:0] arc_count;
  logic [8:0]  frame;
  logic [24:0] entry_base;
  logic [24:0] plain_base;
  logic [24:0] entry_base_beam;
  logic [24:0] plain_base_beam;
  logic [8:0]  clear_address;
  logic        arc_write;
  logic [2:0]  arc_write_lane;
  logic [7:0]  arc_write_address;
  logic [47:0] arc_write_data;

  // LANES AND BEAM LOOP
  logic [KW_LANES:0][22:0] candidate;
  logic [KW_LANES:0][22:0] candidate_beam;
  logic [KW_LANES:0][8:0]  candidate_start;
  logic [KW_LANES:0]       candidate_valid;
  logic [KW_LANES:0]       arc_fetched;
  logic [KW_LANES:0]       same_group;
  logic [KW_LANES:0]       candidate_final;
  logic [KW_LANES:0]       group_write;
  logic [KW_LANES:0]       group_live;
  logic [KW_LANES:0]       group_final;
  logic [KW_LANES:0][31:0] group_token;
  logic [KW_LANES:0]       final_valid;
  logic [KW_LANES:0][2:0]  final_keyword;
  logic [KW_LANES:0][31:0] final_token;
  logic [22:0] best;
  logic        any_candidate;
  logic [22:0] filler_reference;

  // HISTORY, CONFIDENCE AND DETECTIONS
  logic        history_write;
  logic [8:0]  history_write_address;
  logic [31:0] history_write_data;
  logic        history_clear;
  logic        history_read;
  logic [8:0]  history_read_address;
  logic [31:0] history_read_data;
  logic        pass_end;
  logic        frame_report;
  logic [22:0] seed;
  logic [31:0] total;
  logic [KW_LANES*8-1:0][15:0] threshold;
  logic        confidence_idle;
  logic        conf_overflow;
  logic        det_overflow;
  logic        det_push;
  logic [31:0] det_push_data;

  // The scan chains are stitched in layout, which drives scan_out
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .early_rst_n(core_early_rst_n),
    .rst_n_out  (core_rst_n)
  );

  // The stream ports close as soon as rst_n falls, before the sampled core
  // reset arrives, so this copy is asserted asynchronously
  reset_sync u_port_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .early_rst_n(),
    .rst_n_out  (port_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .early_rst_n(),
    .rst_n_out  (ring_sync_rst_n)
  );

  reset_sync u_dma_reset (
    .clk        (clk),
    .rst_n      (dma_rst_n),
    .scan_mode  (scan_mode),
    .early_rst_n(),
    .rst_n_out  (dma_sync_rst_n)
  );

  // REGISTER RING
  ring_node #(
    .RING_NODE(RING_NODE),
    .KW_LANES (KW_LANES)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .rst_n         (ring_sync_rst_n),
    .scan_en       (scan_en),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .image_addr    (image_addr),
    .image_data    (image_data),
    .lost_write_set(lost_write_set),
    .core_status   (status_ring)
  );

  config_crossing #(
    .KW_LANES(KW_LANES)
  ) u_crossing (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .image_addr    (image_addr),
    .image_data    (image_data),
    .lost_write_set(lost_write_set),
    .status_ring   (status_ring),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_image     (cfg_image),
    .cfg_pop       (cfg_pop),
    .image_pending (image_pending),
    .core_status   (core_status)
  );

  // SCORE INTAKE
  score_intake u_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .score_valid        (score_valid),
    .score_ready        (score_ready),
    .score_last         (score_last),
    .score_data         (score_data),
    .run                (run),
    .image_pending      (image_pending),
    .clear_active       (clear_active),
    .pass_busy          (pass_busy),
    .frame_begin        (frame_begin),
    .frame_end          (frame_end),
    .frame_error        (frame_error),
    .read_half          (read_half),
    .score_write        (score_write),
    .score_write_address(score_write_address),
    .score_write_data   (score_write_data)
  );

  // FRAME SEQUENCER
  frame_sequencer #(
    .KW_LANES(KW_LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .cfg_image            (cfg_image),
    .cfg_pop              (cfg_pop),
    .image_pending        (image_pending),
    .core_status          (core_status),
    .frame_begin          (frame_begin),
    .frame_end            (frame_end),
    .frame_error          (frame_error),
    .run                  (run),
    .pass_busy            (pass_busy),
    .clear_active         (clear_active),
    .pass_active          (pass_active),
    .fetch_start          (fetch_start),
    .arc_count            (arc_count),
    .frame                (frame),
    .entry_base           (entry_base),
    .plain_base           (plain_base),
    .entry_base_beam      (entry_base_beam),
    .plain_base_beam      (plain_base_beam),
    .clear_address        (clear_address),
    .arc_write            (arc_write),
    .arc_write_lane       (arc_write_lane),
    .arc_write_address    (arc_write_address),
    .arc_write_data       (arc_write_data),
    .best                 (best),
    .any_candidate        (any_candidate),
    .filler_reference     (filler_reference),
    .history_write        (history_write),
    .history_write_address(history_write_address),
    .history_write_data   (history_write_data),
    .history_clear        (history_clear),
    .confidence_idle      (confidence_idle),
    .conf_overflow        (conf_overflow),
    .det_overflow         (det_overflow),
    .pass_end             (pass_end),
    .frame_report         (frame_report),
    .seed                 (seed),
    .total                (total),
    .threshold            (threshold)
  );

  // DECODE LANES
  for (genvar lane = 0; lane <= KW_LANES; lane++) begin : g_lane
    decode_lane #(
      .LANE(lane)
    ) u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .early_rst_n        (core_early_rst_n),
      .scan_en            (scan_en),
      .pass_active        (pass_active),
      .fetch_start        (fetch_start),
      .arc_count          (arc_count[lane]),
      .frame              (frame),
      .read_half          (read_half),
      .entry_base         (entry_base),
      .plain_base         (plain_base),
      .entry_base_beam    (entry_base_beam),
      .plain_base_beam    (plain_base_beam),
      .clear_active       (clear_active),
      .clear_address      (clear_address),
      .arc_write          (arc_write),
      .arc_write_lane     (arc_write_lane),
      .arc_write_address  (arc_write_address),
      .arc_write_data     (arc_write_data),
      .score_write        (score_write),
      .score_write_address(score_write_address),
      .score_write_data   (score_write_data),
      .candidate          (candidate[lane]),
      .candidate_beam     (candidate_beam[lane]),
      .candidate_start    (candidate_start[lane]),
      .candidate_valid    (candidate_valid[lane]),
      .arc_fetched        (arc_fetched[lane]),
      .same_group         (same_group[lane]),
      .candidate_final    (candidate_final[lane]),
      .group_write        (group_write[lane]),
      .group_live         (group_live[lane]),
      .group_final        (group_final[lane]),
      .group_token        (group_token[lane]),
      .final_valid        (final_valid[lane]),
      .final_keyword      (final_keyword[lane]),
      .final_token        (final_token[lane])
    );
  end

  // BEAM LOOP
  beam_loop #(
    .LANES(KW_LANES + 1)
  ) u_beam (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pass_active     (pass_active),
    .pass_start      (fetch_start),
    .candidate       (candidate),
    .candidate_beam  (candidate_beam),
    .candidate_start (candidate_start),
    .candidate_valid (candidate_valid),
    .arc_fetched     (arc_fetched),
    .same_group      (same_group),
    .candidate_final (candidate_final),
    .group_write     (group_write),
    .group_live      (group_live),
    .group_final     (group_final),
    .group_token     (group_token),
    .best            (best),
    .any_candidate   (any_candidate),
    .filler_reference(filler_reference)
  );

  // HISTORY
  history_store u_history (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_rst_n  (core_early_rst_n),
    .scan_en      (scan_en),
    .write        (history_write),
    .write_address(history_write_address),
    .write_data   (history_write_data),
    .clear        (history_clear),
    .read         (history_read),
    .read_address (history_read_address),
    .read_data    (history_read_data)
  );

  // CONFIDENCE
  confidence_unit #(
    .KW_LANES(KW_LANES)
  ) u_confidence (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .final_valid    (final_valid[KW_LANES:1]),
    .final_keyword  (final_keyword[KW_LANES:1]),
    .final_token    (final_token[KW_LANES:1]),
    .pass_end       (pass_end),
    .frame_report   (frame_report),
    .frame          (frame),
    .seed           (seed),
    .total          (total),
    .threshold      (threshold),
    .history_read   (history_read),
    .history_address(history_read_address),
    .history_data   (history_read_data),
    .push           (det_push),
    .push_data      (det_push_data),
    .overflow       (conf_overflow),
    .idle           (confidence_idle)
  );

  // DETECTION QUEUE
  detection_queue u_detection_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en   (scan_en),
    .push      (det_push),
    .push_data (det_push_data),
    .overflow  (det_overflow),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data)
  );

  // DMA PASS-THROUGH
  dma_pipeline u_dma (
    .clk      (clk),
    .rst_n    (dma_sync_rst_n),
    .scan_en  (scan_en),
    .in_valid (dma_in_valid),
    .in_data  (dma_in_data),
    .out_valid(dma_out_valid),
    .out_data (dma_out_data)
  );

endmodule
