include = "signoff/router.limits.toml"
design = "designs/router.json"

# the grade's layout; the first record of the grade times the 1.06 GHz
# layout at its clock with -D layout=eco943
[vars]
layout = "eco909"

[files]
synth = "build/router/synth/synth.v"
def = "build/router/$layout/final.def"
gds = "build/router/$layout/final.gds"

# the 1.10 GHz grade's timing ECO changes sizes, thresholds, buffers and
# places; it is compared with the signed-off 1.02 GHz base, whose logic,
# ports and tree it keeps
[frozen]
start = "build/router/layout/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.10 GHz grade is a timing ECO: it may only resize, swap threshold, buffer and move cells"

[[goal]]
figure = "period_ns"
max = 0.909

# the bench runs the router where it stands, beside the banks' SRAMs
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/router.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/router.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# partition budgets from the specification's section on clocks and modes
[[timing.port]]
name = ["cluster*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 65]

[[timing.port]]
name = ["ret*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 70]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ties and ignored bits of the word format
[[allow]]
what = "constant_output"
names = ["fwd*_data[0]", "fwd*_data[1]", "fwd*_data[2]"]
reason = "a lane's forward words carry its own lane number in the group's bits 2 to 0"

[[allow]]
what = "constant_output"
names = ["fwd*_data[63]", "cluster*_out_data[63]", "link_out_data[63]"]
reason = "bit 63 of every word is reserved and driven 0"

[[allow]]
what = "constant_output"
names = ["cluster*_out_data[62]"]
reason = "a cluster receives only resolved words, whose final flag is 1"

[[allow]]
what = "unread_input"
names = ["cluster*_in_data[62]", "cluster*_in_data[63]", "link_in_data[63]"]
reason = "the final flag is ignored on cluster inputs and the reserved bit 63 on every input"

[[allow]]
what = "unread_input"
names = ["ret*_data[0]", "ret*_data[1]", "ret*_data[2]", "ret*_data[63]"]
reason = "output words take the group's lane bits from the lane that returned them, and bit 63 is reserved"

# activity from the steady window of the sustained workload, run at the grade's clock
[power]
workload = "test=workload +period_ns=0.909"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
