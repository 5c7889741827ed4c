// ---------------------------------------------------------------------------
// scan_shift_cells.v  Sequential SG13G2 cell models with output delay
// ---------------------------------------------------------------------------

// These modules replace the kit's models of the same names in netlist
// simulation. Their function follows the Liberty ff, latch and clock-gate
// groups. Q changes 0.1 ns after the clock, because with zero-delay models a
// flop early on a buffered clock updates before a later one has sampled it.

`timescale 1ns/10ps

`define CELL_Q_DELAY 0.1

// ---------------------------------------------------------------------------
// Primitives
// ---------------------------------------------------------------------------

module scan_shift_flop (output Q, input CLK, input D, input RESET_B);
  reg state;

  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1)
      state <= 1'bx;
    else if (CLK !== 1'b1)
      state <= (state === D) ? state : 1'bx;
    else
      state <= D;

  assign #`CELL_Q_DELAY Q = state;
endmodule

module scan_shift_latch (output Q, input D, input ENABLE, input RESET_B);
  reg state;

  always @*
    if (RESET_B === 1'b0)
      state = 1'b0;
    else if (RESET_B !== 1'b1)
      state = 1'bx;
    else if (ENABLE === 1'b1)
      state = D;
    else if (ENABLE !== 1'b0)
      state = (state === D) ? state : 1'bx;

  assign #`CELL_Q_DELAY Q = state;
endmodule

// The enable latch is open while CLK is low. The gated clock itself has no
// delay, so its flops see the same edge as the ungated ones.
module scan_shift_clock_gate (output GCLK, input CLK, input ENABLE);
  reg open;

  always @*
    if (CLK === 1'b0)
      open = ENABLE;
    else if (CLK !== 1'b1)
      open = (open === ENABLE) ? open : 1'bx;

  assign GCLK = CLK & open;
endmodule

// ---------------------------------------------------------------------------
// Flip-flops
// ---------------------------------------------------------------------------

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  scan_shift_flop core (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

// ---------------------------------------------------------------------------
// Latches
// ---------------------------------------------------------------------------

module sg13g2_dllrq_1 (output Q, input D, input GATE_N, input RESET_B);
  scan_shift_latch core (.Q(Q), .D(D), .ENABLE(~GATE_N), .RESET_B(RESET_B));
endmodule

module sg13g2_dllr_1 (output Q, output Q_N, input D, input GATE_N, input RESET_B);
  scan_shift_latch core (.Q(Q), .D(D), .ENABLE(~GATE_N), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dlhq_1 (output Q, input D, input GATE);
  scan_shift_latch core (.Q(Q), .D(D), .ENABLE(GATE), .RESET_B(1'b1));
endmodule

module sg13g2_dlhrq_1 (output Q, input D, input GATE, input RESET_B);
  scan_shift_latch core (.Q(Q), .D(D), .ENABLE(GATE), .RESET_B(RESET_B));
endmodule

module sg13g2_dlhr_1 (output Q, output Q_N, input D, input GATE, input RESET_B);
  scan_shift_latch core (.Q(Q), .D(D), .ENABLE(GATE), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  scan_shift_clock_gate core (.GCLK(GCLK), .CLK(CLK), .ENABLE(GATE));
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  scan_shift_clock_gate core (.GCLK(GCLK), .CLK(CLK), .ENABLE(GATE | SCE));
endmodule
