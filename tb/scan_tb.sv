`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;          // both clocks in shift
  localparam int WINDOW = 64;             // last samples used to measure a wrong length

  // PORTS
  logic         clk = 1'b0, ring_clk = 1'b0;
  logic         rst_n = 1'b1, ring_rst_n = 1'b1, dma_rst_n = 1'b1;
  logic         scan_en = 1'b1, scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          score_ready, det_valid, ring_out_valid, dma_out_valid;
  wire  [31:0]  det_data;
  wire  [15:0]  ring_out_data;
  wire  [127:0] dma_out_data;

  kws_decoder dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .dma_rst_n(dma_rst_n),
    .score_valid(1'b0), .score_ready(score_ready), .score_last(1'b0), .score_data(64'd0),
    .det_valid(det_valid), .det_ready(1'b0), .det_data(det_data),
    .ring_in_valid(1'b0), .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .dma_in_valid(1'b0), .dma_in_data(128'd0),
    .dma_out_valid(dma_out_valid), .dma_out_data(dma_out_data),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) ring_clk = ~ring_clk;

  // CHAIN LIST
  // Every chain must be named with its length by a plusarg (+chain3=1081).
  // The list gives no polarity, so every chain must return its input
  // uninverted.
  int length [CHAINS];
  int shifts = 0;
  int errors = 0;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: chain %0d is missing from the chain list", chain);
        length[chain] = 0;
        errors++;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = 2 * longest + WINDOW;
  end

  // PATTERN
  // Each chain gets its own 31-bit PRBS (x^31 + x^28 + 1), seeded apart.
  logic [30:0] prbs [CHAINS];
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   first_error [CHAINS];
  int   bad [CHAINS];
  int   unknown [CHAINS];
  int   filling [CHAINS];                 // unknown samples before the chain filled
  int   seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h5A5A_0F0F ^ (31'(seed) * 31'h0001_3579) ^ (31'(chain) << 20) | 31'd1;
      first_error[chain] = -1;
      bad[chain] = 0;
      unknown[chain] = 0;
      filling[chain] = 0;
    end
  end

  function automatic bit next_bit(input int chain);
    bit value = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], value};
    return value;
  endfunction

  // SHIFT
  // Outputs are sampled and inputs changed at the falling edge, so the bit
  // that enters at sample t leaves at sample t + length.
  int sample = 0;

  always @(negedge clk) begin
    if (shifts > 0 && sample < shifts) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        seen[chain].push_back(value);
        if (sample < length[chain]) begin
          if (value !== 1'b0 && value !== 1'b1) filling[chain]++;
        end else if (length[chain] > 0) begin
          if (value !== 1'b0 && value !== 1'b1) begin
            unknown[chain]++;
            if (first_error[chain] < 0) first_error[chain] = sample;
          end else if (value !== sent[chain][sample - length[chain]]) begin
            bad[chain]++;
            if (first_error[chain] < 0) first_error[chain] = sample;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][sample];
      end
      sample++;
      if (sample == shifts) report();
    end
  end

  // VERDICT
  // A chain of the wrong length is measured on the last samples: the delay
  // at which they match the input is printed.
  function automatic int measured_delay(input int chain);
    for (int delay = 0; delay + WINDOW <= shifts; delay++) begin
      bit match = 1'b1;
      for (int index = shifts - WINDOW; index < shifts && match; index++) begin
        if (index < delay || seen[chain][index] !== logic'(sent[chain][index - delay])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  task automatic report();
    int passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      if (length[chain] == 0) continue;
      if (bad[chain] == 0 && unknown[chain] == 0) begin
        $display("scan: chain %0d passed, length %0d, %0d bits shifted, %0d unknown while filling",
                 chain, length[chain], shifts, filling[chain]);
        passed++;
        continue;
      end
      delay = measured_delay(chain);
      $display("scan: chain %0d FAILED, length %0d in the list, %0d mismatches and %0d unknown samples from sample %0d",
               chain, length[chain], bad[chain], unknown[chain], first_error[chain]);
      if (delay < 0) $display("scan: chain %0d output matches its input at no delay", chain);
      else $display("scan: chain %0d output is its input delayed by %0d shifts", chain, delay);
      errors++;
    end
    $display("scan: %0d passed, %0d failed", passed, CHAINS - passed);
    if (errors != 0) $fatal(1, "scan: %0d chains failed", CHAINS - passed);
    $display("scan: every chain passed");
    $finish;
  endtask

  initial begin
    #1;
    if (shifts == 0 || errors != 0) begin
      $display("scan: %0d passed, %0d failed", 0, CHAINS);
      $fatal(1, "scan: the chain list is incomplete");
    end
  end

endmodule
