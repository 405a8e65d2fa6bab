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
