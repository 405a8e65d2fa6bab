# Parasitics of a finished layout with the coupling capacitances kept as pairs of nets

set root [file normalize [file join [file dirname [info script]] ../..]]

source [file join [file dirname [info script]] common.tcl]

proc extract {} {
    global root

    set database [setting COUPLING_DATABASE]
    set spef [setting COUPLING_SPEF]
    if {![file readable $database]} {
        error "cannot read $database"
    }
    source $root/flow/settings/common.tcl
    set_thread_count $threads

    # Without -for_timing the extraction keeps each coupling above its default threshold as a pair, where the
    # flow's hand-off SPEF grounds them all.
    read_db $database
    extract_parasitics -ext_model_file $extraction_rules
    file mkdir [file dirname $spef]
    write_spef $spef
    puts "coupling extraction: [file tail $database] written to $spef"
}

if {[catch {extract} message]} {
    puts "coupling extraction: not done ($message): FAIL"
    exit 2
}
