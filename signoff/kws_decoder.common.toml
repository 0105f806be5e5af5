# WHAT BOTH SPEED GRADES AND BOTH OUTLINES SHARE
# The layout's files, macros, crossings and scan. Each configuration
# includes this with its grade's limits and modes (kws_decoder.limits.toml
# and kws_decoder.modes.toml at 115 MHz, kws_decoder_130.limits.toml and
# kws_decoder_130.modes.toml at 130 MHz, kws_decoder_compact.limits.toml
# for the compact derivative at 115 MHz) and its outline's supply feeds
# (kws_decoder.supply.toml or kws_decoder_compact.supply.toml).

[files]
synth = "$build/synth/kws_decoder.v"
def = "$build/final/kws_decoder.def"
gds = "$build/final/kws_decoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.read_gray", "u_crossing.write_gray"]
reason = "Gray-coded pointers of the configuration FIFO, one two-flop synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.entries"]
reason = "FIFO words written on ring_clk and read on clk only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.conf_lost", "u_sequencer.det_lost", "u_sequencer.framing", "u_sequencer.lost_write", "u_sequencer.status_busy", "u_sequencer.status_ready"]
reason = "status bits read by the ring, each a sticky flag or a level that holds for many ring_clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.g_sampled.third_stage", "u_ring_reset.second_stage"]
reason = "each half's reset state, synchronized into the other half so that the FIFO recovers from either reset alone"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "rst_n is sampled on clk at both edges, so that the memories are disabled by a register ahead of the core's clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port_reset.first_stage", "u_port_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion and synchronized release of the stream ports' reset, which closes score_ready and det_valid at once"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion and synchronized release of the ring half's reset"

[[crossing]]
scheme = "reset"
from = ["dma_rst_n"]
to = ["u_dma_reset.first_stage", "u_dma_reset.second_stage"]
modes = ["func"]
reason = "asynchronous assertion and synchronized release of the DMA stages' reset"

# SCAN
# The layout swaps in scan flops and stitches the chains, so the netlist is
# compared with the RTL with the shift enable held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout after synthesis"
