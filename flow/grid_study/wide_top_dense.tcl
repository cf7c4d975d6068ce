# Grid study: wide M9 and M8 at its widest over the whole core as in wide_top, and over the stream
# table's register files M5 at half the SRAM pitch with M6 under every M8 strap
set m9_width 5.118
set m9_spacing 1.0
set m9_pitch 12.236
set m9_offset 1.76
set m8_width 2.0
set m8_spacing 1.0
set m8_to_core_edge 1
set dense_grid_masters {fakeregfile_128x64}
set dense_m5_pitch 1.08
