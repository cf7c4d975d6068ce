# Layout settings of the 1 GHz grade, read after the base's

# Pin channels and the strip beside history bank 0's west edge at 55% instead of the base's 60%.
# The grade's cells take 2.7% more area than the base's after global route (7,923 against 7,717
# um2), and over history bank 0 M6 is the only horizontal layer. At 60% the channel between banks
# 0 and 1 overflowed by one vertical track at global route; at 50% the logic that left the channel
# moved west of bank 0, and the wires between the two sides overflowed M6 by one track at the
# bank's west edge. At 55% neither edge overflows (runs/ir_phase_3.rst, section The grade); the
# tightest area there stays at 119%.
set channel_max_density 55
