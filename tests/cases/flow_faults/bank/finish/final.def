VERSION 5.8 ;
DESIGN bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 92000 ) ;
NETS 3 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 10000 20000 ) ( 12000 * )
      NEW M1 ( 10000 20000 ) VIA12 ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL ;
    - n3 ( u_c Y ) + USE SIGNAL ;
END NETS
END DESIGN
