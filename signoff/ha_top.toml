include = "signoff/ha_top.limits.toml"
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

# hardened partitions; their views join at the first routed build
[[macro]]
name = "ha_slice"

[[macro]]
name = "ha_order"
