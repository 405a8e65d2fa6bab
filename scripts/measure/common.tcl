# Procedures that the measurement scripts share

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# Slow and fast views of every flavor and the SRAM's one view, by corner, from the flow's settings that the
# caller has sourced
proc corner_views {} {
    upvar flavors flavors liberty liberty sram_liberty sram_liberty
    set views {}
    foreach corner {slow fast} {
        set files {}
        foreach flavor $flavors {
            lappend files {*}$liberty($corner,$flavor)
        }
        lappend files $sram_liberty
        dict set views $corner $files
    }
    return $views
}

# Every file of the views once, so that each scene can take its own
proc read_views {views} {
    foreach file [lsort -unique [concat {*}[dict values $views]]] {
        read_liberty [input_file $file]
    }
}

# Parasitics of the level and of each bank instance, with extra read_spef options
proc read_parasitics {spef bank_spef banks options} {
    read_spef {*}$options $spef
    foreach bank $banks {
        read_spef {*}$options -path [get_full_name $bank] $bank_spef
    }
}

# Functional mode at each corner of the views (SS and FF), on the flow's hand-off parasitics, with the SRAM's
# derates. The SDC counts port delays from the register whose clock arrival is nearest the mean, picked on the
# parasitics read before it, so readings on other parasitics later time the ports from the same register. With the
# banks' netlists read, that register is the top's own reference, picked at the corners read.
proc read_functional_mode {views spef bank_spef banks sdc} {
    upvar sram_master sram_master
    set_mode func
    dict for {corner files} $views {
        define_scene $corner -mode func -liberty $files
    }
    read_parasitics $spef $bank_spef $banks {}
    set ::clock_tree_built 1
    unset -nocomplain ::clock_reference_pin
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[llength $banks]} {
        set ::clock_reference_pin [lindex [top_reference_pin [dict keys $views] $banks] 0]
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]
}

# Reference of the top's port budgets in an analysis that reads the banks' netlists
# The top's own analysis sees the banks as blocks, so its SDC counts the ports from the top register whose clock
# arrival lies nearest the mean over the top's registers. A flat analysis would take the banks' registers into
# that mean. This picks the top's own reference the same way, at the corners of scenes, and the SDC counts from
# it once clock_reference_pin names it. Returns the pin and, for each scene, its arrival and the mean.
proc top_reference_pin {scenes banks} {
    set prefixes [lmap bank $banks { string cat [get_full_name $bank] / }]
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        set inside 0
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} { set inside 1; break }
        }
        if {$inside || [get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        foreach scene $scenes {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clock arrival at [get_full_name $pin] in scene $scene"
            }
            dict set arrivals [get_full_name $pin] $scene [expr {($early + $late) / 2}]
        }
    }
    if {![dict size $arrivals]} {
        error "no top register on clk"
    }
    set means {}
    foreach scene $scenes {
        set values [lmap {pin times} $arrivals { dict get $times $scene }]
        dict set means $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set ranked {}
    dict for {pin times} $arrivals {
        set gap [tcl::mathfunc::max {*}[lmap scene $scenes { expr {abs([dict get $times $scene] - [dict get $means $scene])} }]]
        lappend ranked [list $gap $pin]
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set result [list $best]
    foreach scene $scenes {
        lappend result [list $scene [dict get $arrivals $best $scene] [dict get $means $scene]]
    }
    return $result
}
