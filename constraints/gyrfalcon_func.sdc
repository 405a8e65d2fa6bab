# Top level, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 678.168
set register_period 4000

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Register port crossing
# reg_clk and clk are asynchronous. The four-phase handshake holds address and data steady while the request
# passes a synchronizer, so every crossing path is bounded by one core period instead of being timed.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Asynchronous resets
# rst_n asserts the core reset synchronizers and gates srs_ready at once. Its assertion is bounded by one core
# period instead of being timed to a clock.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n does the same for the register port, bounded by one register port period.
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Assertion is asynchronous and release goes through the synchronizers, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Scan enable
# The layout flow sets scan_enable_free and leaves scan_en without a value, so that it gets a buffer tree and the
# shift paths get hold repair from this file alone.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Chains hold still in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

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
# The layout flow sets input_hold_margin, an extra hold margin on every input on clk. Without the flow it is 0.
set core_input_min [expr {[info exists ::input_hold_margin] ? -$::input_hold_margin : 0}]
set register_outside [at_mean_arrival reg_clk]

# SRS input stream
set srs_inputs [get_ports srs_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 270 $srs_inputs
set_input_delay {*}$core_outside -min $core_input_min $srs_inputs
set_output_delay {*}$core_outside -max 270 [get_ports srs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports srs_ready]

# Prediction output stream
set pred_outputs [get_ports pred_* -filter "direction == output"]
set_output_delay {*}$core_outside -max 340 $pred_outputs
set_output_delay {*}$core_outside -min 0 $pred_outputs
set_input_delay {*}$core_outside -max 340 [get_ports pred_ready]
set_input_delay {*}$core_outside -min $core_input_min [get_ports pred_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 1800 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -max 1800 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan data
# The last chain holds the reg_clk registers and every other chain clk registers.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set outside $register_outside
        set budget 1800
        set input_min 0
    } else {
        set outside $core_outside
        set budget [expr {0.3 * $period}]
        set input_min $core_input_min
    }
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min $input_min [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
