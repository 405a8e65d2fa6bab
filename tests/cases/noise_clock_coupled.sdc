# Bad input of the noise screen (ps, fF)

create_clock -name clk -period 678.168 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
