// ---------------------------------------------------------------------------
// ddp_fft_twiddle.sv  Halving and twiddle multiplication after a stage pair
// ---------------------------------------------------------------------------
module ddp_fft_twiddle #(
  parameter int WIDTH = 20,
  parameter int SPAN  = 64
) (
  input  logic             clk,
  input  logic [5:0]       next_position,
  input  logic [WIDTH-1:0] in_i,
  input  logic [WIDTH-1:0] in_q,
  output logic [WIDTH-2:0] out_i,
  output logic [WIDTH-2:0] out_q
);

  // The halving RHE(v, 1) = (v >>> 1) + (v[1] & v[0]) is not done on its
  // own: its rounding bit goes into the partial products. The twiddle is
  // held as radix-4 Booth digits {negative, two, one}, eight per part.

  localparam int HALF_WIDTH    = WIDTH - 1;
  localparam int PRODUCT_WIDTH = HALF_WIDTH + 14;

  // ---------------------------------------------------------------------------
  // Twiddle table
  // ---------------------------------------------------------------------------

  // round(cos(2 pi e / 64) * 2^14) for e = 0 to 16
  function automatic int quarter_cosine(int step);
    case (step)
      0:       return 16384;
      1:       return 16305;
      2:       return 16069;
      3:       return 15679;
      4:       return 15137;
      5:       return 14449;
      6:       return 13623;
      7:       return 12665;
      8:       return 11585;
      9:       return 10394;
      10:      return 9102;
      11:      return 7723;
      12:      return 6270;
      13:      return 4756;
      14:      return 3196;
      15:      return 1606;
      default: return 0;
    endcase
  endfunction

  function automatic int cosine(int step);
    if (step <= 16) begin
      return quarter_cosine(step);
    end else if (step <= 32) begin
      return -quarter_cosine(32 - step);
    end else if (step <= 48) begin
      return -quarter_cosine(step - 32);
    end else begin
      return quarter_cosine(64 - step);
    end
  endfunction

  // position r * SPAN/4 + i takes e = (64 / SPAN) * i * rev2(r)
  function automatic int exponent(int position);
    int offset;
    int row;
    int column;
    offset = position % SPAN;
    row = offset / (SPAN / 4);
    column = offset % (SPAN / 4);
    return (64 / SPAN) * column * (((row & 1) << 1) | (row >> 1));
  endfunction

  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      case (bits[2*digit+:3])
        3'b001, 3'b010: digits[3*digit+:3] = 3'b001;
        3'b011:         digits[3*digit+:3] = 3'b010;
        3'b100:         digits[3*digit+:3] = 3'b110;
        3'b101, 3'b110: digits[3*digit+:3] = 3'b101;
        default:        digits[3*digit+:3] = 3'b000;
      endcase
    end
    return digits;
  endfunction

  // Booth digits of c = cos in bits 23:0 and of d = -sin = cos(. + pi/2) in
  // bits 47:24
  logic [47:0] table_words [64];

  for (genvar position = 0; position < 64; position++) begin : rom
    localparam int STEP = exponent(position);
    localparam logic [47:0] WORD = {booth_digits(16'(cosine((STEP + 16) % 64))), booth_digits(16'(cosine(STEP)))};

    assign table_words[position] = WORD;
  end

  logic [47:0] twiddle;

  always_ff @(posedge clk) begin
    twiddle <= table_words[next_position];
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Digit k times (h + e) is the Booth row of h plus one bit at 2k (digit 1)
  // or 2k + 1 (digit 2). A negative digit takes ~h and puts 1 - e in that
  // bit, which also supplies the +1 of the negation.
  function automatic logic [PRODUCT_WIDTH-1:0] booth_row(
    input logic [HALF_WIDTH-1:0] half,
    input logic [2:0]            digit
  );
    logic [PRODUCT_WIDTH-1:0] flipped;
    flipped = PRODUCT_WIDTH'(signed'(half)) ^ {PRODUCT_WIDTH{digit[2]}};
    if (digit[0]) begin
      return flipped;
    end else if (digit[1]) begin
      return {flipped[PRODUCT_WIDTH-2:0], 1'b0};
    end else begin
      return '0;
    end
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] rounding_row(
    input logic        round,
    input logic [23:0] digits
  );
    logic [PRODUCT_WIDTH-1:0] row;
    logic                     bit_value;
    row = '0;
    for (int digit = 0; digit < 8; digit++) begin
      bit_value = round ^ digits[3*digit+2];
      row[2*digit] = digits[3*digit] & bit_value;
      row[2*digit+1] = digits[3*digit+1] & bit_value;
    end
    return row;
  endfunction

  function automatic logic [23:0] negate_digits(input logic [23:0] digits);
    logic [23:0] negated;
    negated = digits;
    for (int digit = 0; digit < 8; digit++) begin
      negated[3*digit+2] = digits[3*digit+2] ^ (digits[3*digit+1] | digits[3*digit]);
    end
    return negated;
  endfunction

  logic [HALF_WIDTH-1:0] half_i;
  logic [HALF_WIDTH-1:0] half_q;
  logic                  round_i;
  logic                  round_q;
  logic [23:0]           c_digits;
  logic [23:0]           d_digits;
  logic [23:0]           negated_d_digits;

  assign half_i = in_i[WIDTH-1:1];
  assign half_q = in_q[WIDTH-1:1];
  assign round_i = in_i[1] & in_i[0];
  assign round_q = in_q[1] & in_q[0];
  assign c_digits = twiddle[23:0];
  assign d_digits = twiddle[47:24];
  assign negated_d_digits = negate_digits(d_digits);

  // real part a c - b d, imaginary part a d + b c
  logic [PRODUCT_WIDTH-1:0] real_rows [18];
  logic [PRODUCT_WIDTH-1:0] imaginary_rows [18];

  for (genvar digit = 0; digit < 8; digit++) begin : rows
    assign real_rows[digit] = booth_row(half_i, c_digits[3*digit+:3]) << (2 * digit);
    assign real_rows[8+digit] = booth_row(half_q, negated_d_digits[3*digit+:3]) << (2 * digit);
    assign imaginary_rows[digit] = booth_row(half_i, d_digits[3*digit+:3]) << (2 * digit);
    assign imaginary_rows[8+digit] = booth_row(half_q, c_digits[3*digit+:3]) << (2 * digit);
  end

  assign real_rows[16] = rounding_row(round_i, c_digits);
  assign real_rows[17] = rounding_row(round_q, negated_d_digits);
  assign imaginary_rows[16] = rounding_row(round_i, d_digits);
  assign imaginary_rows[17] = rounding_row(round_q, c_digits);

  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imaginary_sum;
  logic [PRODUCT_WIDTH-1:0] imaginary_carry;

  ddp_carry_save_tree #(
    .WIDTH (PRODUCT_WIDTH),
    .ROWS  (18)
  ) real_tree (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  ddp_carry_save_tree #(
    .WIDTH (PRODUCT_WIDTH),
    .ROWS  (18)
  ) imaginary_tree (
    .rows  (imaginary_rows),
    .sum   (imaginary_sum),
    .carry (imaginary_carry)
  );

  logic [PRODUCT_WIDTH-1:0] held_real_sum;
  logic [PRODUCT_WIDTH-1:0] held_real_carry;
  logic [PRODUCT_WIDTH-1:0] held_imaginary_sum;
  logic [PRODUCT_WIDTH-1:0] held_imaginary_carry;

  always_ff @(posedge clk) begin
    held_real_sum <= real_sum;
    held_real_carry <= real_carry;
    held_imaginary_sum <= imaginary_sum;
    held_imaginary_carry <= imaginary_carry;
  end

  // ---------------------------------------------------------------------------
  // Final sum and RHE(., 14)
  // ---------------------------------------------------------------------------

  function automatic logic [HALF_WIDTH-1:0] round_product(
    input logic [PRODUCT_WIDTH-1:0] sum,
    input logic [PRODUCT_WIDTH-1:0] carry
  );
    logic [PRODUCT_WIDTH-1:0] total;
    logic                     round;
    total = sum + carry;
    round = total[13] & ((|total[12:0]) | total[14]);
    return total[PRODUCT_WIDTH-1:14] + HALF_WIDTH'(round);
  endfunction

  always_ff @(posedge clk) begin
    out_i <= round_product(held_real_sum, held_real_carry);
    out_q <= round_product(held_imaginary_sum, held_imaginary_carry);
  end

endmodule
