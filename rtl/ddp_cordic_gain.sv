// ---------------------------------------------------------------------------
// ddp_cordic_gain.sv  CORDIC gain removal, RHE(x * 39797, 16)
// ---------------------------------------------------------------------------
module ddp_cordic_gain #(
  parameter int IN_WIDTH  = 19,
  parameter int OUT_WIDTH = 18
) (
  input  logic                 clk,
  input  logic [IN_WIDTH-1:0]  in_value,
  output logic [OUT_WIDTH-1:0] out_value
);

  // Only bits 16 and up of the product are kept. The bits above OUT_WIDTH
  // are dropped, because the result is known to fit.
  localparam int SUM_WIDTH = OUT_WIDTH + 16;

  // The product is a tie exactly when x mod 2^16 is 0x8000, and its integer
  // part is then odd exactly when x[16] is set. Half-even rounding therefore
  // adds 0x7FFF plus one bit that is known before the sum. The constant also
  // holds the +2^s that completes each negative term ~x << s.
  localparam int                   BIAS_VALUE = 32'h7FFF + 1024 + 256 + 16;
  localparam logic [SUM_WIDTH-1:0] BIAS       = SUM_WIDTH'(BIAS_VALUE);

  function automatic logic carry_out(
    input logic [15:0] a,
    input logic [15:0] b
  );
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[16];
  endfunction

  function automatic logic [OUT_WIDTH-1:0] add_with_carry(
    input logic [OUT_WIDTH-1:0] a,
    input logic [OUT_WIDTH-1:0] b,
    input logic                 carry
  );
    logic [OUT_WIDTH:0] total;
    total = {a, carry} + {b, carry};
    return total[OUT_WIDTH:1];
  endfunction

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] value;
  logic [SUM_WIDTH-1:0] inverted;
  logic                 round_up;
  logic [SUM_WIDTH-1:0] rows [9];
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;
  logic                 carry_into_high;

  assign value = SUM_WIDTH'(signed'(in_value));
  assign inverted = ~value;
  assign round_up = (in_value[15:0] != 16'h8000) | in_value[16];

  // 39797 = 2^15 + 2^13 - 2^10 - 2^8 + 2^7 - 2^4 + 2^2 + 2^0
  assign rows[0] = value << 15;
  assign rows[1] = value << 13;
  assign rows[2] = inverted << 10;
  assign rows[3] = inverted << 8;
  assign rows[4] = value << 7;
  assign rows[5] = inverted << 4;
  assign rows[6] = value << 2;
  assign rows[7] = value;
  assign rows[8] = BIAS + SUM_WIDTH'(round_up);

  ddp_carry_save_tree #(
    .WIDTH (SUM_WIDTH),
    .ROWS  (9)
  ) tree (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  assign carry_into_high = carry_out(partial_sum[15:0], partial_carry[15:0]);

  logic [OUT_WIDTH-1:0] high_sum;
  logic [OUT_WIDTH-1:0] high_carry;
  logic                 low_carry;

  always_ff @(posedge clk) begin
    high_sum <= partial_sum[SUM_WIDTH-1:16];
    high_carry <= partial_carry[SUM_WIDTH-1:16];
    low_carry <= carry_into_high;
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_value <= add_with_carry(high_sum, high_carry, low_carry);
  end

endmodule
