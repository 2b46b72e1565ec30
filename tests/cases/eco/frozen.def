VERSION 5.8 ;
DESIGN reasm ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 6 ;
    - ram0 fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
    - clkbuf_0 BUFx12f_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - gate_a NAND2xp5_ASAP7_75t_R + PLACED ( 6500 6000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 5000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M4 ( 5000 5000 ) ( 7000 * ) ;
    - data_0 ( flop_a QN ) ( gate_a A ) + USE SIGNAL ;
END NETS
END DESIGN
