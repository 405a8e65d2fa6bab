# Buffer at pred_ready
# Hold repair on the stream inputs can take out the port buffer that placement put on pred_ready, so that the
# port meets logic directly. A buffer is then put back beside the pin and kept from later repair. Where the port
# still drives its buffer alone, nothing changes.
set port [[ord::get_db_block] findBTerm pred_ready]
set loads [[$port getNet] getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "eco: pred_ready keeps its port buffer [[[lindex $loads 0] getInst] getName]"
} else {
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_x [expr {[$pin_box xMin] / double($units)}]
    set pin_y [expr {[$pin_box yMin] / double($units)}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net pred_ready -location [list [expr {$pin_x - 4.0}] $pin_y] \
        -buffer_name pred_ready_port_buffer -net_name pred_ready_buffered]
    set_dont_touch [get_nets pred_ready]
}
