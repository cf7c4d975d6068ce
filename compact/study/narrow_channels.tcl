# Floorplan study: the base's north row with pin channels of 8.5 um, and the chain ways alone in
# the south-west corner
source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
set pin_channel 8.5
set north_row {stream_table index_ways}
set south_row_west {chain_ways}
set south_row_east {history_banks}
set west_pin_low 45.0
set north_pin_low 115.0
