VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glasseye_chn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 192000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 190170 FS DO 3200 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
  - u_ram_0 fakeram_256x128 + PLACED ( 5000 20000 ) FN ;
  - u_ram_1 fakeram_256x128 + PLACED ( 28720 20000 ) N ;
  - u_ram_2 fakeram_256x128 + PLACED ( 46940 20000 ) FN ;
  - u_ram_3 fakeram_256x128 + PLACED ( 70660 20000 ) N ;
  - u_ram_4 fakeram_256x128 + PLACED ( 88880 20000 ) N ;
  - u_ram_5 fakeram_256x128 + PLACED ( 112600 20000 ) FN ;
  - u_ram_6 fakeram_256x128 + PLACED ( 130820 20000 ) FN ;
  - u_ram_7 fakeram_256x128 + PLACED ( 154540 20000 ) N ;
  - u_context fakeram7_64x28 + PLACED ( 160000 170000 ) N ;
  - u_stage DFFHQNx1_ASAP7_75t_R + PLACED ( 60048 150120 ) N ;
END COMPONENTS

PINS 4 ;
  - chain_in_i[0] + NET chain_in_i[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 50 12 ) + PLACED ( 0 120000 ) N ;
  - chain_out_i[0] + NET chain_out_i[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -50 -12 ) ( 0 12 ) + PLACED ( 180000 121000 ) N ;
  - fft_ready + NET fft_ready + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 0 ) ( 12 50 ) + PLACED ( 90000 0 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 90000 192000 ) N ;
END PINS

BLOCKAGES 3 ;
  - PLACEMENT RECT ( 21720 20000 ) ( 28720 104000 ) ;
  - PLACEMENT RECT ( 63660 20000 ) ( 70660 104000 ) ;
  - PLACEMENT RECT ( 105600 20000 ) ( 112600 104000 ) ;
END BLOCKAGES

NETS 4 ;
  - chain_in_i[0] ( PIN chain_in_i[0] ) ;
  - chain_out_i[0] ( PIN chain_out_i[0] ) ;
  - fft_ready ( PIN fft_ready ) ;
  - clk ( PIN clk ) ;
END NETS

END DESIGN
