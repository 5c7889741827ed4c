// ---------------------------------------------------------------------------
// ddp_ring_node.sv  Register ring node, shadow registers, status
// ---------------------------------------------------------------------------

module ddp_ring_node #(
  parameter logic [7:0] RING_BASE = 8'h40,
  parameter int         LATENCY   = 102
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_running,

  // Ring
  input  logic             ring_in_valid,
  input  logic             ring_in_write,
  input  logic             ring_in_ack,
  input  logic [7:0]       ring_in_addr,
  input  logic [23:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_write,
  output logic             ring_out_ack,
  output logic [7:0]       ring_out_addr,
  output logic [23:0]      ring_out_data,

  // Commit handshake with the sequencer
  output logic             commit_request,
  input  logic             commit_acknowledge,
  output logic [5:0][23:0] shadow,

  // Core status, not yet synchronized
  input  logic             busy,
  input  logic [7:0]       burst_gray,
  input  logic [7:0]       commit_gray,
  input  logic [7:0]       framing_gray
);

  // Register offsets
  localparam logic [3:0] OFFSET_COMMIT  = 4'h6;
  localparam logic [3:0] OFFSET_STATUS  = 4'h7;
  localparam logic [3:0] OFFSET_BURSTS  = 4'h8;
  localparam logic [3:0] OFFSET_COMMITS = 4'h9;
  localparam logic [3:0] OFFSET_ERRORS  = 4'hA;
  localparam logic [3:0] OFFSET_LATENCY = 4'hB;
  localparam logic [3:0] OFFSET_IDENT   = 4'hC;

  localparam logic [23:0] IDENT = 24'hDD0001;
  localparam logic [23:0] ARM   = 24'h000001;

  // The node leaves reset two edges after ring_rst_n rises, so six more
  // cycles make the eight of the interface before status reads are served.
  localparam logic [2:0] REFILL_CYCLES = 3'd6;

  // Synchronizers
  logic acknowledge_synced;
  logic busy_synced;

  ddp_sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_acknowledge),
    .q     (acknowledge_synced)
  );

  ddp_sync_2ff u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (busy),
    .q     (busy_synced)
  );

  // Gray counters, one synchronizer a bit and one more register
  logic [23:0] counter_gray;
  logic [23:0] counter_synced;
  logic [23:0] counter_settled;

  assign counter_gray = {framing_gray, commit_gray, burst_gray};

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_counter_sync
    ddp_sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (counter_gray[bit_index]),
      .q     (counter_synced[bit_index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_settled <= '0;
    end else begin
      counter_settled <= counter_synced;
    end
  end

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  logic [7:0] burst_count;
  logic [7:0] commit_count;
  logic [7:0] framing_count;

  assign burst_count = gray_to_binary(counter_settled[7:0]);
  assign commit_count = gray_to_binary(counter_settled[15:8]);
  assign framing_count = gray_to_binary(counter_settled[23:16]);

  // Status read guard
  logic       core_running_delayed;
  logic [2:0] refill_count;
  logic       status_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running_delayed <= 1'b0;
      refill_count         <= '0;
    end else begin
      core_running_delayed <= core_running;
      if (refill_count != REFILL_CYCLES) begin
        refill_count <= refill_count + 3'd1;
      end
    end
  end

  // A core reset shorter than a ring cycle can tear the Gray sample taken at
  // the first edge after its release. That sample reaches the read mux one
  // edge after the flag clears, so the flag is held one cycle longer.
  assign status_ready = core_running & core_running_delayed & (refill_count == REFILL_CYCLES);

  // Beat decode
  logic [3:0] offset;
  logic       in_window;
  logic       commit_busy;
  logic       write_beat;
  logic       read_beat;
  logic [5:0] written_mask;

  assign offset = ring_in_addr[3:0];
  assign in_window = ring_in_valid & (ring_in_addr[7:4] == RING_BASE[7:4]);
  assign commit_busy = commit_request | acknowledge_synced;
  assign write_beat = in_window & ring_in_write;
  assign read_beat = in_window & ~ring_in_write;

  // Writes
  logic [5:0] shadow_load;
  logic       arm;

  for (genvar index = 0; index < 6; index++) begin : g_shadow_load
    assign shadow_load[index] = write_beat & ~commit_busy & (offset == 4'(index));
  end

  assign arm = write_beat & ~commit_busy & (offset == OFFSET_COMMIT) & (ring_in_data == ARM) & (&written_mask);

  // Reads
  logic        read_accept;
  logic [23:0] read_value;

  always_comb begin
    read_accept = 1'b1;
    read_value = '0;
    case (offset)
      4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5: read_value = shadow[offset[2:0]];
      OFFSET_COMMIT:  read_value = {14'd0, acknowledge_synced, commit_request, 2'd0, written_mask};
      OFFSET_STATUS:  read_value = {22'd0, commit_busy, busy_synced};
      OFFSET_BURSTS:  read_value = {16'd0, burst_count};
      OFFSET_COMMITS: read_value = {16'd0, commit_count};
      OFFSET_ERRORS:  read_value = {16'd0, framing_count};
      OFFSET_LATENCY: read_value = 24'(LATENCY);
      OFFSET_IDENT:   read_value = IDENT;
      default:        read_accept = 1'b0;
    endcase
    if ((offset >= OFFSET_STATUS) & (offset <= OFFSET_ERRORS) & ~status_ready) begin
      read_accept = 1'b0;
    end
  end

  logic served;
  logic read_served;

  assign read_served = read_beat & read_accept;
  assign served = read_served | (|shadow_load) | arm;

  // Commit request and written mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      written_mask   <= '0;
    end else if (acknowledge_synced) begin
      commit_request <= 1'b0;
      written_mask   <= '0;
    end else begin
      commit_request <= commit_request | arm;
      written_mask   <= written_mask | shadow_load;
    end
  end

  // Shadow registers have no reset and load through their own gates
  for (genvar index = 0; index < 6; index++) begin : g_shadow
    logic        shadow_clk;
    logic [23:0] value;

    ddp_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_load[index]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      value <= ring_in_data;
    end

    assign shadow[index] = value;
  end

  // Beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack   <= in_window ? served : ring_in_ack;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= read_served ? read_value : ring_in_data;
    end
  end

endmodule
