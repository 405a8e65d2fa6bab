# Picture of the top's spine, where the crossbar links and the fill bus run, with the worst crosstalk victims
# of the flat analysis and their aggressors highlighted. Drawn by openroad -gui with QT_QPA_PLATFORM=offscreen.
#
# IMAGE_DEF      the top's finished DEF
# IMAGE_LEFS     LEF files besides the kit's, the bank's abstract among them
# IMAGE_VICTIMS  the analysis's table of worst victims (victims_table.txt of the flat configuration)
# IMAGE_AREA     x0 y0 x1 y1 in um, the part of the die to draw
# IMAGE_FILE     the PNG to write

# In the graphical mode an error would leave the session open, so every step runs inside a catch, and an
# error is printed with the prefix "bus picture:" and ends the session. The graphical mode ends with status 0
# even then, so make reads the log and the picture.
set flow [file normalize [file dirname [info script]]]

proc draw {flow} {
    set root [file dirname $flow]
    source $flow/image_read.tcl
    set block [ord::get_db_block]

    # Victims of the crossbar and fill bus classes in the setup check, and their aggressors, where they lie at the
    # top; nets inside a bank carry its instance name and a slash, and are not drawn. A line of the table that
    # cannot be read stops the picture.
    set victims {}
    set aggressors {}
    set table [open $::env(IMAGE_VICTIMS)]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [regexp {^(setup|hold) [A-Za-z_ ]+: no victim} $line]} continue
        if {![regexp {^(setup|hold) ([A-Za-z_ ]+): (\S+) slack \S+ ps, .*; aggressors (.*)$} $line -> check group victim rest]} {
            error "cannot read victim line: $line"
        }
        if {$check ne "setup" || $group ni {"crossbar bus" "fill bus"}} continue
        if {[string first / $victim] < 0} {
            lappend victims $victim
        }
        foreach aggressor [split $rest ,] {
            set name [lindex [string trim $aggressor] 0]
            if {[string first / $name] < 0} {
                lappend aggressors $name
            }
        }
    }
    close $table
    set victims [lsort -unique $victims]
    set aggressors [lsort -unique $aggressors]
    if {[llength $victims] == 0} {
        error "no setup victim at the top in $::env(IMAGE_VICTIMS)"
    }
    foreach name $aggressors {
        if {$name in $victims} continue
        if {[$block findNet $name] eq "NULL"} {
            error "aggressor $name is not a net of $::env(IMAGE_DEF)"
        }
        gui::highlight_net $name 3
    }
    foreach name $victims {
        if {[$block findNet $name] eq "NULL"} {
            error "victim $name is not a net of $::env(IMAGE_DEF)"
        }
        gui::highlight_net $name 0
    }
    puts "victims [llength $victims], aggressors [llength $aggressors]"

    # The banks and the highlighted nets stay; the other wiring, the power grid and the cells go
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    lassign $::env(IMAGE_AREA) x0 y0 x1 y1
    save_image -area [list $x0 $y0 $x1 $y1] -width 1600 $::env(IMAGE_FILE)
}

if {[catch {draw $flow} message]} {
    puts stderr "bus picture: $message"
    exit 1
}
exit 0
