include = ["signoff/ha_top.limits.toml", "signoff/ha_top_bumps.toml"]
design = "designs/ha_top.json"

[files]
synth = "build/ha_top/1_synth.v"
odb = "build/ha_top/6_final.odb"
gds = "build/ha_top/6_final.gds"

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

# hardened partitions, from the views of their routed layouts
[[macro]]
name = "ha_slice"
lef = "build/views/ha_slice.lef"
gds = "build/views/ha_slice.gds"
lib = { slow = "build/views/ha_slice_slow.lib", typical = "build/views/ha_slice_typical.lib", fast = "build/views/ha_slice_fast.lib" }

[[macro]]
name = "ha_order"
lef = "build/views/ha_order.lef"
gds = "build/views/ha_order.gds"
lib = { slow = "build/views/ha_order_slow.lib", typical = "build/views/ha_order_typical.lib", fast = "build/views/ha_order_fast.lib" }

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain's lockup latches, where a chain changes clock root and before it leaves the level, as in the plan's scan section"
