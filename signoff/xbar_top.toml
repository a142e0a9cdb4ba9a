include = ["signoff/xbar_top.limits.toml", "flow/xbar_top/power_sources.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top/shift.sdc"]

[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top/final/xbar_top.def"
gds = "build/xbar_top/final/xbar_top.gds"

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "xbar_port"
lef = "build/xbar_port/views/xbar_port.lef"
gds = "build/xbar_port/final/xbar_port.gds"
lib = { slow = "build/xbar_port/views/xbar_port_slow.lib", typical = "build/xbar_port/views/xbar_port_typical.lib", fast = "build/xbar_port/views/xbar_port_fast.lib" }
report = "build/signoff/xbar_port/report.json"

# Port budgets that the specification leaves to the slice
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p*_rx_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p*_tx_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"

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
from = ["u_apb.request"]
to = ["u_registers.u_request_sync*"]
reason = "APB request level of the four-phase handshake, into core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.ready"]
to = ["u_apb.u_acknowledge_sync*", "u_apb.u_ready_sync*"]
reason = "acknowledge and core ready levels, into pclk through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.write_data"]
reason = "APB access, held while request is high and read after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "read data, held while acknowledge is high and read after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "presetn"]
reason = "asynchronous core and APB resets, each synchronized in its own domain"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["p*_rx_rst_n", "p*_tx_rst_n"]
reason = "asynchronous lane and tx resets, which go straight to the partitions and are synchronized there"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the clock tree"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are whole words, so the byte address bits go unused; the slave starts an access in the setup phase, which already holds address and data, so it needs no penable; no register holds more than pwdata[7:0], and a write to a counter is ignored"

# Release 1.2's aim for the SRAM clock gates, on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 300
