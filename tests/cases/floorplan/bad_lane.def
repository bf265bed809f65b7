VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82080 108000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1480 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 1080 106650 N DO 1480 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_sector_lo.u_macro fakeram_256x128 + FIXED ( 1100 1104 ) N ;
- u_sector_hi.u_macro fakeram_256x128 + FIXED ( 64260 1104 ) N ;
- chain_a SDFHx1_ASAP7_75t_R + PLACED ( 40014 50220 ) N ;
- chain_b SDFHx1_ASAP7_75t_R + PLACED ( 42012 50220 ) N ;
- u_reset_sync.u_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 44010 50220 ) N ;
- chain_c SDFHx1_ASAP7_75t_R + PLACED ( 50004 60210 ) N ;
- loose_d SDFHx1_ASAP7_75t_R + PLACED ( 52002 60210 ) N ;
- u_reset_sync.u_stage2 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 60000 90180 ) N ;
- intruder BUFx2_ASAP7_75t_R + PLACED ( 18306 40230 ) N ;
- spare BUFx2_ASAP7_75t_R + PLACED ( 30024 70200 ) N ;
END COMPONENTS

PINS 8 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 20016 107800 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 107800 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 22032 107800 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 62016 107800 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40032 107800 ) N ;
- disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 41024 107800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30024 107800 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41040 107800 ) N ;
END PINS

NETS 12 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
- link_a ( chain_a QN ) ( chain_b SI ) ;
- link_b ( chain_b QN ) ( u_reset_sync.u_stage1 SI ) ;
- scan_out[0] ( u_reset_sync.u_stage1 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain_c SI ) ;
- link_c ( chain_c QN ) ( spare A ) ;
- scan_out[1] ( PIN scan_out[1] ) ( spare Y ) ( loose_d D ) ;
- axi_arvalid ( PIN axi_arvalid ) ( intruder Y ) ;
- disp_valid ( PIN disp_valid ) ( intruder A ) ;
- clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( u_reset_sync.u_stage1 CLK ) ( chain_c CLK ) ( loose_d CLK ) ( u_reset_sync.u_stage2 CLK ) ;
- scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) ( u_reset_sync.u_stage1 SE ) ( chain_c SE ) ;
- dangling ( loose_d QN )
  + ROUTED M7 ( 52000 61000 ) ( 52000 70000 ) ;
END NETS

END DESIGN
