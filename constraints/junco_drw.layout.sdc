# ----------------------------------------------------------------------------
# junco_drw.layout.sdc  Functional constraints of the top's layout stages
# ----------------------------------------------------------------------------

# The functional constraints, which hold the bounds on the scan hops between
# the two clocks.
source [file join [file dirname [info script]] junco_drw.func.sdc]
