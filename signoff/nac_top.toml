include = "signoff/nac_top.limits.toml"
design = "designs/nac_top.json"
patience = 6
# the chip's bumps, 50 um apart on each rail, each feeding the M9 straps under its 16 um pad;
# written by scripts/bump_points.py from the top's power grid
power.sources.VDD = [["M9", 22.000, 24.75], ["M9", 22.000, 30.08], ["M9", 22.000, 35.41], ["M9", 28.000, 24.75], ["M9", 28.000, 30.08], ["M9", 28.000, 35.41], ["M9", 22.000, 74.75], ["M9", 22.000, 80.08], ["M9", 22.000, 85.41], ["M9", 28.000, 74.75], ["M9", 28.000, 80.08], ["M9", 28.000, 85.41], ["M9", 70.000, 24.75], ["M9", 70.000, 30.08], ["M9", 70.000, 35.41], ["M9", 76.000, 24.75], ["M9", 76.000, 30.08], ["M9", 76.000, 35.41], ["M9", 82.000, 24.75], ["M9", 82.000, 30.08], ["M9", 82.000, 35.41], ["M9", 70.000, 74.75], ["M9", 70.000, 80.08], ["M9", 70.000, 85.41], ["M9", 76.000, 74.75], ["M9", 76.000, 80.08], ["M9", 76.000, 85.41], ["M9", 82.000, 74.75], ["M9", 82.000, 80.08], ["M9", 82.000, 85.41], ["M9", 118.000, 24.75], ["M9", 118.000, 30.08], ["M9", 118.000, 35.41], ["M9", 124.000, 24.75], ["M9", 124.000, 30.08], ["M9", 124.000, 35.41], ["M9", 130.000, 24.75], ["M9", 130.000, 30.08], ["M9", 130.000, 35.41], ["M9", 118.000, 74.75], ["M9", 118.000, 80.08], ["M9", 118.000, 85.41], ["M9", 124.000, 74.75], ["M9", 124.000, 80.08], ["M9", 124.000, 85.41], ["M9", 130.000, 74.75], ["M9", 130.000, 80.08], ["M9", 130.000, 85.41], ["M9", 172.000, 24.75], ["M9", 172.000, 30.08], ["M9", 172.000, 35.41], ["M9", 178.000, 24.75], ["M9", 178.000, 30.08], ["M9", 178.000, 35.41], ["M9", 172.000, 74.75], ["M9", 172.000, 80.08], ["M9", 172.000, 85.41], ["M9", 178.000, 74.75], ["M9", 178.000, 80.08], ["M9", 178.000, 85.41], ["M9", 220.000, 24.75], ["M9", 220.000, 30.08], ["M9", 220.000, 35.41], ["M9", 226.000, 24.75], ["M9", 226.000, 30.08], ["M9", 226.000, 35.41], ["M9", 232.000, 24.75], ["M9", 232.000, 30.08], ["M9", 232.000, 35.41], ["M9", 220.000, 74.75], ["M9", 220.000, 80.08], ["M9", 220.000, 85.41], ["M9", 226.000, 74.75], ["M9", 226.000, 80.08], ["M9", 226.000, 85.41], ["M9", 232.000, 74.75], ["M9", 232.000, 80.08], ["M9", 232.000, 85.41], ["M9", 268.000, 24.75], ["M9", 268.000, 30.08], ["M9", 268.000, 35.41], ["M9", 274.000, 24.75], ["M9", 274.000, 30.08], ["M9", 274.000, 35.41], ["M9", 280.000, 24.75], ["M9", 280.000, 30.08], ["M9", 280.000, 35.41], ["M9", 268.000, 74.75], ["M9", 268.000, 80.08], ["M9", 268.000, 85.41], ["M9", 274.000, 74.75], ["M9", 274.000, 80.08], ["M9", 274.000, 85.41], ["M9", 280.000, 74.75], ["M9", 280.000, 80.08], ["M9", 280.000, 85.41], ["M9", 322.000, 24.75], ["M9", 322.000, 30.08], ["M9", 322.000, 35.41], ["M9", 328.000, 24.75], ["M9", 328.000, 30.08], ["M9", 328.000, 35.41], ["M9", 322.000, 74.75], ["M9", 322.000, 80.08], ["M9", 322.000, 85.41], ["M9", 328.000, 74.75], ["M9", 328.000, 80.08], ["M9", 328.000, 85.41], ["M9", 370.000, 24.75], ["M9", 370.000, 30.08], ["M9", 370.000, 35.41], ["M9", 376.000, 24.75], ["M9", 376.000, 30.08], ["M9", 376.000, 35.41], ["M9", 382.000, 24.75], ["M9", 382.000, 30.08], ["M9", 382.000, 35.41], ["M9", 370.000, 74.75], ["M9", 370.000, 80.08], ["M9", 370.000, 85.41], ["M9", 376.000, 74.75], ["M9", 376.000, 80.08], ["M9", 376.000, 85.41], ["M9", 382.000, 74.75], ["M9", 382.000, 80.08], ["M9", 382.000, 85.41], ["M9", 418.000, 24.75], ["M9", 418.000, 30.08], ["M9", 418.000, 35.41], ["M9", 424.000, 24.75], ["M9", 424.000, 30.08], ["M9", 424.000, 35.41], ["M9", 430.000, 24.75], ["M9", 430.000, 30.08], ["M9", 430.000, 35.41], ["M9", 418.000, 74.75], ["M9", 418.000, 80.08], ["M9", 418.000, 85.41], ["M9", 424.000, 74.75], ["M9", 424.000, 80.08], ["M9", 424.000, 85.41], ["M9", 430.000, 74.75], ["M9", 430.000, 80.08], ["M9", 430.000, 85.41], ["M9", 472.000, 24.75], ["M9", 472.000, 30.08], ["M9", 472.000, 35.41], ["M9", 478.000, 24.75], ["M9", 478.000, 30.08], ["M9", 478.000, 35.41], ["M9", 472.000, 74.75], ["M9", 472.000, 80.08], ["M9", 472.000, 85.41], ["M9", 478.000, 74.75], ["M9", 478.000, 80.08], ["M9", 478.000, 85.41], ["M9", 520.000, 24.75], ["M9", 520.000, 30.08], ["M9", 520.000, 35.41], ["M9", 526.000, 24.75], ["M9", 526.000, 30.08], ["M9", 526.000, 35.41], ["M9", 532.000, 24.75], ["M9", 532.000, 30.08], ["M9", 532.000, 35.41], ["M9", 520.000, 74.75], ["M9", 520.000, 80.08], ["M9", 520.000, 85.41], ["M9", 526.000, 74.75], ["M9", 526.000, 80.08], ["M9", 526.000, 85.41], ["M9", 532.000, 74.75], ["M9", 532.000, 80.08], ["M9", 532.000, 85.41]]
power.sources.VSS = [["M9", 43.000, 24.75], ["M9", 43.000, 30.08], ["M9", 43.000, 35.41], ["M9", 49.000, 24.75], ["M9", 49.000, 30.08], ["M9", 49.000, 35.41], ["M9", 55.000, 24.75], ["M9", 55.000, 30.08], ["M9", 55.000, 35.41], ["M9", 43.000, 74.75], ["M9", 43.000, 80.08], ["M9", 43.000, 85.41], ["M9", 49.000, 74.75], ["M9", 49.000, 80.08], ["M9", 49.000, 85.41], ["M9", 55.000, 74.75], ["M9", 55.000, 80.08], ["M9", 55.000, 85.41], ["M9", 97.000, 24.75], ["M9", 97.000, 30.08], ["M9", 97.000, 35.41], ["M9", 103.000, 24.75], ["M9", 103.000, 30.08], ["M9", 103.000, 35.41], ["M9", 97.000, 74.75], ["M9", 97.000, 80.08], ["M9", 97.000, 85.41], ["M9", 103.000, 74.75], ["M9", 103.000, 80.08], ["M9", 103.000, 85.41], ["M9", 145.000, 24.75], ["M9", 145.000, 30.08], ["M9", 145.000, 35.41], ["M9", 151.000, 24.75], ["M9", 151.000, 30.08], ["M9", 151.000, 35.41], ["M9", 157.000, 24.75], ["M9", 157.000, 30.08], ["M9", 157.000, 35.41], ["M9", 145.000, 74.75], ["M9", 145.000, 80.08], ["M9", 145.000, 85.41], ["M9", 151.000, 74.75], ["M9", 151.000, 80.08], ["M9", 151.000, 85.41], ["M9", 157.000, 74.75], ["M9", 157.000, 80.08], ["M9", 157.000, 85.41], ["M9", 193.000, 24.75], ["M9", 193.000, 30.08], ["M9", 193.000, 35.41], ["M9", 199.000, 24.75], ["M9", 199.000, 30.08], ["M9", 199.000, 35.41], ["M9", 205.000, 24.75], ["M9", 205.000, 30.08], ["M9", 205.000, 35.41], ["M9", 193.000, 74.75], ["M9", 193.000, 80.08], ["M9", 193.000, 85.41], ["M9", 199.000, 74.75], ["M9", 199.000, 80.08], ["M9", 199.000, 85.41], ["M9", 205.000, 74.75], ["M9", 205.000, 80.08], ["M9", 205.000, 85.41], ["M9", 247.000, 24.75], ["M9", 247.000, 30.08], ["M9", 247.000, 35.41], ["M9", 253.000, 24.75], ["M9", 253.000, 30.08], ["M9", 253.000, 35.41], ["M9", 247.000, 74.75], ["M9", 247.000, 80.08], ["M9", 247.000, 85.41], ["M9", 253.000, 74.75], ["M9", 253.000, 80.08], ["M9", 253.000, 85.41], ["M9", 295.000, 24.75], ["M9", 295.000, 30.08], ["M9", 295.000, 35.41], ["M9", 301.000, 24.75], ["M9", 301.000, 30.08], ["M9", 301.000, 35.41], ["M9", 307.000, 24.75], ["M9", 307.000, 30.08], ["M9", 307.000, 35.41], ["M9", 295.000, 74.75], ["M9", 295.000, 80.08], ["M9", 295.000, 85.41], ["M9", 301.000, 74.75], ["M9", 301.000, 80.08], ["M9", 301.000, 85.41], ["M9", 307.000, 74.75], ["M9", 307.000, 80.08], ["M9", 307.000, 85.41], ["M9", 343.000, 24.75], ["M9", 343.000, 30.08], ["M9", 343.000, 35.41], ["M9", 349.000, 24.75], ["M9", 349.000, 30.08], ["M9", 349.000, 35.41], ["M9", 355.000, 24.75], ["M9", 355.000, 30.08], ["M9", 355.000, 35.41], ["M9", 343.000, 74.75], ["M9", 343.000, 80.08], ["M9", 343.000, 85.41], ["M9", 349.000, 74.75], ["M9", 349.000, 80.08], ["M9", 349.000, 85.41], ["M9", 355.000, 74.75], ["M9", 355.000, 80.08], ["M9", 355.000, 85.41], ["M9", 397.000, 24.75], ["M9", 397.000, 30.08], ["M9", 397.000, 35.41], ["M9", 403.000, 24.75], ["M9", 403.000, 30.08], ["M9", 403.000, 35.41], ["M9", 397.000, 74.75], ["M9", 397.000, 80.08], ["M9", 397.000, 85.41], ["M9", 403.000, 74.75], ["M9", 403.000, 80.08], ["M9", 403.000, 85.41], ["M9", 445.000, 24.75], ["M9", 445.000, 30.08], ["M9", 445.000, 35.41], ["M9", 451.000, 24.75], ["M9", 451.000, 30.08], ["M9", 451.000, 35.41], ["M9", 457.000, 24.75], ["M9", 457.000, 30.08], ["M9", 457.000, 35.41], ["M9", 445.000, 74.75], ["M9", 445.000, 80.08], ["M9", 445.000, 85.41], ["M9", 451.000, 74.75], ["M9", 451.000, 80.08], ["M9", 451.000, 85.41], ["M9", 457.000, 74.75], ["M9", 457.000, 80.08], ["M9", 457.000, 85.41], ["M9", 493.000, 24.75], ["M9", 493.000, 30.08], ["M9", 493.000, 35.41], ["M9", 499.000, 24.75], ["M9", 499.000, 30.08], ["M9", 499.000, 35.41], ["M9", 505.000, 24.75], ["M9", 505.000, 30.08], ["M9", 505.000, 35.41], ["M9", 493.000, 74.75], ["M9", 493.000, 80.08], ["M9", 493.000, 85.41], ["M9", 499.000, 74.75], ["M9", 499.000, 80.08], ["M9", 499.000, 85.41], ["M9", 505.000, 74.75], ["M9", 505.000, 80.08], ["M9", 505.000, 85.41], ["M9", 547.000, 24.75], ["M9", 547.000, 30.08], ["M9", 547.000, 35.41], ["M9", 547.000, 74.75], ["M9", 547.000, 80.08], ["M9", 547.000, 85.41]]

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
