# Two spare clusters, one spare used with one input left on the tie
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 11 ;
    - g0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 1944 2160 ) N ;
    - spare_00_ao21 AO21x1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - spare_00_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + PLACED ( 10800 2160 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 11016 2160 ) FS ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 11340 2160 ) FS ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( f0 CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( g0 A ) + USE SIGNAL ;
    - a_n ( g0 Y ) ( spare_00_nand2_0 A ) + USE SIGNAL ;
    - d ( spare_00_nand2_0 Y ) ( f0 D ) + USE SIGNAL ;
    - q ( f0 QN ) ( PIN q ) + USE SIGNAL ;
    - spare_00 ( spare_00_tie L ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_inv_0 A ) ( spare_00_ao21 A1 ) ( spare_00_ao21 A2 ) ( spare_00_ao21 B )
      ( spare_00_flop CLK ) ( spare_00_flop D ) + USE SIGNAL ;
    - inv_stub ( spare_00_inv_0 Y ) + USE SIGNAL ;
    - spare_01 ( spare_01_tie L ) ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_inv_0 A ) + USE SIGNAL ;
    - nand2_stub ( spare_01_nand2_0 Y ) + USE SIGNAL ;
END NETS

END DESIGN
