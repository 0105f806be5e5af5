// One decode lane, from arc fetch to the candidate sums and the token write-back.
module decode_lane
  import kws_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,

  // pass
  input  logic        pass_active,
  input  logic        fetch_start,
  input  logic [8:0]  arc_count,
  input  logic [8:0]  frame,
  input  logic        read_half,
  input  logic [24:0] entry_base,
  input  logic [24:0] plain_base,
  input  logic [24:0] entry_base_beam,
  input  logic [24:0] plain_base_beam,

  // token clear
  input  logic        clear_active,
  input  logic [8:0]  clear_address,

  // arc load
  input  logic        arc_write,
  input  logic [2:0]  arc_write_lane,
  input  logic [7:0]  arc_write_address,
  input  logic [47:0] arc_write_data,

  // scores of the next frame
  input  logic        score_write,
  input  logic [7:0]  score_write_address,
  input  logic [15:0] score_write_data,

  // candidate to the beam loop
  output logic [22:0] candidate,
  output logic [22:0] candidate_beam,
  output logic [8:0]  candidate_start,
  output logic        candidate_valid,
  output logic        arc_fetched,
  output logic        same_group,
  output logic        candidate_final,

  // finished group from the beam loop
  input  logic        group_write,
  input  logic        group_live,
  input  logic        group_final,
  input  logic [31:0] group_token,

  // keyword final token to the confidence unit
  output logic        final_valid,
  output logic [2:0]  final_keyword,
  output logic [31:0] final_token
);

  logic        lane_clk;
  logic        arc_load;
  logic        pins_busy;

  // FETCH, arc memory pins
  logic        arc_enable;
  logic        arc_store;
  logic        arc_read;
  logic [7:0]  arc_address;
  logic [47:0] arc_din;
  logic [47:0] arc_dout;
  logic        fetch_next;
  logic        fetch_valid;   // arc word on its way out of the macro

  // ARC
  logic [43:0] arc_word;         // reserved bits are not kept
  logic        arc_valid;
  logic [7:0]  arc_source;
  logic [7:0]  arc_dest;
  logic [6:0]  arc_phone;
  logic [15:0] arc_weight;
  logic        arc_final;
  logic        arc_entry;
  logic [2:0]  arc_keyword;
  logic        arc_same;

  // READ, token and score read pins
  logic        token_read;
  logic [8:0]  token_read_address;
  logic [31:0] token_dout;
  logic        score_read;
  logic [7:0]  score_read_address;
  logic [15:0] score_dout;
  logic        read_valid;
  logic        read_entry;
  logic [15:0] read_weight;
  logic [7:0]  read_dest;
  logic        read_final;
  logic [2:0]  read_keyword;
  logic        read_same;

  // WAIT, while the token and score are read
  logic        wait_valid;
  logic        wait_entry;
  logic [15:0] wait_weight;
  logic [7:0]  wait_dest;
  logic        wait_final;
  logic [2:0]  wait_keyword;
  logic        wait_same;
  logic [24:0] wait_base;
  logic [24:0] wait_base_beam;

  // OPERAND
  logic [31:0] token_word;
  logic [15:0] score_word;
  logic        operand_valid;
  logic        operand_entry;
  logic [24:0] operand_offset;        // w - N, plus S for an entry arc
  logic [24:0] operand_offset_beam;   // the same less the beam
  logic [7:0]  operand_dest;
  logic        operand_final;
  logic [2:0]  operand_keyword;
  logic        operand_same;

  // SUM
  logic [24:0] source_score;
  logic [24:0] arc_score;
  logic [24:0] half_sum;
  logic [23:0] both_set;
  logic [23:0] plain_majority;
  logic [23:0] beam_majority;
  logic [24:0] plain_carry;
  logic [24:0] beam_carry;
  logic [24:0] plain_save;
  logic [24:0] beam_save;
  logic [24:0] plain_total;
  logic [24:0] beam_total;
  logic [8:0]  source_age;
  logic        source_dead;
  logic        source_old;
  logic        source_ok;
  logic [7:0]  sum_dest;
  logic [2:0]  sum_keyword;

  // CARRY AND BEAM, the lane's side of the write-back
  logic [7:0]  carry_dest;
  logic [2:0]  carry_keyword;
  logic [7:0]  group_dest;
  logic [2:0]  group_keyword;

  // WRITE, token write pins
  logic        token_write;
  logic [8:0]  token_write_address;
  logic [31:0] token_write_data;

  // SCORE WRITE, score write pins
  logic        score_store;
  logic [7:0]  score_store_address;
  logic [15:0] score_store_data;

  // CLOCK GATE
  // The whole lane stops between passes. Besides a pass, a clear and an arc
  // load, the gate opens for a score write and while any memory pin register
  // is high, so that those registers fall back to zero, also when the early
  // reset turns them off.
  assign arc_load = arc_write && int'(arc_write_lane) == LANE;
  assign pins_busy = arc_read || arc_store || arc_enable || token_read || score_read || token_write || score_store;

  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (!rst_n || pass_active || clear_active || arc_load || score_write || pins_busy),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  // FETCH
  // Counts above 256 stop at the last arc like 256
  assign fetch_next = fetch_start ? arc_count != '0 : arc_read && arc_address != 8'd255 && {1'b0, arc_address} + 9'd1 < arc_count;

  always_ff @(posedge lane_clk) begin
    arc_read <= early_rst_n && fetch_next;
    arc_store <= early_rst_n && arc_load;
    arc_enable <= early_rst_n && (fetch_next || arc_load);
  end

  always_ff @(posedge lane_clk) begin
    if (arc_load) begin
      arc_address <= arc_write_address;
    end else if (fetch_start) begin
      arc_address <= '0;
    end else begin
      arc_address <= arc_address + 8'd1;
    end
    arc_din <= arc_write_data;
  end

  sram_arc u_arc_ram (
    .clk       (clk),
    .enable    (arc_enable),
    .write     (arc_store),
    .read      (arc_read),
    .address   (arc_address),
    .write_data(arc_din),
    .read_data (arc_dout)
  );

  // ARC
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      arc_valid <= 1'b0;
    end else begin
      fetch_valid <= arc_read;
      arc_valid <= fetch_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    arc_word <= arc_dout[43:0];
  end

  assign arc_source = arc_word[7:0];
  assign arc_dest = arc_word[15:8];
  assign arc_phone = arc_word[22:16];
  assign arc_weight = arc_word[38:23];
  assign arc_final = arc_word[39];
  assign arc_entry = arc_word[40];
  assign arc_keyword = arc_word[43:41];
  assign arc_same = arc_valid && read_valid && arc_dest == read_dest;

  // READ
  always_ff @(posedge lane_clk) begin
    token_read <= early_rst_n && arc_valid && !arc_entry;
    score_read <= early_rst_n && arc_valid;
  end

  always_ff @(posedge lane_clk) begin
    token_read_address <= {!frame[0], arc_source};
    score_read_address <= {read_half, arc_phone};
  end

  sram_token u_token_ram (
    .clk          (clk),
    .write        (token_write),
    .write_address(token_write_address),
    .write_data   (token_write_data),
    .read         (token_read),
    .read_address (token_read_address),
    .read_data    (token_dout)
  );

  sram_score u_score_ram (
    .clk          (clk),
    .write        (score_store),
    .write_address(score_store_address),
    .write_data   (score_store_data),
    .read         (score_read),
    .read_address (score_read_address),
    .read_data    (score_dout)
  );

  // ARC FIELDS DOWN THE PIPELINE
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      read_valid <= arc_valid;
      wait_valid <= read_valid;
      operand_valid <= wait_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    read_entry <= arc_entry;
    read_weight <= arc_weight;
    read_dest <= arc_dest;
    read_final <= arc_final;
    read_keyword <= arc_keyword;
    read_same <= arc_same;
    wait_entry <= read_entry;
    wait_weight <= read_weight;
    wait_dest <= read_dest;
    wait_final <= read_final;
    wait_keyword <= read_keyword;
    wait_same <= read_same;
    operand_entry <= wait_entry;
    operand_dest <= wait_dest;
    operand_final <= wait_final;
    operand_keyword <= wait_keyword;
    operand_same <= wait_same;
  end

  // OFFSETS, while the token and score are read
  assign wait_base = wait_entry ? entry_base : plain_base;
  assign wait_base_beam = wait_entry ? entry_base_beam : plain_base_beam;

  always_ff @(posedge lane_clk) begin
    operand_offset <= {{9{wait_weight[15]}}, wait_weight} + wait_base;
    operand_offset_beam <= {{9{wait_weight[15]}}, wait_weight} + wait_base_beam;
  end

  // OPERAND
  always_ff @(posedge lane_clk) begin
    token_word <= token_dout;
    score_word <= score_dout;
  end

  // SUM
  // An entry arc reads no token, so its source score is forced to zero and
  // the seed comes in through the offset.
  assign source_score = operand_entry ? '0 : {{2{token_word[22]}}, token_word[22:0]};
  assign arc_score = {{9{score_word[15]}}, score_word};
  assign source_age = frame - token_word[31:23];
  assign source_dead = token_word[22:0] == DEAD_SCORE;
  assign source_old = LANE != 0 && source_age > MAX_AGE;
  assign source_ok = operand_entry || !(source_dead || source_old);

  // carry-save, then one adder for each sum
  assign half_sum = source_score ^ arc_score;
  assign plain_save = half_sum ^ operand_offset;
  assign beam_save = half_sum ^ operand_offset_beam;
  assign both_set = source_score[23:0] & arc_score[23:0];
  assign plain_majority = both_set | (half_sum[23:0] & operand_offset[23:0]);
  assign beam_majority = both_set | (half_sum[23:0] & operand_offset_beam[23:0]);
  assign plain_carry = {plain_majority, 1'b0};
  assign beam_carry = {beam_majority, 1'b0};
  assign plain_total = plain_save + plain_carry;
  assign beam_total = beam_save + beam_carry;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      arc_fetched <= 1'b0;
      same_group <= 1'b0;
    end else begin
      candidate_valid <= operand_valid && source_ok;
      arc_fetched <= operand_valid;
      same_group <= operand_same;
    end
  end

  always_ff @(posedge lane_clk) begin
    candidate <= clamp_score(plain_total);
    candidate_beam <= clamp_score(beam_total);
    candidate_start <= operand_entry ? frame : token_word[31:23];
    candidate_final <= operand_final;
    sum_dest <= operand_dest;
    sum_keyword <= operand_keyword;
    carry_dest <= sum_dest;
    carry_keyword <= sum_keyword;
    group_dest <= carry_dest;
    group_keyword <= carry_keyword;
  end

  // WRITE
  always_ff @(posedge lane_clk) begin
    token_write <= early_rst_n && (clear_active || group_write);
  end

  always_ff @(posedge lane_clk) begin
    token_write_address <= clear_active ? clear_address : {frame[0], group_dest};
    token_write_data <= clear_active ? DEAD_TOKEN : group_token;
  end

  // SCORE WRITE
  always_ff @(posedge lane_clk) begin
    score_store <= early_rst_n && score_write;
  end

  always_ff @(posedge lane_clk) begin
    if (score_write) begin
      score_store_address <= score_write_address;
      score_store_data <= score_write_data;
    end
  end

  // FINAL TOKENS
  if (LANE == 0) begin : g_filler
    assign final_valid = 1'b0;
    assign final_keyword = '0;
    assign final_token = '0;
  end else begin : g_keyword
    assign final_valid = group_write && group_live && group_final;
    assign final_keyword = group_keyword;
    assign final_token = group_token;
  end

endmodule
