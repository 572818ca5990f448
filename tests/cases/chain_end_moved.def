VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ivr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 257094 161730 ) ;
COMPONENTS 25 ;
    - u_chain0.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 8910 ) FS ;
    - u_chain0.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 8910 ) FS ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 3000 12960 ) N ;
    - u_chain0.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 12960 ) N ;
    - u_chain1.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 28890 ) FS ;
    - u_chain1.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 28890 ) FS ;
    - u_chain1.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 32940 ) N ;
    - u_chain2.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 48870 ) FS ;
    - u_chain2.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 48870 ) FS ;
    - u_chain2.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 52920 ) N ;
    - u_chain3.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 68850 ) FS ;
    - u_chain3.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 68850 ) FS ;
    - u_chain3.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 72630 ) FS ;
    - u_chain4.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 88830 ) FS ;
    - u_chain4.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 88830 ) FS ;
    - u_chain4.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 92610 ) FS ;
    - u_chain5.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 108540 ) N ;
    - u_chain5.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 108540 ) N ;
    - u_chain5.last SDFHx1_ASAP7_75t_R + PLACED ( 31188 112590 ) FS ;
    - u_chain6.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 128520 ) N ;
    - u_chain6.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 128520 ) N ;
    - u_chain6.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 132570 ) FS ;
    - u_chain7.first SDFHx1_ASAP7_75t_R + PLACED ( 1188 148500 ) N ;
    - u_chain7.middle SDFHx1_ASAP7_75t_R + PLACED ( 60000 148500 ) N ;
    - u_chain7.last SDFHx1_ASAP7_75t_R + PLACED ( 1188 152550 ) FS ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 9036 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 13068 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 29004 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 32988 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 48972 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 52956 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 68892 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 72876 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 88860 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 92844 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 108780 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 112764 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 128748 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 132732 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 148668 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 152652 ) N ;
END PINS
END DESIGN
