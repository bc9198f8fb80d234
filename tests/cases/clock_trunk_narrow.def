VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldg_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 320 SPACING 360
  + LAYER Metal2 WIDTH 400 SPACING 420
  + LAYER Metal3 WIDTH 400 SPACING 420
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 3280 SPACING 3280
  + LAYER TopMetal2 WIDTH 4000 SPACING 4000 ;
END NONDEFAULTRULES

COMPONENTS 17 ;
- u_pad_clk sg13g2_IOPadIn + FIXED ( 0 500000 ) E ;
- u_trunk_buf sg13g2_buf_8 + PLACED ( 300000 600060 ) N ;
- u_core/u_clkrst/u_cg_run.u_cell sg13g2_slgcp_1 + FIXED ( 600000 600060 ) N ;
- u_core/u_ring/u_cg_run_ring.u_cell sg13g2_slgcp_1 + PLACED ( 600000 700000 ) N ;
- u_run_buf_0 sg13g2_buf_1 + PLACED ( 650000 600060 ) N ;
- u_run_buf_1 sg13g2_buf_1 + PLACED ( 700000 600060 ) N ;
- u_run_buf_2 sg13g2_buf_1 + PLACED ( 750000 600060 ) N ;
- u_run_buf_3 sg13g2_buf_1 + PLACED ( 800000 600060 ) N ;
- u_run_buf_4 sg13g2_buf_1 + PLACED ( 850000 600060 ) N ;
- u_run_buf_5 sg13g2_buf_1 + PLACED ( 900000 600060 ) N ;
- u_run_buf_6 sg13g2_buf_1 + PLACED ( 950000 600060 ) N ;
- u_run_buf_7 sg13g2_buf_1 + PLACED ( 1000000 600060 ) N ;
- u_run_buf_8 sg13g2_buf_1 + PLACED ( 1050000 600060 ) N ;
- u_run_flop sg13g2_dfrbpq_1 + PLACED ( 1100000 600060 ) N ;
- u_aon_flop sg13g2_dfrbpq_1 + PLACED ( 320000 700140 ) N ;
- u_gate_tie sg13g2_tiehi + PLACED ( 560000 600060 ) N ;
- u_scan_tie sg13g2_tielo + PLACED ( 570000 600060 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 16 ;
- clk ( PIN clk ) ( u_pad_clk pad ) ;
- c_clk ( u_pad_clk p2c ) ( u_trunk_buf A )
  + ROUTED Metal3 ( 180000 590000 ) ( 302000 * )
    NEW Metal2 ( 302000 590000 ) ( * 602000 ) ;
- clk_trunk ( u_trunk_buf X ) ( u_core/u_clkrst/u_cg_run.u_cell CLK ) ( u_aon_flop CLK )
  + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 310000 595000 ) ( 604000 * ) ;
- clk_run ( u_core/u_clkrst/u_cg_run.u_cell GCLK ) ( u_run_buf_0 A ) ;
- clk_run_0 ( u_run_buf_0 X ) ( u_run_buf_1 A ) ;
- clk_run_1 ( u_run_buf_1 X ) ( u_run_buf_2 A ) ;
- clk_run_2 ( u_run_buf_2 X ) ( u_run_buf_3 A ) ;
- clk_run_3 ( u_run_buf_3 X ) ( u_run_buf_4 A ) ;
- clk_run_4 ( u_run_buf_4 X ) ( u_run_buf_5 A ) ;
- clk_run_5 ( u_run_buf_5 X ) ( u_run_buf_6 A ) ;
- clk_run_6 ( u_run_buf_6 X ) ( u_run_buf_7 A ) ;
- clk_run_7 ( u_run_buf_7 X ) ( u_run_buf_8 A ) ;
- clk_run_8 ( u_run_buf_8 X ) ( u_run_flop CLK ) ;
- gate_on ( u_gate_tie L_HI ) ( u_core/u_clkrst/u_cg_run.u_cell GATE ) ( u_run_flop RESET_B ) ( u_aon_flop RESET_B ) ;
- scan_off ( u_scan_tie L_LO ) ( u_core/u_clkrst/u_cg_run.u_cell SCE ) ( u_run_flop D ) ( u_aon_flop D ) ;
- unused_q ( u_run_flop Q ) ( u_aon_flop Q ) ;
END NETS

END DESIGN
