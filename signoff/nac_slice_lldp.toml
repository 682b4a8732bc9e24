# release 1.3: the slice after the LLDP change, a metal-only change on release 1.2's final database
include = "signoff/nac_slice_lldp.limits.toml"
design = "build/eco/lldp/src/designs/nac_slice.json"
patience = 3

[files]
synth = "build/eco/lldp/nac_slice/synth.v"
def = "build/eco/lldp/nac_slice/final/final.def"
gds = "build/eco/lldp/nac_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nac_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nac_slice.sdc"]

# slice port budgets: shares of the core period from the mean clock arrival, the same in every position and orientation
[[timing.port]]
name = ["desc_valid", "desc_data"]
input_pct = [0, 45]

[[timing.port]]
name = "desc_ready"
output_pct = [0, 55]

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
files = ["build/eco/lldp/src/tb/slice/nac_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=install", "+test=slot_write", "+test=sweep", "+test=register_write", "+test=first_pass", "+test=lldp"]

# a metal-only change on release 1.2's final database: cells, places, pins, tree and the layers that the
# changed nets do not reach stay as they were
[frozen]
# release 1.2's build/nac_slice/final/final.odb is written in a newer schema than the sign-off's OpenROAD reads, so
# the start is the same layout read from its DEF, whose digest run record 017 gives, and written by OpenROAD
start = "build/eco/lldp/start/nac_slice.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's own nets: 13 new, 18 leaves that gain a load, the old cone's output and two spare tie nets
[[goal]]
figure = "nets_rerouted"
max = 34
