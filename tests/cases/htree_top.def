VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chalet_zc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 5 ;
  - htree_root BUFx2_ASAP7_75t_R + PLACED ( 10000 20250 ) N ;
  - htree_bar_east BUFx2_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
  - htree_column_east BUFx2_ASAP7_75t_R + PLACED ( 40000 30330 ) N ;
  - htree_leaf_east BUFx2_ASAP7_75t_R + PLACED ( 50000 30330 ) N ;
  - leaf_flop BUFx2_ASAP7_75t_R + PLACED ( 50000 10260 ) N ;
END COMPONENTS

PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE CLOCK
    + LAYER M6 ( -100 0 ) ( 100 400 ) + PLACED ( 100 20000 ) N ;
END PINS

NETS 4 ;
  - clk ( PIN clk ) ( htree_root A )
    + ROUTED M6 ( 100 20200 ) ( 10100 * ) ;
  - htree_bar ( htree_root Y ) ( htree_bar_east A )
    + ROUTED M2 ( 10200 20300 ) ( 11000 * )
    NEW M6 ( 10200 20300 ) ( 40100 * ) ;
  - htree_column_east_net ( htree_bar_east Y ) ( htree_column_east A )
    + ROUTED M7 ( 40200 20300 ) ( * 30400 ) ;
  - htree_leaf_east_net ( htree_column_east Y ) ( htree_leaf_east A )
    + ROUTED M6 ( 40200 30400 ) ( 50100 * ) ;
END NETS

END DESIGN
