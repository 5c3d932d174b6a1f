# final rows
# Ahead of the final report, which writes 6_final.odb, the DEF and the GDS:
# row pieces narrower than MIN_ROW_PIECE_UM that hold only end caps, taps,
# decaps and filler are removed with their supply shapes (row_pieces.tcl).
# The floorplan leaves no such piece (channels.tcl); this stage mends a
# database routed before that, and finds nothing to do on a newer one.
source [file join [file dirname [info script]] row_pieces.tcl]
remove_row_pieces $::env(MIN_ROW_PIECE_UM) 1
