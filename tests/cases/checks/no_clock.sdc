# no clock, so no path is timed
set_load 5 [all_outputs]
