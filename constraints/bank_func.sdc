# Bank partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set period 678.168

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable
# The layout flow sets scan_enable_free and leaves scan_en without a value, so that it gets a buffer tree and the
# shift paths get hold repair from this file alone.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Chains hold still in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
# Views for the top are written without drivers, because the driver on clk would be counted into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set input_budget 300
set output_budget 300

# Reset and identity
set control_inputs [get_ports {rst_n bank_id*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Fill bus
set fill_inputs [get_ports fill_*]
set_input_delay {*}$outside -max $input_budget $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Crossbar link into the bank
set link_in_inputs [get_ports xbi_* -filter "direction == input"]
set_input_delay {*}$outside -max $input_budget $link_in_inputs
set_input_delay {*}$outside -min 0 $link_in_inputs
set link_in_outputs [get_ports xbi_stop]
set_output_delay {*}$outside -max $output_budget $link_in_outputs
set_output_delay {*}$outside -min 0 $link_in_outputs

# Crossbar link out of the bank
set link_out_outputs [get_ports xbo_* -filter "direction == output"]
set_output_delay {*}$outside -max $output_budget $link_out_outputs
set_output_delay {*}$outside -min 0 $link_out_outputs
set link_out_inputs [get_ports xbo_stop]
set_input_delay {*}$outside -max $input_budget $link_out_inputs
set_input_delay {*}$outside -min 0 $link_out_inputs

# Scan data
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
