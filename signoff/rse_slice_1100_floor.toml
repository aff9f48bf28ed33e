include = "signoff/rse_slice_1100.limits.toml"
design = "designs/rse_slice_1100_floor.json"

[files]
synth = "build/1100/floor/synth/rse_slice/synth.v"
def = "build/1100/floor/slice/rse_slice.def"
gds = "build/1100/floor/slice/rse_slice.gds"

# release 2.2 is an ECO on release 2.1's recovered slice, which make rebuilds
# and checks against its committed SHA-256
[frozen]
start = "build/1100/recovered/slice/rse_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the pass-over count of release 2.2 adds gates to the routed slice of release 2.1; the netlist and logic change with the function, so they are not kept"

# bounds from the cone: 4 gates synthesized, up to 6 repair buffers on top,
# no start cell moved, removed or resized, and the cone's 4 new nets and 6
# nets that gain a pin rerouted, with as many again for neighbours that the
# router moves
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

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
