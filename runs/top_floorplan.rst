Top floorplan from the first synthesis
======================================

The top's own logic came out of synthesis at 6,211 cells (1,597 flops),
against the 30,000 that the west strip was first sized for. The floorplan
script derives the strips from the netlist, with each flop counted at its
scan twin's area and 62% utilization over the tiles' height:

================  ==========  ==========================================
Part              Width       From
================  ==========  ==========================================
West strip        7.34 um     965 um2 of cells outside the output stage
Tiles             6 x 71.28   the tile's abstract
Channels          6.05 um     five between tiles, one at each strip
East strip        4.32 um     79 um2 of the output stage, 4 um at least
Die               481.7 um    2.14:1 over 224.6 um
================  ==========  ==========================================

The die's height is the tile's 213.8 um, 4.3 um below for the scan pins and
6.5 um above for the clock trunk. The outline is narrower than the plan's
515 um, because the top's logic is a fifth of its estimate, and the floorplan
check reads 2.14:1 on the placed DEF. An earlier build of the tile, 1 um
lower, gave 2.17:1.

.. image:: nebo_mlse_place.png

The picture shows the six tiles, the M8 and M9 straps over them and the pins:
samples west, LLRs east, the register port at the west end of the north
edge, the clock and core reset at its centre and scan on the south edge.
The accepted-flag shift register (140 flops) spreads into the channels and
margins, so the scan stitching splits the top's flops by the die's middle
rather than by the tile row.
