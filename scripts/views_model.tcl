# the board's driving cell is left out, because write_timing_model would
# add it to every arc, the clock port's included, and a parent that reads
# the model adds its own drivers
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] views_session.tcl]

write_timing_model -library_name roc_chip_$::env(ROC_CORNER) -cell_name roc_chip $::env(ROC_MODEL)
