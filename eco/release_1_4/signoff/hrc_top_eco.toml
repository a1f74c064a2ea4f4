# Top level after the partition disable ECO on the routed release 1.3 top
include = ["signoff/hrc_top_eco.limits.toml", "signoff/hrc_top.power.toml"]
design = "eco/design.json"
patience = 4

# The specification counts 2 mW per frame bank. The whole estimate is added to what Liberty gives
# on the workload, which errs high, because the banks' own workload power is not known before a run.
power.macro_mw.fakeregfile_128x64 = 2.0

[files]
synth = "build/hrc_top_eco/synth/hrc_top.v"
def = "build/hrc_top_eco/final/hrc_top.def"
gds = "build/hrc_top_eco/final/hrc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrc_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "hrc_match"
lef = "build/hrc_match/views/hrc_match.lef"
gds = "build/hrc_match/final/hrc_match.gds"
lib = { slow = "build/hrc_match/views/hrc_match_SS.lib", typical = "build/hrc_match/views/hrc_match_TT.lib", fast = "build/hrc_match/views/hrc_match_FF.lib" }

# Scan ports: 20% of the period in both modes, against the chain's own clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1904]
output_ns = [0.0, 0.1904]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "clip_*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# No result sets bit 63 or bits 42:32, so the result port drives them at zero and no flop
# carries them
[[allow]]
what = "constant_output"
names = ["res_data[63]", "res_data[42]", "res_data[41]", "res_data[40]", "res_data[39]", "res_data[38]", "res_data[37]", "res_data[36]", "res_data[35]", "res_data[34]", "res_data[33]", "res_data[32]"]
reason = "result bit 63 (status codes reach 3) and bits 42:32 are zero in every result by the interface, and are tied at the port"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_clip_fifo.wr_gray", "u_clip_fifo.rd_gray", "u_result_fifo.wr_gray", "u_result_fifo.rd_gray", "u_clip_fifo.u_wr_reset.state[2]", "u_clip_fifo.u_wr_reset.ack", "u_clip_fifo.u_rd_reset.state[2]", "u_clip_fifo.u_rd_reset.ack", "u_result_fifo.u_wr_reset.state[2]", "u_result_fifo.u_wr_reset.ack", "u_result_fifo.u_rd_reset.state[2]", "u_result_fifo.u_rd_reset.ack", "u_flush_sync.flush_port"]
reason = "Gray-coded FIFO pointers, the request and acknowledge bits of the FIFO reset handshake, and the registered clip_flush level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clip_fifo.g_entry[*].word"]
to = ["u_decoder.record"]
reason = "clip FIFO words, written in fab_clk and read in core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.g_entry[*].word"]
to = ["u_result_port.res_word"]
reason = "result FIFO words, written in core_clk and read in fab_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.first"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in fab_clk"

# The stitcher moves each partition scan input from its top port to the end of a segment of
# top flops, which the RTL does not have. With scan_en at 0 a partition reads its scan inputs
# only into its scan outputs, as the partition's own equivalence proof (scan_en held at 0,
# scan_out not compared) shows, so the comparison holds those pins at 0 on both sides.
[[inserted]]
hold = { scan_en = 0, "u_match*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, with a segment of top flops ahead of each partition scan input"

# The ECO against the routed release 1.3 top
# Only cells are added. The new flops are clock tree sinks on an existing leaf.
[frozen]
start = "build/hrc_top/final/hrc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_decoder.match_disable[0]$_SDFFE_PP0P_", "u_decoder.match_disable[1]$_SDFFE_PP0P_", "u_decoder.match_disable[2]$_SDFFE_PP0P_", "u_decoder.match_disable[3]$_SDFFE_PP0P_"]
reason = "the four flops of the partition disable register are added as sinks of the record register's ungated clock leaf, and are the only change to the clock tree"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Workload power of the whole block with all partitions in service, no more than release 1.3's
# 143.042 mW and 0.16 mW of margin for the new cells and their wires
[[goal]]
figure = "power_mw"
max = 143.2

# Rates with partitions out of service, recorded beside the slot floors of 5.67 and 8.5
[[goal]]
figure = "cycles_per_window_one_out"
value = "bench_cycles_per_window_one_out"

[[goal]]
figure = "cycles_per_window_two_out"
value = "bench_cycles_per_window_two_out"
