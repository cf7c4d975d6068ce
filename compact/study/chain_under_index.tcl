# Floorplan study: the plan's first arrangement, with the stream table in the south-west corner
# and the chain ways beside it under the index ways, which leaves a full-height step between the
# index ways and the history banks
source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]
set south_row_west {stream_table chain_ways}
set south_row_east {history_banks}
