include = ["signoff/top.limits.toml", "signoff/top_feed_$feed.toml"]
design = "design.json"

# feed of the supplies: the chip's bump array (bumps), or the die's edge pins
# alone (edge), which only the run record reads
[vars]
feed = "bumps"
# the grade's layout and the partitions' grade views; the first record of
# the grade times the 1.06 GHz layouts at its clock with -D layout=eco943
# -D views=eco943, and a round's frozen check names its folder as layout
layout = "eco909"
views = "eco909"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/$layout/final.def"
gds = "build/top/$layout/final.gds"

# the 1.10 GHz grade's timing ECO changes sizes, thresholds, buffers and
# places; it is compared with the signed-off 1.02 GHz top, its hold ECO's
# layout, and M8 and M9 hold only the grid
[frozen]
start = "build/top/eco/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the 1.10 GHz grade is a timing ECO: it may only resize, swap threshold, buffer and move cells, and leaves the power grid as it is"

[[goal]]
figure = "period_ns"
max = 0.909

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "nrx_bank"
lef = "build/bank/$views/views/nrx_bank.lef"
gds = "build/bank/$views/final.gds"
lib = { slow = "build/bank/$views/views/nrx_bank_slow.lib", typical = "build/bank/$views/views/nrx_bank_typical.lib", fast = "build/bank/$views/views/nrx_bank_fast.lib" }
report = "build/signoff/bank_fast/report.json"

[[macro]]
name = "nrx_router"
lef = "build/router/$views/views/nrx_router.lef"
gds = "build/router/$views/final.gds"
lib = { slow = "build/router/$views/views/nrx_router_slow.lib", typical = "build/router/$views/views/nrx_router_typical.lib", fast = "build/router/$views/views/nrx_router_fast.lib" }
report = "build/signoff/router_fast/report.json"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_router/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement; the top's own segment of each chain is stitched ahead of the router's chain, so the router's scan inputs, which only shift reads, come from that segment's last flop"

# resets, asserted at once and released by two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, released by u_core_reset and, beside the link pins, by u_link_adapter.u_pin_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, released by u_apb_reset in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, whose stages are no scan flops and are kept out of the chains"

# four-phase handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request, held high until the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_core.ack", "u_cdc_core.busy", "u_cdc_core.in_reset"]
reason = "core acknowledge, busy flag and reset state, levels that change once for each access or reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_index", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
gated_by = ["u_cdc_core.u_request_sync.stage2"]
reason = "command held in pclk registers from before the request rises until the access ends, latched by the core's clock gate on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_core.rdata"]
gated_by = ["u_apb_slave.u_core_sync.stage2"]
reason = "read data held in clk registers while the acknowledge is high, taken by the APB side on the synchronized acknowledge"

# ignored inputs and tied outputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on apb_psel alone and ends with apb_pready, so the enable phase adds nothing"

[[allow]]
what = "unread_input"
names = ["link_in_data[63]"]
reason = "bit 63 of every word is reserved and ignored on input"

[[allow]]
what = "constant_output"
names = ["link_out_data[63]"]
reason = "bit 63 of every word is reserved and driven 0"

# activity from the steady window of the sustained workload, run at the grade's clock
[power]
workload = "test=workload +period_ns=0.909"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
