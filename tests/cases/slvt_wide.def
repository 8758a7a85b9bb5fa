VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glasseye_chn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 192000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5515 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 190170 FS DO 5515 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
  - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 20000 20250 ) N ;
  - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 22000 20250 ) N ;
  - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 24000 20250 ) N ;
  - u_fast_3 INVx1_ASAP7_75t_SL + PLACED ( 26000 20250 ) N ;
  - u_slow_0 INVx1_ASAP7_75t_R + PLACED ( 28000 20250 ) N ;
  - u_slow_1 INVx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
  - u_slow_2 INVx1_ASAP7_75t_R + PLACED ( 32000 20250 ) N ;
  - u_slow_3 INVx1_ASAP7_75t_R + PLACED ( 34000 20250 ) N ;
  - u_slow_4 INVx1_ASAP7_75t_R + PLACED ( 36000 20250 ) N ;
  - u_slow_5 INVx1_ASAP7_75t_R + PLACED ( 38000 20250 ) N ;
  - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
  - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 42000 20250 ) N ;
  - decap_2 DECAPx1_ASAP7_75t_R + PLACED ( 44000 20250 ) N ;
  - decap_3 DECAPx1_ASAP7_75t_R + PLACED ( 46000 20250 ) N ;
  - decap_4 DECAPx1_ASAP7_75t_R + PLACED ( 48000 20250 ) N ;
  - decap_5 DECAPx1_ASAP7_75t_R + PLACED ( 50000 20250 ) N ;
  - filler_0 FILLER_ASAP7_75t_R + PLACED ( 52000 20250 ) N ;
  - filler_1 FILLER_ASAP7_75t_R + PLACED ( 54000 20250 ) N ;
  - filler_2 FILLER_ASAP7_75t_R + PLACED ( 56000 20250 ) N ;
  - filler_3 FILLER_ASAP7_75t_R + PLACED ( 58000 20250 ) N ;
  - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 20250 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 62000 20250 ) N ;
END COMPONENTS

PINS 1 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 10000 192000 ) N ;
END PINS

NETS 1 ;
  - clk ( PIN clk ) ;
END NETS

END DESIGN
