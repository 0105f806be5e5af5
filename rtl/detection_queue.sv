// Eight-word FIFO onto the detection stream.
module detection_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,     // low from the moment rst_n falls
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        overflow,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [31:0] det_data
);

  logic [31:0] word [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        full;
  logic        accept;
  logic        pop;
  logic        queue_clk;
  logic        word_clk;

  // A push is judged on the count at the start of its cycle, so a word that
  // leaves in the same cycle makes no room for it.
  assign full = count[3];
  assign accept = push && !full;
  assign overflow = push && full;
  assign pop = det_valid && det_ready;

  // CLOCK GATES
  // The pointers only move on a push or while the queue holds words, and
  // the words only on a push.
  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (!rst_n || push || count != '0),
    .scan_en(scan_en),
    .gclk   (queue_clk)
  );

  clock_gate u_word_gate (
    .clk    (clk),
    .enable (push),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  // POINTERS
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, accept} - {3'd0, pop};
    end
  end

  // WORDS
  always_ff @(posedge word_clk) begin
    if (accept) begin
      word[write_pointer] <= push_data;
    end
  end

  assign det_valid = port_rst_n && count != '0;
  assign det_data = word[read_pointer];

endmodule
