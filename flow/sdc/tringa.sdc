# ============================================================================
# tringa.sdc  Clocks, ports and crossings of tringa_chip
# ============================================================================

# The mode file sets tringa_mode before sourcing this one.
if {![info exists tringa_mode]} {
    set tringa_mode func
}
set test_modes [expr {$tringa_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects clk for the host and ring-input registers and shares the
# local bus pads with scan; functional modes hold both controls low. The
# input pads pass no constant, so the case is set on their core-side pins too.
# The flow's own mode is functional with scan_en left free, so that placement
# buffers the scan enable net and repairs hold on the scan paths. The capture
# mode file takes the case off scan_en again after sourcing this one.
if {$test_modes} {
    set test_mode_value 1
} else {
    set test_mode_value 0
}
if {$tringa_mode eq "shift"} {
    set scan_en_value 1
} else {
    set scan_en_value 0
}
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $test_mode_value [get_pins u_pad_test_mode/p2c]
if {$tringa_mode ne "flow"} {
    set_case_analysis $scan_en_value [get_ports scan_en]
    set_case_analysis $scan_en_value [get_pins u_pad_scan_en/p2c]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift and capture run at 25 MHz on the core clock pad.
if {$test_modes} {
    set core_period 40.0
} else {
    set core_period 10.0
}
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_tck -period 100.0 [get_ports tck]

if {!$test_modes} {
    create_clock -name clk_host -period 20.0 [get_ports lclk]
    create_clock -name clk_rin -period 10.0 [get_ports rin_clk]
}

# Forwarded ring clock, leaves with rout_data from the same branch
create_generated_clock -name clk_rout -source [get_ports clk] -divide_by 1 [get_ports rout_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 9.0 [all_outputs]

# ----------------------------------------------------------------------------
# Local bus, clk_host
# ----------------------------------------------------------------------------

set bus_inputs [get_ports {lb_ad[*] lb_be_n[*] lb_ads_n lb_blast_n lb_wr}]
set bus_outputs [get_ports {lb_ad[*] lb_ready_n lb_int_n}]

if {!$test_modes} {
    set_input_delay -clock clk_host -max 9.0 $bus_inputs
    set_input_delay -clock clk_host -min 2.0 $bus_inputs
    set_output_delay -clock clk_host -max 8.0 $bus_outputs
    set_output_delay -clock clk_host -min 0.0 $bus_outputs
} else {
    # In test mode the host registers run on clk_core.
    set bus_controls [get_ports {lb_be_n[*] lb_ads_n lb_blast_n lb_wr}]
    set_input_delay -clock clk_core -max 10.0 $bus_controls
    set_input_delay -clock clk_core -min 0.0 $bus_controls
    set_output_delay -clock clk_core -max 10.0 [get_ports {lb_ready_n lb_int_n}]
    set_output_delay -clock clk_core -min 0.0 [get_ports {lb_ready_n lb_int_n}]
}

# ----------------------------------------------------------------------------
# Ring input, clk_rin
# ----------------------------------------------------------------------------

# The upstream chip may change data at its clock edge, and the cable skews
# clock and data by up to 0.5 ns, hence the negative minimum.
set ring_inputs [get_ports {rin_data[*] rin_flag}]

if {!$test_modes} {
    set_input_delay -clock clk_rin -max 4.0 $ring_inputs
    set_input_delay -clock clk_rin -min -0.5 $ring_inputs
} else {
    # In test mode the ring input registers run on clk_core.
    set_input_delay -clock clk_core -max 10.0 $ring_inputs
    set_input_delay -clock clk_core -min 0.0 $ring_inputs
}

# ----------------------------------------------------------------------------
# Ring output, clk_rout
# ----------------------------------------------------------------------------

# The downstream input accepts data up to 4.0 ns after its clock, and the
# cable may add 0.5 ns of skew. Data must therefore leave within 3.5 ns of
# rout_clk, which is an output delay of 6.5 ns in a 10 ns period, tighter
# than the 4.5 ns budget.
set ring_outputs [get_ports {rout_data[*] rout_flag}]

set_output_delay -clock clk_rout -max 6.5 $ring_outputs
set_output_delay -clock clk_rout -min 0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Test access port, clk_tck
# ----------------------------------------------------------------------------

# The tester and the testbench change tms and tdi at the falling edge of tck,
# 50 ns after the rising edge, and tester edge placement and board skew may
# move that by 2 ns either way.
set_input_delay -clock clk_tck -max 52.0 [get_ports {tms tdi}]
set_input_delay -clock clk_tck -min 48.0 [get_ports {tms tdi}]

set_output_delay -clock clk_tck -max 20.0 [get_ports tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan, clk_core at 25 MHz
# ----------------------------------------------------------------------------

# Scan data enters on lb_ad[15:0] and leaves on lb_ad[31:16].
if {$test_modes} {
    set scan_inputs [get_ports {lb_ad[0] lb_ad[1] lb_ad[2] lb_ad[3] lb_ad[4] lb_ad[5] lb_ad[6] lb_ad[7] lb_ad[8] lb_ad[9] lb_ad[10] lb_ad[11] lb_ad[12] lb_ad[13] lb_ad[14] lb_ad[15]}]
    set scan_outputs [get_ports {lb_ad[16] lb_ad[17] lb_ad[18] lb_ad[19] lb_ad[20] lb_ad[21] lb_ad[22] lb_ad[23] lb_ad[24] lb_ad[25] lb_ad[26] lb_ad[27] lb_ad[28] lb_ad[29] lb_ad[30] lb_ad[31]}]
    set_input_delay -clock clk_core -max 10.0 [get_ports {lb_ad[*]}]
    set_input_delay -clock clk_core -min 0.0 [get_ports {lb_ad[*]}]
    set_output_delay -clock clk_core -max 10.0 $scan_outputs
    set_output_delay -clock clk_core -min 0.0 $scan_outputs

    # The scan-input half is held as input by test_mode, but its output
    # enable path is still timed.
    set_output_delay -clock clk_core -max 10.0 $scan_inputs
    set_output_delay -clock clk_core -min 0.0 $scan_inputs
}

# In the functional modes the chain heads' scan data pins also hang on
# lb_ad[15:0], directly or through repair and hold buffers. With scan_en low
# the scan flops do not sample them, so their checks are disabled there;
# shift and capture time them against clk_core.
proc chain_heads_on {net} {
    set heads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin lib_pin_name] eq "SCD"} {
            lappend heads $cell
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend heads {*}[chain_heads_on [get_nets -of_objects $output]]
        }
    }
    return $heads
}

if {!$test_modes} {
    set chain_heads {}
    foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        lappend chain_heads {*}[chain_heads_on [get_nets -of_objects [get_pins u_pad_lb_ad_$bit/p2c]]]
    }
    if {[llength $chain_heads] > 0} {
        # Scan data of the chain heads, not sampled while scan_en is low
        set_disable_timing -from CLK -to SCD $chain_heads
    }
}

# The flow times scan_en as a core-clock input so that its net is buffered.
if {$tringa_mode eq "flow"} {
    set_input_delay -clock clk_core -max 2.0 [get_ports scan_en]
    set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock and is released through a two-stage
# synchronizer in each domain; its path is bounded but not hold-checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The four input clocks are asynchronous. Every crossing ends in a two-stage
# synchronizer (Gray pointers, level flags, reset releases) or in a FIFO word
# or held level that a synchronized pointer or toggle qualifies. Each
# direction is bounded to one period of the faster clock, so that the bits of
# a pointer reach their capture flops within one edge of each other, and
# carries no hold check. Host and ring-input clocks exist only in the
# functional modes.

if {!$test_modes} {
    # Command FIFO pointer and words, reset register
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
    # Command FIFO pointer and words, reset register, no hold check
    set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

    # Response FIFO pointer and words, core flags, interrupt
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
    # Response FIFO pointer and words, core flags, interrupt, no hold check
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

    # Elastic buffer write pointer and words
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rin] -to [get_clocks clk_core]
    # Elastic buffer write pointer and words, no hold check
    set_false_path -hold -from [get_clocks clk_rin] -to [get_clocks clk_core]

    # Elastic buffer read pointer, buffer reset release
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rin]
    # Elastic buffer read pointer, buffer reset release, no hold check
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rin]

    # Ring-input reset release from the reset register
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_rin]
    # Ring-input reset release from the reset register, no hold check
    set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_rin]

    # Ring-input running flag
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_rin] -to [get_clocks clk_host]
    # Ring-input running flag, no hold check
    set_false_path -hold -from [get_clocks clk_rin] -to [get_clocks clk_host]
}

# BIST run mask and start toggle
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
# BIST run mask and start toggle, no hold check
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]

# BIST done, fail and first failing address
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
# BIST done, fail and first failing address, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
