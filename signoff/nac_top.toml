include = "signoff/nac_top.limits.toml"
design = "designs/nac_top.json"
patience = 6
# the chip's bumps, 50 um apart on each rail: points on the M9 straps in two rows 50 um apart, about the
# die's middle, alternating between the VDD and VSS straps
power.sources.VDD = [["M9", 4.0, 30.08], ["M9", 54.0, 30.08], ["M9", 104.0, 30.08], ["M9", 154.0, 30.08], ["M9", 204.0, 30.08], ["M9", 254.0, 30.08], ["M9", 304.0, 30.08], ["M9", 354.0, 30.08], ["M9", 404.0, 30.08], ["M9", 454.0, 30.08], ["M9", 504.0, 30.08], ["M9", 4.0, 80.08], ["M9", 54.0, 80.08], ["M9", 104.0, 80.08], ["M9", 154.0, 80.08], ["M9", 204.0, 80.08], ["M9", 254.0, 80.08], ["M9", 304.0, 80.08], ["M9", 354.0, 80.08], ["M9", 404.0, 80.08], ["M9", 454.0, 80.08], ["M9", 504.0, 80.08]]
power.sources.VSS = [["M9", 31.6, 30.08], ["M9", 81.6, 30.08], ["M9", 131.6, 30.08], ["M9", 181.6, 30.08], ["M9", 231.6, 30.08], ["M9", 281.6, 30.08], ["M9", 331.6, 30.08], ["M9", 381.6, 30.08], ["M9", 431.6, 30.08], ["M9", 481.6, 30.08], ["M9", 531.6, 30.08], ["M9", 31.6, 80.08], ["M9", 81.6, 80.08], ["M9", 131.6, 80.08], ["M9", 181.6, 80.08], ["M9", 231.6, 80.08], ["M9", 281.6, 80.08], ["M9", 331.6, 80.08], ["M9", 381.6, 80.08], ["M9", 431.6, 80.08], ["M9", 481.6, 80.08], ["M9", 531.6, 80.08]]

[files]
synth = "build/nac_top/synth.v"
def = "build/nac_top/final/final.def"
gds = "build/nac_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nac_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nac_top.sdc"]

# scan ports in mode func, where the chains hold their functional value; chain 19 is on the fabric clock
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# functional ports in mode shift: 40% of the 10 ns period in, the func shares out
[[timing.port]]
name = ["desc*_valid", "desc*_data", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["desc*_ready", "verdict*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
output_ns = [0.0, 4.4]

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "nac_slice"
lef = "build/nac_slice/views/nac_slice.lef"
gds = "build/nac_slice/final/final.gds"
lib = { slow = "build/nac_slice/views/nac_slice_ss.lib", typical = "build/nac_slice/views/nac_slice_tt.lib", fast = "build/nac_slice/views/nac_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

# ahead of the reset entry, so that it takes the slices' reset pins
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
reason = "each slice releases the core reset through a synchronizer of its own, which the slice's sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "both resets are asynchronous and released through a synchronizer per level and domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset is synchronized again in the fabric domain, so that the AHB slave answers ERROR while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ahb_slave.request", "u_spine.u_registers.irq_request", "u_spine.u_request_port.acknowledge"]
reason = "the four-phase request and acknowledge and the interrupt status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb_slave.held_write", "u_spine.u_ahb_slave.held_data", "u_spine.u_ahb_slave.held_address"]
reason = "held by the AHB slave from before the request rises until the acknowledge falls; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_request_port.response_error", "u_spine.u_request_port.response_data"]
reason = "held by the core from before the acknowledge rises until the request falls; the AHB slave takes them on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are the transfers with HTRANS[1] set, and IDLE and BUSY, which differ from them only there, both take no action"
