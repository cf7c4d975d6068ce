# Grid study: M9 straps as wide as one micron of spacing allows at twice the old pitch, 19 pairs
# from the first VDD strap at the die's west edge to the last VSS strap at its east edge, and M8 at
# its widest, for less spreading resistance from the bumps to a corner
set m9_width 5.118
set m9_spacing 1.0
set m9_pitch 12.236
set m9_offset 1.76
set m8_width 2.0
set m8_spacing 1.0
set m8_to_core_edge 1

# and M6 under every M8 strap over the stream table's register files
set dense_grid_masters {fakeregfile_128x64}
