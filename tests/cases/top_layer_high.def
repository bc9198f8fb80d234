VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldg_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

COMPONENTS 4 ;
- u_launch sg13g2_dfrbpq_1 + PLACED ( 100000 100170 ) N ;
- u_capture sg13g2_dfrbpq_1 + PLACED ( 300000 100170 ) N ;
- u_clock_buf sg13g2_buf_8 + PLACED ( 100000 200250 ) N ;
- u_data_buf sg13g2_buf_1 + PLACED ( 200000 100170 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( u_clock_buf A ) + USE CLOCK ;
- clk_leaf ( u_clock_buf X ) ( u_launch CLK ) ( u_capture CLK )
  + ROUTED Metal5 ( 110000 150000 ) ( 310000 * )
    NEW Metal4 ( 110000 110000 ) ( * 150000 ) Via4_YX
    NEW Metal4 ( 310000 110000 ) ( * 150000 ) Via4_YX
  + USE CLOCK ;
- launch_q ( u_launch Q ) ( u_data_buf A )
  + ROUTED Metal3 ( 110000 105000 ) ( 200000 * ) ;
- capture_d ( u_data_buf X ) ( u_capture D )
  + ROUTED Metal5 ( 200000 110000 ) ( * 130000 ) TopVia1EWNS
    NEW TopMetal1 ( 200000 130000 ) ( 300000 * ) TopVia1EWNS
    NEW Metal5 ( 300000 130000 ) ( * 110000 ) ;
END NETS

END DESIGN
