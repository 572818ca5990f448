VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12160 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_c NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_d NOR2x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_f DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
END COMPONENTS
END DESIGN
