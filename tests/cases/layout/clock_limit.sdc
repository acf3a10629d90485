# ----------------------------------------------------------------------------
# clock_limit.sdc  Clock-path slew limit for the bad layout case
# ----------------------------------------------------------------------------
# Units are ps.

set_max_transition -clock_path 60 [all_clocks]
