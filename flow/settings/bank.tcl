# Bank partition: floorplan and flow settings

set top bank
set sdc_func $root/constraints/bank_func.sdc

# Core
# Utilization counts the scan netlist's standard cells against the core less the SRAM columns and their halos.
# The south strip holds the port registers under the SRAM columns, 24 rows.
set utilization 0.63
set aspect_limit 2.0
set core_margin 1.08
set south_strip 6.48

# SRAM columns
# Four SRAMs a column, flush with the west and east core edges, pins facing the logic between the columns. Each
# SRAM's input registers stay within sram_register_strip of its pin halo.
set sram_gap 1.08
set sram_halo 1.08
set sram_pin_halo 1.62
set sram_hold_strip 4.32
set sram_hold_density 50
set sram_register_strip 8.64
set sram_orient_west MY
set sram_orient_east R0

# Pins
# Every port sits on the south edge, which faces the spine in the master. All are on M5, and the die is an odd
# number of half M5 pitches wide, so that the mirrored copies at the top keep every pin on an M5 track.
set pin_edge bottom
set pin_layers {M5}
set pin_pitch 0.048
set clock_pin clk

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Power
set supply_pin_layer M6
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Placement and repair
# Hold keeps 5 ps in hand for the flat timing of both levels, which reads hold inside a bank a few ps worse
# than the bank's own run.
set place_density 0.70
set setup_margin 10
set route_setup_margin 10
set hold_margin 5
set routing_adjustment 0.25

# Crosstalk
# Clock nets, nets whose pins span more than spaced_length, the scan enable tree and the reset registers' nets
# keep a free track on each side. Every repair counts switching neighbours at 1.5 times their coupling on the
# layout tool's model, which on the bank of run M18 read -42.4 ps of setup against -51.0 ps for the project's own
# bound. At 40 um the rule was dropped on 1,001 nets for congestion and setup fell by 25 ps.
set spaced_length 80.0
set spaced_layers M3:M6
set spaced_clock_layers M4:M6
set crosstalk_factor 1.5
set quiet_ports {scan_en}
set quiet_registers {reset_n*}
