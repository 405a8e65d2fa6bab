# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl LEVEL OUTPUT_DIR

lassign $argv level output
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/common.tcl
set_thread_count $threads
file mkdir $output

# Libraries
# The first library sets the units (ps, fF). The SRAM's view comes last, since its own unit is ns.
foreach file $liberty(slow,L) {
    read_liberty $file
}
read_liberty $sram_liberty
if {$level eq "gyrfalcon"} {
    read_liberty $::env(BANK_LIBERTY)
}
set_dont_use $synthesis_dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs $sram_lef
flow_source $wire_values
set_tie_cells -high $tie_high -low $tie_low

# Registers as written
# Registers stay one for one with the RTL, as the sign-off's register check pairs them by name, and none holds
# its complement, which equivalence checking needs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
if {[info exists ::env(RTL_FILES)]} {
    set sources $::env(RTL_FILES)
} else {
    set sources [lsort [glob $root/rtl/*.sv]]
}
set package [lsearch -all -inline $sources *_pkg.sv]
set sources [concat $package [lsearch -all -inline -not $sources *_pkg.sv]]
if {$level eq "gyrfalcon"} {
    read_rtl -top gyrfalcon -blackbox bank {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# Constraints
set scan_enable_free 1
read_sdc -read_dir /opt/signoff $root/constraints/${level}_func.sdc

# Build
synthesize -effort medium -stages $output/stages
report_results > $output/synth_results.txt
report_cell_usage > $output/synth_cells.txt
report_checks -path_count 20 > $output/synth_paths.txt
write_netlist $output/synth.v
