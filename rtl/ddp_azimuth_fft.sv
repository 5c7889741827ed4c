// ---------------------------------------------------------------------------
// ddp_azimuth_fft.sv  64-point radix-2 squared SDF FFT
// ---------------------------------------------------------------------------
module ddp_azimuth_fft #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic [DATA_WIDTH-1:0] in_i,
  input  logic [DATA_WIDTH-1:0] in_q,
  output logic                  out_valid,
  output logic                  out_start,
  output logic                  out_start_early,
  output logic [5:0]            out_index,
  output logic [DATA_WIDTH+2:0] out_i,
  output logic [DATA_WIDTH+2:0] out_q
);

  localparam int W       = DATA_WIDTH;
  localparam int LATENCY = 75;
  localparam int LEAD    = 4;

  // ---------------------------------------------------------------------------
  // Input register and column position
  // ---------------------------------------------------------------------------

  logic [W-1:0] input_i;
  logic [W-1:0] input_q;
  logic [5:0]   position;
  logic [5:0]   next_position;

  assign next_position = in_start ? 6'd0 : position + 6'd1;

  always_ff @(posedge clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // The position runs on after the last column so that the pipeline drains.
  // A column must start exactly 64 cycles after the previous one, or after
  // the last column has drained, because the delay lines run in step with
  // the position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= next_position;
    end
  end

  // Every stage sees the column stream a fixed number of cycles after the
  // input register, so its controls are decoded from the next position less
  // that offset (modulo 64).
  logic [5:0] pair1_butterfly1_position;
  logic [5:0] pair1_butterfly2_position;
  logic [5:0] pair1_twiddle_position;
  logic [5:0] pair2_butterfly1_position;
  logic [5:0] pair2_butterfly2_position;
  logic [5:0] pair2_twiddle_position;
  logic [5:0] pair3_butterfly1_position;
  logic [5:0] pair3_butterfly2_position;

  assign pair1_butterfly1_position = next_position;
  assign pair1_butterfly2_position = next_position - 6'd33;
  assign pair1_twiddle_position = next_position - 6'd50;
  assign pair2_butterfly1_position = next_position - 6'd52;
  assign pair2_butterfly2_position = next_position - 6'd61;
  assign pair2_twiddle_position = next_position - 6'(66);
  assign pair3_butterfly1_position = next_position - 6'(68);
  assign pair3_butterfly2_position = next_position - 6'(71);

  // ---------------------------------------------------------------------------
  // Stage pair 1, span 64
  // ---------------------------------------------------------------------------

  logic [W:0]   pair1_butterfly1_i;
  logic [W:0]   pair1_butterfly1_q;
  logic [W+1:0] pair1_butterfly2_i;
  logic [W+1:0] pair1_butterfly2_q;
  logic [W:0]   pair1_i;
  logic [W:0]   pair1_q;

  ddp_fft_bf2i #(
    .WIDTH          (W),
    .DELAY          (32)
  ) pair1_butterfly1 (
    .clk            (clk),
    .next_butterfly (pair1_butterfly1_position[5]),
    .next_swap      (~pair1_butterfly1_position[5] & pair1_butterfly1_position[4]),
    .in_i           (input_i),
    .in_q           (input_q),
    .out_i          (pair1_butterfly1_i),
    .out_q          (pair1_butterfly1_q)
  );

  ddp_fft_bf2ii #(
    .WIDTH          (W + 1),
    .DELAY          (16)
  ) pair1_butterfly2 (
    .clk            (clk),
    .next_butterfly (pair1_butterfly2_position[4]),
    .next_rotate    (pair1_butterfly2_position[5]),
    .in_i           (pair1_butterfly1_i),
    .in_q           (pair1_butterfly1_q),
    .out_i          (pair1_butterfly2_i),
    .out_q          (pair1_butterfly2_q)
  );

  ddp_fft_twiddle #(
    .WIDTH         (W + 2),
    .SPAN          (64)
  ) pair1_twiddle (
    .clk           (clk),
    .next_position (pair1_twiddle_position),
    .in_i          (pair1_butterfly2_i),
    .in_q          (pair1_butterfly2_q),
    .out_i         (pair1_i),
    .out_q         (pair1_q)
  );

  // ---------------------------------------------------------------------------
  // Stage pair 2, span 16
  // ---------------------------------------------------------------------------

  logic [W+1:0] pair2_butterfly1_i;
  logic [W+1:0] pair2_butterfly1_q;
  logic [W+2:0] pair2_butterfly2_i;
  logic [W+2:0] pair2_butterfly2_q;
  logic [W+1:0] pair2_i;
  logic [W+1:0] pair2_q;

  ddp_fft_bf2i #(
    .WIDTH          (W + 1),
    .DELAY          (8)
  ) pair2_butterfly1 (
    .clk            (clk),
    .next_butterfly (pair2_butterfly1_position[3]),
    .next_swap      (~pair2_butterfly1_position[3] & pair2_butterfly1_position[2]),
    .in_i           (pair1_i),
    .in_q           (pair1_q),
    .out_i          (pair2_butterfly1_i),
    .out_q          (pair2_butterfly1_q)
  );

  ddp_fft_bf2ii #(
    .WIDTH          (W + 2),
    .DELAY          (4)
  ) pair2_butterfly2 (
    .clk            (clk),
    .next_butterfly (pair2_butterfly2_position[2]),
    .next_rotate    (pair2_butterfly2_position[3]),
    .in_i           (pair2_butterfly1_i),
    .in_q           (pair2_butterfly1_q),
    .out_i          (pair2_butterfly2_i),
    .out_q          (pair2_butterfly2_q)
  );

  ddp_fft_twiddle #(
    .WIDTH         (W + 3),
    .SPAN          (16)
  ) pair2_twiddle (
    .clk           (clk),
    .next_position (pair2_twiddle_position),
    .in_i          (pair2_butterfly2_i),
    .in_q          (pair2_butterfly2_q),
    .out_i         (pair2_i),
    .out_q         (pair2_q)
  );

  // ---------------------------------------------------------------------------
  // Stage pair 3, span 4
  // ---------------------------------------------------------------------------

  logic [W+2:0] pair3_butterfly1_i;
  logic [W+2:0] pair3_butterfly1_q;
  logic [W+3:0] pair3_butterfly2_i;
  logic [W+3:0] pair3_butterfly2_q;

  ddp_fft_bf2i #(
    .WIDTH          (W + 2),
    .DELAY          (2)
  ) pair3_butterfly1 (
    .clk            (clk),
    .next_butterfly (pair3_butterfly1_position[1]),
    .next_swap      (~pair3_butterfly1_position[1] & pair3_butterfly1_position[0]),
    .in_i           (pair2_i),
    .in_q           (pair2_q),
    .out_i          (pair3_butterfly1_i),
    .out_q          (pair3_butterfly1_q)
  );

  ddp_fft_bf2ii #(
    .WIDTH          (W + 3),
    .DELAY          (1)
  ) pair3_butterfly2 (
    .clk            (clk),
    .next_butterfly (pair3_butterfly2_position[0]),
    .next_rotate    (pair3_butterfly2_position[1]),
    .in_i           (pair3_butterfly1_i),
    .in_q           (pair3_butterfly1_q),
    .out_i          (pair3_butterfly2_i),
    .out_q          (pair3_butterfly2_q)
  );

  // ---------------------------------------------------------------------------
  // Output halving
  // ---------------------------------------------------------------------------

  function automatic logic [W+2:0] halve(input logic [W+3:0] value);
    return value[W+3:1] + (W + 3)'(value[1] & value[0]);
  endfunction

  logic [W+2:0] result_i;
  logic [W+2:0] result_q;

  always_ff @(posedge clk) begin
    result_i <= halve(pair3_butterfly2_i);
    result_q <= halve(pair3_butterfly2_q);
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // The valid bit is delayed through one flop per cycle of latency, so the
  // output valid is exactly the input valid 75 cycles earlier. Starts and
  // indices follow from the position, because columns are contiguous. The
  // early start leads out_start by four cycles, which the range corrector
  // needs to have the phase of a column's first beam ready.
  logic [LATENCY-1:0] valid_delay;
  logic [LEAD-1:0]    start_delay;
  logic [5:0]         output_position;

  assign output_position = position - 6'(LATENCY - 2);

  function automatic logic [5:0] reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      start_delay <= '0;
      out_start_early <= 1'b0;
      out_index <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
      out_start_early <= valid_delay[LATENCY-LEAD-2] & (position == 6'(LATENCY - LEAD - 2));
      start_delay <= {start_delay[LEAD-2:0], out_start_early};
      out_index <= valid_delay[LATENCY-2] ? reverse(output_position) : 6'd0;
    end
  end

  // The data registers have no reset, so the outputs are forced to zero here.
  assign out_valid = valid_delay[LATENCY-1];
  assign out_start = start_delay[LEAD-1];
  assign out_i = result_i & {(W + 3){out_valid}};
  assign out_q = result_q & {(W + 3){out_valid}};

endmodule
