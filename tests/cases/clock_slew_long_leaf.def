VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_long_leaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 10800 ) ;
COMPONENTS 2 ;
    - u_leaf BUFx4f_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_leaf A ) + USE CLOCK ;
    - leaf ( u_leaf Y ) ( u_reg CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_reg D ) + USE SIGNAL ;
    - q ( u_reg QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
