# Layout settings of the compact derivative, read after the base's (um unless named otherwise)

# Floorplan outline
#
# The largest core at exactly 1.6 to 1 on the placement grid whose die stays within 30,000 um2:
# 494 rows of 0.27 um and 8 sites of 0.054 um for each row, 213.408 by 133.380 um, in a die of
# 217.728 by 137.700 um (29,981 um2). One row more would need a die of 30,099 um2.
set core_sites 3952
set core_rows 494
set target_utilization 62.4

# Macro rows, each from the west edge but the east part of the south row, which ends at the east
# edge. The stream table stands alone in the south-west corner, and the chain ways stand at the
# west end of the history banks, as in the base. The step between the index ways and the history
# banks then stands over the chain ways, and shares the whole height of both bands.
set north_row {index_ways}
set south_row_west {stream_table}
set south_row_east {chain_ways history_banks}
set logic_band_min 45.0
set step_width_min 16.0
set request_pin_clearance 2.0

# Pins: the west pins between the stream table and the index ways, the north pins east of the
# index ways
set west_pin_low 36.0
set west_pin_high 88.0
set north_pin_low 96.0
set north_pin_high 211.0

# The request pins stand on the south edge from the start, so no corridor is kept for them. The
# chain ways stand against the history banks' west edge, so no strip is held beside it either.
set corridor_width 0
set bank_edge_width 0

# Pin channels at 50%. The channel between history banks 0 and 1 carries the history read and
# write buses beside the chain ways' own pins, and at 60% it overflowed by one vertical track on
# M3, M5 and M7 at global route; at 50% global route has no overflow (runs/signoff_6.rst).
set channel_max_density 50
