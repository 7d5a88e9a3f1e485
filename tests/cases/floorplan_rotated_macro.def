# expect: macro orientation, pin side
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232848 166860 ) ;
COMPONENTS 1 ;
    - u_lookup.g_way\[0\].u_way.sram fakeram7_256x34 + FIXED ( 83484 89100 ) W ;
END COMPONENTS
PINS 2 ;
    - h0_req_valid + NET h0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + FIXED ( 232848 150000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + FIXED ( 116400 0 ) N ;
END PINS
NETS 2 ;
    - h0_req_valid ( PIN h0_req_valid ) ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
