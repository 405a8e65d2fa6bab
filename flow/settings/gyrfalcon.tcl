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
# their pin edge faces north. The east half of each row is also mirrored in x, so that every bank's crossbar pins,
# on the east part of its edge in the master, face the spine centre. Block origins sit on a 0.432 um grid in x
# and 4.32 um in y, where sites, rows and the tracks of their pins meet.
set bank_orient_north R0
set bank_orient_south MX
set bank_orient_north_east MY
set bank_orient_south_east R180
set block_grid_x 0.432
set block_grid_y 4.32
set bank_halo 0.54

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M7}
set register_span 40
set scan_pin_span_left 0.3
set scan_pin_span_right 0.7
set stream_pin_layer M4
set stream_inset 1.0

# Routing
# At the stock reduction of 0.25, a few hundred edges near the crossbar read as over capacity while every one
# of them still has free tracks, and the detailed router finishes them clean at 0.15.
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set routing_adjustment 0.15
set spaced_ports {scan_in* scan_out*}

# Clock
# Trunk buffers stand trunk_step apart in the centre channel. The top's registers are lined up clock_alignment
# behind the banks' port registers at SS. At FF they then lie about 10 ps ahead, because the delay buffers slow
# down more from FF to SS than the bank's tree with its gates and longer wires. A clock gate with more registers
# than clock_gate_registers is cloned by region. The fill bus column gate, with 564 registers over 340 um, had
# set the latency of every top register on run M19.
set trunk_step 45.0
set trunk_pin_gap 3.0
set clock_tap_offset 4.0
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_alignment 15.0
set clock_gate_registers 96
set clock_sample_step 10

# Power
# M7 straps reach the banks' M6 supply pins, m7_per_bank pairs to a bank pitch. M8 is a dense mesh of 2 um
# straps, the kit's widest. M9 carries each rail on a 50 um grid, as m9_fingers straps of 2 um side by side under
# one 16 um bump.
set supply_pin_layer M9
set rail_pitch 0.54
set m7_strap {-width 0.544 -spacing 0.4}
set m7_per_bank 9
set m8_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0}
set m9_strap {-width 2.0 -spacing 1.5 -pitch 50}
set m9_offset 10.16
set m9_fingers 5

# Placement and repair
# Placement times the clock as ideal and misses the skew and derates of the built tree, whose latency is about
# 550 ps at SS. Its repair therefore aims 30 ps past the period, and pays area for speed, of which the spine has
# plenty. Routed repair keeps 10 ps of setup and 3 ps of hold in hand, as the bank does. The inputs on clk take
# no more hold than that, now that flat timing counts them from the top's own reference as the constraints do.
set place_density 0.70
set setup_margin 30
set route_setup_margin 10
set hold_margin 3
set input_hold_margin 0
set area_per_period 10

# Scan
# The top's clock gates split its registers into many branches, so chains walk each branch's flops in a run of
# their own.
set scan_by_branch 1

# Crosstalk
# The quiet nets keep a free track on each side, and so do the nets that repair adds to their trees. On run M18
# the noise screen found 34 top nets with over a third of their capacitance in coupling, 29 of them behind
# repair's buffers. Spacing rules on clocks and long nets at the top cost plain timing (runs T19, T23, T24). The
# quiet rule starts at M2, where most of the coupling of the six nets left on run M19 lay.
set quiet_ports {scan_en rst_n reg_rst_n}
set quiet_registers {*_sync.stage* u_reset_release.*}
set quiet_layers M2:M7
set quiet_after_repair 1

# The clock's trunk and root net feed the top's registers and the banks alike, so a free track on each side of
# them moves both the same way and leaves the alignment of the clock stage as it was. On a rebuild of run M19 they
# were the worst victims of the hold analysis with switching windows. Spacing rules on every clock net (T19, T23,
# T24, T31) moved the bank pins alone and cost the flat timing.
set spaced_trunk_nets {clk clock_spine* clock_trunk*}
set spaced_trunk_layers M4:M7
