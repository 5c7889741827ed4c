// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift-mode flush of all four scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = 4;
  localparam int MAX_BITS   = 4096;
  localparam int MAX_CYCLES = 3 * MAX_BITS;
  localparam real PERIOD_NS = 40.0;

  // Device under test
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  wire         smp_ready, beam_valid, beam_meta_valid, beam_meta_first, beam_meta_last;
  wire  [15:0] beam_i, beam_q;
  wire  [5:0]  beam_index;
  wire  [6:0]  beam_meta_column;
  wire         ring_out_valid, ring_out_write, ring_out_ack;
  wire  [7:0]  ring_out_addr;
  wire  [23:0] ring_out_data;

  monza_ddp dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .smp_valid(1'b0), .smp_ready(smp_ready), .smp_first(1'b0), .smp_i(16'd0), .smp_q(16'd0),
    .beam_valid(beam_valid), .beam_i(beam_i), .beam_q(beam_q), .beam_index(beam_index),
    .beam_meta_valid(beam_meta_valid), .beam_meta_column(beam_meta_column),
    .beam_meta_first(beam_meta_first), .beam_meta_last(beam_meta_last),
    .ring_in_valid(1'b0), .ring_in_write(1'b0), .ring_in_ack(1'b0),
    .ring_in_addr(8'd0), .ring_in_data(24'd0),
    .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write), .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data)
  );

  // Both clocks in phase, as the tester drives them in shift
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  // Chain lengths from the netlist trace, 0 for a chain that it rejected
  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits;
  int seed = 1;

  logic pattern  [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_CYCLES];

  // Walking ones with a gap that grows by one after each, then random bits
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed ^ (32'h9e3779b9 * (chain + 1));
      int next_one = 0;
      int gap = chain + 1;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain][bit_index] = (bit_index == next_one) ^ chain[0];
        if (bit_index == next_one) begin
          next_one += gap;
          gap++;
        end
      end
      for (int bit_index = pattern_bits; bit_index < 2 * pattern_bits; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endtask

  // Offset at which a chain's output first carries its pattern, -1 if never
  function automatic int find_offset(int chain, int cycles);
    for (int offset = 1; offset + pattern_bits <= cycles; offset++) begin
      bit match = 1;
      for (int bit_index = 0; bit_index < 2 * pattern_bits && offset + bit_index < cycles; bit_index++)
        if (observed[chain][offset + bit_index] !== (pattern[chain][bit_index] ^ invert[chain])) begin
          match = 0;
          break;
        end
      if (match)
        return offset;
    end
    return -1;
  endfunction

  // Shift pin value from the scan chain file
  function automatic logic shift_pin(string name);
    int value;
    if (!$value$plusargs($sformatf("%s=%%d", name), value)) begin
      $display("SCAN SHIFT FAIL: no +%s", name);
      $finish;
    end
    return value[0];
  endfunction

  int errors = 0;

  // A chain passes when bit i of its pattern is at scan_out in cycle N + i
  task automatic check_chain(int chain, int cycles);
    int mismatches = 0;
    int unknowns = 0;
    int offset;
    string seen;

    if (length[chain] == 0) begin
      offset = find_offset(chain, cycles);
      if (offset < 0)
        $display("SCAN SHIFT FAIL: chain %0d was not traced and its pattern never reaches scan_out[%0d]", chain, chain);
      else
        $display("SCAN SHIFT FAIL: chain %0d was not traced, its pattern reaches scan_out[%0d] after %0d cycles", chain, chain, offset);
      errors++;
      return;
    end

    for (int bit_index = 0; bit_index < 2 * pattern_bits; bit_index++) begin
      logic expected = pattern[chain][bit_index] ^ invert[chain];
      logic actual = observed[chain][length[chain] + bit_index];
      if (actual === expected)
        continue;
      if (actual !== 1'b0 && actual !== 1'b1)
        unknowns++;
      else
        mismatches++;
      if (mismatches + unknowns <= 5)
        $display("chain %0d: bit %0d in cycle %0d is %b, expected %b",
                 chain, bit_index, length[chain] + bit_index, actual, expected);
    end

    if (mismatches + unknowns == 0) begin
      $display("chain %0d: %0d flops, all %0d bits at scan_out[%0d] after exactly %0d cycles",
               chain, length[chain], 2 * pattern_bits, chain, length[chain]);
      return;
    end
    offset = find_offset(chain, cycles);
    if (offset < 0)
      seen = "at no offset";
    else
      seen = $sformatf("after %0d cycles", offset);
    $display("SCAN SHIFT FAIL: chain %0d of %0d flops has %0d wrong and %0d X/Z bits at scan_out[%0d], pattern seen %s",
             chain, length[chain], mismatches, unknowns, chain, seen);
    errors++;
  endtask

  initial begin
    int longest;
    int cycles;
    int value_length;
    int value_invert;

    scan_mode  = shift_pin("scan_mode");
    scan_en    = shift_pin("scan_en");
    rst_n      = shift_pin("rst_n");
    ring_rst_n = shift_pin("ring_rst_n");

    longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value_invert)) begin
        $display("SCAN SHIFT FAIL: no +length%0d or +invert%0d", chain, chain);
        $finish;
      end
      length[chain] = value_length;
      invert[chain] = value_invert[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = longest + 1;
    if (pattern_bits <= longest || 2 * pattern_bits > MAX_BITS) begin
      $display("SCAN SHIFT FAIL: %0d pattern bits do not suit a longest chain of %0d", pattern_bits, longest);
      $finish;
    end
    cycles = longest + 2 * pattern_bits + 8;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    build_patterns();
    $display("Shifting %0d walking and %0d random bits into each chain, %0d cycles", pattern_bits, pattern_bits, cycles);

    // Sample and drive at the falling edge. The bit driven in cycle c is
    // taken at the next rising edge, so bit i of a chain of length N is
    // sampled in cycle N + i.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < 2 * pattern_bits) ? pattern[chain][cycle] : 1'b0;
    end

    // Comparison
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain, cycles);

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 100));
    $display("SCAN SHIFT FAIL: watchdog expired");
    $finish;
  end

endmodule
