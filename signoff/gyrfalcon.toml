include = ["signoff/gyrfalcon.limits.toml", "signoff/gyrfalcon_bumps.toml"]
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

# Register port crossing (doc/top.rst): four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_reg_port.core_reset_flag"]
reason = "request, acknowledge and the core-reset flag of the four-phase handshake, each through a two-stage synchronizer"

# The core-reset flag clears only after a round trip: a probe to the reg_clk side, that side's answer and its tick,
# and the core's reset state, while which the reg_clk side may give its tick a defined value
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reset_probe", "u_reg_port.reset_answer", "u_reg_port.reset_tick", "u_reg_port.core_in_reset"]
reason = "probe, answer and tick of the core-reset flag's round trip, and the core's reset state that lets the reg_clk side hold its tick at 0, single levels each through a two-stage synchronizer, so the flag clears only once the reg_clk side has seen it with its request low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_write_data"]
to = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data"]
reason = "held in reg_clk registers from before the request rises until after the acknowledge falls; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data"]
to = ["u_reg_port.read_data"]
reason = "held in the core until the request falls; the register port takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan data passes into the banks' chains, whose flops select it only while scan_en is 1, and the functional mode holds scan_en at 0"

# Scan ports in the functional mode (doc/budgets.rst): held still by scan_en = 0, but timed like the other
# ports on their clocks, at 30% of the core period, and the reg_clk chain at the register port's budget
[[timing.port]]
name = "scan_*[48]"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2034]
output_ns = [0.0, 0.2034]
