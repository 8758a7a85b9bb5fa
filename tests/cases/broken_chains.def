VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glasseye_chn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 192000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3293 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 190170 FS DO 3293 BY 1 STEP 54 0 ;

COMPONENTS 27 ;
  - u_chain0_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
  - u_chain0_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 30000 ) N ;
  - u_chain1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 42000 ) N ;
  - u_chain1_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 42000 ) N ;
  - hold_buf_1 HB1xp67_ASAP7_75t_R + PLACED ( 26000 42000 ) N ;
  - u_chain2_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 54000 ) N ;
  - u_chain2_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 54000 ) N ;
  - port_buf_2 BUFx2_ASAP7_75t_R + PLACED ( 26000 54000 ) N ;
  - u_chain3_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 66000 ) N ;
  - u_chain3_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 66000 ) N ;
  - u_chain4_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 78000 ) N ;
  - u_reset_sync/first_stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 23000 78000 ) N ;
  - u_chain5_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 90000 ) N ;
  - u_chain5_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 90000 ) N ;
  - u_chain6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 102000 ) N ;
  - u_chain6_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 102000 ) N ;
  - u_chain7_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 114000 ) N ;
  - u_chain7_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 114000 ) N ;
  - u_chain7_2 SDFHx1_ASAP7_75t_R + PLACED ( 26000 114000 ) N ;
  - u_chain7_3 SDFHx1_ASAP7_75t_R + PLACED ( 29000 114000 ) N ;
  - u_chain7_4 SDFHx1_ASAP7_75t_R + PLACED ( 32000 114000 ) N ;
  - u_chain7_5 SDFHx1_ASAP7_75t_R + PLACED ( 35000 114000 ) N ;
  - u_chain8_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 126000 ) N ;
  - u_chain8_1 SDFHx1_ASAP7_75t_R + PLACED ( 23000 126000 ) N ;
  - u_orphan SDFHx1_ASAP7_75t_R + PLACED ( 20000 138000 ) N ;
  - clkbuf_root BUFx2_ASAP7_75t_R + PLACED ( 90000 150000 ) N ;
  - u_gate ICGx1_ASAP7_75t_R + PLACED ( 90000 140000 ) N ;
END COMPONENTS

PINS 20 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 10000 192000 ) N ;
  - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 13000 192000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 16000 192000 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 19000 192000 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 22000 192000 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 25000 192000 ) N ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 28000 192000 ) N ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 31000 192000 ) N ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 34000 192000 ) N ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 37000 192000 ) N ;
  - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 40000 192000 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 43000 192000 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 46000 192000 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 49000 192000 ) N ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 52000 192000 ) N ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 55000 192000 ) N ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 58000 192000 ) N ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 61000 192000 ) N ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 64000 192000 ) N ;
  - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -12 -50 ) ( 12 0 ) + PLACED ( 67000 192000 ) N ;
END PINS

NETS 38 ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_0 SI ) ;
  - u_chain0_0_qn ( u_chain0_0 QN ) ( u_chain0_1 SI ) ;
  - clk_tree ( u_chain0_0 CLK ) ( u_chain0_1 CLK ) ( u_chain1_0 CLK ) ( u_chain1_1 CLK ) ( u_chain2_0 CLK ) ( u_chain2_1 CLK ) ( u_chain4_0 CLK ) ( u_reset_sync/first_stage_reg CLK ) ( u_chain5_0 CLK ) ( u_chain5_1 CLK ) ( u_chain6_0 CLK ) ( u_chain6_1 CLK ) ( u_chain7_0 CLK ) ( u_chain7_1 CLK ) ( u_chain7_2 CLK ) ( u_chain7_3 CLK ) ( u_chain7_4 CLK ) ( u_chain7_5 CLK ) ( u_chain8_1 CLK ) ( u_orphan CLK ) ( clkbuf_root Y ) ( u_gate CLK ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_1 QN ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0 SI ) ;
  - u_chain1_0_qn ( u_chain1_0 QN ) ( hold_buf_1 A ) ;
  - hold_1 ( hold_buf_1 Y ) ( u_chain1_1 SI ) ;
  - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_1 QN ) ;
  - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0 SI ) ;
  - u_chain2_0_qn ( u_chain2_0 QN ) ( u_chain2_1 SI ) ;
  - u_chain2_1_qn ( u_chain2_1 QN ) ( port_buf_2 A ) ;
  - scan_out[2] ( PIN scan_out[2] ) ( port_buf_2 Y ) ;
  - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0 SI ) ;
  - u_chain3_0_qn ( u_chain3_0 QN ) ( u_chain3_1 SI ) ;
  - gclk ( u_chain3_0 CLK ) ( u_chain3_1 CLK ) ( u_gate GCLK ) ;
  - scan_out[3] ( PIN scan_out[3] ) ( u_chain3_1 QN ) ;
  - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_0 SI ) ;
  - u_chain4_0_qn ( u_chain4_0 QN ) ( u_reset_sync/first_stage_reg SI ) ;
  - scan_out[4] ( PIN scan_out[4] ) ( u_reset_sync/first_stage_reg QN ) ;
  - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_0 SI ) ;
  - u_chain5_0_qn ( u_chain5_0 QN ) ( u_chain5_1 SI ) ;
  - u_chain5_1_qn ( u_chain5_1 QN ) ;
  - scan_out[5] ( PIN scan_out[5] ) ;
  - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_0 SI ) ;
  - u_chain6_0_qn ( u_chain6_0 QN ) ( u_chain6_1 SI ) ;
  - scan_out[6] ( PIN scan_out[6] ) ( u_chain6_1 QN ) ;
  - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_0 SI ) ;
  - u_chain7_0_qn ( u_chain7_0 QN ) ( u_chain7_1 SI ) ;
  - u_chain7_1_qn ( u_chain7_1 QN ) ( u_chain7_2 SI ) ;
  - u_chain7_2_qn ( u_chain7_2 QN ) ( u_chain7_3 SI ) ;
  - u_chain7_3_qn ( u_chain7_3 QN ) ( u_chain7_4 SI ) ;
  - u_chain7_4_qn ( u_chain7_4 QN ) ( u_chain7_5 SI ) ;
  - scan_out[7] ( PIN scan_out[7] ) ( u_chain7_5 QN ) ;
  - scan_in[8] ( PIN scan_in[8] ) ( u_chain8_0 SI ) ;
  - u_chain8_0_qn ( u_chain8_0 QN ) ( u_chain8_1 SI ) ;
  - cfg_clk ( u_chain8_0 CLK ) ( PIN cfg_clk ) ;
  - scan_out[8] ( PIN scan_out[8] ) ( u_chain8_1 QN ) ;
  - clk ( PIN clk ) ( clkbuf_root A ) ;
END NETS

END DESIGN
