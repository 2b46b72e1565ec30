VERSION 5.8 ;
DESIGN reasm ;
UNITS DISTANCES MICRONS 1000 ;
COMPONENTS 8 ;
    - ram0 fakeram7_64x28 + FIXED ( 10000 12000 ) N ;
    - clkbuf_0 BUFx16f_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 6000 5000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 7000 5000 ) N ;
    - gate_a NAND2xp5_ASAP7_75t_R + PLACED ( 6500 6000 ) N ;
    - eco_flop_c SDFHx1_ASAP7_75t_L + PLACED ( 8000 5000 ) N ;
    - eco_clock BUFx2_ASAP7_75t_L + PLACED ( 8000 6000 ) N ;
END COMPONENTS
NETS 4 ;
    - eco_clock_net ( eco_clock Y ) ( eco_flop_c CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M4 ( 5000 5000 ) ( 7000 * ) ;
    - data_0 ( flop_a QN ) ( gate_a A ) + USE SIGNAL ;
END NETS
END DESIGN
