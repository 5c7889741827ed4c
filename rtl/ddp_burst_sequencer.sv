// ---------------------------------------------------------------------------
// ddp_burst_sequencer.sv  Burst states, clock enables, coefficient commit
// ---------------------------------------------------------------------------

module ddp_burst_sequencer #(
  parameter int LATENCY = 102
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sample handshake
  input  logic             smp_valid,
  input  logic             smp_first,
  output logic             smp_ready,

  // Writer and buffer
  input  logic             sample_last,
  output logic             burst_active,
  input  logic             read_last,
  output logic             read_request,

  // Root clock gate enables
  output logic             writer_clock_enable,
  output logic             buffer_clock_enable,
  output logic             pipeline_clock_enable,

  // Commit handshake with the ring node
  input  logic             commit_request,
  output logic             commit_acknowledge,
  input  logic [5:0][23:0] shadow,
  output logic [5:0][23:0] coefficient,

  // Status to the ring node
  output logic             busy,
  output logic [7:0]       burst_gray,
  output logic [7:0]       commit_gray,
  output logic [7:0]       framing_gray
);

  // DRAIN starts at the last read issue and ends two cycles after the last
  // beam, so the corrector output register is zero before its gate closes.
  localparam int DRAIN_CYCLES = LATENCY + 3;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES);

  // Burst states
  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] FULL  = 3'd2;
  localparam logic [2:0] READ  = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [2:0]             state;
  logic [2:0]             state_next;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic                   drain_done;

  logic accept;
  logic burst_start;
  logic burst_complete;
  logic framing_error;

  // Burst events
  assign accept = smp_valid & smp_ready;
  assign burst_active = (state == WRITE);
  assign burst_start = accept & smp_first;
  assign burst_complete = accept & ~smp_first & burst_active & sample_last;
  assign framing_error = accept & (smp_first == burst_active);
  assign read_request = (state == READ);
  assign drain_done = (drain_count == DRAIN_WIDTH'(DRAIN_CYCLES - 1));

  // FULL lasts one cycle, the one in which the last write is on the macro
  // pins, so the first read issue follows two cycles after the last sample.
  always_comb begin
    case (state)
      IDLE:    state_next = burst_start ? WRITE : IDLE;
      WRITE:   state_next = burst_complete ? FULL : WRITE;
      FULL:    state_next = READ;
      READ:    state_next = read_last ? DRAIN : READ;
      DRAIN:   state_next = drain_done ? IDLE : DRAIN;
      default: state_next = IDLE;
    endcase
  end

  // State and drain count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      drain_count <= '0;
      busy        <= 1'b0;
    end else begin
      state       <= state_next;
      drain_count <= (state == DRAIN) ? drain_count + 1'b1 : '0;
      busy        <= (state_next != IDLE);
    end
  end

  // Sample handshake and root gate enables
  logic sample_offered;
  logic accepting_next;
  logic writer_open_next;
  logic pipeline_open_next;

  assign accepting_next = (state_next == IDLE) | (state_next == WRITE);
  assign writer_open_next = accept | (sample_offered & accepting_next);
  assign pipeline_open_next = (state_next == READ) | (state_next == DRAIN);

  // smp_ready for cycle j+1 needs sample_offered and accepting_next in
  // cycle j, and these raise the writer and buffer enables for cycle j+1 as
  // well, so both gates pass the edge that ends cycle j+1 and takes the
  // sample. An accept in cycle j+1 holds both enables high in cycle j+2, so
  // the following edge, at which the macro stores the sample and the writer
  // drops write_enable, passes too. Because smp_ready also needs
  // writer_clock_enable in cycle j, it stays low for three cycles after
  // reset, while the request synchronizer refills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_offered        <= 1'b0;
      writer_clock_enable   <= 1'b0;
      buffer_clock_enable   <= 1'b0;
      pipeline_clock_enable <= 1'b0;
      smp_ready             <= 1'b0;
    end else begin
      sample_offered        <= smp_valid;
      writer_clock_enable   <= writer_open_next;
      buffer_clock_enable   <= writer_open_next | pipeline_open_next;
      pipeline_clock_enable <= pipeline_open_next;
      smp_ready             <= writer_clock_enable & sample_offered & accepting_next;
    end
  end

  // Commit handshake
  logic request_synced;
  logic commit_take;
  logic commit_load;

  ddp_sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (request_synced)
  );

  assign commit_take = burst_start & request_synced & ~commit_acknowledge & ~commit_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_load        <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      commit_load        <= commit_take;
      commit_acknowledge <= commit_load | (commit_acknowledge & request_synced);
    end
  end

  // Active coefficients
  logic coefficient_clk;

  ddp_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (commit_load),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  // The ring refuses shadow writes from ARM until the acknowledge has come
  // back, so the shadow bits are steady here and need no synchronizer.
  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= shadow;
    end
  end

  // Status counters
  logic [7:0] burst_count;
  logic [7:0] commit_count;
  logic [7:0] framing_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count   <= '0;
      commit_count  <= '0;
      framing_count <= '0;
    end else begin
      if ((state == DRAIN) & drain_done) begin
        burst_count <= burst_count + 8'd1;
      end
      if (commit_load) begin
        commit_count <= commit_count + 8'd1;
      end
      if (framing_error) begin
        framing_count <= framing_count + 8'd1;
      end
    end
  end

  // Gray copies for the ring domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_gray   <= '0;
      commit_gray  <= '0;
      framing_gray <= '0;
    end else begin
      burst_gray   <= burst_count ^ (burst_count >> 1);
      commit_gray  <= commit_count ^ (commit_count >> 1);
      framing_gray <= framing_count ^ (framing_count >> 1);
    end
  end

endmodule
