# Layout settings of the 1 GHz grade, read after the base's

# Pin channels and the strip beside history bank 0's west edge at 50% instead of the base's 60%.
# The grade's cells take more area than the base's, and over history bank 0 M6 is the only
# horizontal layer, so the edges at bank 0's north-west corner and in the channel between banks 0
# and 1 are the tightest of the die. At 50%, with the base's 12 um strip, global route leaves no
# overflow (runs/signoff_6.rst).
set channel_max_density 50
