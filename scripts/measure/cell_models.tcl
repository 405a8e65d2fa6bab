# Behavioural models of the kit's cells for netlist simulation, from the typical Liberty (yosys -c, to $CELL_MODELS)

set output $::env(CELL_MODELS)
set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/settings/common.tcl

foreach flavor $flavors {
    foreach file $liberty(typical,$flavor) {
        yosys read_liberty -ignore_miss_func -ignore_miss_dir $file
    }
}
yosys write_verilog -noattr $output

# Clock gates
# Their Liberty gives a gating type instead of a function, which the reader leaves out, so each gets a latch that
# is open while the clock is low.
set models [open $output a]
foreach flavor $flavors {
    foreach file $liberty(typical,$flavor) {
        if {[string match *.gz $file]} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {match cell} [regexp -all -inline {cell\s*\((ICG\w+)\)} $text] {
            puts $models "module $cell (GCLK, ENA, SE, CLK);"
            puts $models "  output GCLK;"
            puts $models "  input ENA, SE, CLK;"
            puts $models "  reg enable_latch;"
            puts $models "  always @(CLK or ENA or SE)"
            puts $models "    if (!CLK)"
            puts $models "      enable_latch <= ENA | SE;"
            puts $models "  assign GCLK = CLK & enable_latch;"
            puts $models "endmodule"
        }
    }
}
close $models
