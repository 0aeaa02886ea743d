# Bad case for scripts/cell_growth.py: spare_buffer_1 has a prefix that no flow step gives
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 5 ;
    - input1 sg13g2_buf_1 + PLACED ( 10080 7560 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 14400 7560 ) N ;
    - u_q sg13g2_sdfrbp_1 + PLACED ( 17280 7560 ) N ;
    - spare_buffer_1 sg13g2_buf_1 + PLACED ( 40320 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 44160 7560 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_q CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_q RESET_B ) + USE SIGNAL ;
    - d ( PIN d ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( u_inv A ) + USE SIGNAL ;
    - d_n ( u_inv Y ) ( u_q D ) ( spare_buffer_1 A ) + USE SIGNAL ;
    - q ( u_q Q ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
