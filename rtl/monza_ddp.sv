// ---------------------------------------------------------------------------
// monza_ddp.sv  Delay-Doppler azimuth processor top
// ---------------------------------------------------------------------------

module monza_ddp #(
  parameter int         DATA_WIDTH = 16,
  parameter logic [7:0] RING_BASE  = 8'h40
) (
  // Clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Sample input
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  // Beam output and metadata
  output logic        beam_valid,
  output logic [15:0] beam_i,
  output logic [15:0] beam_q,
  output logic [5:0]  beam_index,
  output logic        beam_meta_valid,
  output logic [6:0]  beam_meta_column,
  output logic        beam_meta_first,
  output logic        beam_meta_last,

  // Register ring
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [7:0]  ring_in_addr,
  input  logic [23:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [7:0]  ring_out_addr,
  output logic [23:0] ring_out_data
);

  localparam int W = DATA_WIDTH;

  // Read issue to beam output, also readable over the ring
  localparam int LATENCY = 102;

  // Scan chains are stitched after floorplan, so scan_in is unread here
  assign scan_out = 4'd0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_node_rst_n;
  logic core_running;

  ddp_reset_sync #(.STAGES(2)) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ddp_reset_sync #(.STAGES(2)) u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_node_rst_n)
  );

  // Core-in-reset flag for the ring, released three ring edges after rst_n
  ddp_reset_sync #(.STAGES(3)) u_core_flag (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_running)
  );

  // -------------------------------------------------------------------------
  // Root clock gates
  // -------------------------------------------------------------------------
  logic writer_clock_enable;
  logic buffer_clock_enable;
  logic pipeline_clock_enable;
  logic writer_clk;
  logic buffer_clk;
  logic rotator_clk;
  logic fft_clk;
  logic corrector_clk;

  ddp_clock_gate u_writer_gate (
    .clk       (clk),
    .enable    (writer_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  ddp_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  ddp_clock_gate u_rotator_gate (
    .clk       (clk),
    .enable    (pipeline_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (rotator_clk)
  );

  ddp_clock_gate u_fft_gate (
    .clk       (clk),
    .enable    (pipeline_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (fft_clk)
  );

  ddp_clock_gate u_corrector_gate (
    .clk       (clk),
    .enable    (pipeline_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (corrector_clk)
  );

  // -------------------------------------------------------------------------
  // Burst sequencer
  // -------------------------------------------------------------------------
  logic             sample_last;
  logic             burst_active;
  logic             read_last;
  logic             read_request;
  logic             commit_request;
  logic             commit_acknowledge;
  logic [5:0][23:0] shadow;
  logic [5:0][23:0] coefficient;
  logic             busy;
  logic [7:0]       burst_gray;
  logic [7:0]       commit_gray;
  logic [7:0]       framing_gray;

  ddp_burst_sequencer #(.LATENCY(LATENCY)) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .smp_valid             (smp_valid),
    .smp_first             (smp_first),
    .smp_ready             (smp_ready),
    .sample_last           (sample_last),
    .burst_active          (burst_active),
    .read_last             (read_last),
    .read_request          (read_request),
    .writer_clock_enable   (writer_clock_enable),
    .buffer_clock_enable   (buffer_clock_enable),
    .pipeline_clock_enable (pipeline_clock_enable),
    .commit_request        (commit_request),
    .commit_acknowledge    (commit_acknowledge),
    .shadow                (shadow),
    .coefficient           (coefficient),
    .busy                  (busy),
    .burst_gray            (burst_gray),
    .commit_gray           (commit_gray),
    .framing_gray          (framing_gray)
  );

  // -------------------------------------------------------------------------
  // Burst writer and corner-turn buffer
  // -------------------------------------------------------------------------
  logic        write_enable;
  logic [7:0]  write_select;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  ddp_burst_writer u_writer (
    .clk           (writer_clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .burst_active  (burst_active),
    .sample_last   (sample_last),
    .write_enable  (write_enable),
    .write_select  (write_select),
    .write_address (write_address),
    .write_data    (write_data)
  );

  logic        col_valid;
  logic        col_start;
  logic [15:0] col_i;
  logic [15:0] col_q;

  ddp_corner_buffer u_buffer (
    .clk              (buffer_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_request     (read_request),
    .read_last        (read_last),
    .col_valid        (col_valid),
    .col_start        (col_start),
    .col_i            (col_i),
    .col_q            (col_q),
    .beam_meta_valid  (beam_meta_valid),
    .beam_meta_column (beam_meta_column),
    .beam_meta_first  (beam_meta_first),
    .beam_meta_last   (beam_meta_last)
  );

  // -------------------------------------------------------------------------
  // Pipeline
  // -------------------------------------------------------------------------
  logic         steered_valid;
  logic         steered_start;
  logic [W-1:0] steered_i;
  logic [W-1:0] steered_q;

  ddp_steer_rotator #(.DATA_WIDTH(W)) u_rotator (
    .clk       (rotator_clk),
    .rst_n     (core_rst_n),
    .in_valid  (col_valid),
    .in_start  (col_start),
    .in_i      (col_i),
    .in_q      (col_q),
    .coef_s0   (coefficient[0]),
    .coef_s1   (coefficient[1]),
    .coef_s2   (coefficient[2]),
    .out_valid (steered_valid),
    .out_start (steered_start),
    .out_i     (steered_i),
    .out_q     (steered_q)
  );

  logic         spectrum_valid;
  logic         spectrum_start;
  logic         spectrum_start_early;
  logic [5:0]   spectrum_index;
  logic [W+2:0] spectrum_i;
  logic [W+2:0] spectrum_q;

  ddp_azimuth_fft #(.DATA_WIDTH(W)) u_fft (
    .clk             (fft_clk),
    .rst_n           (core_rst_n),
    .in_valid        (steered_valid),
    .in_start        (steered_start),
    .in_i            (steered_i),
    .in_q            (steered_q),
    .out_valid       (spectrum_valid),
    .out_start       (spectrum_start),
    .out_start_early (spectrum_start_early),
    .out_index       (spectrum_index),
    .out_i           (spectrum_i),
    .out_q           (spectrum_q)
  );

  ddp_range_corrector #(.DATA_WIDTH(W)) u_corrector (
    .clk            (corrector_clk),
    .rst_n          (core_rst_n),
    .in_valid       (spectrum_valid),
    .in_start       (spectrum_start),
    .in_start_early (spectrum_start_early),
    .in_index       (spectrum_index),
    .in_i           (spectrum_i),
    .in_q           (spectrum_q),
    .coef_r0        (coefficient[3]),
    .coef_r1        (coefficient[4]),
    .coef_r2        (coefficient[5]),
    .beam_valid     (beam_valid),
    .beam_i         (beam_i),
    .beam_q         (beam_q),
    .beam_index     (beam_index)
  );

  // -------------------------------------------------------------------------
  // Register ring node
  // -------------------------------------------------------------------------
  ddp_ring_node #(
    .RING_BASE (RING_BASE),
    .LATENCY   (LATENCY)
  ) u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_node_rst_n),
    .scan_en            (scan_en),
    .core_running       (core_running),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_ack        (ring_in_ack),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_ack       (ring_out_ack),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .shadow             (shadow),
    .busy               (busy),
    .burst_gray         (burst_gray),
    .commit_gray        (commit_gray),
    .framing_gray       (framing_gray)
  );

endmodule
