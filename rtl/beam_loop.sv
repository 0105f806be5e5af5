// Running best and threshold, pruning and each lane's group accumulator, one arc a cycle.
module beam_loop
  import kws_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_active,
  input  logic        pass_start,

  // candidates from the lanes' sum stage
  input  logic [LANES-1:0][22:0] candidate,
  input  logic [LANES-1:0][22:0] candidate_beam,
  input  logic [LANES-1:0][8:0]  candidate_start,
  input  logic [LANES-1:0]       candidate_valid,
  input  logic [LANES-1:0]       arc_fetched,
  input  logic [LANES-1:0]       same_group,
  input  logic [LANES-1:0]       candidate_final,

  // finished groups
  output logic [LANES-1:0]       group_write,
  output logic [LANES-1:0]       group_live,
  output logic [LANES-1:0]       group_final,
  output logic [LANES-1:0][31:0] group_token,

  // end of pass
  output logic [22:0] best,
  output logic        any_candidate,
  output logic [22:0] filler_reference
);

  logic beam_clk;

  // CARRY REGISTERS
  logic signed [22:0] carry_score [LANES];
  logic signed [22:0] carry_beam [LANES];
  logic [8:0]         carry_start [LANES];
  logic [LANES-1:0]   carry_valid;
  logic [LANES-1:0]   carry_fetched;
  logic [LANES-1:0]   carry_same;
  logic [LANES-1:0]   carry_final;     // beside the prune term, for an exemption of final arcs

  // LOOP REGISTERS
  logic signed [22:0] best_score;
  logic signed [22:0] threshold;
  logic signed [22:0] group_score [LANES];
  logic [8:0]         group_start [LANES];
  logic [LANES-1:0]   group_open;     // the accumulator holds a group

  // FILLER REFERENCE
  logic signed [22:0] filler_written;
  logic               filler_written_found;
  logic signed [22:0] filler_candidate;
  logic               filler_candidate_found;

  // COMPARISONS
  logic [LANES-1:0]   above_threshold;
  logic [LANES-1:0]   above_best;
  logic [LANES-1:0]   above_group;
  logic [LANES-1:0]   at_least [LANES];   // at_least[l][m], l < m: lane l's candidate is not below lane m's
  logic [LANES-1:0]   survive;
  logic [LANES-1:0]   win;
  logic [LANES-1:0]   take;
  logic [LANES-1:0]   keep;
  logic [22:0]        win_score;
  logic [22:0]        win_beam;

  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (!rst_n || pass_active),
    .scan_en(scan_en),
    .gclk   (beam_clk)
  );

  // CARRY
  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= '0;
      carry_fetched <= '0;
      carry_same <= '0;
    end else begin
      carry_valid <= candidate_valid;
      carry_fetched <= arc_fetched;
      carry_same <= same_group;
    end
  end

  always_ff @(posedge beam_clk) begin
    carry_final <= candidate_final;
    for (int lane = 0; lane < LANES; lane++) begin
      carry_score[lane] <= candidate[lane];
      carry_beam[lane] <= candidate_beam[lane];
      carry_start[lane] <= candidate_start[lane];
    end
  end

  // COMPARE
  // Every comparison reads registers only, so they all run side by side and
  // the loop below is a one-hot select.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      above_threshold[lane] = carry_score[lane] >= threshold;
      above_best[lane] = carry_score[lane] > best_score;
      above_group[lane] = carry_score[lane] > group_score[lane];
      at_least[lane] = '0;
      for (int other = lane + 1; other < LANES; other++) begin
        at_least[lane][other] = carry_score[lane] >= carry_score[other];
      end
    end
  end

  // BEST AND THRESHOLD
  // A lane wins when it beats the best and every other valid lane, the lower
  // lane taking a tie.
  always_comb begin
    win_score = '0;
    win_beam = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      win[lane] = carry_valid[lane] && above_best[lane];
      for (int other = 0; other < lane; other++) begin
        win[lane] = win[lane] && !(carry_valid[other] && at_least[other][lane]);
      end
      for (int other = lane + 1; other < LANES; other++) begin
        win[lane] = win[lane] && !(carry_valid[other] && !at_least[lane][other]);
      end
      win_score = win_score | ({23{win[lane]}} & carry_score[lane]);
      win_beam = win_beam | ({23{win[lane]}} & carry_beam[lane]);
    end
  end

  always_ff @(posedge beam_clk) begin
    if (pass_start) begin
      best_score <= FLOOR_SCORE;
      threshold <= FLOOR_SCORE;
    end else if (|win) begin
      best_score <= win_score;
      threshold <= win_beam;
    end
  end

  // ACCUMULATE
  // The first arc of a group opens it with its candidate or dead, each later
  // arc replaces the group's token only when strictly greater.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      survive[lane] = carry_valid[lane] && above_threshold[lane];
      take[lane] = survive[lane] && (above_group[lane] || !carry_same[lane]);
      keep[lane] = carry_same[lane] && !take[lane];
    end
  end

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open <= '0;
    end else begin
      group_open <= carry_fetched;
    end
  end

  // A group takes its final flag from its last arc
  always_ff @(posedge beam_clk) begin
    group_final <= carry_final;
  end

  always_ff @(posedge beam_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane]) begin
        group_score[lane] <= carry_score[lane];
        group_start[lane] <= carry_start[lane];
        group_live[lane] <= 1'b1;
      end else if (!keep[lane]) begin
        group_score[lane] <= DEAD_SCORE;
        group_start[lane] <= '0;
        group_live[lane] <= 1'b0;
      end
    end
  end

  // A group is finished when the next arc does not join it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_write[lane] = group_open[lane] && !carry_same[lane];
      group_token[lane] = {group_start[lane], group_score[lane]};
    end
  end

  // END OF PASS
  always_ff @(posedge beam_clk) begin
    if (pass_start) begin
      any_candidate <= 1'b0;
      filler_candidate <= DEAD_SCORE;
      filler_candidate_found <= 1'b0;
      filler_written <= DEAD_SCORE;
      filler_written_found <= 1'b0;
    end else begin
      any_candidate <= any_candidate || |carry_valid;
      if (carry_valid[0] && carry_score[0] > filler_candidate) begin
        filler_candidate <= carry_score[0];
        filler_candidate_found <= 1'b1;
      end
      if (group_write[0] && group_live[0] && group_score[0] > filler_written) begin
        filler_written <= group_score[0];
        filler_written_found <= 1'b1;
      end
    end
  end

  assign best = best_score;
  assign filler_reference = filler_written_found ? filler_written : filler_candidate_found ? filler_candidate : '0;

endmodule
