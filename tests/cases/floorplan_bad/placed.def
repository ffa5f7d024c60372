# Faulty placement for the floorplan check: a macro in R180, a cell in its
# keep-out, a PHY pin on the inner edge, a pin on M6, one scan chain of four
# and a flop in no chain, at a quarter of the planned utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 40500 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 540 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 540 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 39150 FS DO 540 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_queue.u_mem fakeregfile_128x64 + FIRM ( 10000 3000 ) S ;
    - u_rx.stage_q SDFHx1_ASAP7_75t_R + PLACED ( 10500 10000 ) N ;
    - u_tx.stage_q SDFHx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
END COMPONENTS
PINS 3 ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30228 20000 ) W ;
    - rx_beat_valid + NET rx_beat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + PLACED ( 30224 30000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30228 25000 ) W ;
END PINS
END DESIGN
