# A probe top for the hand-off LEF's antenna data: the block placed at
# (400, 4000) um, a 3,500 um Metal2 wire into clk_host and a 10 um one into
# clk_core, at the pins' places in the LEF of run route-14.
# scripts/lef_antenna_probe.tcl expects check_antennas to flag the long
# wire and pass the short one.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lef_antenna_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 6000000 ) ;
COMPONENTS 1 ;
- u_blk dalby_spc + FIXED ( 400000 4000000 ) N ;
END COMPONENTS
NETS 2 ;
- n_long ( u_blk clk_host )
  + ROUTED Metal2 ( 1402720 4000500 ) ( 1402720 500000 ) ;
- n_short ( u_blk clk_core )
  + ROUTED Metal2 ( 1400800 4000500 ) ( 1400800 3990000 ) ;
END NETS
END DESIGN
