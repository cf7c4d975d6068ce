# Grid study: as wide_top_dense, with the wide M9 pairs from 3.96 um and a narrow VSS strap at each
# end, so that both nets have M9 within 4 um of the west and east edges
set m9_width 5.118
set m9_spacing 1.0
set m9_pitch 12.236
set m9_offset 4.36
set m9_edge_width 1.6
set m8_width 2.0
set m8_spacing 1.0
set m8_to_core_edge 1
set dense_grid_masters {fakeregfile_128x64}
set dense_m5_pitch 1.08
