// Score codes, register addresses and pass timing of the keyword decoder.
package kws_pkg;

  // SCORES
  localparam logic [22:0] DEAD_SCORE = 23'h40_0000;
  localparam logic [22:0] FLOOR_SCORE = 23'h40_0001;
  localparam logic [22:0] CEILING_SCORE = 23'h3f_ffff;
  localparam logic [31:0] DEAD_TOKEN = 32'h0040_0000;
  localparam logic [8:0]  MAX_AGE = 9'd500;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_BEAM = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ARC_COUNT = 10'h004;
  localparam logic [9:0] ADDR_ARC_COUNT_LAST = 10'h008;
  localparam logic [9:0] ADDR_ARC_ADDR = 10'h00c;
  localparam logic [9:0] ADDR_ARC_DATA0 = 10'h00d;
  localparam logic [9:0] ADDR_ARC_DATA1 = 10'h00e;
  localparam logic [9:0] ADDR_ARC_DATA2 = 10'h00f;
  localparam logic [9:0] ADDR_THRESH = 10'h010;
  localparam logic [9:0] ADDR_THRESH_LAST = 10'h02f;

  // PASS STEPS, counted from the cycle after the last beat
  localparam logic [8:0] STEP_DECIDE = 9'd1;    // arc 0 read in P-1, final token of arc i queued in P+i+7
  localparam logic [8:0] STEP_START = 9'd4;     // P
  localparam logic [8:0] STEP_SEED = 9'd268;    // filler reference taken as the next seed
  localparam logic [8:0] STEP_CLOSE = 9'd269;   // E-1, history word
  localparam logic [8:0] CLEAR_LAST = 9'd511;

  // Saturate a 25-bit sum to the live range of a token score
  function automatic logic [22:0] clamp_score(input logic [24:0] value);
    logic above;
    logic below;
    above = !value[24] && (value[23] || value[22]);
    below = value[24] && (!value[23] || !value[22] || value[21:0] == '0);
    if (above) begin
      return CEILING_SCORE;
    end
    if (below) begin
      return FLOOR_SCORE;
    end
    return value[22:0];
  endfunction

endpackage
