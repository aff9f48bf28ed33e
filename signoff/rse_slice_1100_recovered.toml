include = "signoff/rse_slice_1100.limits.toml"
design = "designs/rse_slice_1100.json"

[files]
synth = "build/1100/synth/rse_slice/synth.v"
def = "build/1100/recovered/slice/rse_slice.def"
gds = "build/1100/recovered/slice/rse_slice.gds"

# release 2.0's routed slice with only the threshold flavor of some cells
# changed: the same cells in the same places, the same clock tree and every
# wire and via as routed. Release 2.0's layout is what make rebuilds under
# its committed SHA-256
[frozen]
start = "build/1100/slice/final/rse_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "leakage recovery swaps cells for their twins of another threshold, which share footprint and pins, on release 2.0's routed slice"

[[mode]]
name = "func"
sdc = ["constraints/1100/rse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100/rse_slice.shift.sdc"]

# the slice's own budgets: the top's 430 ps on the pg ports plus 35 ps for its port buffer and
# wire (the best approved buffer took 26.5 ps on the placed top),
# and 550 ps on the broadcast and configuration buses, whose spine segment the top times
[[timing.port]]
name = ["pg_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bc_*", "cfg_*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by two flip-flops in the slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en low"
