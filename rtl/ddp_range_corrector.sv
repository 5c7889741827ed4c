// ---------------------------------------------------------------------------
// ddp_range_corrector.sv  Slant-range phase, CORDIC rotation, beam output
// ---------------------------------------------------------------------------
module ddp_range_corrector #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic                  in_start_early,
  input  logic [5:0]            in_index,
  input  logic [DATA_WIDTH+2:0] in_i,
  input  logic [DATA_WIDTH+2:0] in_q,
  input  logic [23:0]           coef_r0,
  input  logic [23:0]           coef_r1,
  input  logic [23:0]           coef_r2,
  output logic                  beam_valid,
  output logic [15:0]           beam_i,
  output logic [15:0]           beam_q,
  output logic [5:0]            beam_index
);

  localparam int W            = DATA_WIDTH;
  localparam int FRACTION     = W - 17;
  localparam int INPUT_WIDTH  = W + 3;
  localparam int CORDIC_WIDTH = W + 4;
  localparam int STAGES       = 8;
  localparam int LATENCY      = 13;

  // The phase of a beam must be ready when its data enters, so it is built
  // from a position count that the early start of the FFT restarts four
  // cycles ahead of the column. ahead_position is the position of the beam
  // that enters three cycles later. Column numbers and beam indices come
  // from the same count, so in_start and in_index are not used.

  function automatic logic [5:0] reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // ---------------------------------------------------------------------------
  // Column terms m R0, m R1, m R2
  // ---------------------------------------------------------------------------

  logic [5:0]  ahead_position;
  logic        column_opening;
  logic [6:0]  column;
  logic [23:0] column_r0;
  logic [23:0] column_r1;
  logic [23:0] column_r2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_position <= '0;
      column_opening <= 1'b0;
      column <= '0;
    end else begin
      ahead_position <= in_start_early ? 6'd0 : ahead_position + 6'd1;
      column_opening <= in_start_early;
      if (column_opening) begin
        column <= column + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_opening) begin
      column_r0 <= (column == 7'd0) ? 24'd0 : column_r0 + coef_r0;
      column_r1 <= (column == 7'd0) ? 24'd0 : column_r1 + coef_r1;
      column_r2 <= (column == 7'd0) ? 24'd0 : column_r2 + coef_r2;
    end
  end

  // ---------------------------------------------------------------------------
  // Beam phase m (R0 + R1 q + R2 q^2)
  // ---------------------------------------------------------------------------

  function automatic logic [10:0] bin_square(input logic [5:0] position);
    int bin;
    bin = int'(reverse(position));
    if (bin >= 32) begin
      bin = bin - 64;
    end
    return 11'(bin * bin);
  endfunction

  logic [10:0] square_table [64];

  for (genvar position = 0; position < 64; position++) begin : squares
    localparam logic [10:0] SQUARE = bin_square(6'(position));

    assign square_table[position] = SQUARE;
  end

  logic [5:0]  bin;
  logic [10:0] square;

  always_ff @(posedge clk) begin
    bin <= reverse(ahead_position);
    square <= square_table[ahead_position];
  end

  // q is six-bit two's complement, so its top bit weighs -32. A square has
  // bit 1 clear, and bit 10 is set only for 1024, with bits 9:0 clear.
  logic [23:0] phase_rows [16];

  assign phase_rows[0] = column_r0;

  for (genvar weight = 0; weight < 5; weight++) begin : linear
    assign phase_rows[1+weight] = bin[weight] ? column_r1 << weight : 24'd0;
  end

  assign phase_rows[6] = bin[5] ? ~column_r1 << 5 : 24'd0;
  assign phase_rows[7] = square[0] ? column_r2 : 24'd0;
  assign phase_rows[8] = square[2] ? column_r2 << 2 : 24'd0;
  assign phase_rows[9] = square[3] ? column_r2 << 3 : 24'd0;
  assign phase_rows[10] = square[4] ? column_r2 << 4 : 24'd0;
  assign phase_rows[11] = square[5] ? column_r2 << 5 : 24'd0;
  assign phase_rows[12] = (square[6] ? column_r2 << 6 : 24'd0) | {18'd0, bin[5], 5'd0};
  assign phase_rows[13] = square[7] ? column_r2 << 7 : 24'd0;
  assign phase_rows[14] = square[8] ? column_r2 << 8 : 24'd0;
  assign phase_rows[15] = square[9] ? column_r2 << 9 : (square[10] ? column_r2 << 10 : 24'd0);

  logic [23:0] phase_sum;
  logic [23:0] phase_carry;
  logic [23:0] held_phase_sum;
  logic [23:0] held_phase_carry;
  logic [23:0] beam_phase;

  ddp_carry_save_tree #(
    .WIDTH (24),
    .ROWS  (16)
  ) phase_tree (
    .rows  (phase_rows),
    .sum   (phase_sum),
    .carry (phase_carry)
  );

  always_ff @(posedge clk) begin
    held_phase_sum <= phase_sum;
    held_phase_carry <= phase_carry;
    beam_phase <= held_phase_sum + held_phase_carry;
  end

  // ---------------------------------------------------------------------------
  // Quadrant
  // ---------------------------------------------------------------------------

  logic [CORDIC_WIDTH-1:0] sample_x;
  logic [CORDIC_WIDTH-1:0] sample_y;
  logic [CORDIC_WIDTH-1:0] negated_x;
  logic [CORDIC_WIDTH-1:0] negated_y;
  logic [CORDIC_WIDTH-1:0] quadrant_x;
  logic [CORDIC_WIDTH-1:0] quadrant_y;
  logic [CORDIC_WIDTH-1:0] rotated_x;
  logic [CORDIC_WIDTH-1:0] rotated_y;

  assign sample_x = CORDIC_WIDTH'(signed'(in_i));
  assign sample_y = CORDIC_WIDTH'(signed'(in_q));
  assign negated_x = -sample_x;
  assign negated_y = -sample_y;

  always_comb begin
    case (beam_phase[23:22])
      2'd0: begin
        quadrant_x = sample_x;
        quadrant_y = sample_y;
      end
      2'd1: begin
        quadrant_x = negated_y;
        quadrant_y = sample_x;
      end
      2'd2: begin
        quadrant_x = negated_x;
        quadrant_y = negated_y;
      end
      default: begin
        quadrant_x = sample_y;
        quadrant_y = negated_x;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    rotated_x <= quadrant_x;
    rotated_y <= quadrant_y;
  end

  // ---------------------------------------------------------------------------
  // CORDIC stages
  // ---------------------------------------------------------------------------

  for (genvar stage = 0; stage < STAGES; stage++) begin : cordic
    logic [23-2*stage:0]     angle;
    logic [21-2*stage:0]     next_angle;
    logic [CORDIC_WIDTH-1:0] x;
    logic [CORDIC_WIDTH-1:0] y;
    logic [CORDIC_WIDTH-1:0] next_x;
    logic [CORDIC_WIDTH-1:0] next_y;

    // stage 0 takes its angle in the quadrant cycle
    if (stage == 0) begin : head
      assign angle = {2'b00, beam_phase[21:0]};
      assign x = rotated_x;
      assign y = rotated_y;
    end else begin : chained
      assign angle = cordic[stage-1].next_angle;
      assign x = cordic[stage-1].next_x;
      assign y = cordic[stage-1].next_y;
    end

    ddp_cordic_stage #(
      .WIDTH     (CORDIC_WIDTH),
      .ITERATION (2 * stage)
    ) iteration_pair (
      .clk       (clk),
      .in_angle  (angle),
      .in_x      (x),
      .in_y      (y),
      .out_angle (next_angle),
      .out_x     (next_x),
      .out_y     (next_y)
    );
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  logic [INPUT_WIDTH-1:0] scaled_i;
  logic [INPUT_WIDTH-1:0] scaled_q;

  ddp_cordic_gain #(
    .IN_WIDTH  (CORDIC_WIDTH),
    .OUT_WIDTH (INPUT_WIDTH)
  ) gain_i (
    .clk       (clk),
    .in_value  (cordic[STAGES-1].next_x),
    .out_value (scaled_i)
  );

  ddp_cordic_gain #(
    .IN_WIDTH  (CORDIC_WIDTH),
    .OUT_WIDTH (INPUT_WIDTH)
  ) gain_q (
    .clk       (clk),
    .in_value  (cordic[STAGES-1].next_y),
    .out_value (scaled_q)
  );

  // ---------------------------------------------------------------------------
  // Output rounding RHE(v, F) and saturation
  // ---------------------------------------------------------------------------

  localparam logic [INPUT_WIDTH-1:0] ODD_MASK    = INPUT_WIDTH'(1) << FRACTION;
  localparam logic [INPUT_WIDTH-1:0] HALF_MASK   = ODD_MASK >> 1;
  localparam logic [INPUT_WIDTH-1:0] STICKY_MASK = (FRACTION > 1) ? HALF_MASK - 1'b1 : '0;

  // At DATA_WIDTH 16 the word's LSB is two sample LSBs, so the beam is the
  // word doubled and needs no rounding.
  function automatic logic [19:0] round_fraction(input logic [INPUT_WIDTH-1:0] value);
    logic round;
    if (FRACTION < 0) begin
      return 20'(signed'(value)) << 1;
    end
    round = (|(value & HALF_MASK)) & ((|(value & STICKY_MASK)) | (|(value & ODD_MASK)));
    return 20'(signed'(value) >>> FRACTION) + 20'(round);
  endfunction

  function automatic logic [15:0] saturate(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end else if (value[19]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  logic [19:0] rounded_i;
  logic [19:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= round_fraction(scaled_i);
    rounded_q <= round_fraction(scaled_q);
  end

  // ---------------------------------------------------------------------------
  // Beam output
  // ---------------------------------------------------------------------------

  // The beam registers are reset and load zero whenever the beam is not
  // valid, so they read zero from the edge at which beam_valid falls.
  logic [LATENCY-2:0] valid_delay;
  logic               leaving;

  assign leaving = valid_delay[LATENCY-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      beam_valid <= 1'b0;
      beam_i <= '0;
      beam_q <= '0;
      beam_index <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-3:0], in_valid};
      beam_valid <= leaving;
      beam_i <= leaving ? saturate(rounded_i) : 16'd0;
      beam_q <= leaving ? saturate(rounded_q) : 16'd0;
      beam_index <= leaving ? reverse(ahead_position - 6'd15) : 6'd0;
    end
  end

endmodule
