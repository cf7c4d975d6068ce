Power grid across the M7 bands
==============================

The grid joins M6 to M8 through M7, and both of those layers run east to west. Each M8 strap
therefore lies over an M6 strap of its own net, and the via stacks stand in their overlap. The
first build of the grid, on an early floorplan of 225 um width made before the first synthesis
and with the M7 bands already drawn as routing blockages, failed::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (227.1780, 143.9190) on M6 for nets: VDD, VSS
    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 5119 cell and 12 block pins.
    [ERROR PDN-0179] Unable to repair all channels.

We found the cause by building the same grid without the bands. The grid generator then makes
one via array per strap, over its whole length (2,885 cuts on V7 for a 225 um strap). With the
bands in place every such array meets a band, and the generator drops the whole array instead of
cutting it, so M8 and M9 are left floating above the rest of the grid.

The fix keeps M6 out of the bands, 0.1 um wider on each side, while the grid is built, and
removes that keep-out afterwards. M6 straps now end at each band, so their overlaps with M8, and
the via stacks in them, lie only between the bands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pdngen
     - PDN-0179, grid cut off from the M9 pins
     - built
   * - Grid vias through M7
     - 0
     - 912
   * - Grid vias in the reserved bands
     - 0
     - 0
   * - check_power_grid on VDD and VSS
     - not reached
     - all shapes connected
   * - Macros whose M4 stripes take M5 vias
     - not reached
     - 12 of 12

The grid script now fails if any grid via stands in a band or a macro lacks its M4 to M5 vias.

Left open: M6 is missing over the bands, so the M5 straps under a band (about one pair in
each) reach M6 only through the M1 and M2 rails. The generator warns of these stretches as
remaining channels on M5. Static IR drop has not been analysed yet.
