VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
    - _0001_ NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _0002_ INVx1_ASAP7_75t_L + PLACED ( 1944 1080 ) N ;
    - _0003_ INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - spare_000_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( _0001_ Y ) ( _0002_ A )
      + ROUTED M2 ( 1242 1215 ) ( 2106 * ) ;
    - n2 ( _0002_ Y ) ( _0003_ A )
      + ROUTED M3 ( 2160 1215 ) ( * 1755 )
      NEW M2 ( 2160 1755 ) ( 3186 * ) ;
END NETS
END DESIGN
