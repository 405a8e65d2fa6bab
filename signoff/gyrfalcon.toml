include = "signoff/gyrfalcon.limits.toml"
design = "designs/gyrfalcon.json"
patience = 4

# Layout results; -D build=FOLDER judges a copy of them
[vars]
build = "build"

[files]
synth = "$build/gyrfalcon/synth/synth.v"
def = "$build/gyrfalcon/finish/final.def"
gds = "$build/gyrfalcon/finish/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gyrfalcon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gyrfalcon_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "bank"
lef = "$build/bank/views/bank.lef"
gds = "$build/bank/finish/final.gds"
lib = { slow = "$build/bank/views/bank_SS.lib", typical = "$build/bank/views/bank_TT.lib", fast = "$build/bank/views/bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a synchronizer in their own domain"
