VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN czc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;

COMPONENTS 11 ;
  - u_tile_in/flop_0 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_1 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_2 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/flop_3 DFFHQNx1_ASAP7_75t_L + UNPLACED ;
  - u_tile_in/inv_0 INVx1_ASAP7_75t_SL + UNPLACED ;
  - u_tile_in/inv_1 INVx1_ASAP7_75t_SL + UNPLACED ;
  - u_tile_in/inv_2 INVx1_ASAP7_75t_SL + UNPLACED ;
  - u_tile_in/inv_3 INVx1_ASAP7_75t_SL + UNPLACED ;
  - hold1 BUFx4f_ASAP7_75t_SL + UNPLACED ;
  - hold2 BUFx4f_ASAP7_75t_SL + UNPLACED ;
  - hold3 BUFx4f_ASAP7_75t_SL + UNPLACED ;
END COMPONENTS

END DESIGN
