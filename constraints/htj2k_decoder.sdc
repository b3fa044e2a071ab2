# mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "htj2k_decoder.sdc: unknown mode '$mode', expected func, shift or capture"
}

# speed grade
# The func period of clk is a variable of the mode: 7.692 ns for the 130 MHz grade, at which the block is laid
# out, and 8.474 ns for the 118 MHz grade, which signs off the same layout.
if {[info exists ::CLK_PERIOD_NS]} {
    set grade_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
    set grade_period $::env(CLK_PERIOD_NS)
} else {
    set grade_period 7.692
}
if {![string is double -strict $grade_period]} {
    error "htj2k_decoder.sdc: clk period '$grade_period' is not a number"
}

# clocks
if {$mode eq "func"} {
    set clk_period $grade_period
    set reg_clk_period 20.0
} else {
    set clk_period 40.0
    set reg_clk_period 40.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock gates
# A gate's clock pin fires ahead of its registers by the gate and the buffers behind it, about 0.6 ns at the
# slow corner. Until the tree is built, every enable is timed against that early edge.
set clock_gate_lead 0.6
if {[info exists ::synthesis]} {
    set_clock_gating_check -setup $clock_gate_lead
} else {
    set clock_gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] \
        -filter "name == CLK"]
    if {[llength $clock_gate_pins] > 0 && [info exists ::clock_tree_built] && $::clock_tree_built} {
        # a session that placed the design drops the early edge once the tree is there
        unset_clock_latency $clock_gate_pins
    } elseif {[llength $clock_gate_pins] > 0} {
        set_clock_latency -$clock_gate_lead $clock_gate_pins
    }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
set test_mode_value [expr {$mode eq "func" ? 0 : 1}]
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
# test_mode bypasses the reset synchronizers and is held in each mode. The clock gates take scan_en as test enable.
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en selects the scan inputs of every flop in shift alone.
set_case_analysis $scan_en_value [get_ports scan_en]

# ports by interface
set codestream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set codestream_outputs [get_ports s_axis_tready]
set sample_inputs [get_ports m_axis_tready]
set sample_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set main_reset [get_ports rst_n]
set register_reset [get_ports reg_rst_n]
set test_controls [get_ports {test_mode scan_en}]
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_scan_inputs [get_ports {scan_in[8]}]
set register_scan_outputs [get_ports {scan_out[8]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $codestream_inputs $sample_inputs $register_inputs \
    $main_reset $register_reset $test_controls $main_scan_inputs $register_scan_inputs]
set_load 0.010 [concat $codestream_outputs $register_outputs $main_scan_outputs $register_scan_outputs]
set_load 0.020 $sample_outputs

# port budgets
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
if {$mode eq "func"} {
    set codestream_ns 3.4
    set sample_ns 4.2
    set register_ns 9.0
} else {
    set codestream_ns 10.0
    set sample_ns 10.0
    set register_ns 10.0
}
# resets and test ports: a quarter of their clock's period, which is 10 ns in shift and capture
set main_test_ns [expr {$clk_period / 4}]
set register_test_ns [expr {$reg_clk_period / 4}]

set_input_delay {*}$main -max $codestream_ns $codestream_inputs
set_input_delay {*}$main -min 0.0 $codestream_inputs
set_output_delay {*}$main -max $codestream_ns $codestream_outputs
set_output_delay {*}$main -min 0.0 $codestream_outputs

set_input_delay {*}$main -max $sample_ns $sample_inputs
set_input_delay {*}$main -min 0.0 $sample_inputs
set_output_delay {*}$main -max $sample_ns $sample_outputs
set_output_delay {*}$main -min 0.0 $sample_outputs

set_input_delay {*}$register -max $register_ns $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_ns $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

set_input_delay {*}$main -max $main_test_ns [concat $main_reset $test_controls $main_scan_inputs]
set_input_delay {*}$main -min 0.0 [concat $main_reset $test_controls $main_scan_inputs]
set_output_delay {*}$main -max $main_test_ns $main_scan_outputs
set_output_delay {*}$main -min 0.0 $main_scan_outputs

set_input_delay {*}$register -max $register_test_ns [concat $register_reset $register_scan_inputs]
set_input_delay {*}$register -min 0.0 [concat $register_reset $register_scan_inputs]
set_output_delay {*}$register -max $register_test_ns $register_scan_outputs
set_output_delay {*}$register -min 0.0 $register_scan_outputs

# reset inputs
# rst_n and reg_rst_n assert asynchronously and reach both domains, so their paths keep a bound of the main period instead of a capture clock.
# Synthesis leaves every enable behind a reset that carries an exception without a clock gate, so there the
# reset pins keep only their input budget.
if {![info exists ::synthesis]} {
    set_max_delay -ignore_clock_latency $clk_period -from [concat $main_reset $register_reset]
}
if {$mode eq "func"} {
    # reset release is taken up by the reset synchronizers, so removal from the pins is not checked.
    set_false_path -hold -from [concat $main_reset $register_reset]
} else {
    # In shift and capture the synchronizers pass the pins through to every flop's reset. The scan protocol holds
    # both resets inactive and changes them only while the clocks are stopped, so removal from the pins is not checked.
    set_false_path -hold -from [concat $main_reset $register_reset]
}

# scan ports
# the scan ports carry the chains alone and have no budget in func, so in every mode they keep a bound of their clock's period, which counts the port delay.
set_max_delay -ignore_clock_latency $clk_period -from $main_scan_inputs
# the same bound from the last flop of each main chain.
set_max_delay -ignore_clock_latency $clk_period -to $main_scan_outputs
# the same for the chain on reg_clk.
set_max_delay -ignore_clock_latency $reg_clk_period -from $register_scan_inputs
# the same for the last flop of that chain.
set_max_delay -ignore_clock_latency $reg_clk_period -to $register_scan_outputs

# register bridge
# In shift and capture both clocks run at 40 ns in phase, so the bridge's paths are timed as within one clock there.
if {$mode eq "func"} {
    # the request and acknowledge cross through two-flop synchronizers and the words they qualify are held, so a crossing is bounded by the capturing clock's period.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
    # the same bound towards the register port, whose clock is the slower one in func.
    set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
    if {[info exists ::layout_test_hold] && $::layout_test_hold} {
        # The layout reads func alone, so it repairs the hold that shift and capture check between the clocks as a
        # minimum delay of zero, both trees counted.
        set_min_delay 0.0 -from [get_clocks reg_clk] -to [get_clocks clk]
        set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks reg_clk]
    } else {
        # the synchronizers resolve a crossing, so hold between the asynchronous clocks is not checked.
        set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
        # the same towards the register port.
        set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    }
}
