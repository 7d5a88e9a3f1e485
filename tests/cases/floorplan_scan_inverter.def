# expect: chain path
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232848 166860 ) ;
COMPONENTS 4 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 10044 10800 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_L + PLACED ( 15012 10800 ) N ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 17064 10800 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 20088 10800 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + FIXED ( 4284 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + FIXED ( 6672 0 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_qn ( first QN ) ( hold_buffer A ) ;
    - held ( hold_buffer Y ) ( inverter A ) ;
    - inverted ( inverter Y ) ( second SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS
END DESIGN
