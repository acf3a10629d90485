# ----------------------------------------------------------------------------
# bad_top.def  Top layout with a wide gap and a wide channel
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN junco_drw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 362000 89500 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6703 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 89230 FS DO 6703 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - gen_slice[0].u_slice junco_slice + FIXED ( 12000 12000 ) N ;
    - gen_slice[1].u_slice junco_slice + FIXED ( 68000 12000 ) N ;
    - gen_slice[2].u_slice junco_slice + FIXED ( 124000 12000 ) N ;
    - gen_slice[3].u_slice junco_slice + FIXED ( 188000 12000 ) N ;
    - gen_slice[4].u_slice junco_slice + FIXED ( 244000 12000 ) N ;
    - gen_slice[5].u_slice junco_slice + FIXED ( 300000 12000 ) N ;
    - u_regs.status_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - u_write_port.valid_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 355000 2000 ) N ;
END COMPONENTS
END DESIGN
