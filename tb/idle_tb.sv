`timescale 1ns/10fs
// Idle activity for the always-on power estimate: both clocks run, every
// reset is released, and no score beat, ring word or DMA beat arrives. Once
// the image resend and the token clear are over, the activity of a window
// of IDLE_CYCLES clk cycles is dumped for the power report.
module idle_tb;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.1;
  localparam real RESET_LOW = 300.0;
  localparam int  SETTLE_CYCLES = 2000;    // past the 512-cycle token clear and the image resend
  localparam int  IDLE_CYCLES = 2300;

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

  // CLOCKS AND RESETS
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(RESET_LOW);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dma_rst_n = 1'b1;
  end

  // WINDOW
  // The dump starts on a clk edge and the run ends on one, so the window is
  // exactly IDLE_CYCLES periods long.
  string vcd;
  int changes = 0;

  always @(det_valid, ring_out_valid, dma_out_valid) if ($realtime > RESET_LOW) changes++;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "idle: no +vcd=FILE given");
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (score_ready !== 1'b1) $fatal(1, "idle: score_ready is %b after %0d cycles, so the core is not idle", score_ready, SETTLE_CYCLES);
    $display("idle: window from %0.3f ns", $realtime);
    $dumpfile(vcd);
    // the design's nets and each cell's and macro's pins; the memory models'
    // internals below them hold real variables that the power report can't read
    $dumpvars(2, idle_tb.dut);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (score_ready !== 1'b1 || det_valid !== 1'b0 || dma_out_valid !== 1'b0)
      $fatal(1, "idle: the core left idle in the window (score_ready %b, det_valid %b, dma_out_valid %b)",
             score_ready, det_valid, dma_out_valid);
    $display("idle: window to %0.3f ns, %0d clk cycles, %0d output valid changes after reset", $realtime, IDLE_CYCLES, changes);
    $display("idle: window dumped");
    $finish;
  end

endmodule
