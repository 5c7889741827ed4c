// ---------------------------------------------------------------------------
// ddp_cordic_stage.sv  Two CORDIC rotation iterations per stage
// ---------------------------------------------------------------------------
module ddp_cordic_stage #(
  parameter int WIDTH     = 19,
  parameter int ITERATION = 0
) (
  input  logic                  clk,
  input  logic [23-ITERATION:0] in_angle,
  input  logic [WIDTH-1:0]      in_x,
  input  logic [WIDTH-1:0]      in_y,
  output logic [21-ITERATION:0] out_angle,
  output logic [WIDTH-1:0]      out_x,
  output logic [WIDTH-1:0]      out_y
);

  // The angle enters one cycle ahead of its data word, so both directions
  // sit in registers before the data adders need them. The residual angle
  // before iteration i fits in 24 - i bits.

  localparam int FIRST  = ITERATION;
  localparam int SECOND = ITERATION + 1;

  function automatic logic [23:0] arctangent(input int iteration);
    case (iteration)
      0:       return 24'd2097152;
      1:       return 24'd1238021;
      2:       return 24'd654136;
      3:       return 24'd332050;
      4:       return 24'd166669;
      5:       return 24'd83416;
      6:       return 24'd41718;
      7:       return 24'd20860;
      8:       return 24'd10430;
      9:       return 24'd5215;
      10:      return 24'd2608;
      11:      return 24'd1304;
      12:      return 24'd652;
      13:      return 24'd326;
      14:      return 24'd163;
      default: return 24'd81;
    endcase
  endfunction

  localparam logic [22-ITERATION:0] FIRST_STEP  = (23 - ITERATION)'(arctangent(FIRST));
  localparam logic [21-ITERATION:0] SECOND_STEP = (22 - ITERATION)'(arctangent(SECOND));

  function automatic logic [WIDTH-1:0] shifted(input logic [WIDTH-1:0] value, input int shift);
    return WIDTH'(signed'(value) >>> shift);
  endfunction

  function automatic logic [WIDTH-1:0] mask(input logic bit_value);
    return {WIDTH{bit_value}};
  endfunction

  // carry out of the low SECOND bits of a + b + carry
  function automatic logic low_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry
  );
    logic [SECOND+1:0] total;
    total = {1'b0, a[SECOND-1:0], carry} + {1'b0, b[SECOND-1:0], carry};
    return total[SECOND+1];
  endfunction

  // majority row of a full-adder level, with carry_in in bit 0
  function automatic logic [WIDTH-1:0] carry_row(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic             carry_in
  );
    return {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), carry_in};
  endfunction

  function automatic logic [WIDTH-1:0] add_with_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic             carry
  );
    logic [WIDTH:0] total;
    total = {a, carry} + {b, carry};
    return total[WIDTH:1];
  endfunction

  // ---------------------------------------------------------------------------
  // Angle path
  // ---------------------------------------------------------------------------

  logic                  first_negative;
  logic                  second_negative;
  logic [22-ITERATION:0] middle_angle;
  logic [21-ITERATION:0] next_angle;

  assign first_negative = in_angle[23-ITERATION];
  assign middle_angle = in_angle[22-ITERATION:0] + (first_negative ? FIRST_STEP : -FIRST_STEP);
  assign second_negative = middle_angle[22-ITERATION];
  assign next_angle = middle_angle[21-ITERATION:0] + (second_negative ? SECOND_STEP : -SECOND_STEP);

  // direction registers, one copy per lane
  (* keep *) logic [1:0] x_negative;
  (* keep *) logic [1:0] y_negative;

  always_ff @(posedge clk) begin
    x_negative <= {second_negative, first_negative};
    y_negative <= {second_negative, first_negative};
    out_angle <= next_angle;
  end

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------

  // Both iterations end in one carry-propagate adder. With k = i + 1 and the
  // directions n0, n1 set for negative, the first iteration is
  //   x' = x + ((y >>> i) ^ ~n0) + ~n0,   y' = y + ((x >>> i) ^ n0) + n0,
  // and y' >>> k = (y >>> k) + (((x >>> i) ^ n0) >>> k) + c, where c is the
  // carry out of the low k bits of y'. The second iteration of each lane is
  // then four rows, two +1 terms and the carry c (likewise for x' >>> k).

  logic [WIDTH-1:0] x_rows [4];
  logic [WIDTH-1:0] y_rows [4];
  logic             x_low_carry;
  logic             y_low_carry;
  logic [WIDTH-1:0] x_partial_sum;
  logic [WIDTH-1:0] x_partial_carry;
  logic [WIDTH-1:0] y_partial_sum;
  logic [WIDTH-1:0] y_partial_carry;
  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] x_carry;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;
  logic [WIDTH-1:0] next_x;
  logic [WIDTH-1:0] next_y;

  // x'' = x' - d1 (y' >>> k)
  assign x_rows[0] = in_x;
  assign x_rows[1] = shifted(in_y, FIRST) ^ mask(~x_negative[0]);
  assign x_rows[2] = shifted(in_y, SECOND) ^ mask(~x_negative[1]);
  assign x_rows[3] = shifted(in_x, FIRST + SECOND) ^ mask(x_negative[0] ^ ~x_negative[1]);
  assign x_low_carry = low_carry(in_y, shifted(in_x, FIRST) ^ mask(x_negative[0]), x_negative[0]);

  // y'' = y' + d1 (x' >>> k)
  assign y_rows[0] = in_y;
  assign y_rows[1] = shifted(in_x, FIRST) ^ mask(y_negative[0]);
  assign y_rows[2] = shifted(in_x, SECOND) ^ mask(y_negative[1]);
  assign y_rows[3] = shifted(in_y, FIRST + SECOND) ^ mask(~y_negative[0] ^ y_negative[1]);
  assign y_low_carry = low_carry(in_x, shifted(in_y, FIRST) ^ mask(~y_negative[0]), ~y_negative[0]);

  // two full-adder levels
  assign x_partial_sum = x_rows[0] ^ x_rows[1] ^ x_rows[2];
  assign x_partial_carry = carry_row(x_rows[0], x_rows[1], x_rows[2], ~x_negative[0]);
  assign x_sum = x_partial_sum ^ x_partial_carry ^ x_rows[3];
  assign x_carry = carry_row(x_partial_sum, x_partial_carry, x_rows[3], ~x_negative[1]);

  assign y_partial_sum = y_rows[0] ^ y_rows[1] ^ y_rows[2];
  assign y_partial_carry = carry_row(y_rows[0], y_rows[1], y_rows[2], y_negative[0]);
  assign y_sum = y_partial_sum ^ y_partial_carry ^ y_rows[3];
  assign y_carry = carry_row(y_partial_sum, y_partial_carry, y_rows[3], y_negative[1]);

  // final sum
  assign next_x = add_with_carry(x_sum, x_carry, x_low_carry ^ ~x_negative[1]);
  assign next_y = add_with_carry(y_sum, y_carry, y_low_carry ^ y_negative[1]);

  always_ff @(posedge clk) begin
    out_x <= next_x;
    out_y <= next_y;
  end

endmodule
