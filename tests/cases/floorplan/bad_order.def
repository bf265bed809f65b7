VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fce_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 49410 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3663 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 3663 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_ram_west fakeram7_64x256 + FIXED ( 1134 1080 ) N ;
- u_ram_east fakeram7_64x256 + FIXED ( 165618 1080 ) N ;
- chain_a SDFHx1_ASAP7_75t_R + PLACED ( 90018 20250 ) N ;
- chain_b SDFHx1_ASAP7_75t_R + PLACED ( 92016 20250 ) N ;
- chain_c SDFHx1_ASAP7_75t_R + PLACED ( 100008 30240 ) N ;
- u_reset_sync.u_stage2 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 110000 30240 ) N ;
- intruder BUFx2_ASAP7_75t_R + PLACED ( 20034 10260 ) N ;
- link_buffer BUFx2_ASAP7_75t_R + PLACED ( 60048 10260 ) N ;
- spare BUFx2_ASAP7_75t_R + PLACED ( 70038 10260 ) N ;
END COMPONENTS

PINS 10 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 20016 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 22032 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 24048 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 26064 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 28080 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 30024 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 50040 0 ) N ;
- lreq_valid + NET lreq_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60048 49210 ) N ;
- done + NET done + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 200016 25056 ) N ;
- probe + NET probe + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 80064 0 ) N ;
END PINS

NETS 12 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
- link_a ( chain_a QN ) ( link_buffer A ) ;
- link_b ( link_buffer Y ) ( chain_b SI ) ;
- scan_out[0] ( chain_b QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain_c SI ) ;
- link_c ( chain_c QN ) ( spare A ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- axi_arvalid ( PIN axi_arvalid ) ( intruder Y ) ;
- lreq_valid ( PIN lreq_valid ) ( intruder A ) ;
- done ( PIN done ) ;
- clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( chain_c CLK ) ( u_reset_sync.u_stage2 CLK ) ;
- scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) ( chain_c SE ) ;
END NETS

END DESIGN
