include = ["signoff/top.limits.toml", "signoff/top_feed_$feed.toml"]
design = "design.json"

# feed of the supplies: the chip's bump array (bumps), or the die's edge pins
# alone (edge), which only the run record reads
[vars]
feed = "bumps"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/eco/final.def"
gds = "build/top/eco/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "nrx_bank"
lef = "build/bank/views/nrx_bank.lef"
gds = "build/bank/layout/final.gds"
lib = { slow = "build/bank/views/nrx_bank_slow.lib", typical = "build/bank/views/nrx_bank_typical.lib", fast = "build/bank/views/nrx_bank_fast.lib" }
report = "build/signoff/bank/report.json"

[[macro]]
name = "nrx_router"
lef = "build/router/views/nrx_router.lef"
gds = "build/router/layout/final.gds"
lib = { slow = "build/router/views/nrx_router_slow.lib", typical = "build/router/views/nrx_router_typical.lib", fast = "build/router/views/nrx_router_fast.lib" }
report = "build/signoff/router/report.json"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_router/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement; in chains 0 to 7 the top's own segment is stitched ahead of the router's chain, so the router's scan inputs, which only shift reads, come from that segment's last flop, and chain 8 holds the pclk flops alone"

# resets, asserted and released at clock edges by two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted and released at clk edges by the two-flop synchronizers u_core_reset and, beside the link pins, u_link_adapter.u_pin_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted and released at pclk edges by the two-flop synchronizer u_apb_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the same synchronizers in shift mode; since design review R18 their stages are scan flops on the chains, and rst_n and presetn reach only the first stages' data inputs, which scan_en deselects while the chains shift"

# four-phase handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "APB request, a level held high until the synchronized acknowledge, the synchronized core reset state or an APB reset ends the access"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_core.ack", "u_cdc_core.busy", "u_cdc_core.in_reset"]
reason = "core acknowledge, busy flag and reset state, registered levels that rise and fall once for each access (ack, busy) or core reset (in_reset)"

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

# activity from the steady window of the sustained workload
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
