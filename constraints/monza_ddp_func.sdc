# ---------------------------------------------------------------------------
# monza_ddp_func.sdc  Functional mode constraints for monza_ddp
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  9.71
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

# The flow sets flow_scan_free to leave both pins toggling, so that shift
# paths get hold repair.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay -clock clk 0.0 [get_ports {scan_mode scan_en}]
    # Both pins are static within a mode and reach flops of both clocks, so
    # they are bounded like the resets rather than timed against clk.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_mode scan_en}]
    # A mode change waits for the clocks to settle.
    set_false_path -hold -from [get_ports {scan_mode scan_en}]
} else {
    # Functional mode holds scan and the reset bypass off.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]

    # With scan_en held low every scan flop loads D, so a path that ends on a
    # scan data input is not functional. The scan shift check proves the
    # premise on each stitched netlist: it traces every scan flop's SCE to
    # the scan_en port through buffers alone. The inputs behind the lockup
    # latches are left to the bound below.
    # Hold buffers may stand between a lockup latch and its scan input, so
    # the latch's loads are followed through buffers and delay cells.
    set lockup_outputs [get_pins -quiet scan_lockup*/Q]
    set lockup_loads {}
    set frontier $lockup_outputs
    while {[llength $frontier] > 0} {
        set next {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $frontier] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [get_property $cell ref_name]]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend lockup_loads [get_full_name $pin]
            }
        }
        set frontier $next
    }
    set scan_data {}
    foreach pin [get_pins -quiet */SCD] {
        if {[get_full_name $pin] ni $lockup_loads} {
            lappend scan_data $pin
        }
    }
    if {[llength $scan_data] > 0} {
        set_false_path -to $scan_data
    }

    # The lockup latches carry chain 3 between clk and ring_clk, so they are
    # a crossing, bounded like the others and without a hold check.
    if {[llength $lockup_outputs] > 0} {
        set_max_delay $clk_period -ignore_clock_latency -through $lockup_outputs
        # The two clocks have no phase relation in functional use.
        set_false_path -hold -through $lockup_outputs
    }
}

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

set core_reference [at_mean_arrival clk]

# Sample input, west edge
set sample_inputs [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay  {*}$core_reference -max 3.9 $sample_inputs
set_input_delay  {*}$core_reference -min 0.0 $sample_inputs
set_output_delay {*}$core_reference -max 3.9 [get_ports smp_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports smp_ready]

# Beam output and metadata, east edge
set beam_outputs [get_ports {beam_*}]
set_output_delay {*}$core_reference -max 4.9 $beam_outputs
set_output_delay {*}$core_reference -min 0.0 $beam_outputs

# Scan ports, south edge
set_input_delay  {*}$core_reference -max 3.9 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Ring clock interfaces
# ---------------------------------------------------------------------------

set ring_reference [at_mean_arrival ring_clk]

# Register ring, south edge
set_input_delay  {*}$ring_reference -max 18.0 [get_ports {ring_in_*}]
set_input_delay  {*}$ring_reference -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$ring_reference -max 18.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_reference -min 0.0  [get_ports {ring_out_*}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_delay -clock clk      0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through reset
# synchronizers. Assertion must reach every flop within one core period,
# whichever clock the flop runs on.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Removal is checked at the synchronizers, not at the pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ---------------------------------------------------------------------------

# Every crossing is bounded by one core period from register to register,
# with clock latency left out, and has no hold check because the two
# clocks have no phase relation. No clock group is declared, so a crossing
# missing from this list shows as a failing path.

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
