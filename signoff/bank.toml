include = "signoff/bank.limits.toml"
design = "designs/bank.json"
patience = 3

# Layout results; -D build=FOLDER judges a copy of them
[vars]
build = "build"

[files]
synth = "$build/bank/synth/synth.v"
def = "$build/bank/finish/final.def"
gds = "$build/bank/finish/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition (doc/budgets.rst)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Unit bench of the job queue: more job commands than the queue holds
[[extra_bench]]
top = "bank_jobs_tb"
files = ["tests/bank_jobs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
