// ---------------------------------------------------------------------------
// ddp_steer_rotator.sv  Beam-steering phase and CORDIC rotation
// ---------------------------------------------------------------------------
module ddp_steer_rotator #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  input  logic [23:0]           coef_s0,
  input  logic [23:0]           coef_s1,
  input  logic [23:0]           coef_s2,
  output logic                  out_valid,
  output logic                  out_start,
  output logic [DATA_WIDTH-1:0] out_i,
  output logic [DATA_WIDTH-1:0] out_q
);

  localparam int FRACTION     = DATA_WIDTH - 17;
  localparam int CORDIC_WIDTH = DATA_WIDTH + 1;
  localparam int STAGES       = 8;
  localparam int LATENCY      = 11;

  // ---------------------------------------------------------------------------
  // Steering phase
  // ---------------------------------------------------------------------------

  // phi(n) = S0 + S1 n + S2 n^2 by second differences. The registers hold
  // phi(n + 1) and the step to phi(n + 2), so a sample never waits on an
  // adder. The restart values are summed from the coefficients in the same
  // cycle, because this clock may have been stopped since they changed.
  logic [23:0] next_phase;
  logic [23:0] next_step;
  logic [23:0] double_s2;
  logic [23:0] restart_phase;
  logic [23:0] restart_step;
  logic [23:0] sample_phase;

  assign double_s2 = {coef_s2[22:0], 1'b0};
  assign restart_phase = coef_s0 + coef_s1 + coef_s2;
  assign restart_step = coef_s1 + coef_s2 + double_s2;
  assign sample_phase = in_start ? coef_s0 : next_phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      next_phase <= in_start ? restart_phase : next_phase + next_step;
      next_step <= in_start ? restart_step : next_step + double_s2;
    end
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

  // A 16-bit word holds the sample halved with round half to even, so the
  // sample itself is a scaling point at DATA_WIDTH 16.
  if (FRACTION >= 0) begin : widen
    assign sample_x = CORDIC_WIDTH'(signed'(in_i)) << FRACTION;
    assign sample_y = CORDIC_WIDTH'(signed'(in_q)) << FRACTION;
    assign negated_x = CORDIC_WIDTH'(-17'(signed'(in_i))) << FRACTION;
    assign negated_y = CORDIC_WIDTH'(-17'(signed'(in_q))) << FRACTION;
  end else begin : halve
    logic [CORDIC_WIDTH-1:0] halved_i;
    logic [CORDIC_WIDTH-1:0] halved_q;

    assign halved_i = CORDIC_WIDTH'(signed'(in_i[15:1])) + CORDIC_WIDTH'(in_i[1] & in_i[0]);
    assign halved_q = CORDIC_WIDTH'(signed'(in_q[15:1])) + CORDIC_WIDTH'(in_q[1] & in_q[0]);
    assign sample_x = halved_i;
    assign sample_y = halved_q;
    assign negated_x = -halved_i;
    assign negated_y = -halved_q;
  end

  always_comb begin
    case (sample_phase[23:22])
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
      assign angle = {2'b00, sample_phase[21:0]};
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

  logic [DATA_WIDTH-1:0] scaled_i;
  logic [DATA_WIDTH-1:0] scaled_q;

  ddp_cordic_gain #(
    .IN_WIDTH  (CORDIC_WIDTH),
    .OUT_WIDTH (DATA_WIDTH)
  ) gain_i (
    .clk       (clk),
    .in_value  (cordic[STAGES-1].next_x),
    .out_value (scaled_i)
  );

  ddp_cordic_gain #(
    .IN_WIDTH  (CORDIC_WIDTH),
    .OUT_WIDTH (DATA_WIDTH)
  ) gain_q (
    .clk       (clk),
    .in_value  (cordic[STAGES-1].next_y),
    .out_value (scaled_q)
  );

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_delay;
  logic [LATENCY-1:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      start_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
      start_delay <= {start_delay[LATENCY-2:0], in_valid & in_start};
    end
  end

  // The data registers have no reset, so the outputs are forced to zero here.
  assign out_valid = valid_delay[LATENCY-1];
  assign out_start = start_delay[LATENCY-1];
  assign out_i = scaled_i & {DATA_WIDTH{out_valid}};
  assign out_q = scaled_q & {DATA_WIDTH{out_valid}};

endmodule
