# Quiet nets
# A glitch on a reset behind its synchronizer, on the scan enable or at a synchronizer's input is a failure
# rather than a delay. The nets of the ports in quiet_ports and of the registers in quiet_registers, and the
# buffer trees that they feed, keep a free track on each side, however short they are. They take the long nets'
# rule where a level has one, else a rule of their own on quiet_layers.

proc quiet_rule {block} {
    set rule [$block findNonDefaultRule long_spacing]
    if {$rule ne "NULL"} { return $rule }
    set rule [$block findNonDefaultRule quiet_spacing]
    if {$rule ne "NULL"} { return $rule }
    create_ndr -name quiet_spacing -spacing [list $::quiet_layers *2]
    return [$block findNonDefaultRule quiet_spacing]
}

proc quiet_nets {block} {
    set found {}
    foreach port [expr {[info exists ::quiet_ports] ? $::quiet_ports : {}}] {
        set term [$block findBTerm $port]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend found [$term getNet] }
    }
    set patterns [expr {[info exists ::quiet_registers] ? $::quiet_registers : {}}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set quiet 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set quiet 1 }
        }
        if {!$quiet} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend found $net }
        }
    }
    set seen {}
    set nets {}
    while {[llength $found]} {
        set found [lassign $found net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
            }
        }
    }
    return $nets
}
