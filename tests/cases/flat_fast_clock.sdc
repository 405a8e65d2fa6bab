# Functional constraints with the core clock at 300 ps, to show the flat timing check failing (ps, fF)

source [file join [file dirname [info script]] ../../constraints/gyrfalcon_func.sdc]

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
