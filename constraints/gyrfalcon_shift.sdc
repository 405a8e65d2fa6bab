# Top level, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 5000

# Shift clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Register port crossing
# The two shift clocks stay asynchronous. No chain mixes them, and the functional crossing paths are bounded by
# one shift period instead of being timed.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Resets and scan enable
# Both resets are held inactive while the chains shift, since the reset synchronizers are not on any chain.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
# Every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Budgets count from the mean clock arrival at the top's own registers. A flat analysis, which sees the banks'
# registers too, names the top register to count from in clock_reference_pin.
if {[info exists ::clock_reference_pin]} {
    set core_outside [list -clock clk -reference_pin [get_pins $::clock_reference_pin]]
} else {
    set core_outside [at_mean_arrival clk]
}
set register_outside [at_mean_arrival reg_clk]

# Stream ports
set stream_inputs [get_ports {srs_valid srs_last srs_data* pred_ready}]
set_input_delay {*}$core_outside -max 1000 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {srs_ready pred_valid pred_last pred_data*}]
set_output_delay {*}$core_outside -max 1000 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 1000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 1000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan data
# The last chain holds the reg_clk registers and every other chain clk registers.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set outside [expr {$chain == $chains - 1 ? $register_outside : $core_outside}]
    set_input_delay {*}$outside -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 1000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
