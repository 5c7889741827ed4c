// ---------------------------------------------------------------------------
// power_cells.v  Sequential cell and SRAM models for power simulation
// ---------------------------------------------------------------------------

// These modules replace the kit's models of the same names in the Verilator
// run of the final netlist. Their function follows the Liberty ff, latch and
// clock-gate groups of the typical library. Internal state is kept out of
// the waveform, so that only cell pins are dumped.

// Stored values reach the outputs without delay by default. Verilator
// settles every clock net, gated or buffered, before any flop takes its new
// value, so a flop late on the tree still samples the old one. Defining
// POWER_Q_DELAY (in ns) delays every output instead, as a cross-check. On a
// routed layout of this block both gave the same toggle count on every pin
// of both power windows, and the delayed run took ten times as long.

`timescale 1ns/1ps

`ifdef POWER_Q_DELAY
`define POWER_OUTPUT assign #(`POWER_Q_DELAY)
`else
`define POWER_OUTPUT assign
`endif

// ---------------------------------------------------------------------------
// Flip-flops
// ---------------------------------------------------------------------------

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  `POWER_OUTPUT Q = state;
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;
  `POWER_OUTPUT Q = state;
endmodule

// ---------------------------------------------------------------------------
// Scan flip-flops
// ---------------------------------------------------------------------------

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B,
                        input SCD, input SCE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B,
                        input SCD, input SCE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  `POWER_OUTPUT Q = state;
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  `POWER_OUTPUT Q = state;
endmodule

// With clear and preset both asserted the Liberty group gives Q high and
// Q_N low.
module sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B,
                        input SCD, input SCE, input SET_B);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B)
      state <= 1'b1;
    else if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

// ---------------------------------------------------------------------------
// Latches
// ---------------------------------------------------------------------------

module sg13g2_dlhq_1 (output Q, input D, input GATE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always_latch
    if (GATE)
      state = D;
  `POWER_OUTPUT Q = state;
endmodule

module sg13g2_dlhr_1 (output Q, output Q_N, input D, input RESET_B, input GATE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_dlhrq_1 (output Q, input D, input RESET_B, input GATE);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  `POWER_OUTPUT Q = state;
endmodule

module sg13g2_dllr_1 (output Q, output Q_N, input D, input RESET_B, input GATE_N);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  `POWER_OUTPUT Q = state;
  `POWER_OUTPUT Q_N = ~state;
endmodule

module sg13g2_dllrq_1 (output Q, input D, input RESET_B, input GATE_N);
  /* verilator tracing_off */
  logic state;
  /* verilator tracing_on */
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;
  `POWER_OUTPUT Q = state;
endmodule

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------

// The enable latch is open while CLK is low. The gated clock has no delay,
// so its flops see the same edge as the ungated ones.
module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  /* verilator tracing_off */
  logic open;
  /* verilator tracing_on */
  always_latch
    if (!CLK)
      open = GATE;
  assign GCLK = CLK & open;
endmodule

module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  /* verilator tracing_off */
  logic open;
  /* verilator tracing_on */
  always_latch
    if (!CLK)
      open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule

// ---------------------------------------------------------------------------
// Corner-turn SRAM
// ---------------------------------------------------------------------------

// The kit's behavioral core holds the array, and its read data are delayed
// like a flop output.
module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
  /* verilator tracing_off */
  wire [31:0] read_data;
  /* verilator tracing_on */

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (10)
  ) core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (read_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  `POWER_OUTPUT A_DOUT = read_data;
endmodule
