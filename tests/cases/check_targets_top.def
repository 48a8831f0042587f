# Top with half its cells SLVT and one wire straight through the PLL keep-out
VERSION 5.8 ;
DESIGN voqd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181008 145260 ) ;
COMPONENTS 4 ;
    - fast_a INVx1_ASAP7_75t_SL + PLACED ( 20000 20000 ) N ;
    - fast_b INVx1_ASAP7_75t_SL + PLACED ( 21000 20000 ) N ;
    - slow_a INVx1_ASAP7_75t_L + PLACED ( 22000 20000 ) N ;
    - slow_b INVx1_ASAP7_75t_L + PLACED ( 23000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - p3_credit[0] + NET p3_credit[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 181008 60000 ) N ;
END PINS
NETS 2 ;
    - p3_credit[0] ( PIN p3_credit[0] ) ( slow_a A ) + USE SIGNAL
      + ROUTED M4 ( 181008 60000 ) ( 22000 * ) ;
    - across ( slow_b Y ) ( fast_a A ) + USE SIGNAL
      + ROUTED M4 ( 120000 30000 ) ( 181008 * ) ;
END NETS
END DESIGN
