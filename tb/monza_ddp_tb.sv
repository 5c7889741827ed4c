// ---------------------------------------------------------------------------
// monza_ddp_tb.sv  Self-checking block testbench for Monza-DDP
// ---------------------------------------------------------------------------

module monza_ddp_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int SAMPLES       = 8192;
  localparam int COLUMNS       = 128;
  localparam int POSITIONS     = 64;
  localparam int BURST_LIMIT   = 8320;
  localparam int LATENCY_LIMIT = 113;
  localparam int LATENCY_VALUE = 102;
  localparam int READY_WITHIN  = 4;
  localparam int RESET_HOLD    = 3;
  localparam int DRAIN_TAIL    = 3;
  localparam int RING_WAKE     = 2;
  localparam int MAX_ERRORS    = 20;
  localparam int MAX_BEATS     = 64;

  // The ring clock starts at a phase unrelated to the core clock.
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE  = 13.37;

  localparam logic [3:0]  RING_WINDOW = 4'h4;
  localparam logic [23:0] IDENT_VALUE = 24'hDD0001;
  localparam logic [23:0] ARM_VALUE   = 24'h000001;
  localparam logic [23:0] READ_FILL   = 24'hC3A55A;

  // Register offsets
  localparam logic [3:0] REG_S0             = 4'h0;
  localparam logic [3:0] REG_S1             = 4'h1;
  localparam logic [3:0] REG_S2             = 4'h2;
  localparam logic [3:0] REG_R0             = 4'h3;
  localparam logic [3:0] REG_R1             = 4'h4;
  localparam logic [3:0] REG_R2             = 4'h5;
  localparam logic [3:0] REG_COMMIT         = 4'h6;
  localparam logic [3:0] REG_STATUS         = 4'h7;
  localparam logic [3:0] REG_BURST_COUNT    = 4'h8;
  localparam logic [3:0] REG_COMMIT_COUNT   = 4'h9;
  localparam logic [3:0] REG_FRAMING_ERRORS = 4'hA;
  localparam logic [3:0] REG_LATENCY        = 4'hB;
  localparam logic [3:0] REG_IDENT          = 4'hC;

  // Cases
  localparam int CASES         = 8;
  localparam int SCENE_A       = 0;
  localparam int SCENE_B       = 1;
  localparam int FULLSCALE_POS = 2;
  localparam int FULLSCALE_NEG = 3;
  localparam int COLUMN_EQUAL  = 4;
  localparam int SATURATE      = 5;
  localparam int RANDOM_FULL   = 6;
  localparam int SCENE_A_ZERO  = 7;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [7:0]  addr;
    logic [23:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] word;
    logic        first;
    logic        ends;
    logic [3:0]  expect_case;
    logic [7:0]  gap;
  } sample_t;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = 4'h0;
  logic [3:0]  scan_out;

  logic        smp_valid  = 1'b0;
  logic        smp_ready;
  logic        smp_first  = 1'b0;
  logic [15:0] smp_i      = 16'h0000;
  logic [15:0] smp_q      = 16'h0000;

  logic        beam_valid;
  logic [15:0] beam_i;
  logic [15:0] beam_q;
  logic [5:0]  beam_index;
  logic        beam_meta_valid;
  logic [6:0]  beam_meta_column;
  logic        beam_meta_first;
  logic        beam_meta_last;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack   = 1'b0;
  logic [7:0]  ring_in_addr  = 8'h00;
  logic [23:0] ring_in_data  = 24'h000000;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [7:0]  ring_out_addr;
  logic [23:0] ring_out_data;

  monza_ddp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_first        (smp_first),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .beam_valid       (beam_valid),
    .beam_i           (beam_i),
    .beam_q           (beam_q),
    .beam_index       (beam_index),
    .beam_meta_valid  (beam_meta_valid),
    .beam_meta_column (beam_meta_column),
    .beam_meta_first  (beam_meta_first),
    .beam_meta_last   (beam_meta_last),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data)
  );

  // -------------------------------------------------------------------------
  // Run state and verdict
  // -------------------------------------------------------------------------

  string  test_name   = "workload";
  int     seed        = 1;
  int     errors      = 0;
  longint cycle       = 0;
  longint deadline    = 0;
  real    period_ns   = 9.71;
  logic [31:0] random_state = 32'h2545F491;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
    $finish;
  endtask

  // The first $error ends the simulation unless +verilator+error+limit is
  // raised, so the verdict line is printed ahead of it.
  task automatic mismatch(input string text);
    errors++;
    $display("BENCH FAIL: %s, mismatch %0d in cycle %0d: %s", test_name, errors, cycle, text);
    $error("%s", text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic next_random(output int value);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    value = int'(random_state[30:0]);
  endtask

  function automatic logic [5:0] rev6(input int position);
    logic [5:0] bits;
    bits = position[5:0];
    return {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5]};
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  logic reset_at_edge = 1'b0;

  always @(posedge clk) begin
    cycle         <= cycle + 1;
    reset_at_edge <= !rst_n;
  end

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  string       case_names [CASES] = '{"scene_a", "scene_b", "fullscale_pos", "fullscale_neg",
                                      "column_equal", "saturate", "random_full", "scene_a_zero"};
  logic [31:0] sample_words [CASES][SAMPLES];
  logic [31:0] beam_words   [CASES][SAMPLES];
  logic [23:0] coefficients [CASES][6];
  bit          case_loaded  [CASES] = '{default: 1'b0};
  logic [31:0] load_words   [SAMPLES];
  logic [23:0] load_coefs   [6];

  task automatic load_case(input int id);
    string stem;
    if (case_loaded[id])
      return;
    stem = {"tests/cases/", case_names[id]};
    $readmemh({stem, ".coef.hex"}, load_coefs, 0, 5);
    foreach (load_coefs[k])
      coefficients[id][k] = load_coefs[k];
    $readmemh({stem, ".in.hex"}, load_words, 0, SAMPLES - 1);
    foreach (load_words[k])
      sample_words[id][k] = load_words[k];
    $readmemh({stem, ".out.hex"}, load_words, 0, SAMPLES - 1);
    foreach (load_words[k])
      beam_words[id][k] = load_words[k];
    case_loaded[id] = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Sample driver
  // -------------------------------------------------------------------------

  sample_t sample_queue [$];
  int      accepted           = 0;
  longint  first_accept_cycle = -1;
  realtime first_accept_time  = 0.0;
  bit      offer_open         = 1'b0;
  logic    offer_ready        = 1'b0;
  bit      ready_held         = 1'b0;
  int      ready_waits        = 0;
  int      offer_run          = 0;
  int      offer_position     = 0;

  // Expected bursts, pushed at the 8,192nd accepted sample
  int      expect_case [$];
  longint  expect_last [$];

  // Core reset bookkeeping
  longint  reset_release_cycle    = 0;
  int      core_assert_ring_edge  = 0;
  int      core_release_ring_edge = 0;

  // Beam monitor state shared with the driver
  bit      reading         = 1'b0;
  longint  last_beam_cycle = -1;

  function automatic bit outstanding();
    return reading || expect_case.size() > 0;
  endfunction

  function automatic bit input_able();
    return rst_n && !reset_at_edge && !outstanding() && cycle > last_beam_cycle + DRAIN_TAIL
           && cycle > reset_release_cycle + RESET_HOLD;
  endfunction

  task automatic idle_input();
    smp_valid   = 1'b0;
    smp_first   = 1'b0;
    smp_i       = 16'h0000;
    smp_q       = 16'h0000;
    offer_open  = 1'b0;
    ready_held  = 1'b0;
    ready_waits = 0;
    offer_run   = 0;
  endtask

  task automatic drive_samples();
    sample_t entry;

    // Outcome of the offer made at the previous falling edge
    if (offer_open && offer_ready && !reset_at_edge && sample_queue.size() > 0) begin
      entry = sample_queue.pop_front();
      accepted++;
      if (entry.first) begin
        first_accept_cycle = cycle - 1;
        first_accept_time  = $realtime;
      end
      // After a gap the input may still drop smp_ready for a few cycles,
      // so the rule applies once the offer has been held that long.
      ready_held = !entry.ends && offer_position >= READY_WITHIN;
      if (entry.ends) begin
        expect_case.push_back(int'(entry.expect_case));
        expect_last.push_back(cycle - 1);
        if (smp_ready)
          mismatch("smp_ready still high after the edge that accepted the 8,192nd sample");
      end
    end
    if (reset_at_edge || !rst_n)
      ready_held = 1'b0;

    // Next offer
    if (sample_queue.size() > 0 && sample_queue[0].gap > 0) begin
      entry = sample_queue[0];
      entry.gap--;
      sample_queue[0] = entry;
      idle_input();
    end else if (sample_queue.size() > 0) begin
      entry = sample_queue[0];
      smp_valid   = 1'b1;
      smp_first   = entry.first;
      smp_i       = entry.word[31:16];
      smp_q       = entry.word[15:0];
      offer_open     = 1'b1;
      offer_ready    = smp_ready;
      offer_position = offer_run;
      offer_run++;
      if (smp_ready) begin
        ready_waits = 0;
      end else begin
        if (ready_held)
          mismatch("smp_ready fell while smp_valid was held high inside a burst");
        ready_held = 1'b0;
        if (input_able()) begin
          ready_waits++;
          if (ready_waits == READY_WITHIN + 1)
            mismatch("smp_ready not high within four cycles of smp_valid in IDLE or WRITE");
        end else begin
          ready_waits = 0;
        end
      end
    end else begin
      idle_input();
    end
  endtask

  initial forever begin
    @(negedge clk);
    drive_samples();
  end

  task automatic push_samples(input int id, input int first_index, input int count,
                              input bit with_first, input int expect_id, input int gap_percent);
    sample_t entry;
    int      draw;
    load_case(id);
    load_case(expect_id);
    for (int k = 0; k < count; k++) begin
      entry             = '0;
      entry.word        = sample_words[id][first_index + k];
      entry.first       = with_first && k == 0;
      entry.ends        = with_first && first_index == 0 && count == SAMPLES && k == count - 1;
      entry.expect_case = 4'(expect_id);
      if (gap_percent > 0 && k > 0) begin
        next_random(draw);
        if (draw % 100 < gap_percent) begin
          next_random(draw);
          entry.gap = 8'(1 + draw % 12);
        end else if (draw % 1000 == 999) begin
          next_random(draw);
          entry.gap = 8'(40 + draw % 80);
        end
      end
      sample_queue.push_back(entry);
    end
  endtask

  task automatic push_burst(input int id, input int expect_id, input int gap_percent);
    push_samples(id, 0, SAMPLES, 1'b1, expect_id, gap_percent);
  endtask

  // Changes the expected beams of the last burst still waiting in the queue
  task automatic set_burst_expectation(input int expect_id);
    sample_t entry;
    load_case(expect_id);
    for (int k = sample_queue.size() - 1; k >= 0; k--) begin
      if (sample_queue[k].ends) begin
        entry = sample_queue[k];
        entry.expect_case = 4'(expect_id);
        sample_queue[k] = entry;
        return;
      end
    end
    mismatch("no queued burst left to take the expectation");
  endtask

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  // The reset moves at 70% of the cycle, away from both clock edges and from
  // the monitor and driver sampling points.
  task automatic core_reset_assert();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    core_assert_ring_edge = ring_edges;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_release_cycle    = cycle;
    core_release_ring_edge = ring_edges;
  endtask

  // -------------------------------------------------------------------------
  // Beam monitor
  // -------------------------------------------------------------------------

  bit      monitor_on         = 1'b0;
  int      read_case          = 0;
  longint  read_last          = 0;
  int      meta_next          = 0;
  longint  meta_cycles [$];
  int      beam_column        = 0;
  int      beam_position      = 0;
  int      bursts_completed   = 0;
  int      cut_bursts         = 0;
  longint  meta_last_cycle    = -1;
  int      latency_register   = -1;
  int      latency_seen       = -1;
  int      worst_latency      = 0;
  int      worst_burst        = 0;
  longint  receiver_from      = -1;
  int      receiver_complete  = 0;

  task automatic monitor_cycle();
    longint latency;
    longint burst_cycles;
    logic [31:0] expected;

    // Idle outputs
    if (!beam_valid && (beam_i != 16'h0 || beam_q != 16'h0 || beam_index != 6'h0))
      mismatch($sformatf("beam outputs %h %h %h not zero while beam_valid is low", beam_i, beam_q, beam_index));
    if (!beam_meta_valid && (beam_meta_column != 7'h0 || beam_meta_first || beam_meta_last))
      mismatch("metadata outputs not zero while beam_meta_valid is low");

    // Range-FFT receiver: 64 valid beams must follow the delayed beam_meta_last
    if (receiver_from >= 0 && cycle >= receiver_from) begin
      if (!beam_valid) begin
        receiver_from = -1;
      end else if (cycle == receiver_from + POSITIONS - 1) begin
        receiver_complete++;
        receiver_from = -1;
      end
    end
    if (rst_n && beam_meta_valid && beam_meta_last)
      receiver_from = cycle + latency_register;

    // Core reset abandons the burst
    if (!rst_n) begin
      if (smp_ready)
        mismatch("smp_ready high during core reset");
      if (beam_valid || beam_meta_valid)
        mismatch("beam_valid or beam_meta_valid high during core reset");
      if (outstanding()) begin
        cut_bursts++;
        reading = 1'b0;
        expect_case.delete();
        expect_last.delete();
        meta_cycles.delete();
      end
      return;
    end
    if (smp_ready && cycle <= reset_release_cycle + RESET_HOLD)
      mismatch("smp_ready high within three cycles of the core reset release");
    if (smp_ready && outstanding())
      mismatch("smp_ready high while a burst waits to be read or is still in the pipeline");

    // Metadata
    if (beam_meta_valid) begin
      if (!reading) begin
        if (expect_case.size() == 0) begin
          mismatch($sformatf("metadata for column %0d with no complete burst written", beam_meta_column));
        end else begin
          reading       = 1'b1;
          read_case     = expect_case.pop_front();
          read_last     = expect_last.pop_front();
          meta_next     = 0;
          beam_column   = 0;
          beam_position = 0;
          meta_cycles.delete();
        end
      end
      if (reading) begin
        if (meta_next >= COLUMNS)
          mismatch("metadata beyond column 127");
        else if (beam_meta_column != 7'(meta_next) || beam_meta_first != (meta_next == 0)
                 || beam_meta_last != (meta_next == COLUMNS - 1))
          mismatch($sformatf("metadata column %0d first %0b last %0b, expected column %0d",
                             beam_meta_column, beam_meta_first, beam_meta_last, meta_next));
        meta_cycles.push_back(cycle);
        meta_next++;
        if (beam_meta_last)
          meta_last_cycle = cycle;
      end
    end

    // Beams
    if (beam_valid) begin
      if (!reading || beam_column >= COLUMNS) begin
        mismatch("beam_valid with no burst being read");
      end else begin
        if (beam_position == 0) begin
          if (meta_cycles.size() == 0) begin
            mismatch($sformatf("column %0d starts before its metadata", beam_column));
          end else begin
            latency = cycle - meta_cycles.pop_front();
            if (latency_seen < 0)
              latency_seen = int'(latency);
            if (latency != latency_seen)
              mismatch($sformatf("column %0d latency %0d differs from earlier columns (%0d)",
                                 beam_column, latency, latency_seen));
            if (latency_register >= 0 && latency != latency_register)
              mismatch($sformatf("column %0d latency %0d differs from the LATENCY register (%0d)",
                                 beam_column, latency, latency_register));
            if (latency > LATENCY_LIMIT)
              mismatch($sformatf("latency %0d over the limit of %0d", latency, LATENCY_LIMIT));
            if (latency > worst_latency)
              worst_latency = int'(latency);
          end
        end
        expected = beam_words[read_case][beam_column * POSITIONS + beam_position];
        if (beam_index != rev6(beam_position))
          mismatch($sformatf("column %0d position %0d has beam_index %0d, expected %0d",
                             beam_column, beam_position, beam_index, rev6(beam_position)));
        if ({beam_i, beam_q} != expected)
          mismatch($sformatf("%s column %0d position %0d: beam %h %h, expected %h %h",
                             case_names[read_case], beam_column, beam_position,
                             beam_i, beam_q, expected[31:16], expected[15:0]));
        beam_position++;
        if (beam_position == POSITIONS) begin
          beam_position = 0;
          beam_column++;
          if (beam_column == COLUMNS) begin
            burst_cycles = cycle - read_last;
            if (burst_cycles > BURST_LIMIT)
              mismatch($sformatf("last beam %0d cycles after the last sample, over the limit of %0d",
                                 burst_cycles, BURST_LIMIT));
            if (burst_cycles > worst_burst)
              worst_burst = int'(burst_cycles);
            last_beam_cycle = cycle;
            bursts_completed++;
            reading = 1'b0;
            $display("%0.0f ns  burst %0d (%s) complete, %0d cycles after its last sample",
                     $realtime, bursts_completed, case_names[read_case], burst_cycles);
          end
        end
      end
    end else if (reading) begin
      if (beam_position != 0)
        mismatch($sformatf("column %0d broken after %0d beams", beam_column, beam_position));
      else if (beam_column > 0 && beam_column < COLUMNS)
        mismatch($sformatf("gap before column %0d", beam_column));
      else if (meta_cycles.size() > 0 && latency_register >= 0 && cycle >= meta_cycles[0] + latency_register)
        mismatch($sformatf("column %0d late", beam_column));
    end
  endtask

  initial forever begin
    @(posedge clk);
    #(period_ns / 4.0);
    if (monitor_on)
      monitor_cycle();
    if (deadline > 0 && cycle > deadline) begin
      mismatch($sformatf("watchdog: %s has not finished in %0d cycles", test_name, deadline));
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // Ring master and ring monitor
  // -------------------------------------------------------------------------

  int    ring_edges        = 0;
  int    ring_release_edge = -1000;
  bit    ring_check_on     = 1'b0;
  beat_t ring_sampled      = '0;
  logic  ring_reset_seen   = 1'b0;

  function automatic beat_t ring_out_beat();
    return {ring_out_valid, ring_out_write, ring_out_ack, ring_out_addr, ring_out_data};
  endfunction

  function automatic beat_t write_beat(input logic [3:0] offset, input logic [23:0] data);
    return {1'b1, 1'b1, 1'b0, {RING_WINDOW, offset}, data};
  endfunction

  function automatic beat_t read_beat(input logic [3:0] offset);
    return {1'b1, 1'b0, 1'b0, {RING_WINDOW, offset}, READ_FILL ^ {20'h0, offset}};
  endfunction

  task automatic check_ring_beat(input beat_t sent, input logic in_reset);
    beat_t seen;
    seen = ring_out_beat();
    if (in_reset || !ring_rst_n) begin
      if (seen != '0)
        mismatch($sformatf("ring output %h not low during ring reset", seen));
      return;
    end

    // Beats at the first two edges after the release are dropped.
    if (ring_edges - ring_release_edge < RING_WAKE) begin
      if (seen != '0)
        mismatch($sformatf("ring beat %h at edge %0d after the ring reset release came out as %h",
                           sent, ring_edges - ring_release_edge + 1, seen));
      return;
    end

    if (seen.valid != sent.valid || seen.write != sent.write || seen.addr != sent.addr)
      mismatch($sformatf("ring beat %h came out as %h", sent, seen));
    else if (!sent.valid || sent.addr[7:4] != RING_WINDOW) begin
      if (seen.ack != sent.ack || seen.data != sent.data)
        mismatch($sformatf("ring beat %h outside the window came out as %h", sent, seen));
    end else if (!sent.ack) begin
      if (!seen.ack && seen.data != sent.data)
        mismatch($sformatf("refused ring access %h changed the data to %h", sent, seen.data));
      if (seen.ack && sent.write && seen.data != sent.data)
        mismatch($sformatf("accepted ring write %h changed the data to %h", sent, seen.data));
    end
  endtask

  initial forever begin
    @(posedge ring_clk);
    ring_edges++;
    ring_sampled    = {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data};
    ring_reset_seen = !ring_rst_n;
    #(RING_PERIOD / 4.0);
    if (ring_check_on)
      check_ring_beat(ring_sampled, ring_reset_seen);
  end

  // Each falling edge returns the node's answer to the beat driven at the
  // previous one.
  task automatic ring_sync(output beat_t result);
    @(negedge ring_clk);
    result = ring_out_beat();
  endtask

  task automatic ring_drive(input beat_t beat);
    {ring_in_valid, ring_in_write, ring_in_ack, ring_in_addr, ring_in_data} = beat;
  endtask

  task automatic ring_reset_level(input logic level);
    if (level && !ring_rst_n)
      ring_release_edge = ring_edges + 1;
    ring_rst_n = level;
  endtask

  task automatic ring_access(input beat_t beat, output beat_t result);
    beat_t ignored;
    ring_sync(ignored);
    ring_drive(beat);
    ring_sync(result);
    ring_drive('0);
  endtask

  task automatic wait_ring(input int count);
    beat_t ignored;
    repeat (count)
      ring_sync(ignored);
  endtask

  task automatic ring_read(input logic [3:0] offset, output logic acked, output logic [23:0] value);
    beat_t result;
    ring_access(read_beat(offset), result);
    acked = result.ack;
    value = result.data;
  endtask

  task automatic ring_write(input logic [3:0] offset, input logic [23:0] data, output logic acked);
    beat_t result;
    ring_access(write_beat(offset, data), result);
    acked = result.ack;
  endtask

  task automatic expect_read(input logic [3:0] offset, input logic [23:0] value, input string what);
    logic        acked;
    logic [23:0] data;
    ring_read(offset, acked, data);
    if (!acked)
      mismatch($sformatf("read of %s (offset %h) refused", what, offset));
    else if (data != value)
      mismatch($sformatf("%s (offset %h) reads %h, expected %h", what, offset, data, value));
  endtask

  task automatic expect_read_refused(input logic [3:0] offset, input string what);
    logic        acked;
    logic [23:0] data;
    ring_read(offset, acked, data);
    if (acked)
      mismatch($sformatf("read of %s (offset %h) acknowledged, expected refused", what, offset));
  endtask

  task automatic expect_write(input logic [3:0] offset, input logic [23:0] data, input logic accept,
                              input string what);
    logic acked;
    ring_write(offset, data, acked);
    if (acked != accept)
      mismatch($sformatf("write of %h to %s (offset %h) %s", data, what, offset,
                         accept ? "refused, expected accepted" : "accepted, expected refused"));
  endtask

  // -------------------------------------------------------------------------
  // Commit and status
  // -------------------------------------------------------------------------

  task automatic load_shadows(input int id);
    load_case(id);
    for (int k = 0; k < 6; k++)
      expect_write(4'(k), coefficients[id][k], 1'b1, "shadow register");
  endtask

  task automatic arm(input logic accept);
    expect_write(REG_COMMIT, ARM_VALUE, accept, "COMMIT (ARM)");
  endtask

  // Shadow writes are refused until the previous handshake has finished.
  task automatic wait_commit_idle();
    logic        acked;
    logic [23:0] value;
    for (int polls = 0; polls < 200; polls++) begin
      ring_read(REG_COMMIT, acked, value);
      if (!acked)
        mismatch("read of COMMIT refused");
      else if (value[9:8] == 2'b00)
        return;
    end
    mismatch("commit handshake still busy after 200 reads of COMMIT");
  endtask

  task automatic commit(input int id);
    wait_commit_idle();
    load_shadows(id);
    expect_read(REG_COMMIT, 24'h00003F, "COMMIT with all shadows written");
    arm(1'b1);
  endtask

  // Status values may be four ring cycles old.
  task automatic check_counts(input int bursts, input int commits, input int framing);
    wait_ring(6);
    expect_read(REG_BURST_COUNT, 24'(bursts), "BURST_COUNT");
    expect_read(REG_COMMIT_COUNT, 24'(commits), "COMMIT_COUNT");
    expect_read(REG_FRAMING_ERRORS, 24'(framing), "FRAMING_ERRORS");
  endtask

  // Reads of one register on consecutive ring cycles
  beat_t read_results [MAX_BEATS];
  int    read_edges   [MAX_BEATS];

  task automatic ring_read_train(input logic [3:0] offset, input int count);
    beat_t result;
    ring_sync(result);
    ring_drive(read_beat(offset));
    for (int k = 0; k < count; k++) begin
      ring_sync(result);
      read_results[k] = result;
      read_edges[k]   = ring_edges;
      ring_drive(k < count - 1 ? read_beat(offset) : beat_t'('0));
    end
  endtask

  // Status reads around a core reset: refused in reset and for three ring
  // cycles after the release, answered from the sixth.
  task automatic judge_core_reset_reads(input logic [3:0] offset, input int count,
                                        input bit value_known, input logic [23:0] value,
                                        output logic [23:0] last_value);
    int after;
    bit answered_after = 1'b0;
    last_value = 24'h0;
    for (int k = 0; k < count; k++) begin
      after = read_edges[k] - core_release_ring_edge;
      if (read_edges[k] > core_assert_ring_edge && after <= 0) begin
        if (read_results[k].ack)
          mismatch($sformatf("status read at offset %h acknowledged during core reset", offset));
      end else if (after >= 1 && after <= 3) begin
        if (read_results[k].ack)
          mismatch($sformatf("status read at offset %h acknowledged %0d ring cycles after core reset release",
                             offset, after));
      end else if (after >= 6) begin
        answered_after = 1'b1;
        if (!read_results[k].ack)
          mismatch($sformatf("status read at offset %h refused %0d ring cycles after core reset release",
                             offset, after));
        else if (value_known && read_results[k].data != value)
          mismatch($sformatf("status offset %h reads %h after core reset, expected %h",
                             offset, read_results[k].data, value));
        last_value = read_results[k].data;
      end
    end
    if (!answered_after)
      mismatch("no status read reached the sixth ring cycle after the core reset release");
  endtask

  // Ring reset with a train of reads that starts in the first ring cycle
  // after the release.
  task automatic ring_reset_read_train(input int hold, input logic [3:0] offset, input int count);
    beat_t result;
    ring_sync(result);
    ring_reset_level(1'b0);
    ring_drive('0);
    repeat (hold)
      ring_sync(result);
    ring_reset_level(1'b1);
    ring_drive(read_beat(offset));
    for (int k = 0; k < count; k++) begin
      ring_sync(result);
      read_results[k] = result;
      read_edges[k]   = ring_edges;
      ring_drive(k < count - 1 ? read_beat(offset) : beat_t'('0));
    end
  endtask

  task automatic judge_ring_reset_reads(input logic [3:0] offset, input int count, input bit value_known,
                                        input logic [23:0] value, output logic [23:0] last_value);
    int after;
    last_value = 24'h0;
    for (int k = 0; k < count; k++) begin
      after = read_edges[k] - ring_release_edge + 1;
      if (after <= 8) begin
        if (read_results[k].ack)
          mismatch($sformatf("status read at offset %h acknowledged in ring cycle %0d after ring reset release",
                             offset, after));
      end else begin
        if (!read_results[k].ack)
          mismatch($sformatf("status read at offset %h refused in ring cycle %0d after ring reset release",
                             offset, after));
        else if (value_known && read_results[k].data != value)
          mismatch($sformatf("status offset %h reads %h after ring reset, expected %h",
                             offset, read_results[k].data, value));
        last_value = read_results[k].data;
      end
    end
    if (count < 10)
      mismatch("read train too short to reach the ninth ring cycle");
  endtask

  // -------------------------------------------------------------------------
  // Run start, waits and end checks
  // -------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_accepted(input int count);
    while (accepted < count)
      @(negedge clk);
  endtask

  task automatic wait_bursts(input int count);
    while (bursts_completed < count)
      @(negedge clk);
  endtask

  task automatic start_run(input longint budget);
    logic        acked;
    logic [23:0] value;
    beat_t       ignored;
    deadline = budget;

    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(4);
    monitor_on = 1'b1;
    wait_ring(2);
    ring_check_on = 1'b1;
    ring_sync(ignored);
    ring_reset_level(1'b1);
    core_reset_release();
    wait_ring(10);

    expect_read(REG_IDENT, IDENT_VALUE, "IDENT");
    ring_read(REG_LATENCY, acked, value);
    if (!acked)
      mismatch("read of LATENCY refused");
    latency_register = int'(value);
  endtask

  task automatic end_checks();
    if (sample_queue.size() != 0)
      mismatch($sformatf("%0d samples were never accepted", sample_queue.size()));
    if (outstanding())
      mismatch("a written burst never left");
    if (receiver_complete != bursts_completed)
      mismatch($sformatf("the range-FFT receiver saw %0d complete bursts, the monitor %0d",
                         receiver_complete, bursts_completed));
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  // Two sustained bursts with idle time around them
  task automatic test_workload();
    realtime idle_from;
    realtime idle_to;
    realtime busy_from;
    realtime busy_to;
    start_run(48000);

    commit(SCENE_A);
    wait_ring(6);
    expect_read(REG_STATUS, 24'h000002, "STATUS with a commit pending");

    wait_cycles(2000);
    push_burst(SCENE_A, SCENE_A, 0);
    wait_accepted(1);
    busy_from = first_accept_time;
    commit(SCENE_B);
    while (!reading)
      @(negedge clk);
    wait_ring(6);
    expect_read(REG_STATUS, 24'h000003, "STATUS while reading");
    wait_bursts(1);
    busy_to = $realtime;

    wait_ring(6);
    expect_read(REG_STATUS, 24'h000002, "STATUS after the burst");
    idle_from = $realtime;
    wait_cycles(2000);
    idle_to = $realtime;

    push_burst(SCENE_B, SCENE_B, 0);
    wait_bursts(2);
    check_counts(2, 2, 0);
    expect_read(REG_STATUS, 24'h000000, "STATUS when idle");

    $display("FIGURE burst_cycles %0d", worst_burst);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE busy_from_ns %0d", longint'(busy_from));
    $display("FIGURE busy_to_ns %0d", longint'(busy_to));
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'(idle_to));
  endtask

  // The second burst waits at the input while the first is read.
  task automatic test_back_to_back();
    longint last_of_first;
    start_run(40000);

    commit(SCENE_A);
    push_burst(SCENE_A, SCENE_A, 0);
    push_burst(SCENE_B, SCENE_B, 0);
    wait_accepted(1);
    commit(SCENE_B);
    if (accepted >= SAMPLES)
      mismatch("the second commit was armed too late to sit between the bursts");

    wait_bursts(1);
    last_of_first = last_beam_cycle;
    wait_accepted(SAMPLES + 1);
    if (first_accept_cycle <= last_of_first)
      mismatch($sformatf("second burst accepted in cycle %0d, before the first burst's last beam (cycle %0d)",
                         first_accept_cycle, last_of_first));
    $display("%0.0f ns  second burst accepted %0d cycles after the first burst's last beam",
             $realtime, first_accept_cycle - last_of_first);

    wait_bursts(2);
    check_counts(2, 2, 0);
  endtask

  // A pending commit survives a core reset and is taken at the first burst.
  task automatic test_core_reset_commit();
    logic [23:0] value;
    start_run(24000);

    load_shadows(SCENE_A);
    arm(1'b1);
    wait_ring(4);

    fork
      begin
        core_reset_assert();
        push_burst(SCENE_A, SCENE_A, 0);
        wait_cycles(40);
        core_reset_release();
      end
      ring_read_train(REG_COMMIT_COUNT, 24);
    join
    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b0, 24'h0, value);
    if (first_accept_cycle <= reset_release_cycle + RESET_HOLD)
      mismatch("first sample accepted within three cycles of the core reset release");

    wait_bursts(1);
    check_counts(1, 1, 0);
  endtask

  // Core reset in the middle of the write
  task automatic test_core_reset_write();
    logic [23:0] value;
    start_run(30000);

    commit(SCENE_A);
    push_burst(SCENE_A, SCENE_A, 0);
    wait_accepted(3000);

    fork
      begin
        core_reset_assert();
        sample_queue.delete();
        push_burst(SCENE_A, SCENE_A_ZERO, 0);
        wait_cycles(40);
        core_reset_release();
      end
      ring_read_train(REG_COMMIT_COUNT, 24);
    join
    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b1, 24'h0, value);

    wait_bursts(1);
    check_counts(1, 0, 0);
    if (cut_bursts != 0)
      mismatch("a burst cut in its write reached the read side");
  endtask

  // Core reset in the middle of the read, then between beam_meta_last and
  // the last beam
  task automatic test_core_reset_read();
    logic [23:0] value;
    start_run(52000);

    commit(SCENE_A);
    push_burst(SCENE_A, SCENE_A, 0);
    while (!(reading && beam_column == 40 && beam_position == 20))
      @(negedge clk);

    fork
      begin
        core_reset_assert();
        sample_queue.delete();
        push_burst(SCENE_A, SCENE_A_ZERO, 0);
        wait_cycles(40);
        core_reset_release();
      end
      ring_read_train(REG_COMMIT_COUNT, 24);
    join
    judge_core_reset_reads(REG_COMMIT_COUNT, 24, 1'b1, 24'h0, value);
    if (cut_bursts != 1)
      mismatch("the core reset in the read did not cut the burst");

    meta_last_cycle = -1;
    while (meta_last_cycle < 0 || cycle < meta_last_cycle + latency_register + 20)
      @(negedge clk);
    $display("%0.0f ns  core reset %0d cycles after beam_meta_last, %0d beams of column %0d out",
             $realtime, cycle - meta_last_cycle, beam_position, beam_column);
    core_reset_assert();
    push_burst(SCENE_A, SCENE_A_ZERO, 0);
    wait_cycles(8);
    core_reset_release();
    if (cut_bursts != 2)
      mismatch("the core reset after beam_meta_last did not cut the burst");

    wait_bursts(1);
    check_counts(1, 0, 0);
  endtask

  // Ring reset during a commit and during a shadow write
  task automatic test_ring_reset();
    beat_t       result;
    logic [23:0] count;
    int          active;
    int          pending;
    int          commits;
    string       outcome;
    start_run(56000);

    // Ring reset while the commit handshake runs: the copy stands.
    load_shadows(SCENE_A);
    arm(1'b1);
    wait_ring(4);
    push_burst(SCENE_A, SCENE_A, 0);
    wait_accepted(1);
    ring_reset_read_train(3, REG_COMMIT_COUNT, 14);
    judge_ring_reset_reads(REG_COMMIT_COUNT, 14, 1'b1, 24'h1, count);
    wait_commit_idle();
    expect_read(REG_COMMIT, 24'h000000, "COMMIT after ring reset");

    // Ring reset cutting the write of S2, with a write of S0 in the first
    // ring cycle after the release
    load_case(SCENE_A_ZERO);
    ring_sync(result);
    ring_drive(write_beat(REG_S0, coefficients[SCENE_A_ZERO][0]));
    ring_sync(result);
    if (!result.ack)
      mismatch("write of S0 before the ring reset refused");
    ring_drive(write_beat(REG_S1, coefficients[SCENE_A_ZERO][1]));
    ring_sync(result);
    if (!result.ack)
      mismatch("write of S1 before the ring reset refused");
    ring_drive(write_beat(REG_S2, coefficients[SCENE_A_ZERO][2]));
    ring_reset_level(1'b0);
    repeat (3)
      ring_sync(result);
    ring_reset_level(1'b1);
    ring_drive(write_beat(REG_S0, coefficients[SCENE_A_ZERO][0]));
    ring_sync(result);
    ring_drive('0);
    wait_ring(9);
    expect_read(REG_COMMIT, 24'h000000, "COMMIT mask after ring reset in a write");
    arm(1'b0);

    // ARM is refused until six writes have been accepted since the reset.
    for (int k = 0; k < 6; k++) begin
      expect_write(4'(k), coefficients[SCENE_A_ZERO][k], 1'b1, "shadow register");
      if (k < 5)
        arm(1'b0);
    end
    for (int k = 0; k < 6; k++)
      expect_read(4'(k), coefficients[SCENE_A_ZERO][k], "shadow register after rewrite");
    arm(1'b1);
    wait_bursts(1);

    // Ring reset close to a burst start, once just after the first sample is
    // offered and once just before: the commit count tells which set is
    // active.
    active  = SCENE_A;
    pending = SCENE_A_ZERO;
    commits = 1;
    for (int k = 0; k < 2; k++) begin
      if (k > 0) begin
        wait_commit_idle();
        pending = active == SCENE_A ? SCENE_A_ZERO : SCENE_A;
        load_shadows(pending);
        arm(1'b1);
        wait_ring(4);
      end
      fork
        begin
          if (k > 0)
            wait (!ring_rst_n);
          push_burst(SCENE_A, active, 0);
        end
        begin
          if (k == 0)
            wait_cycles(2);
          ring_reset_read_train(2, REG_COMMIT_COUNT, 14);
        end
      join
      judge_ring_reset_reads(REG_COMMIT_COUNT, 14, 1'b0, 24'h0, count);
      if (count == 24'(commits + 1)) begin
        active = pending;
        commits++;
        outcome = "taken";
      end else if (count == 24'(commits)) begin
        outcome = "dropped";
      end else begin
        outcome = "unexplained";
        mismatch($sformatf("COMMIT_COUNT reads %0d after a ring reset at a burst start, expected %0d or %0d",
                           count, commits, commits + 1));
      end
      set_burst_expectation(active);
      $display("%0.0f ns  ring reset at a burst start: COMMIT_COUNT %0d, commit %s", $realtime, count, outcome);
      wait_commit_idle();
      expect_read(REG_COMMIT, 24'h000000, "COMMIT after ring reset");
      arm(1'b0);
      wait_bursts(2 + k);
    end

    check_counts(3, commits, 0);
  endtask

  // Status reads across a core reset
  task automatic test_status_reset();
    logic [23:0] value;
    start_run(26000);

    commit(SCENE_A);
    push_samples(SCENE_B, 7, 1, 1'b0, SCENE_B, 0);
    wait_accepted(1);
    push_burst(SCENE_A, SCENE_A, 0);
    wait_bursts(1);
    check_counts(1, 1, 1);

    for (int k = 0; k < 4; k++) begin
      fork
        begin
          core_reset_assert();
          wait_cycles(30);
          core_reset_release();
          // A sample offered from the first cycle after the release must
          // wait out the three cycles of the reset hold.
          push_samples(SCENE_B, 9, 1, 1'b0, SCENE_B, 0);
          wait_cycles(RESET_HOLD);
          sample_queue.delete();
        end
        ring_read_train(REG_STATUS + 4'(k), 24);
      join
      if (accepted != SAMPLES + 1)
        mismatch("sample accepted within three cycles of the core reset release");
      judge_core_reset_reads(REG_STATUS + 4'(k), 24, 1'b1, 24'h0, value);
    end

    // Registers outside the status group answer during a core reset.
    core_reset_assert();
    expect_read(REG_IDENT, IDENT_VALUE, "IDENT during core reset");
    expect_read(REG_LATENCY, 24'(latency_register), "LATENCY during core reset");
    expect_read(REG_S0, coefficients[SCENE_A][0], "S0 during core reset");
    expect_read_refused(REG_BURST_COUNT, "BURST_COUNT during core reset");
    core_reset_release();
    check_counts(0, 0, 0);
  endtask

  // Register map, refusals, pass-through and a write train against a
  // finishing commit
  task automatic test_ring_protocol();
    beat_t       result;
    beat_t       train [7];
    logic        taken [7];
    logic [23:0] mask;
    int          polls;
    bit          refusing;
    start_run(40000);

    // Read-only registers
    expect_read(REG_LATENCY, 24'(LATENCY_VALUE), "LATENCY");
    expect_read(REG_STATUS, 24'h000000, "STATUS after reset");
    expect_read(REG_COMMIT, 24'h000000, "COMMIT after reset");
    check_counts(0, 0, 0);
    for (int k = 7; k < 16; k++)
      expect_write(4'(k), 24'h5A0000 | 24'(k), 1'b0, "read-only or unmapped offset");
    for (int k = 13; k < 16; k++)
      expect_read_refused(4'(k), "unmapped offset");
    expect_read(REG_LATENCY, 24'(LATENCY_VALUE), "LATENCY after refused write");
    expect_read(REG_IDENT, IDENT_VALUE, "IDENT after refused write");
    check_counts(0, 0, 0);

    // Beats outside the window and idle beats pass unchanged.
    for (int k = 0; k < 12; k++) begin
      int draw;
      beat_t beat;
      next_random(draw);
      beat.valid = k != 11;
      beat.write = draw[0];
      beat.ack   = draw[1];
      beat.addr  = 8'(draw >> 2);
      if (beat.addr[7:4] == RING_WINDOW && beat.valid)
        beat.addr[7:4] = 4'hB;
      if (!beat.valid)
        beat.addr = {RING_WINDOW, 4'h0};
      beat.data  = 24'(draw >> 7);
      ring_access(beat, result);
      if (result != beat)
        mismatch($sformatf("ring beat %h passed as %h", beat, result));
    end
    ring_sync(result);
    for (int k = 0; k < 8; k++) begin
      beat_t beat;
      beat = {1'b1, k[0], k[1], 8'h40 + 8'(k * 32), 24'h13579B ^ 24'(k)};
      if (beat.addr[7:4] == RING_WINDOW)
        beat.addr = 8'h3F;
      ring_drive(beat);
      ring_sync(result);
      if (result != beat)
        mismatch($sformatf("consecutive ring beat %h passed as %h", beat, result));
    end
    ring_drive('0);

    // Shadow registers, the written mask and ARM
    load_case(SCENE_A);
    load_case(SCENE_B);
    arm(1'b0);
    mask = 24'h0;
    for (int k = 0; k < 6; k++) begin
      expect_write(4'(k), coefficients[SCENE_A][k], 1'b1, "shadow register");
      mask[k] = 1'b1;
      expect_read(REG_COMMIT, mask, "COMMIT mask");
      if (k < 5)
        arm(1'b0);
    end
    for (int k = 0; k < 6; k++)
      expect_read(4'(k), coefficients[SCENE_A][k], "shadow register");
    expect_write(REG_COMMIT, 24'h000000, 1'b0, "COMMIT with data 0");
    expect_write(REG_COMMIT, 24'h000003, 1'b0, "COMMIT with data 3");
    expect_write(REG_COMMIT, 24'h100001, 1'b0, "COMMIT with data 0x100001");
    arm(1'b1);
    expect_read(REG_COMMIT, 24'h00013F, "COMMIT with request set");
    wait_ring(6);
    expect_read(REG_STATUS, 24'h000002, "STATUS with a commit pending");
    expect_write(REG_S0, coefficients[SCENE_B][0], 1'b0, "shadow register while pending");
    expect_read(REG_S0, coefficients[SCENE_A][0], "S0 after refused write");
    arm(1'b0);

    // First commit completes at the burst start.
    push_burst(SCENE_A, SCENE_A, 0);
    push_burst(SCENE_B, SCENE_B, 0);
    wait_accepted(1);
    wait_commit_idle();
    expect_read(REG_COMMIT, 24'h000000, "COMMIT after the handshake");
    wait_ring(6);
    expect_read(REG_COMMIT_COUNT, 24'h000001, "COMMIT_COUNT after the first commit");

    // Second commit, taken when the second burst starts
    load_shadows(SCENE_B);
    arm(1'b1);
    wait_accepted(SAMPLES);

    // Poll COMMIT until the synchronized acknowledge is seen, then send the
    // seven beats on consecutive cycles.
    ring_sync(result);
    ring_drive(read_beat(REG_COMMIT));
    polls = 0;
    forever begin
      ring_sync(result);
      if (!result.ack)
        mismatch("read of COMMIT refused while polling");
      if (result.data[9])
        break;
      polls++;
      if (polls > 6000) begin
        mismatch("no acknowledge of the second commit");
        break;
      end
      ring_drive(read_beat(REG_COMMIT));
    end
    for (int k = 0; k < 6; k++)
      train[k] = write_beat(4'(k), coefficients[SCENE_A][k]);
    train[6] = write_beat(REG_COMMIT, ARM_VALUE);
    for (int k = 0; k < 7; k++) begin
      ring_drive(train[k]);
      ring_sync(result);
      taken[k] = result.ack;
    end
    ring_drive('0);

    $display("%0.0f ns  write train against the finishing commit: S0 %0b S1 %0b S2 %0b R0 %0b R1 %0b R2 %0b ARM %0b",
             $realtime, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6]);
    if (taken[0])
      mismatch("S0 accepted while the acknowledge of the second commit was high");
    if (taken[1])
      $display("%0.0f ns  note: S1 was accepted, the acknowledge had already fallen", $realtime);
    if (taken[6])
      mismatch("ARM accepted after writes refused during the finishing commit");
    refusing = 1'b1;
    mask = 24'h0;
    for (int k = 0; k < 6; k++) begin
      if (taken[k])
        refusing = 1'b0;
      else if (!refusing)
        mismatch($sformatf("shadow write %0d refused after a later one in the train was accepted", k));
      mask[k] = taken[k];
    end
    expect_read(REG_COMMIT, mask, "COMMIT mask after the write train");
    for (int k = 0; k < 6; k++)
      expect_read(4'(k), taken[k] ? coefficients[SCENE_A][k] : coefficients[SCENE_B][k],
                  "shadow register after the write train");

    wait_bursts(2);
    check_counts(2, 2, 0);
  endtask

  // Framing errors: a stray sample in IDLE and a restart inside a burst
  task automatic test_framing();
    start_run(30000);

    commit(SCENE_A);
    push_samples(SCENE_B, 5, 1, 1'b0, SCENE_B, 0);
    wait_accepted(1);
    wait_ring(6);
    expect_read(REG_FRAMING_ERRORS, 24'h000001, "FRAMING_ERRORS after a stray sample");
    expect_read(REG_STATUS, 24'h000002, "STATUS after a stray sample");
    expect_read(REG_COMMIT_COUNT, 24'h000000, "COMMIT_COUNT after a stray sample");

    push_samples(SCENE_B, 0, 1000, 1'b1, SCENE_B, 0);
    push_burst(SCENE_A, SCENE_A, 0);
    wait_accepted(1001);
    wait_ring(6);
    expect_read(REG_COMMIT_COUNT, 24'h000001, "COMMIT_COUNT after the abandoned burst start");
    wait_bursts(1);
    check_counts(1, 1, 2);

    push_samples(SCENE_B, 11, 1, 1'b0, SCENE_B, 0);
    wait_accepted(1002 + SAMPLES);
    check_counts(1, 1, 3);
  endtask

  // Worst-case arithmetic bursts, each with its own coefficients
  task automatic test_fullscale();
    int order [4] = '{FULLSCALE_POS, FULLSCALE_NEG, COLUMN_EQUAL, SATURATE};
    start_run(76000);

    commit(order[0]);
    push_burst(order[0], order[0], 0);
    for (int k = 1; k < 4; k++) begin
      wait_accepted((k - 1) * SAMPLES + 1);
      commit(order[k]);
      push_burst(order[k], order[k], 0);
    end
    wait_bursts(4);
    check_counts(4, 4, 0);
  endtask

  // Random gaps in smp_valid
  task automatic test_gaps();
    start_run(36000);

    commit(RANDOM_FULL);
    push_burst(RANDOM_FULL, RANDOM_FULL, 12);
    wait_bursts(1);
    check_counts(1, 1, 0);
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 32'h0)
      random_state = 32'h2545F491;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":          test_workload();
      "back_to_back":      test_back_to_back();
      "core_reset_commit": test_core_reset_commit();
      "core_reset_write":  test_core_reset_write();
      "core_reset_read":   test_core_reset_read();
      "ring_reset":        test_ring_reset();
      "status_reset":      test_status_reset();
      "ring_protocol":     test_ring_protocol();
      "framing":           test_framing();
      "fullscale":         test_fullscale();
      "gaps":              test_gaps();
      default:             mismatch($sformatf("unknown test %s", test_name));
    endcase

    end_checks();
    finish_run();
  end

endmodule
