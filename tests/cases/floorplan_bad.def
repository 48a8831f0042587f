VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plane_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 60480 ) ;
COMPONENTS 5 ;
    - u_enqueue_array.u_macro fakeregfile_128x64 + FIXED ( 20142 1104 ) N ;
    - u_mirror_array.u_macro fakeregfile_128x64 + FIXED ( 35046 1104 ) N ;
    - u_departure_array.u_macro fakeregfile_128x64 + FIXED ( 50004 20016 ) N ;
    - lookup_dest_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - backlog_parity$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6102 5130 ) N ;
END COMPONENTS
PINS 3 ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 30012 ) N ;
    - desc_active + NET desc_active + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 28016 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
