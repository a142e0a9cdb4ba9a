include = "signoff/xbar_port.limits.toml"
design = "designs/xbar_port.json"

[vars]
layout = "final"    # -D layout=place judges the placed design

[[mode]]
name = "func"
sdc = ["constraints/xbar_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_port/shift.sdc"]

[files]
synth = "build/xbar_port/synth/xbar_port.v"
def = "build/xbar_port/$layout/xbar_port.def"
gds = "build/xbar_port/final/xbar_port.gds"

# Port budgets of the core side and of shift, which the partition sets itself
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tx_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "voq_free*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_avail"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_valid"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_data*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "cfg_lc_credits*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ing_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

[[timing.port]]
name = "egr_take"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_rx*.u_lane.write_pointer"]
to = ["u_deskew.g_lane*.u_pointer_sync*"]
reason = "lane FIFO write pointers, Gray-coded, into core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray"]
to = ["u_tx_fifo.u_write_pointer_sync*"]
reason = "tx FIFO write pointer, Gray-coded, into tx_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_gray"]
to = ["u_tx_fifo.u_read_pointer_sync*"]
reason = "tx FIFO read pointer, Gray-coded, into core_clk through two flops"

[[crossing]]
scheme = "qualified"
from = ["g_rx*.u_lane.entries"]
reason = "lane FIFO entries, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.words"]
reason = "tx FIFO words, read only once the synchronized write pointer shows a whole cell"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "tx_rst_n"]
reason = "asynchronous lane and tx resets, synchronized in every domain that they clear"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_reset_n"]
to = ["g_rx*.u_core_reset*", "u_core_reset_tx*"]
reason = "core reset, timed to core_clk, taken into the lane and tx domains by their own synchronizers"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the clock tree"
