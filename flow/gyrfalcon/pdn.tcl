# Top power grid: M1 and M2 rails in the spine and the centre channel, M7 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# M7 straps
# The IR solver draws each bank's current at the middle of every M6 supply pin, so one M7 pair straddles the
# centre of each bank and the others repeat at a fraction of the bank pitch.
set m7_pitch [format %.3f [expr {$bank_pitch / $m7_per_bank}]]
set m7_pair [expr {[dict get $m7_strap -width] + [dict get $m7_strap -spacing]}]
set bank_centre [expr {$first_bank - $core_margin + $bank_width / 2}]
set m7_offset [expr {fmod($bank_centre - $m7_pair / 2, $m7_pitch)}]
if {$m7_offset < [dict get $m7_strap -width]} {
    set m7_offset [expr {$m7_offset + $m7_pitch}]
}
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -pitch $m7_pitch -offset [format %.3f $m7_offset]

# M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
set m9_half_pitch [expr {[dict get $m9_strap -pitch] / 2.0}]
foreach net {VSS VDD} offset [list $m9_offset [expr {$m9_offset + $m9_half_pitch}]] {
    add_pdn_stripe -grid core -layer M9 {*}$m9_strap -offset $offset -nets [lrepeat $m9_fingers $net]
}

# Vias
# The cut pitches keep the M6 to M7 and M8 to M9 via arrays within the kit's via spacing rules. Without one, the
# stacks from the M2 rails put eight V6 cuts 34 nm apart under each M7 strap, where the rule asks for 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# The M7 straps cross each bank's M6 supply straps and drop onto them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $block_master -halo [lrepeat 4 $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen
