# Top layout with one bank placed 24 nm east of the block grid, so that its M5 pins miss the M5 tracks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gyrfalcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 406080 419040 ) ;
TRACKS X 12 DO 8460 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 8730 STEP 48 LAYER M5 ;
COMPONENTS 1 ;
    - u_bank0 bank + FIXED ( 1320 237600 ) N ;
END COMPONENTS
END DESIGN
