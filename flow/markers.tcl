# Markers left by the router
# The router can leave an end-of-line marker between a wire and a neighbour's pin, and it leaves the same one
# when the marked nets are routed again. Each marked cell takes a site of padding on each side and is legalized
# again, and the nets of every cell that moved are routed again from new guides, at most twice.

proc router_markers {block file} {
    set nets {}
    set cells {}
    set names {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "markers: net $name not found" }
            lappend nets $net
        }
        foreach {- name} [regexp -all -inline {inst:(\S+)} $line] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
            if {$inst eq "NULL"} { error "markers: cell $name not found" }
            lappend cells $inst
            lappend names $name
        }
    }
    close $report
    list [lsort -unique $nets] [lsort -unique $cells] [lsort -unique $names]
}

proc clear_router_markers {folder route_args} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 2} {incr pass} {
        drt::check_drc -output_file $folder/markers_$pass.rpt
        lassign [router_markers $block $folder/markers_$pass.rpt] nets cells names
        puts "markers: [llength $nets] nets and [llength $cells] cells at router markers"
        if {![llength $nets] && ![llength $cells]} return
        set before {}
        foreach inst [$block getInsts] { dict set before $inst [$inst getLocation] }
        global_route -start_incremental
        set padded [get_cells $names]
        if {[llength $padded] != [llength $names]} { error "markers: [llength $names] cells, [llength $padded] found" }
        set_placement_padding -instances $padded -left 1 -right 1
        detailed_placement
        set_placement_padding -instances $padded -left 0 -right 0
        set moved 0
        dict for {inst location} $before {
            if {[$inst getLocation] eq $location} continue
            incr moved
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
            }
        }
        puts "markers: $moved cells moved"
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route {*}$route_args
    }
    drt::check_drc -output_file $folder/markers_end.rpt
    lassign [router_markers $block $folder/markers_end.rpt] nets cells
    puts "markers: [llength $nets] nets and [llength $cells] cells at router markers after two passes"
}
