{
  "top": "kws_decoder",
  "files": [
    "rtl/kws_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_arc.sv",
    "rtl/sram_token.sv",
    "rtl/sram_score.sv",
    "rtl/sram_history.sv",
    "rtl/score_intake.sv",
    "rtl/frame_sequencer.sv",
    "rtl/beam_loop.sv",
    "rtl/decode_lane.sv",
    "rtl/history_store.sv",
    "rtl/confidence_unit.sv",
    "rtl/detection_queue.sv",
    "rtl/ring_node.sv",
    "rtl/config_crossing.sv",
    "rtl/dma_pipeline.sv",
    "rtl/kws_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "dma_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kws_tb",
    "files": ["tb/kws_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=history +seed=2",
      "+test=graph +seed=3",
      "+test=writes +seed=4",
      "+test=core_reset +seed=5",
      "+test=resets +seed=6",
      "+test=sweep +seed=7",
      "+test=stream +seed=8",
      "+test=saturation +seed=9",
      "+test=status +seed=10",
      "+test=reset_writes +seed=11",
      "+test=image_race +seed=12 +watchdog_us=1500"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kws_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
