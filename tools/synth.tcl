set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# LIBRARIES
# The cells come first, since the first library sets the units. Without the
# LEF the library's wire-load model roughly doubles the area.
foreach lib $env(LIBERTY) {
    read_liberty $lib
}
foreach lef $env(LEF) {
    read_lef $lef
}

# CELLS
# Pads, fill, decap, antenna diodes, bus holders and tri-state drivers break
# layout or sign-off. Scan flops are swapped in after the floorplan, latches
# come only from the RTL's clock gates, the plain gate would leave scan with no
# way through, and delay cells are left to hold repair.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_dlygate*
}
set_tie_cells -per_port

# The library bars its scan-enabled clock gate, which the RTL instantiates.
# No gating is inferred, because an inferred gate ties its test enable low and
# would stop its registers during scan shift.
unset_dont_use sg13g2_slgcp_1

# DESIGN
read_rtl -top $top {*}$env(RTL_FILES)

# Registers keep their RTL names and polarity, so the register-by-register
# checks of sign-off and of the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC)

# Synthesis does not carry case analysis through logic, so it would time the
# reset pins through the scan_mode bypass of their synchronizers into the
# whole core. The layout bounds their real paths by the SDC, so synthesis
# leaves them untimed.
set_false_path -from [get_ports {rst_n ring_rst_n dma_rst_n}]

# SYNTHESIS
synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_cell_usage -flat > $out/cells.txt

# SLOW-CORNER TIMING
# The layout estimate counts wires and the sizing that placement will do; the
# timing after it takes ideal clocks and the netlist as written.
report_estimate -path_count 4 > $out/estimate.txt
set estimate [open $out/estimate.txt]
set paths [lsearch -all -inline [split [read $estimate] "\n"] "Path from *"]
close $estimate
set timing [open $out/timing.txt w]
puts $timing "\nSlow-corner estimate of the layout\n"
puts $timing [join $paths "\n"]
puts $timing "\nSlow-corner timing of the netlist, ideal clocks\n"
close $timing
report_results >> $out/timing.txt
report_checks -path_count 20 -format end >> $out/timing.txt
report_checks -path_count 3 >> $out/timing.txt
