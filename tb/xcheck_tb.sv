`timescale 1ns/1ps
module xcheck_tb;

  // TIMING
  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.1;       // ring_clk is asynchronous, so its edges fall between clk edges
  localparam real SAMPLE_EARLY = 0.02;     // outputs are sampled this long before each clock edge
  localparam real CORE_RESET = 250.0;      // minimum low times
  localparam real RING_RESET = 250.0;
  localparam int  DMA_RESET_CYCLES = 4;
  localparam int  CYCLES = 700;            // clk cycles after rst_n rises, past the 512-cycle token clear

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
  // Each edge is announced SAMPLE_EARLY ahead, so the checks see the
  // settled values of the cycle that the edge ends.
  event clk_sample, ring_sample;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0 - SAMPLE_EARLY) -> clk_sample;
      #(SAMPLE_EARLY) clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0 - SAMPLE_EARLY) -> ring_sample;
      #(SAMPLE_EARLY) ring_clk = ~ring_clk;
    end
  end

  // RESETS
  // All three are low from time 0 and each rises after its minimum low time.
  real core_release = -1.0, ring_release = -1.0, dma_release = -1.0;

  initial begin
    #(DMA_RESET_CYCLES * CLK_PERIOD) dma_rst_n = 1'b1;
    dma_release = $realtime;
  end

  initial begin
    #(RING_RESET) ring_rst_n = 1'b1;
    ring_release = $realtime;
  end

  initial begin
    #(CORE_RESET) rst_n = 1'b1;
    core_release = $realtime;
  end

  // CHECKS
  int errors = 0;
  int samples = 0;
  int unknown_samples [string];

  task automatic unknown(input string name, input string value);
    errors++;
    unknown_samples[name] = unknown_samples.exists(name) ? unknown_samples[name] + 1 : 1;
    if (errors <= 20) $display("xcheck: %s is %s at %0.3f ns", name, value, $realtime);
  endtask

  function automatic bit known(input logic [127:0] value);
    return !$isunknown(value);
  endfunction

  // The data buses count only where the interface defines them: ring_out_data
  // always, det_data while det_valid is high, dma_out_data while dma_out_valid is high.
  always @(clk_sample) begin
    if (core_release >= 0.0) begin
      samples++;
      if (!known(score_ready)) unknown("score_ready", $sformatf("%b", score_ready));
      if (!known(det_valid)) unknown("det_valid", $sformatf("%b", det_valid));
      if (det_valid === 1'b1 && !known(det_data)) unknown("det_data", $sformatf("%h", det_data));
    end
    if (dma_release >= 0.0) begin
      if (!known(dma_out_valid)) unknown("dma_out_valid", $sformatf("%b", dma_out_valid));
      if (dma_out_valid === 1'b1 && !known(dma_out_data)) unknown("dma_out_data", $sformatf("%h", dma_out_data));
    end
    if (core_release >= 0.0 && ring_release >= 0.0 && dma_release >= 0.0) begin
      if (!known(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(ring_sample) begin
    if (ring_release >= 0.0) begin
      samples++;
      if (!known(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (!known(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
    end
    if (core_release >= 0.0 && ring_release >= 0.0 && dma_release >= 0.0) begin
      if (!known(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  // VERDICT
  bit ready_seen = 1'b0;

  always @(posedge clk) if (score_ready === 1'b1) ready_seen = 1'b1;

  initial begin
    wait (core_release >= 0.0);
    repeat (CYCLES) @(posedge clk);
    $display("xcheck: resets released at %0.3f ns (rst_n), %0.3f ns (ring_rst_n), %0.3f ns (dma_rst_n)",
             core_release, ring_release, dma_release);
    $display("xcheck: %0d clk cycles after rst_n, %0d samples, score_ready %s high",
             CYCLES, samples, ready_seen ? "went" : "never went");
    if (errors != 0) begin
      foreach (unknown_samples[name]) $display("xcheck: %s unknown in %0d samples", name, unknown_samples[name]);
      $display("xcheck: 0 passed, 1 failed");
      $fatal(1, "xcheck: %0d unknown samples after reset", errors);
    end
    $display("xcheck: 1 passed, 0 failed");
    $display("xcheck: no output unknown after reset");
    $finish;
  end

endmodule
