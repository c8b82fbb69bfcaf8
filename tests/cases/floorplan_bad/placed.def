VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 6 ;
    - u_port_vlan.g_way\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 1080 2160 ) N ;
    - u_port_vlan.g_way\[1\].u_sram.u_macro fakeram7_256x32 + FIXED ( 11440 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 5022 46170 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 20034 46170 ) N ;
    - scan_lockup DLLx1_ASAP7_75t_R + PLACED ( 30024 46170 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 10476 20250 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 25020 96 ) N ;
    - dsc_valid + NET dsc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10020 96 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 3012 96 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 45012 96 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( scan_lockup CLK ) + USE CLOCK ;
    - dsc_valid ( PIN dsc_valid ) ( stray A ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( flop_a SI ) + USE SIGNAL ;
    - chain_1 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_2 ( flop_b QN ) ( scan_lockup D ) + USE SIGNAL ;
    - scan_out ( scan_lockup Q ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M7 ( 30500 46300 ) ( 45012 * ) ;
END NETS
END DESIGN
