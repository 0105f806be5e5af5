# FUNCTIONAL MODE, BOTH SPEED GRADES
# Read through constraints/func.sdc (115 MHz) or constraints/func_130.sdc
# (130 MHz), which set clk_period and the bounds on the reset and crossing
# paths, each below one period. Every other figure is the same at both
# grades: the port budgets are absolute times, and the scan ports' are 40% of
# the period.
foreach name {clk_period reset_bound crossing_bound} {
    if {![info exists $name]} {
        error "func_common.sdc: read it through func.sdc or func_130.sdc, which set $name"
    }
}

# CLOCKS
set ring_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE OFF
# Scan shift and the reset bypass are off in functional mode, so the scan
# multiplexers and the synchronizer bypasses are held by case analysis.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# score stream
set_input_delay {*}$outside -max 3.5 [get_ports {score_valid score_last score_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {score_valid score_last score_data[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports score_ready]
set_output_delay {*}$outside -min 0.0 [get_ports score_ready]

# detection stream
set_input_delay {*}$outside -max 4.3 [get_ports det_ready]
set_input_delay {*}$outside -min 0.0 [get_ports det_ready]
set_output_delay {*}$outside -max 4.3 [get_ports {det_valid det_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {det_valid det_data[*]}]

# DMA bus
set_input_delay {*}$outside -max 4.8 [get_ports {dma_in_valid dma_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {dma_in_valid dma_in_data[*]}]
set_output_delay {*}$outside -max 4.8 [get_ports {dma_out_valid dma_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dma_out_valid dma_out_data[*]}]

# register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, 40% of the clock of their chain
# The layout stitches the ring_clk registers into chains of their own on the
# last scan bits.
set ring_scan_bits {6 7}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {$bit in $ring_scan_bits} {
        lappend ring_scan_in "scan_in\[$bit\]"
        lappend ring_scan_out "scan_out\[$bit\]"
    } else {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$outside -min 0.0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports $ring_scan_out]

# ASYNCHRONOUS RESETS
# The reset pins are asynchronous. They reach the first stages of their
# synchronizers, and rst_n also closes score_ready and det_valid at once through
# the clear of the port reset, so the delay from each pin is bounded within one
# clk period of either grade, output budgets included, and hold is not checked. The zero input
# delays only give the timer a clocked start.
set_input_delay {*}$outside 0.0 [get_ports {rst_n dma_rst_n}]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n dma_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n dma_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them goes through a
# synchronizer or is FIFO data held stable while a Gray pointer crosses, so the
# delay is bounded below one clk period of either grade, to keep the bits of a
# Gray pointer within one destination cycle of each other, and hold is not
# checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
