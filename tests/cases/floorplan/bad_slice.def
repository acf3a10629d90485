# ----------------------------------------------------------------------------
# bad_slice.def  Slice floorplan with pass-through pins out of place
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN junco_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 130000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 48762 0 N DO 208 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 60210 FS DO 207 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 48762 60210 FS DO 208 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 129600 N DO 207 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 48762 129600 N DO 208 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_sram_stage_a.u_macro fakeram_256x128 + FIXED ( 13206 45870 ) N ;
    - u_sram_stage_b.u_macro fakeram_256x128 + FIXED ( 30000 45870 ) FN ;
    - u_sram_valid.u_macro fakeram7_256x32 + FIXED ( 21540 0 ) N ;
    - u_sram_meta.u_macro fakeram_256x64 + FIXED ( 30000 0 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 60210 ) N ;
    - u_input.g_slot[0].valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 60210 ) N ;
    - u_input.g_slot[1].valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 3024 60210 ) N ;
END COMPONENTS
PINS 16 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 130000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 130000 ) N ;
    - mdreq_in_valid + NET mdreq_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60012 ) N ;
    - mdreq_out_valid + NET mdreq_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 60012 ) N ;
    - lane0_in_data[0] + NET lane0_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100044 ) N ;
    - lane0_out_data[0] + NET lane0_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 100140 ) N ;
    - lane1_in_valid + NET lane1_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 101008 ) N ;
    - lane1_out_valid + NET lane1_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 101008 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 70044 ) N ;
    - lane1_in_data[0] + NET lane1_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 110004 ) N ;
    - lane1_out_data[0] + NET lane1_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 110004 ) N ;
    - lane1_in_data[1] + NET lane1_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 105012 ) N ;
    - lane1_out_data[1] + NET lane1_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 105012 ) N ;
    - lane0_in_kind[0] + NET lane0_in_kind[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 102012 ) N ;
    - lane0_out_kind[0] + NET lane0_out_kind[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 130000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input.g_slot[0].valid_reg SI ) ;
    - slot_valid ( u_input.g_slot[0].valid_reg QN ) ( u_input.g_slot[1].valid_reg SI ) ;
END NETS
END DESIGN
