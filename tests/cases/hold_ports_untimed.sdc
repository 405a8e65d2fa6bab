# Top level clocks without port budgets, to show the hold buffer count failing on buffers of untimed paths (ps)

set period 678.168

create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
set_clock_groups -asynchronous -group clk -group reg_clk
set_timing_derate -early 0.95
set_timing_derate -late 1.05
