include = "signoff/softshell_dce.limits.toml"
design = "design.json"

[files]
synth = "build/softshell_dce/synth.v"
def = "build/softshell_dce/final.def"
gds = "build/softshell_dce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by placement and ordered by clock leaf after the clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and passes as data through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops are not scanned, so in shift mode rst_n still reaches only them"
