// ---------------------------------------------------------------------------
// ddp_fft_bf2ii.sv  Delay-feedback butterfly with -j, second of a pair
// ---------------------------------------------------------------------------
module ddp_fft_bf2ii #(
  parameter int WIDTH = 19,
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic             next_butterfly,
  input  logic             next_rotate,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic [WIDTH:0]   out_i,
  output logic [WIDTH:0]   out_q
);

  // The previous butterfly has already exchanged the lanes of a word that
  // takes the -j factor, so -j only turns the Q lane's sum into a
  // difference and back. The Q lane's three-way choice is decoded into
  // one-hot registers to keep a single gate level behind the adders.

  localparam int OUT_WIDTH = WIDTH + 1;
  localparam int LOW       = OUT_WIDTH / 2;

  (* keep *) logic butterfly_i_low;
  (* keep *) logic butterfly_i_high;
  (* keep *) logic [2:0] select_q_low;
  (* keep *) logic [2:0] select_q_high;

  logic [2:0] next_select_q;

  // pass, plus, minus
  assign next_select_q = {next_butterfly & next_rotate, next_butterfly & ~next_rotate, ~next_butterfly};

  always_ff @(posedge clk) begin
    butterfly_i_low <= next_butterfly;
    butterfly_i_high <= next_butterfly;
    select_q_low <= next_select_q;
    select_q_high <= next_select_q;
  end

  // delay line
  logic [OUT_WIDTH-1:0] line_i [DELAY];
  logic [OUT_WIDTH-1:0] line_q [DELAY];
  logic [OUT_WIDTH-1:0] head_i;
  logic [OUT_WIDTH-1:0] head_q;

  assign head_i = line_i[DELAY-1];
  assign head_q = line_q[DELAY-1];

  // butterfly
  logic [OUT_WIDTH-1:0] sample_i;
  logic [OUT_WIDTH-1:0] sample_q;
  logic [OUT_WIDTH-1:0] sum_i;
  logic [OUT_WIDTH-1:0] sum_q;
  logic [OUT_WIDTH-1:0] difference_i;
  logic [OUT_WIDTH-1:0] difference_q;
  logic [OUT_WIDTH-1:0] feed_i;
  logic [OUT_WIDTH-1:0] feed_q;
  logic [OUT_WIDTH-1:0] result_i;
  logic [OUT_WIDTH-1:0] result_q;
  logic [OUT_WIDTH-1:0] pass_q;
  logic [OUT_WIDTH-1:0] plus_q;
  logic [OUT_WIDTH-1:0] minus_q;

  assign sample_i = OUT_WIDTH'(signed'(in_i));
  assign sample_q = OUT_WIDTH'(signed'(in_q));
  assign sum_i = head_i + sample_i;
  assign sum_q = head_q + sample_q;
  assign difference_i = head_i - sample_i;
  assign difference_q = head_q - sample_q;

  assign feed_i[LOW-1:0] = butterfly_i_low ? difference_i[LOW-1:0] : sample_i[LOW-1:0];
  assign feed_i[OUT_WIDTH-1:LOW] = butterfly_i_high ? difference_i[OUT_WIDTH-1:LOW] : sample_i[OUT_WIDTH-1:LOW];
  assign result_i[LOW-1:0] = butterfly_i_low ? sum_i[LOW-1:0] : head_i[LOW-1:0];
  assign result_i[OUT_WIDTH-1:LOW] = butterfly_i_high ? sum_i[OUT_WIDTH-1:LOW] : head_i[OUT_WIDTH-1:LOW];

  assign pass_q = {{(OUT_WIDTH-LOW){select_q_high[0]}}, {LOW{select_q_low[0]}}};
  assign plus_q = {{(OUT_WIDTH-LOW){select_q_high[1]}}, {LOW{select_q_low[1]}}};
  assign minus_q = {{(OUT_WIDTH-LOW){select_q_high[2]}}, {LOW{select_q_low[2]}}};
  assign feed_q = (pass_q & sample_q) | (plus_q & difference_q) | (minus_q & sum_q);
  assign result_q = (pass_q & head_q) | (plus_q & sum_q) | (minus_q & difference_q);

  always_ff @(posedge clk) begin
    line_i[0] <= feed_i;
    line_q[0] <= feed_q;
    for (int slot = 1; slot < DELAY; slot++) begin
      line_i[slot] <= line_i[slot-1];
      line_q[slot] <= line_q[slot-1];
    end
    out_i <= result_i;
    out_q <= result_q;
  end

endmodule
