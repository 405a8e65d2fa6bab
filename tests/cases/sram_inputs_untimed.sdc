# Bank functional constraints with every SRAM input untimed, to show the SRAM path report failing (ps, fF)

source [file join [file dirname [info script]] ../../constraints/bank_func.sdc]

set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set_false_path -to [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]
