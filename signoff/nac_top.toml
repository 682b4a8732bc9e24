include = "signoff/nac_top.limits.toml"
design = "designs/nac_top.json"
patience = 6
# the chip's bumps, 50 um apart on each rail, each feeding the M9 straps under its 16 um pad;
# written by scripts/bump_points.py from the top's power grid
power.sources.VDD = [["M9", 22.000, 5.08], ["M9", 22.000, 10.41], ["M9", 28.000, 5.08], ["M9", 28.000, 10.41], ["M9", 22.000, 49.75], ["M9", 22.000, 55.08], ["M9", 22.000, 60.41], ["M9", 28.000, 49.75], ["M9", 28.000, 55.08], ["M9", 28.000, 60.41], ["M9", 22.000, 99.75], ["M9", 22.000, 105.08], ["M9", 28.000, 99.75], ["M9", 28.000, 105.08], ["M9", 70.000, 5.08], ["M9", 70.000, 10.41], ["M9", 76.000, 5.08], ["M9", 76.000, 10.41], ["M9", 82.000, 5.08], ["M9", 82.000, 10.41], ["M9", 70.000, 49.75], ["M9", 70.000, 55.08], ["M9", 70.000, 60.41], ["M9", 76.000, 49.75], ["M9", 76.000, 55.08], ["M9", 76.000, 60.41], ["M9", 82.000, 49.75], ["M9", 82.000, 55.08], ["M9", 82.000, 60.41], ["M9", 70.000, 99.75], ["M9", 70.000, 105.08], ["M9", 76.000, 99.75], ["M9", 76.000, 105.08], ["M9", 82.000, 99.75], ["M9", 82.000, 105.08], ["M9", 118.000, 5.08], ["M9", 118.000, 10.41], ["M9", 124.000, 5.08], ["M9", 124.000, 10.41], ["M9", 130.000, 5.08], ["M9", 130.000, 10.41], ["M9", 118.000, 49.75], ["M9", 118.000, 55.08], ["M9", 118.000, 60.41], ["M9", 124.000, 49.75], ["M9", 124.000, 55.08], ["M9", 124.000, 60.41], ["M9", 130.000, 49.75], ["M9", 130.000, 55.08], ["M9", 130.000, 60.41], ["M9", 118.000, 99.75], ["M9", 118.000, 105.08], ["M9", 124.000, 99.75], ["M9", 124.000, 105.08], ["M9", 130.000, 99.75], ["M9", 130.000, 105.08], ["M9", 172.000, 5.08], ["M9", 172.000, 10.41], ["M9", 178.000, 5.08], ["M9", 178.000, 10.41], ["M9", 172.000, 49.75], ["M9", 172.000, 55.08], ["M9", 172.000, 60.41], ["M9", 178.000, 49.75], ["M9", 178.000, 55.08], ["M9", 178.000, 60.41], ["M9", 172.000, 99.75], ["M9", 172.000, 105.08], ["M9", 178.000, 99.75], ["M9", 178.000, 105.08], ["M9", 220.000, 5.08], ["M9", 220.000, 10.41], ["M9", 226.000, 5.08], ["M9", 226.000, 10.41], ["M9", 232.000, 5.08], ["M9", 232.000, 10.41], ["M9", 220.000, 49.75], ["M9", 220.000, 55.08], ["M9", 220.000, 60.41], ["M9", 226.000, 49.75], ["M9", 226.000, 55.08], ["M9", 226.000, 60.41], ["M9", 232.000, 49.75], ["M9", 232.000, 55.08], ["M9", 232.000, 60.41], ["M9", 220.000, 99.75], ["M9", 220.000, 105.08], ["M9", 226.000, 99.75], ["M9", 226.000, 105.08], ["M9", 232.000, 99.75], ["M9", 232.000, 105.08], ["M9", 268.000, 5.08], ["M9", 268.000, 10.41], ["M9", 274.000, 5.08], ["M9", 274.000, 10.41], ["M9", 280.000, 5.08], ["M9", 280.000, 10.41], ["M9", 268.000, 49.75], ["M9", 268.000, 55.08], ["M9", 268.000, 60.41], ["M9", 274.000, 49.75], ["M9", 274.000, 55.08], ["M9", 274.000, 60.41], ["M9", 280.000, 49.75], ["M9", 280.000, 55.08], ["M9", 280.000, 60.41], ["M9", 268.000, 99.75], ["M9", 268.000, 105.08], ["M9", 274.000, 99.75], ["M9", 274.000, 105.08], ["M9", 280.000, 99.75], ["M9", 280.000, 105.08], ["M9", 322.000, 5.08], ["M9", 322.000, 10.41], ["M9", 328.000, 5.08], ["M9", 328.000, 10.41], ["M9", 322.000, 49.75], ["M9", 322.000, 55.08], ["M9", 322.000, 60.41], ["M9", 328.000, 49.75], ["M9", 328.000, 55.08], ["M9", 328.000, 60.41], ["M9", 322.000, 99.75], ["M9", 322.000, 105.08], ["M9", 328.000, 99.75], ["M9", 328.000, 105.08], ["M9", 370.000, 5.08], ["M9", 370.000, 10.41], ["M9", 376.000, 5.08], ["M9", 376.000, 10.41], ["M9", 382.000, 5.08], ["M9", 382.000, 10.41], ["M9", 370.000, 49.75], ["M9", 370.000, 55.08], ["M9", 370.000, 60.41], ["M9", 376.000, 49.75], ["M9", 376.000, 55.08], ["M9", 376.000, 60.41], ["M9", 382.000, 49.75], ["M9", 382.000, 55.08], ["M9", 382.000, 60.41], ["M9", 370.000, 99.75], ["M9", 370.000, 105.08], ["M9", 376.000, 99.75], ["M9", 376.000, 105.08], ["M9", 382.000, 99.75], ["M9", 382.000, 105.08], ["M9", 418.000, 5.08], ["M9", 418.000, 10.41], ["M9", 424.000, 5.08], ["M9", 424.000, 10.41], ["M9", 430.000, 5.08], ["M9", 430.000, 10.41], ["M9", 418.000, 49.75], ["M9", 418.000, 55.08], ["M9", 418.000, 60.41], ["M9", 424.000, 49.75], ["M9", 424.000, 55.08], ["M9", 424.000, 60.41], ["M9", 430.000, 49.75], ["M9", 430.000, 55.08], ["M9", 430.000, 60.41], ["M9", 418.000, 99.75], ["M9", 418.000, 105.08], ["M9", 424.000, 99.75], ["M9", 424.000, 105.08], ["M9", 430.000, 99.75], ["M9", 430.000, 105.08], ["M9", 472.000, 5.08], ["M9", 472.000, 10.41], ["M9", 478.000, 5.08], ["M9", 478.000, 10.41], ["M9", 472.000, 49.75], ["M9", 472.000, 55.08], ["M9", 472.000, 60.41], ["M9", 478.000, 49.75], ["M9", 478.000, 55.08], ["M9", 478.000, 60.41], ["M9", 472.000, 99.75], ["M9", 472.000, 105.08], ["M9", 478.000, 99.75], ["M9", 478.000, 105.08], ["M9", 520.000, 5.08], ["M9", 520.000, 10.41], ["M9", 526.000, 5.08], ["M9", 526.000, 10.41], ["M9", 532.000, 5.08], ["M9", 532.000, 10.41], ["M9", 520.000, 49.75], ["M9", 520.000, 55.08], ["M9", 520.000, 60.41], ["M9", 526.000, 49.75], ["M9", 526.000, 55.08], ["M9", 526.000, 60.41], ["M9", 532.000, 49.75], ["M9", 532.000, 55.08], ["M9", 532.000, 60.41], ["M9", 520.000, 99.75], ["M9", 520.000, 105.08], ["M9", 526.000, 99.75], ["M9", 526.000, 105.08], ["M9", 532.000, 99.75], ["M9", 532.000, 105.08]]
power.sources.VSS = [["M9", 43.000, 5.08], ["M9", 43.000, 10.41], ["M9", 49.000, 5.08], ["M9", 49.000, 10.41], ["M9", 55.000, 5.08], ["M9", 55.000, 10.41], ["M9", 43.000, 49.75], ["M9", 43.000, 55.08], ["M9", 43.000, 60.41], ["M9", 49.000, 49.75], ["M9", 49.000, 55.08], ["M9", 49.000, 60.41], ["M9", 55.000, 49.75], ["M9", 55.000, 55.08], ["M9", 55.000, 60.41], ["M9", 43.000, 99.75], ["M9", 43.000, 105.08], ["M9", 49.000, 99.75], ["M9", 49.000, 105.08], ["M9", 55.000, 99.75], ["M9", 55.000, 105.08], ["M9", 97.000, 5.08], ["M9", 97.000, 10.41], ["M9", 103.000, 5.08], ["M9", 103.000, 10.41], ["M9", 97.000, 49.75], ["M9", 97.000, 55.08], ["M9", 97.000, 60.41], ["M9", 103.000, 49.75], ["M9", 103.000, 55.08], ["M9", 103.000, 60.41], ["M9", 97.000, 99.75], ["M9", 97.000, 105.08], ["M9", 103.000, 99.75], ["M9", 103.000, 105.08], ["M9", 145.000, 5.08], ["M9", 145.000, 10.41], ["M9", 151.000, 5.08], ["M9", 151.000, 10.41], ["M9", 157.000, 5.08], ["M9", 157.000, 10.41], ["M9", 145.000, 49.75], ["M9", 145.000, 55.08], ["M9", 145.000, 60.41], ["M9", 151.000, 49.75], ["M9", 151.000, 55.08], ["M9", 151.000, 60.41], ["M9", 157.000, 49.75], ["M9", 157.000, 55.08], ["M9", 157.000, 60.41], ["M9", 145.000, 99.75], ["M9", 145.000, 105.08], ["M9", 151.000, 99.75], ["M9", 151.000, 105.08], ["M9", 157.000, 99.75], ["M9", 157.000, 105.08], ["M9", 193.000, 5.08], ["M9", 193.000, 10.41], ["M9", 199.000, 5.08], ["M9", 199.000, 10.41], ["M9", 205.000, 5.08], ["M9", 205.000, 10.41], ["M9", 193.000, 49.75], ["M9", 193.000, 55.08], ["M9", 193.000, 60.41], ["M9", 199.000, 49.75], ["M9", 199.000, 55.08], ["M9", 199.000, 60.41], ["M9", 205.000, 49.75], ["M9", 205.000, 55.08], ["M9", 205.000, 60.41], ["M9", 193.000, 99.75], ["M9", 193.000, 105.08], ["M9", 199.000, 99.75], ["M9", 199.000, 105.08], ["M9", 205.000, 99.75], ["M9", 205.000, 105.08], ["M9", 247.000, 5.08], ["M9", 247.000, 10.41], ["M9", 253.000, 5.08], ["M9", 253.000, 10.41], ["M9", 247.000, 49.75], ["M9", 247.000, 55.08], ["M9", 247.000, 60.41], ["M9", 253.000, 49.75], ["M9", 253.000, 55.08], ["M9", 253.000, 60.41], ["M9", 247.000, 99.75], ["M9", 247.000, 105.08], ["M9", 253.000, 99.75], ["M9", 253.000, 105.08], ["M9", 295.000, 5.08], ["M9", 295.000, 10.41], ["M9", 301.000, 5.08], ["M9", 301.000, 10.41], ["M9", 307.000, 5.08], ["M9", 307.000, 10.41], ["M9", 295.000, 49.75], ["M9", 295.000, 55.08], ["M9", 295.000, 60.41], ["M9", 301.000, 49.75], ["M9", 301.000, 55.08], ["M9", 301.000, 60.41], ["M9", 307.000, 49.75], ["M9", 307.000, 55.08], ["M9", 307.000, 60.41], ["M9", 295.000, 99.75], ["M9", 295.000, 105.08], ["M9", 301.000, 99.75], ["M9", 301.000, 105.08], ["M9", 307.000, 99.75], ["M9", 307.000, 105.08], ["M9", 343.000, 5.08], ["M9", 343.000, 10.41], ["M9", 349.000, 5.08], ["M9", 349.000, 10.41], ["M9", 355.000, 5.08], ["M9", 355.000, 10.41], ["M9", 343.000, 49.75], ["M9", 343.000, 55.08], ["M9", 343.000, 60.41], ["M9", 349.000, 49.75], ["M9", 349.000, 55.08], ["M9", 349.000, 60.41], ["M9", 355.000, 49.75], ["M9", 355.000, 55.08], ["M9", 355.000, 60.41], ["M9", 343.000, 99.75], ["M9", 343.000, 105.08], ["M9", 349.000, 99.75], ["M9", 349.000, 105.08], ["M9", 355.000, 99.75], ["M9", 355.000, 105.08], ["M9", 397.000, 5.08], ["M9", 397.000, 10.41], ["M9", 403.000, 5.08], ["M9", 403.000, 10.41], ["M9", 397.000, 49.75], ["M9", 397.000, 55.08], ["M9", 397.000, 60.41], ["M9", 403.000, 49.75], ["M9", 403.000, 55.08], ["M9", 403.000, 60.41], ["M9", 397.000, 99.75], ["M9", 397.000, 105.08], ["M9", 403.000, 99.75], ["M9", 403.000, 105.08], ["M9", 445.000, 5.08], ["M9", 445.000, 10.41], ["M9", 451.000, 5.08], ["M9", 451.000, 10.41], ["M9", 457.000, 5.08], ["M9", 457.000, 10.41], ["M9", 445.000, 49.75], ["M9", 445.000, 55.08], ["M9", 445.000, 60.41], ["M9", 451.000, 49.75], ["M9", 451.000, 55.08], ["M9", 451.000, 60.41], ["M9", 457.000, 49.75], ["M9", 457.000, 55.08], ["M9", 457.000, 60.41], ["M9", 445.000, 99.75], ["M9", 445.000, 105.08], ["M9", 451.000, 99.75], ["M9", 451.000, 105.08], ["M9", 457.000, 99.75], ["M9", 457.000, 105.08], ["M9", 493.000, 5.08], ["M9", 493.000, 10.41], ["M9", 499.000, 5.08], ["M9", 499.000, 10.41], ["M9", 505.000, 5.08], ["M9", 505.000, 10.41], ["M9", 493.000, 49.75], ["M9", 493.000, 55.08], ["M9", 493.000, 60.41], ["M9", 499.000, 49.75], ["M9", 499.000, 55.08], ["M9", 499.000, 60.41], ["M9", 505.000, 49.75], ["M9", 505.000, 55.08], ["M9", 505.000, 60.41], ["M9", 493.000, 99.75], ["M9", 493.000, 105.08], ["M9", 499.000, 99.75], ["M9", 499.000, 105.08], ["M9", 505.000, 99.75], ["M9", 505.000, 105.08], ["M9", 547.000, 5.08], ["M9", 547.000, 10.41], ["M9", 547.000, 49.75], ["M9", 547.000, 55.08], ["M9", 547.000, 60.41], ["M9", 547.000, 99.75], ["M9", 547.000, 105.08]]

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
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; each slice's scan inputs, which the RTL ties to the top's ports and the slice reads only in shift, then take the last flop of the segment of top flops ahead of the slice"

# ahead of the reset entry, so that it takes the slices' reset pins
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
reason = "each slice releases the core reset through a synchronizer of its own, which the slice's sign-off run checks"

# ahead of the reset entry, so that it takes the AHB-Lite slave's bus side
[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_spine.u_ahb_slave.state", "u_spine.u_ahb_slave.request", "u_spine.u_ahb_slave.hreadyout_register", "u_spine.u_ahb_slave.ahb_hresp"]
reason = "the AHB-Lite slave's transfer state resets synchronously from the fabric reset pin, so that it takes the first address phase after the release, as a master that shares the reset may start one there; the bus releases that reset after a fabric edge, and the pin is timed into these registers by its input delay and the one core period bound of the reset ports. The master drives IDLE until that edge, so a late release changes no state and only opens the ready one edge later"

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

# the event path at the ports: lone events, events of one slice close together and pairs of slices
[[extra_bench]]
top = "nac_event_tb"
files = ["tb/event/nac_event_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=lone", "+test=pair"]

# the descriptor ports at a core reset asserted inside a cycle, and every port's owner against writes beside its slot
[[extra_bench]]
top = "nac_port_tb"
files = ["tb/port/nac_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_ready", "+test=owner"]

# the AHB-Lite slave on a bus shared with other slaves, in the first fabric cycles after a fabric reset and
# around a core reset
[[extra_bench]]
top = "nac_ahb_tb"
files = ["tb/ahb/nac_ahb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=write_after_release", "+test=read_after_release", "+test=idle_first_edge", "+test=idle_second_edge", "+test=idle_after_abandon", "+test=core_held", "+test=core_release"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are the transfers with HTRANS[1] set, and IDLE and BUSY, which differ from them only there, both take no action"
