# Layout settings by stage (um unless named otherwise)

# Threads
set threads 4

# Floorplan outline
#
# The first synthesis gave 6,106 um2 of standard cells with 10,349 flip-flops. The scan flop is
# 0.073 um2 larger than the plain one, so the cells come to 6,860 um2 with scan, and the twelve
# macros to 10,393 um2 by their LEF outlines. At 52% the core needs (6,860 + 10,393) / 0.52 =
# 33,179 um2, which is 230.4 by 144.0 um at 1.6:1. The south row needs 85 + 3 x 45.44 + 2 x 1.08
# = 223.5 um, so the width holds. The height is 533 rows, because a row count of 8k + 5 puts the
# 42 um and 33.6 um north macros within 0.4 um of the north edge with their pins on M4 tracks.
set core_sites 4267
set core_rows 533
set core_margin 2.16
set target_utilization 52.0
set utilization_band 3.0

# Macro rows
set macro_halo 1.08
set pin_channel 12.0
set back_gap 1.08
set south_free 85.0
set logic_band_min 55.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pin_low 10.0
set west_pin_high 100.0
set east_pin_low 90.0
set east_pin_high 140.0
set north_pin_low 128.0
set north_pin_high 227.0

# M7 reservation for the fill buses
set m7_band_tracks 64
set m7_band_period_tracks 192

# Taps
set tap_distance 25

# Power grid. M6 and M8 are both horizontal, so each M6 strap lies under an M8 strap of its net
# and the via stacks through M7 stand in their overlap, every 1.024 um (16 M7 tracks) and at least
# 0.2 um clear of a band. A V6 bar cut is as wide as the M6 strap, and its rows stand 48 nm apart,
# since the deck wants 45 nm between V6 cuts. The M5 straps over the macros are twice as dense as
# the core's, because a macro's current enters its M4 stripes.
#
# M8 and M9 carry no signals and spread the bumps' current to wherever the chip's bump array
# leaves the block's corners far from a pad. Both are at their widest: 2 um, 1 um apart, M8 at
# half the M6 pitch and drawn on to the core's edges for both nets, M9 in pairs at 6 um from the
# die's west edge. Per net this is 1.20 ohm per square along M9 and 1.23 across on M8, against
# 1.54 and 1.37 for the 1.6 and 1.8 um straps at 6.144 um before. (M9 in 5.118 um pairs broke the
# deck's 2 um maximum width of M9, which the kit's LEF does not state.)
#
# The stream table's register files draw 3 mW each on 281 um2, three times a history bank's
# density, so over them M5 runs at 1.08 um and an M6 strap lies under every M8 strap.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m5_offset 0.5
set sram_m5_pitch 2.16
set sram_m5_offset 0.5
set dense_grid_masters {fakeregfile_128x64}
set dense_m5_pitch 1.08
set m6_width 0.288
set m6_spacing 2.512
set m6_pitch 12.288
set m6_offset 3.0
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.144
set m8_offset 2.244
set m8_to_core_edge 1
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set m9_offset 0.2
set m9_edge_width 0
set v6_row_pitch 0.08
set v7_cut_pitch 0.078
set m7_stack_pitch 1.024
set stack_band_margin 0.2
set cut_pitch_m8_m9 0.114

# Scan
set core_chains 15
set fabric_chain 15
set serpentine_strip 4.32
set synchronizer_first_stages {*.stage1*}
set synchronizer_count 5

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set cell_pad 0
set setup_margin 0

# ECO corridor
set corridor_width 12.0
set corridor_max_density 50

# ECO trial: request pins over the west part of the south edge, and their later output budget (ps)
set eco_pin_low 2.0
set eco_pin_high 83.0
set eco_output_delay 647

# SRAM pin channels, and the logic beside the history banks' west edge. The strip is 12 um wide,
# because at 10 um the gcells just west of it overflowed by one track at global route in the base
# and the grade (runs/signoff_6.rst).
set channel_max_density 60
set bank_edge_width 12.0

# Spare cells
#
# One group for each grid cell of the core, of side spare_reach * sqrt(2), so that every
# register lies within about spare_reach of a group. A group holds what a metal fix needs: a scan
# flop on the ungated clock, two- and three-input NAND and NOR, AOI and OAI, an AO22 as the mux
# (the kit has no mux cell), inverters, a buffer for drive, a delay cell for hold, and the tie
# cell whose net (spare_..._low) holds their inputs low. More groups stand inside the pin channels,
# which the grid's groups do not reach: the channels run up to 84 um from a macro row's edge to
# their open end.
set spare_reach 20.0
set spare_channel_groups 1
set spare_group {
  flop SDFHx1_ASAP7_75t_R
  nand2_a NAND2x1_ASAP7_75t_L
  nand2_b NAND2x1_ASAP7_75t_L
  nand3 NAND3x1_ASAP7_75t_L
  nor2_a NOR2x1_ASAP7_75t_L
  nor2_b NOR2x1_ASAP7_75t_L
  nor3 NOR3x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  delay HB2xp67_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}
