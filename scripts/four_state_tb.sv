// ---------------------------------------------------------------------------
// four_state_tb.sv  X and Z watch on control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_NS      = 9.71;
  localparam real RING_CLK_NS = 40.0;

  // Edges of each domain's own clock after its reset pin rises, after which
  // the reset synchronizer has released the domain
  localparam int CORE_SYNC_DEPTH = 2;
  localparam int RING_SYNC_DEPTH = 2;

  localparam int IDLE_CYCLES  = 150;
  localparam int BURST_CYCLES = 250;
  localparam int GAP_CYCLES   = 20;

  // Device under test. Every input starts unknown.
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        scan_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [3:0]  scan_in = 'x;
  logic        smp_valid = 1'bx;
  logic        smp_first = 1'bx;
  logic [15:0] smp_i = 'x;
  logic [15:0] smp_q = 'x;
  logic        ring_in_valid = 1'bx;
  logic        ring_in_write = 1'bx;
  logic        ring_in_ack = 1'bx;
  logic [7:0]  ring_in_addr = 'x;
  logic [23:0] ring_in_data = 'x;

  wire  [3:0]  scan_out;
  wire         smp_ready, beam_valid, beam_meta_valid, beam_meta_first, beam_meta_last;
  wire  [15:0] beam_i, beam_q;
  wire  [5:0]  beam_index;
  wire  [6:0]  beam_meta_column;
  wire         ring_out_valid, ring_out_write, ring_out_ack;
  wire  [7:0]  ring_out_addr;
  wire  [23:0] ring_out_data;

  monza_ddp dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_CLK_NS / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------

  int core_edges = -1;
  int ring_edges = -1;
  int errors = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int accepted = 0;
  int acknowledged = 0;

  always @(posedge clk)
    if (core_edges >= 0)
      core_edges++;

  always @(posedge ring_clk)
    if (ring_edges >= 0)
      ring_edges++;

  string kinds [16];
  int    counts [16];
  int    kind_count = 0;

  // The first three of each kind are shown, the rest only counted
  task automatic report(string what, logic [3:0] value);
    int kind = 0;
    while (kind < kind_count && kinds[kind] != what)
      kind++;
    if (kind == kind_count && kind_count < 16) begin
      kinds[kind] = what;
      counts[kind] = 0;
      kind_count++;
    end
    errors++;
    counts[kind]++;
    if (counts[kind] <= 3)
      $display("FOUR STATE FAIL: %s is %b at %0.2f ns", what, value, $realtime);
  endtask

  // Core outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      if (smp_ready !== 1'b0)       report("smp_ready during the core reset", smp_ready);
      if (beam_valid !== 1'b0)      report("beam_valid during the core reset", beam_valid);
      if (beam_meta_valid !== 1'b0) report("beam_meta_valid during the core reset", beam_meta_valid);
    end else if (core_edges >= CORE_SYNC_DEPTH) begin
      if ($isunknown(smp_ready))       report("smp_ready", smp_ready);
      if ($isunknown(beam_valid))      report("beam_valid", beam_valid);
      if ($isunknown(beam_meta_valid)) report("beam_meta_valid", beam_meta_valid);
      if ($isunknown(scan_out))        report("scan_out", scan_out);
      core_checked++;
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      if (ring_out_valid !== 1'b0) report("ring_out_valid during the ring reset", ring_out_valid);
      if (ring_out_ack !== 1'b0)   report("ring_out_ack during the ring reset", ring_out_ack);
    end else if (ring_edges >= RING_SYNC_DEPTH) begin
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
      if ($isunknown(ring_out_ack))   report("ring_out_ack", ring_out_ack);
      if (ring_out_ack === 1'b1)
        acknowledged++;
      ring_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // One ring beat. Address and data are unknown between beats, while the
  // valid, write and ack fields stay low as an upstream node drives them.
  task automatic ring_beat(bit write, logic [7:0] address, logic [23:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack   = 1'b0;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack   = 1'b0;
    ring_in_addr  = 'x;
    ring_in_data  = 'x;
  endtask

  // Coefficient writes, ARM and reads during the idle period
  task automatic ring_traffic();
    repeat (10) @(negedge ring_clk);
    for (int offset = 0; offset < 6; offset++)
      ring_beat(1'b1, 8'h40 + 8'(offset), 24'h010203 * (offset + 1));
    ring_beat(1'b1, 8'h46, 24'h000001);
    ring_beat(1'b0, 8'h4c, 24'h000000);
    ring_beat(1'b0, 8'h47, 24'h000000);
    ring_beat(1'b0, 8'h10, 24'h123456);
    ring_beat(1'b0, 8'h49, 24'h000000);
  endtask

  // Samples at one a cycle while smp_ready allows, the first with smp_first
  task automatic burst(int cycles);
    bit first = 1'b1;
    int unsigned state = 32'h1234567;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      smp_valid = 1'b1;
      smp_first = first;
      smp_i = state[15:0];
      smp_q = state[31:16];
      @(posedge clk);
      if (smp_ready === 1'b1) begin
        accepted++;
        first = 1'b0;
      end
      #1;
    end
    smp_valid = 1'b0;
    smp_first = 1'bx;
    smp_i = 'x;
    smp_q = 'x;
  endtask

  initial begin
    // Unknown inputs for a few cycles, then both resets
    repeat (3) @(posedge ring_clk);
    #3.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    repeat (5) @(posedge ring_clk);

    // Releases away from either clock's edges
    #7.1;
    rst_n = 1'b1;
    core_edges = 0;
    #29.3;
    ring_rst_n = 1'b1;
    ring_edges = 0;

    // Idle with ring traffic, then the start of a burst
    fork
      ring_traffic();
      repeat (IDLE_CYCLES) @(posedge clk);
    join
    #1;
    burst(BURST_CYCLES);
    repeat (GAP_CYCLES) @(posedge clk);

    // The run must have reached the states that it claims to cover
    if (accepted == 0) begin
      errors++;
      $display("FOUR STATE FAIL: no sample was accepted");
    end
    if (acknowledged == 0) begin
      errors++;
      $display("FOUR STATE FAIL: no ring beat was acknowledged");
    end
    $display("Checked %0d core cycles and %0d ring cycles, %0d samples accepted, %0d ring acknowledges",
             core_checked, ring_checked, accepted, acknowledged);
    for (int kind = 0; kind < kind_count; kind++)
      $display("%6d samples: %s", counts[kind], kinds[kind]);
    if (errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown or wrong output samples", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FOUR STATE FAIL: watchdog expired");
    $finish;
  end

endmodule
