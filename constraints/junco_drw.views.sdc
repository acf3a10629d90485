# ----------------------------------------------------------------------------
# junco_drw.views.sdc  Functional constraints for writing timing views
# ----------------------------------------------------------------------------

# The functional constraints without set_driving_cell. The view writer would
# add the clock driver's delay to every arc, and the chip would then read
# hold into the writer about 25 ps better than it is.
set ::junco_views 1
source [file join [file dirname [info script]] junco_drw.func.sdc]
unset ::junco_views
