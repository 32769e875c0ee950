VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 50000 100000 ) ( 50000 50000 ) ( 100000 50000 ) ( 100000 0 ) ;
COMPONENTS 3 ;
    - u_ram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 60000 10000 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 70000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 20000 98000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 40000 98000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 20000 2000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 80000 2000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 48000 48000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 24000 98000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 44000 98000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 24000 2000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 84000 2000 ) N
      + PORT
        + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 44000 44000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 30000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 70000 360 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal3 ( 360 30000 ) ( 60000 * ) ;
    - data_out ( PIN data_out ) ( u_buf X ) + USE SIGNAL
      + ROUTED Metal2 ( 70000 360 ) ( * 10000 ) ;
END NETS
END DESIGN
