# Layout picture from a DEF, drawn by openroad with QT_QPA_PLATFORM=offscreen

set flow [file normalize [file dirname [info script]]]
set root [file dirname $flow]
source $flow/image_read.tcl

# About a thousand pixels across the longer side, unless IMAGE_PIXELS asks for another size
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1000}]
set box [[ord::get_db_block] getBBox]
set longer [expr {max([$box getDX], [$box getDY]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set options {}

# Supply nets
# IMAGE_SUPPLY=0 leaves the supply nets out, for a level whose upper straps would cover its floorplan.
if {[info exists ::env(IMAGE_SUPPLY)] && !$::env(IMAGE_SUPPLY)} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution [expr {$longer / double($pixels)}] {*}$options $::env(IMAGE_FILE)
