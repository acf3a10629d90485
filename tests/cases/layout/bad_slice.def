# ----------------------------------------------------------------------------
# bad_slice.def  Slice layout far below its utilization, mostly SLVT
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN junco_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 18730 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1000 ) N ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - u_d.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 7000 1000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 7054 1000 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 7108 1000 ) N ;
END COMPONENTS
END DESIGN
