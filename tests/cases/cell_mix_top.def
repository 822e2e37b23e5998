VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chalet_zc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;

COMPONENTS 6 ;
  - u_engine0 czc_engine + PLACED ( 0 25000 ) N ;
  - u_engine1 czc_engine + PLACED ( 25000 25000 ) N ;
  - u_engine2 czc_engine + PLACED ( 0 0 ) FS ;
  - u_engine3 czc_engine + PLACED ( 25000 0 ) FS ;
  - u_spine/buffer_0 BUFx2_ASAP7_75t_R + UNPLACED ;
  - u_spine/buffer_1 BUFx2_ASAP7_75t_R + UNPLACED ;
END COMPONENTS

END DESIGN
