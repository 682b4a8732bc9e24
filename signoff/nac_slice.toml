include = "signoff/nac_slice.limits.toml"
design = "designs/nac_slice.json"
patience = 3

[files]
synth = "build/nac_slice/synth/netlist.v"
def = "build/nac_slice/final/final.def"
gds = "build/nac_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nac_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nac_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous and released through the slice's own synchronizer"
