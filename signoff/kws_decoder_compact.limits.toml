# COMPACT DERIVATIVE
# The same block, function and pins in a smaller outline: every bar, budget and
# goal as in kws_decoder.limits.toml but the die area.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip grid

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0                   # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz on every clock
uncertainty_ns = [0.05, 0.26]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]            # any other port, such as scan_out in functional mode
output_pct = [0.0, 40.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"      # FIGURE frame_cycles: longest interval between frame starts in the sustained workload
max = 300

[[goal]]
figure = "bench_finish_cycles"     # FIGURE finish_cycles: longest time from a frame's last score beat to the end of its pass
max = 280

# OUTLINE
[[goal]]
figure = "die_area_um2"            # compact derivative: outline at 65% starting utilization of scan cells and macros, with the core margin
max = 3500000
