# Faulty top pins for the floorplan check: the PHY lanes of phy2 from east
# to west as the mirrored port holds them, one phy3 pin east of its port,
# a fabric pin outside the middle third and scan_en on the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 536544 110700 ) ;
COMPONENTS 4 ;
    - u_port0 ctu_port + FIXED ( 6048 6048 ) N ;
    - u_port1 ctu_port + FIXED ( 116208 6048 ) N ;
    - u_port2 ctu_port + FIXED ( 316218 6048 ) FN ;
    - u_port3 ctu_port + FIXED ( 426378 6048 ) FN ;
END COMPONENTS
PINS 36 ;
    - phy0_rx_data[0] + NET phy0_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 18156 192 ) N ;
    - phy0_tx_data[0] + NET phy0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 31152 192 ) N ;
    - phy0_rx_data[32] + NET phy0_rx_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 44156 192 ) N ;
    - phy0_tx_data[32] + NET phy0_tx_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 57152 192 ) N ;
    - phy0_rx_data[64] + NET phy0_rx_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 70156 192 ) N ;
    - phy0_tx_data[64] + NET phy0_tx_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 83152 192 ) N ;
    - phy0_rx_data[96] + NET phy0_rx_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 96156 192 ) N ;
    - phy0_tx_data[96] + NET phy0_tx_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 109152 192 ) N ;
    - phy1_rx_data[0] + NET phy1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 128316 192 ) N ;
    - phy1_tx_data[0] + NET phy1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 141312 192 ) N ;
    - phy1_rx_data[32] + NET phy1_rx_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 154316 192 ) N ;
    - phy1_tx_data[32] + NET phy1_tx_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 167312 192 ) N ;
    - phy1_rx_data[64] + NET phy1_rx_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 180316 192 ) N ;
    - phy1_tx_data[64] + NET phy1_tx_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 193312 192 ) N ;
    - phy1_rx_data[96] + NET phy1_rx_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 206316 192 ) N ;
    - phy1_tx_data[96] + NET phy1_tx_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 219312 192 ) N ;
    - phy2_rx_data[0] + NET phy2_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 408060 192 ) N ;
    - phy2_tx_data[0] + NET phy2_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 395064 192 ) N ;
    - phy2_rx_data[32] + NET phy2_rx_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 382060 192 ) N ;
    - phy2_tx_data[32] + NET phy2_tx_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 369064 192 ) N ;
    - phy2_rx_data[64] + NET phy2_rx_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 356060 192 ) N ;
    - phy2_tx_data[64] + NET phy2_tx_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 343064 192 ) N ;
    - phy2_rx_data[96] + NET phy2_rx_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 330060 192 ) N ;
    - phy2_tx_data[96] + NET phy2_tx_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 317064 192 ) N ;
    - phy3_rx_data[0] + NET phy3_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 438486 192 ) N ;
    - phy3_tx_data[0] + NET phy3_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 451482 192 ) N ;
    - phy3_rx_data[32] + NET phy3_rx_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 464486 192 ) N ;
    - phy3_tx_data[32] + NET phy3_tx_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 477482 192 ) N ;
    - phy3_rx_data[64] + NET phy3_rx_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 490486 192 ) N ;
    - phy3_tx_data[64] + NET phy3_tx_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 503482 192 ) N ;
    - phy3_rx_data[96] + NET phy3_rx_data[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 516486 192 ) N ;
    - phy3_tx_data[96] + NET phy3_tx_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 532236 192 ) N ;
    - fab_in_data[0] + NET fab_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 226764 110508 ) N ;
    - fab_out_valid[0] + NET fab_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -192 ) ( 16 192 )
        + FIXED ( 376576 110508 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + FIXED ( 34 22800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 223452 192 ) N ;
END PINS
END DESIGN
