include = ["signoff/ha_top.limits.toml", "signoff/ha_top_bumps.toml"]
design = "designs/ha_top_a1.json"

[files]
synth = "build/a1_flow/ha_top/1_synth.v"
odb = "build/a1_flow/ha_top/6_final.odb"
gds = "build/a1_flow/ha_top/6_final.gds"

# metal-only respin on the routed A0 database: spare cells are connected by
# metal and via changes alone, so every cell keeps its place and every layer
# below M1 stays as in A0
[frozen]
start = "build/ha_top/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "A1 is a metal-only change of the A0 layout, which keeps every instance and its placement and every layer below M1"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ha_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ha_top_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the only asynchronous input, taken by a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# hardened partitions: the A1 slice and the A0 ordering partition, from the
# A1 views folder, where the A1 flow writes the slice's views and copies A0's
[[macro]]
name = "ha_slice"
lef = "build/a1_flow/views/ha_slice.lef"
gds = "build/a1_flow/views/ha_slice.gds"
lib = { slow = "build/a1_flow/views/ha_slice_slow.lib", typical = "build/a1_flow/views/ha_slice_typical.lib", fast = "build/a1_flow/views/ha_slice_fast.lib" }

[[macro]]
name = "ha_order"
lef = "build/a1_flow/views/ha_order.lef"
gds = "build/a1_flow/views/ha_order.gds"
lib = { slow = "build/a1_flow/views/ha_order_slow.lib", typical = "build/a1_flow/views/ha_order_typical.lib", fast = "build/a1_flow/views/ha_order_fast.lib" }

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain's lockup latches, where a chain changes clock root and before it leaves the level, as in the plan's scan section"

# AXI4-Lite bits that the CSR map leaves unused (the interface's CSR section):
# address bits 1:0 are ignored, no field lies in write data bits 31:9, and
# only the strobes of bytes 0 and 1 reach a field (CTRL and STICKY). In A1
# write data bits 7:4 clear STICKY bits 7:4.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the CSR map's fields lie in write data bits 8 and 7:0 of byte lanes 0 and 1, and addresses are word-aligned with bits 1:0 ignored, as the interface's CSR section states"

# The CSR block responds OKAY (0) or SLVERR (2), so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the interface's CSR section has only OKAY (0) and SLVERR (2) responses, whose bit 0 is 0"
