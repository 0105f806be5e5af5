# CLOCKS
set shift_period 50.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN SHIFT
# Shift mode: every flop takes its scan input, the clock gates are open and
# the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set port_delay 20.0

# The layout stitches the ring_clk registers into chains of their own on the
# last scan bits.
set ring_scan_bits {6 7}
set core_ports {}
set ring_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
for {set bit 0} {$bit < 8} {incr bit} {
    if {$bit in $ring_scan_bits} {
        lappend ring_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
        lappend core_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
lappend core_ports rst_n dma_rst_n scan_en scan_mode
lappend core_ports score_valid score_ready score_last score_data[*]
lappend core_ports det_valid det_ready det_data[*]
lappend core_ports dma_in_valid dma_in_data[*] dma_out_valid dma_out_data[*]

foreach {ports clock} [list $core_ports $outside $ring_ports $ring_outside] {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set_input_delay {*}$clock -max $port_delay $inputs
    set_input_delay {*}$clock -min 0.0 $inputs
    set_output_delay {*}$clock -max $port_delay $outputs
    set_output_delay {*}$clock -min 0.0 $outputs
}

# CLOCK CROSSINGS
# clk and ring_clk stay asynchronous in shift. The functional paths between
# their registers end at data pins that the scan enable has deselected, so
# their delay is bounded as in functional mode and hold is not checked. A
# reset pin that the bypass takes into the other domain keeps its port budget
# instead, as the bound would count that budget too.
set crossing_bound 8.0
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
