# ---------------------------------------------------------------------------
# monza_ddp_shift.sdc  Scan shift mode constraints for monza_ddp
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Both clocks come from the tester at 25 MHz in shift.
set clk_period  40.0
set ring_period 40.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# Shift mode holds scan and the reset bypass on, so every flop loads its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Core clock interfaces
# ---------------------------------------------------------------------------

# Every port takes 40% of the shift period (16 ns) outside the block, the
# scan ports as well as the functional ones, which only matter for capture.
set core_reference [at_mean_arrival clk]

set core_inputs [get_ports {scan_in[*] smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay  {*}$core_reference -max 16.0 $core_inputs
set_input_delay  {*}$core_reference -min 0.0  $core_inputs

set core_outputs [get_ports {scan_out[*] smp_ready beam_*}]
set_output_delay {*}$core_reference -max 16.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0  $core_outputs

# ---------------------------------------------------------------------------
# Ring clock interfaces
# ---------------------------------------------------------------------------

set ring_reference [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_reference -max 16.0 [get_ports {ring_in_*}]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$ring_reference -max 16.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_reference -min 0.0  [get_ports {ring_out_*}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously. In scan mode they bypass the
# reset synchronizers and reach every flop directly, within one period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The tester releases both resets long before shifting starts.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# The functional crossings keep their bounds for capture cycles. Scan
# chains that pass from one clock to the other do so through a lockup
# latch and are timed as ordinary paths, since the tester runs both clocks
# in phase.

# Commit request into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_ring_node.commit_request*}] \
    -to   [get_pins {u_sequencer.u_request_sync.first_stage*/D}]
# The request is sampled by an asynchronous clock.
set_false_path -hold \
    -from [get_cells {u_ring_node.commit_request*}] \
    -to   [get_pins {u_sequencer.u_request_sync.first_stage*/D}]

# Commit acknowledge into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_sequencer.commit_acknowledge*}] \
    -to   [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D}]
# The acknowledge is sampled by an asynchronous clock.
set_false_path -hold \
    -from [get_cells {u_sequencer.commit_acknowledge*}] \
    -to   [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D}]

# Shadow coefficients, copied into the active registers only while the
# synchronized request is high. The ring node loads none from ARM until the
# acknowledge returns, nor while its reset holds it, so a request that a
# ring reset has cleared meets steady values in the core cycles it still
# shows (release 1.3).
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_ring_node.g_shadow*.value*}] \
    -to   [get_pins {u_sequencer.coefficient*/D}]
# The shadow registers are steady whenever the core copies them.
set_false_path -hold \
    -from [get_cells {u_ring_node.g_shadow*.value*}] \
    -to   [get_pins {u_sequencer.coefficient*/D}]

# Gray-coded burst, commit and framing counts, one synchronizer a bit. The
# bound of one core period keeps the bits of one count within one step.
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_sequencer.*_gray*}] \
    -to   [get_pins {u_ring_node.g_counter_sync*.u_sync.first_stage*/D}]
# The counts are sampled by an asynchronous clock.
set_false_path -hold \
    -from [get_cells {u_sequencer.*_gray*}] \
    -to   [get_pins {u_ring_node.g_counter_sync*.u_sync.first_stage*/D}]

# Busy flag into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency \
    -from [get_cells {u_sequencer.busy*}] \
    -to   [get_pins {u_ring_node.u_busy_sync.first_stage*/D}]
# The flag is sampled by an asynchronous clock.
set_false_path -hold \
    -from [get_cells {u_sequencer.busy*}] \
    -to   [get_pins {u_ring_node.u_busy_sync.first_stage*/D}]
