# Regions for the SRAM input registers

# Each SRAM's input registers stay in a strip along its pin edge, as high as the SRAM, so that every wire into
# the SRAM is short and alike. The strip begins past the SRAM's pin halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set count 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set prefix [string range [$sram getName] 0 [string first .u_sram [$sram getName]]]
    set members {}
    foreach inst [$block getInsts] {
        if {[string first ${prefix}sram_ [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} continue
    set box [$sram getBBox]
    set halo [expr {round($sram_pin_halo * $dbu)}]
    set width [expr {round($sram_register_strip * $dbu)}]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
        set left [expr {[$box xMax] + $halo}]
        set right [expr {$left + $width}]
    } else {
        set right [expr {[$box xMin] - $halo}]
        set left [expr {$right - $width}]
    }
    set region [odb::dbRegion_create $block "sram_registers_[incr count]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
    set group [odb::dbGroup_create $region "sram_registers_$count"]
    foreach inst $members { $group addInst $inst }
}
puts "regions: $count SRAMs with their input registers"
