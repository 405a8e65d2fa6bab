# Bank layout with floorplan faults: a west SRAM unmirrored, an east SRAM off the core edge, a cell in an SRAM halo,
# an output on the north edge, VDD on M5, a scan chain that never reaches its output, and a core that the few cells
# fill far below the starting utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93960 185760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 184410 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - sram_0 fakeram_256x64 + FIXED ( 1080 12960 ) FN ;
    - sram_1 fakeram_256x64 + FIXED ( 1080 56160 ) N ;
    - sram_2 fakeram_256x64 + FIXED ( 1080 99360 ) FN ;
    - sram_3 fakeram_256x64 + FIXED ( 1080 142560 ) FN ;
    - sram_4 fakeram_256x64 + FIXED ( 76160 12960 ) N ;
    - sram_5 fakeram_256x64 + FIXED ( 76160 56160 ) N ;
    - sram_6 fakeram_256x64 + FIXED ( 76160 99360 ) N ;
    - sram_7 fakeram_256x64 + FIXED ( 70000 142560 ) N ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 18360 20250 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 5400 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 42000 5400 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 44000 5400 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 46980 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 45060 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 48900 0 ) N ;
    - xbo_valid + NET xbo_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -84 ) ( 12 0 ) + FIXED ( 60000 185760 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M5 ( -60 0 ) ( 60 185760 ) + FIXED ( 10000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M6 ( 0 -144 ) ( 93960 144 ) + FIXED ( 0 30000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - link_0 ( flop_0 QN ) ( flop_1 SI ) ;
    - link_1 ( flop_1 QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) ;
    - xbo_valid ( PIN xbo_valid ) ;
END NETS
END DESIGN
