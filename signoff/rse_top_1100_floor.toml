include = "signoff/rse_top_1100.limits.toml"
design = "designs/rse_top_1100_floor.json"

# the top reads eight slices flat in its layout checks
patience = 3

[files]
synth = "build/1100/synth/rse_top/synth.v"
def = "build/1100/floor/top/rse_top.def"
gds = "build/1100/floor/top/rse_top.gds"

# the top's layout is release 2.1's, merged with the new slice's GDS. The
# start is OpenROAD's database of release 2.1's top DEF, because the sign-off
# command refuses a start that is the final DEF itself
[frozen]
start = "build/1100/floor/top/start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.2 changes only the slice, so the top's own layout stays that of release 2.1"

[[mode]]
name = "func"
sdc = ["constraints/1100/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100/rse_top.shift.sdc"]

[[macro]]
name = "rse_slice"
report = "build/signoff/rse_slice_1100_floor/report.json"
lef = "build/1100/floor/slice/views/rse_slice.lef"
gds = "build/1100/floor/slice/rse_slice.gds"
lib = { slow = "build/1100/floor/slice/views/rse_slice_ss.lib", typical = "build/1100/floor/slice/views/rse_slice_tt.lib", fast = "build/1100/floor/slice/views/rse_slice_ff.lib" }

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
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "each slice synchronizes rst_n by two flip-flops of its own, which the slice's own sign-off run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flip-flops of the domain that it resets; the register port's reg_clk side synchronizes rst_n as well, to abort a transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_front.front_req", "u_regport_core.core_ack", "u_regport_core.core_busy"]
modes = ["func"]
reason = "four-phase request, acknowledge and busy levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport_front.held_*", "u_regport_core.core_rdata*"]
modes = ["func"]
reason = "address, data and read data are held while the synchronized request or acknowledge is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en low"
