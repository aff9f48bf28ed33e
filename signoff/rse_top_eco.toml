include = "signoff/rse_top.limits.toml"
design = "designs/rse_top_eco.json"

# the top reads eight slices flat in its layout checks
patience = 3

[files]
synth = "build/synth/rse_top/synth.v"
def = "build/top/final/rse_top.def"
gds = "build/eco/top/rse_top.gds"

# the top's layout is release 1.1's, merged with the ECO slice's GDS. The
# start is OpenROAD's database of the top's release DEF, because the sign-off
# command refuses a start that is the final DEF itself and can't read the
# layout tool's own database
[frozen]
start = "build/eco/top/start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 changes only the slice, so the top's own layout stays that of release 1.1"

[[mode]]
name = "func"
sdc = ["constraints/rse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top.shift.sdc"]

[[macro]]
name = "rse_slice"
report = "build/signoff/rse_slice_eco/report.json"
lef = "build/eco/slice/views/rse_slice.lef"
gds = "build/eco/slice/final/rse_slice.gds"
lib = { slow = "build/eco/slice/views/rse_slice_ss.lib", typical = "build/eco/slice/views/rse_slice_tt.lib", fast = "build/eco/slice/views/rse_slice_ff.lib" }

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
