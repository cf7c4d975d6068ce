# Floorplan study: the chain ways at the west end of the history banks, as in the base, and the
# stream table alone in the south-west corner (the derivative's own settings)
source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
