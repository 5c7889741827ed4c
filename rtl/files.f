// ---------------------------------------------------------------------------
// files.f  Ordered RTL source list, leaves first
// ---------------------------------------------------------------------------

// Wrappers
rtl/ddp_sync_2ff.sv
rtl/ddp_reset_sync.sv
rtl/ddp_clock_gate.sv
rtl/ddp_sram_1024x32.sv

// Arithmetic leaves
rtl/ddp_carry_save_tree.sv
rtl/ddp_cordic_stage.sv
rtl/ddp_cordic_gain.sv
rtl/ddp_fft_bf2i.sv
rtl/ddp_fft_bf2ii.sv
rtl/ddp_fft_twiddle.sv

// Units
rtl/ddp_burst_writer.sv
rtl/ddp_corner_buffer.sv
rtl/ddp_steer_rotator.sv
rtl/ddp_azimuth_fft.sv
rtl/ddp_range_corrector.sv
rtl/ddp_burst_sequencer.sv
rtl/ddp_ring_node.sv

// Top
rtl/monza_ddp.sv
