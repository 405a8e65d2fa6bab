# Kit, libraries and settings shared by both levels

set platform /opt/orfs/flow/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Threshold flavors
# LVT is the default flavor. SLVT is offered to timing repair only, and the flavor check caps it at 28% of cells.
set flavors {L SL}
set flavor_names {L LVT SL SLVT}
set slvt_cells *_ASAP7_75t_SL

# Liberty by corner
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
    foreach flavor $flavors {
        set vt [dict get $flavor_names $flavor]
        set files {}
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        set liberty($corner,$flavor) $files
    }
}
set sram_master fakeram_256x64
set sram_liberty $platform/lib/NLDM/$sram_master.lib

# Physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $flavors { string cat $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set sram_lef $platform/lef/$sram_master.lef
set cell_gds [lmap flavor $flavors { string cat $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set layer_map $platform/KLayout/asap7.lyt
set extraction_rules $platform/rcx_patterns.rules
set wire_values $platform/setRC.tcl
set track_script $platform/openRoad/make_tracks.tcl

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come in by the swap after the floorplan. The thinnest cells
# (x1p, xp33) crowd M1 pin access. Clock gates come only from the RTL's wrapper. The HB delay cells are left out
# of hold repair: at the slow corner they take well over twice their fast delay, and on SRAM inputs, which carry
# long and short paths alike, that delay falls on the long ones.
set dont_use {*x1p*_ASAP7* *xp33*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICGx*DC_* HB*}
set synthesis_dont_use [concat $dont_use ICG*]

# Site, taps and fill
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set port_row_reach 5.0
set hold_buffer BUFx2_ASAP7_75t_L
set fill_cells {}
foreach flavor $flavors {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$flavor
    }
}

# Scan cells
# A plain flop is swapped for the scan flop of the same flavor and drive.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_length 2000
set scan_band 5.4
set scan_by_branch 0

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
