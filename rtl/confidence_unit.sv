// Queue of keyword final tokens, each tested against the filler after its pass.
module confidence_unit #(
  parameter int KW_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // final tokens of the keyword lanes, lane 1 first
  input  logic [KW_LANES-1:0]       final_valid,
  input  logic [KW_LANES-1:0][2:0]  final_keyword,
  input  logic [KW_LANES-1:0][31:0] final_token,

  // end of pass
  input  logic        pass_end,
  input  logic        frame_report,
  input  logic [8:0]  frame,
  input  logic [22:0] seed,
  input  logic [31:0] total,
  input  logic [KW_LANES*8-1:0][15:0] threshold,

  // history
  output logic        history_read,
  output logic [8:0]  history_address,
  input  logic [31:0] history_data,

  // detection stream
  output logic        push,
  output logic [31:0] push_data,
  output logic        overflow,
  output logic        idle
);

  localparam int DEPTH = 48;
  localparam int BANKS = 4;          // consecutive slots fall in different banks
  localparam int ENTRY_BITS = 37;

  // Queue position modulo the depth
  function automatic logic [5:0] wrap(input logic [5:0] position);
    return position >= 6'(DEPTH) ? position - 6'(DEPTH) : position;
  endfunction

  // QUEUE
  logic [ENTRY_BITS-1:0] entry [DEPTH];   // keyword lane less one, keyword, start frame, score
  logic [ENTRY_BITS-1:0] head;
  logic [1:0]  head_lane;
  logic [2:0]  head_keyword;
  logic [8:0]  head_start;
  logic [22:0] head_score;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  count;
  logic [5:0]  pending;        // entries of the ended pass not yet tested
  logic [KW_LANES-1:0]      accept;
  logic [KW_LANES-1:0][5:0] slot;
  logic [5:0]  accepted;
  logic [5:0]  write_step;
  logic        pop;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][3:0]            bank_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_entry;

  // CLOCK GATES
  logic        queue_clk;
  logic        test_clk;
  logic        queue_write;
  logic        test_busy;

  // PASS SNAPSHOT
  logic [8:0]  tested_frame;
  logic [22:0] tested_seed;
  logic [31:0] tested_total;

  // TEST PIPELINE
  logic               first_valid;
  logic [1:0]         first_lane;
  logic [2:0]         first_keyword;
  logic [22:0]        first_score;
  logic [8:0]         first_duration;
  logic signed [15:0] first_threshold;
  logic signed [5:0]  first_frames_low;
  logic signed [4:0]  first_frames_high;
  logic [15:0]        head_threshold;
  logic               second_valid;
  logic [1:0]         second_lane;
  logic [2:0]         second_keyword;
  logic [8:0]         second_duration;
  logic signed [25:0] second_ratio;
  logic signed [21:0] second_bound_low;    // threshold times duration bits 4:0
  logic signed [20:0] second_bound_high;   // threshold times duration bits 8:5
  logic signed [25:0] second_bound;
  logic [31:0]        second_total;
  logic               third_valid;
  logic               third_detect;
  logic [1:0]         third_lane;
  logic [2:0]         third_keyword;
  logic [8:0]         third_duration;
  logic [31:0]        third_total;
  logic [31:0]        keyword_path;
  logic [16:0]        keyword_saturated;

  // PUSH
  // Lanes are taken in order while the count held at the start of the cycle
  // and those taken before them leave room. The pointers wrap at the depth.
  // The lanes of one cycle go to consecutive slots, so each bank takes at
  // most one of them and an entry only chooses between its bank and itself.
  always_comb begin
    accepted = '0;
    bank_write = '0;
    bank_row = '0;
    bank_entry = '0;
    for (int lane = 0; lane < KW_LANES; lane++) begin
      accept[lane] = final_valid[lane] && count + accepted < 6'(DEPTH);
      slot[lane] = wrap(write_pointer + accepted);
      if (accept[lane]) begin
        bank_write[slot[lane][1:0]] = 1'b1;
        bank_row[slot[lane][1:0]] = slot[lane][5:2];
        bank_entry[slot[lane][1:0]] = {2'(lane), final_keyword[lane], final_token[lane]};
      end
      accepted = accepted + {5'd0, accept[lane]};
    end
  end

  assign write_step = wrap(write_pointer + accepted);

  // CLOCK GATES
  // The entries take a token only from a lane's final token. The pointers,
  // the pass snapshot and the test pipeline move only while tokens arrive, at
  // the end of a pass and while tests are in flight.
  assign queue_write = final_valid != '0;
  assign test_busy = !rst_n || queue_write || pass_end || pop || first_valid || second_valid || third_valid;

  clock_gate u_queue_gate (
    .clk    (clk),
    .enable (queue_write),
    .scan_en(scan_en),
    .gclk   (queue_clk)
  );

  clock_gate u_test_gate (
    .clk    (clk),
    .enable (test_busy),
    .scan_en(scan_en),
    .gclk   (test_clk)
  );

  assign overflow = (final_valid & ~accept) != '0;

  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (bank_write[index % BANKS] && bank_row[index % BANKS] == 4'(index / BANKS)) begin
        entry[index] <= bank_entry[index % BANKS];
      end
    end
  end

  // POP
  // Tokens queued during a pass are tested after it ends, one a cycle, while
  // the next pass may already queue its own behind them.
  assign pop = pending != '0;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      write_pointer <= write_step;
      if (pop) begin
        read_pointer <= read_pointer == 6'(DEPTH - 1) ? '0 : read_pointer + 6'd1;
      end
      count <= count + accepted - {5'd0, pop};
      pending <= pass_end ? count : pending - {5'd0, pop};
    end
  end

  always_ff @(posedge test_clk) begin
    if (pass_end) begin
      tested_frame <= frame;
      tested_seed <= seed;
      tested_total <= total;
    end
  end

  assign head = entry[read_pointer];
  assign head_lane = head[36:35];
  assign head_keyword = head[34:32];
  assign head_start = head[31:23];
  assign head_score = head[22:0];

  assign history_read = pop;
  assign history_address = head_start;

  // TEST
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= pop;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_comb begin
    head_threshold = '0;
    for (int lane = 0; lane < KW_LANES; lane++) begin
      for (int keyword = 0; keyword < 8; keyword++) begin
        if (head_lane == 2'(lane) && head_keyword == 3'(keyword)) begin
          head_threshold = threshold[lane * 8 + keyword];
        end
      end
    end
  end

  // The bound is multiplied in two halves of the duration, added in the next stage
  assign first_frames_low = {1'b0, first_duration[4:0]};
  assign first_frames_high = {1'b0, first_duration[8:5]};
  assign second_bound = (26'(second_bound_high) <<< 5) + 26'(second_bound_low);

  always_ff @(posedge test_clk) begin
    first_lane <= head_lane;
    first_keyword <= head_keyword;
    first_score <= head_score;
    first_duration <= tested_frame - head_start;
    first_threshold <= head_threshold;
    second_lane <= first_lane;
    second_keyword <= first_keyword;
    second_duration <= first_duration;
    second_ratio <= {{3{first_score[22]}}, first_score} - {{3{tested_seed[22]}}, tested_seed};
    second_bound_low <= first_threshold * first_frames_low;
    second_bound_high <= first_threshold * first_frames_high;
    second_total <= {{9{first_score[22]}}, first_score} + tested_total;
    third_detect <= second_duration != '0 && second_ratio >= second_bound;
    third_lane <= second_lane;
    third_keyword <= second_keyword;
    third_duration <= second_duration;
    third_total <= second_total;
  end

  // The history word read for this entry arrives with the third stage
  assign keyword_path = third_total - history_data;

  always_comb begin
    if (keyword_path[31:16] == '0 || keyword_path[31:16] == '1) begin
      keyword_saturated = keyword_path[16:0];
    end else if (keyword_path[31]) begin
      keyword_saturated = 17'h1_0000;
    end else begin
      keyword_saturated = 17'h0_ffff;
    end
  end

  // DETECTION STREAM
  // The frame-end word and the detections of the last pass never meet, the
  // first detection follows four cycles after the frame end.
  assign push = (pass_end && frame_report) || (third_valid && third_detect);
  assign push_data = pass_end ? {1'b0, frame, seed[22:1]} : {1'b1, third_lane, third_keyword, third_duration, keyword_saturated};

  assign idle = count == '0 && !first_valid && !second_valid && !third_valid;

endmodule
