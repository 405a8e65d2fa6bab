# Buffer at pred_ready
# The hold repair on the stream inputs took out the port buffer that placement had put on pred_ready, so the
# port met logic directly. A buffer is put back beside the pin and kept from later repair.
set port [[ord::get_db_block] findBTerm pred_ready]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set pin_x [expr {[$pin_box xMin] / double($units)}]
set pin_y [expr {[$pin_box yMin] / double($units)}]
set buffer [insert_buffer -buffer_cell $port_buffer -net pred_ready -location [list [expr {$pin_x - 4.0}] $pin_y] \
    -buffer_name pred_ready_port_buffer -net_name pred_ready_buffered]
set_dont_touch [get_nets pred_ready]
