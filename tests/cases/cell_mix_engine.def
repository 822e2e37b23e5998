VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN czc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;

COMPONENTS 15 ;
  - u_tile_in/flop_0 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_1 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_2 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_3 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/gate_0 NAND2xp33_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/gate_1 NAND2xp33_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/gate_2 NAND2xp33_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/gate_3 NAND2xp33_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/inv_0 INVx1_ASAP7_75t_R + UNPLACED ;
  - u_tile_in/inv_1 INVx1_ASAP7_75t_R + UNPLACED ;
  - u_tile_in/inv_2 INVx1_ASAP7_75t_R + UNPLACED ;
  - u_tile_in/inv_3 INVx1_ASAP7_75t_SL + UNPLACED ;
  - hold1 HB1xp67_ASAP7_75t_R + UNPLACED ;
  - TAP_0 TAPCELL_ASAP7_75t_R + UNPLACED ;
  - TAP_1 TAPCELL_ASAP7_75t_R + UNPLACED ;
END COMPONENTS

END DESIGN
