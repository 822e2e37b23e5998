VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN czc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 65 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 65 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
  - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
  - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
  - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
END COMPONENTS

PINS 4 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 19900 ) N ;
  - tile_valid + NET tile_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 15000 19900 ) N ;
  - sector_valid + NET sector_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M6 ( -12 0 ) ( 12 100 ) + PLACED ( 5000 100 ) S ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M3 ( -12 0 ) ( 12 100 ) + PLACED ( 8000 100 ) S ;
END PINS

END DESIGN
