# ----------------------------------------------------------------------------
# sizes.lef  Outlines of the cells in the bad layout case
# ----------------------------------------------------------------------------

MACRO junco_slice
  CLASS BLOCK ;
  SIZE 50.000 BY 64.500 ;
END junco_slice
MACRO INVx1_ASAP7_75t_SL
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO BUFx2_ASAP7_75t_SL
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_SL
MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_SL
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_SL
