# Top level: floorplan and flow settings

set top gyrfalcon
set sdc_func $root/constraints/gyrfalcon_func.sdc
set block_master bank

# Core
# The spine is sized for the top's own cells at this utilization, counted against the spine and the centre
# channel, but no lower than spine_least. That floor comes from the wires: about 1,460 nets cross the middle of
# the spine, and only its own M2, M4 and M6 tracks carry them, as the banks are open on M7 alone.
set utilization 0.63
set core_margin 1.08
set channel 10.8
set spine_least 54.0

# Banks
# Banks 0 to 3 form the north row, west to east, pin edge south; banks 4 to 7 the south row, mirrored so that
# their pin edge faces north. Block origins sit on a 0.432 um grid in x and 4.32 um in y, where sites, rows and
# the tracks of their pins meet.
set bank_orient_north R0
set bank_orient_south MX
set block_grid_x 0.432
set block_grid_y 4.32
set bank_halo 0.54

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M7}
set register_span 80

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set routing_adjustment 0.25

# Power
# M7 straps reach the banks' M6 supply pins. M8 and M9 carry each rail on a 50 um grid.
set supply_pin_layer M9
set rail_pitch 0.54
set m7_strap {-width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.7}
set m8_strap {-width 1.6 -spacing 23.4 -pitch 50 -offset 12.5}
set m9_strap {-width 1.6 -spacing 23.4 -pitch 50 -offset 12.5}

# Placement and repair
set place_density 0.70
set setup_margin 10
set hold_margin 10
