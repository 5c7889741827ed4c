// ---------------------------------------------------------------------------
// ddp_fft_bf2i.sv  Delay-feedback butterfly, first of a stage pair
// ---------------------------------------------------------------------------
module ddp_fft_bf2i #(
  parameter int WIDTH = 18,
  parameter int DELAY = 32
) (
  input  logic           clk,
  input  logic           next_butterfly,
  input  logic           next_swap,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic [WIDTH:0]   out_i,
  output logic [WIDTH:0]   out_q
);

  // The loop from the line head through the subtractor and the feed mux back
  // into the line is the whole cycle, so the controls are registers cloned
  // for each half of each lane. A swap exchanges the lanes of words leaving
  // the line, which prepares the -j factor of the following butterfly; it
  // is never on the adder path.

  localparam int OUT_WIDTH = WIDTH + 1;
  localparam int LOW       = OUT_WIDTH / 2;

  (* keep *) logic butterfly_i_low;
  (* keep *) logic butterfly_i_high;
  (* keep *) logic butterfly_q_low;
  (* keep *) logic butterfly_q_high;
  (* keep *) logic swap_i;
  (* keep *) logic swap_q;

  always_ff @(posedge clk) begin
    butterfly_i_low <= next_butterfly;
    butterfly_i_high <= next_butterfly;
    butterfly_q_low <= next_butterfly;
    butterfly_q_high <= next_butterfly;
    swap_i <= next_swap;
    swap_q <= next_swap;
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
  logic [OUT_WIDTH-1:0] leaving_i;
  logic [OUT_WIDTH-1:0] leaving_q;
  logic [OUT_WIDTH-1:0] feed_i;
  logic [OUT_WIDTH-1:0] feed_q;
  logic [OUT_WIDTH-1:0] result_i;
  logic [OUT_WIDTH-1:0] result_q;

  assign sample_i = OUT_WIDTH'(signed'(in_i));
  assign sample_q = OUT_WIDTH'(signed'(in_q));
  assign sum_i = head_i + sample_i;
  assign sum_q = head_q + sample_q;
  assign difference_i = head_i - sample_i;
  assign difference_q = head_q - sample_q;
  assign leaving_i = swap_i ? head_q : head_i;
  assign leaving_q = swap_q ? head_i : head_q;

  assign feed_i[LOW-1:0] = butterfly_i_low ? difference_i[LOW-1:0] : sample_i[LOW-1:0];
  assign feed_i[OUT_WIDTH-1:LOW] = butterfly_i_high ? difference_i[OUT_WIDTH-1:LOW] : sample_i[OUT_WIDTH-1:LOW];
  assign feed_q[LOW-1:0] = butterfly_q_low ? difference_q[LOW-1:0] : sample_q[LOW-1:0];
  assign feed_q[OUT_WIDTH-1:LOW] = butterfly_q_high ? difference_q[OUT_WIDTH-1:LOW] : sample_q[OUT_WIDTH-1:LOW];

  assign result_i[LOW-1:0] = butterfly_i_low ? sum_i[LOW-1:0] : leaving_i[LOW-1:0];
  assign result_i[OUT_WIDTH-1:LOW] = butterfly_i_high ? sum_i[OUT_WIDTH-1:LOW] : leaving_i[OUT_WIDTH-1:LOW];
  assign result_q[LOW-1:0] = butterfly_q_low ? sum_q[LOW-1:0] : leaving_q[LOW-1:0];
  assign result_q[OUT_WIDTH-1:LOW] = butterfly_q_high ? sum_q[OUT_WIDTH-1:LOW] : leaving_q[OUT_WIDTH-1:LOW];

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
