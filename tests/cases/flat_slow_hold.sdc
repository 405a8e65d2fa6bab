# Functional constraints with the SS cells' early data delays halved, to show the flat timing check failing on
# hold at SS alone (ps, fF)

source [file join [file dirname [info script]] ../../constraints/gyrfalcon_func.sdc]

set_timing_derate -early -data -cell_delay 0.5 [get_lib_cells *_SS_*/*]
