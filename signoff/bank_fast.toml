include = "signoff/bank.limits.toml"
design = "designs/bank.json"

# the grade's layout; the first record of the grade times the 1.06 GHz
# layout at its clock with -D layout=eco943
[vars]
layout = "eco909"

[files]
synth = "build/bank/synth/synth.v"
def = "build/bank/$layout/final.def"
gds = "build/bank/$layout/final.gds"

# the 1.10 GHz grade's timing ECO changes sizes, thresholds, buffers and
# places; it is compared with the signed-off 1.02 GHz base, whose logic,
# ports and tree it keeps
[frozen]
start = "build/bank/layout/final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.10 GHz grade is a timing ECO: it may only resize, swap threshold, buffer and move cells, and one bank master serves all four placements"

[[goal]]
figure = "period_ns"
max = 0.909

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bank.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# partition budgets from the specification's section on clocks and modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ignored bits of the word formats
[[allow]]
what = "unread_input"
names = ["fwd*_data[0]", "fwd*_data[63]"]
reason = "each lane knows its own lane bit of the group, and bit 63 is reserved"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[59]", "cfg_wdata[60]", "cfg_wdata[61]", "cfg_wdata[62]", "cfg_wdata[63]"]
reason = "bits 63 to 59 are zero in both the partial and the descriptor word, and are stored as zero"

# activity from the steady window of the sustained workload, run at the grade's clock
[power]
workload = "test=workload +period_ns=0.909"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
