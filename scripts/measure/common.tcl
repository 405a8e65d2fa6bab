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
# parasitics read before it, so readings on other parasitics later time the ports from the same register.
proc read_functional_mode {views spef bank_spef banks sdc} {
    upvar sram_master sram_master
    set_mode func
    dict for {corner files} $views {
        define_scene $corner -mode func -liberty $files
    }
    read_parasitics $spef $bank_spef $banks {}
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_master]
}
