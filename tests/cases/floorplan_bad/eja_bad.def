VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eja ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244320 154320 ) ;

ROW core_bottom asap7sc7p5t 2160 2160 FS DO 4444 BY 1 STEP 54 0 ;
ROW under_macros asap7sc7p5t 2160 100020 FS DO 4444 BY 1 STEP 54 0 ;
ROW core_top asap7sc7p5t 2160 151740 N DO 4444 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- bank0_macro fakeram7_256x256 + FIXED ( 60000 60000 ) N ;
- bank1_macro fakeram7_256x256 + FIXED ( 100000 60000 ) N ;
- bank2_macro fakeram7_256x256 + FIXED ( 140000 60000 ) FN ;
- bank3_macro fakeram7_256x256 + FIXED ( 180000 60000 ) FN ;
- first_reg SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
- second_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
- apb_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
- u_sync.meta_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) FS ;
- loose_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 2160 ) FS ;
- fast_inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 60000 2160 ) FS ;
- fast_inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 61000 2160 ) FS ;
- fast_inverter_2 INVx2_ASAP7_75t_SL + PLACED ( 62000 2160 ) FS ;
END COMPONENTS

PINS 11 ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 244170 40000 ) N ;
- s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 150 30000 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 244170 20000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M8 ( -12 -150 ) ( 12 150 ) + PLACED ( 120000 154170 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 5000 150 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 200000 150 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 110000 150 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 10000 150 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 11000 150 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30000 150 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 31000 150 ) N ;
END PINS

NETS 11 ;
- core_clk ( PIN core_clk ) ( first_reg CLK ) ( second_reg CLK ) ( u_sync.meta_q_reg CLK ) ( loose_reg CLK ) ;
- pclk ( PIN pclk ) ( apb_reg CLK ) ;
- scan_en ( PIN scan_en ) ( first_reg SE ) ( second_reg SE ) ( apb_reg SE ) ( u_sync.meta_q_reg SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first_reg SI ) ;
- first_to_second ( first_reg QN ) ( second_reg SI )
  + ROUTED M8 ( 10500 5000 ) ( 20500 * ) ;
- scan_out[0] ( PIN scan_out[0] ) ( second_reg QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( apb_reg SI ) ;
- apb_to_sync ( apb_reg QN ) ( u_sync.meta_q_reg SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_sync.meta_q_reg QN ) ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( first_reg D ) ;
- s_axis_tdata[1] ( PIN s_axis_tdata[1] ) ( second_reg D ) ;
END NETS

END DESIGN
