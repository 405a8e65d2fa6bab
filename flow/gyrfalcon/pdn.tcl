# Top power grid: M1 and M2 rails in the spine and the centre channel, M7 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# The cut pitches keep the M6 to M7 and M8 to M9 via arrays within the kit's via spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# The M7 straps cross each bank's M6 supply straps and drop onto them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $block_master -halo [lrepeat 4 $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen
