# Buffers at the input ports
# Repair can leave a port meeting logic directly, without the buffer that placement put on it (first seen on
# pred_ready, then on reg_wdata[2]). A buffer is then put back beside the pin, just inside the die, and kept from
# later repair. A port that drives its buffer alone, and a clock port, stay as they are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

    # Step from the pin toward the inside of the die
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    set edges [list \
        [expr {$x - [$die xMin] / double($units)}] {4.0 0.0} \
        [expr {[$die xMax] / double($units) - $x}] {-4.0 0.0} \
        [expr {$y - [$die yMin] / double($units)}] {0.0 4.0} \
        [expr {[$die yMax] / double($units) - $y}] {0.0 -4.0}]
    set nearest 1e9
    foreach {distance step} $edges {
        if {$distance < $nearest} {
            set nearest $distance
            lassign $step step_x step_y
        }
    }

    set name [$port getName]
    set label [regsub -all {[][]} $name _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [expr {$x + $step_x}] [expr {$y + $step_y}]] \
        -buffer_name ${label}_port_buffer -net_name ${label}_buffered
    set_dont_touch [get_nets [$net getName]]
    puts "eco: port buffer put back on $name"
}
