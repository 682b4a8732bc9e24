include = "signoff/nac_slice.limits.toml"
design = "designs/nac_slice.json"
patience = 3

[files]
synth = "build/nac_slice/synth.v"
def = "build/nac_slice/final/final.def"
gds = "build/nac_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nac_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nac_slice.sdc"]

# slice port budgets: shares of the core period from the mean clock arrival, the same in every position and orientation
[[timing.port]]
name = ["desc_valid", "desc_data"]
input_pct = [0, 50]

[[timing.port]]
name = "desc_ready"
output_pct = [0, 60]

[[timing.port]]
name = ["evt_credit", "tick", "cmd_valid", "cmd_op", "cmd_addr", "cmd_wdata", "scan_in"]
input_pct = [0, 40]

[[timing.port]]
name = ["res_valid", "res_data", "evt_valid", "evt_data", "rsp_valid", "rsp_status", "rsp_rdata", "scan_out"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# the top's queue, which the bench around the slice needs
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asynchronous and released through the slice's own synchronizer"

# the slice alone at its own ports: each write against lookups of its slot on both sides of its edge
[[extra_bench]]
top = "nac_slice_tb"
files = ["tb/slice/nac_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=install", "+test=slot_write", "+test=sweep", "+test=register_write", "+test=first_pass"]

# desc_ready at the slice's own ports when the core reset is asserted inside a cycle
[[extra_bench]]
top = "nac_slice_port_tb"
files = ["tb/slice_port/nac_slice_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_ready"]
