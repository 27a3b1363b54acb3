Tile placement at full size
===========================

The tile was synthesized at full size and placed with its floorplan derived
from the cell count. The figures below are at placement with ideal clocks and
before timing repair, at SS with the 5% derates.

=====================  ============  ============
Figure                 tile-01       tile-02
=====================  ============  ============
Synthesized cells      33,567        34,812
Registers              7,447         7,515
Cell area (synthesis)  8,470 um2     8,584 um2
Die                    70.8 x 211.7  71.3 x 213.8
Utilization            63%           65%
WNS                    -68.8 ps      -156.8 ps
TNS                    -267.8 ps     -156.8 ps
Worst hold             6.8 ps        1.9 ps
=====================  ============  ============

The die is derived from the netlist: cells with the scan flops' area, and the
16 register files, at 62% and the 220:74 outline. Utilization reads a little
higher after the port buffers and the 1,024 tie cells of the write masks.

Worst paths by RTL unit (tile-02):

=================================================  ==========  =========
Unit                                               Worst (ps)  Endpoints
=================================================  ==========  =========
``level_out`` chain register to its port           -156.8      1
branch metrics, second stage (``square_high``)     35.0        15 under 80
LLR merge into ``llr_out_data``                    38.8        15 under 80
forward recursion (``alpha``)                      65.9        21 under 80
backward recursion                                 77.8        1 under 80
=================================================  ==========  =========

.. code-block:: text

   level_out[15]$_DFF_P_/QN (SDFHx1)      116.4  116.4  fanout 4, 13.8 fF
   load_slew5000/Y (BUFx3)                 81.4  197.8
   rebuffer4960/Y (INVx2)                  98.9  296.8
   output1519/Y (BUFx2)                   108.2  404.9  39.1 fF
   level_out[15] (out)                    123.9  528.8
   required (847 - 25 - 450)                     372.0

The chain registers of ``mlse_tile.sv`` drive both the east port and the
levels of all four engines' branch-metric units, so the placer holds them
among their loads inside the tile, and the port's buffer drives about 34 fF
of wire (some 190 um) on its own. In tile-01 ``level_out[13]`` and the LLR merge
(``llr_in_data`` through the merge into ``llr_out_data``, -66.0 ps) failed the
same way. Timing repair after the clock tree may move and size these, but a
chain register that feeds only its port, with a second register for the
tile's own use, removes the problem in the RTL. The recursion loops and the
branch metrics meet with 35 ps or more before repair.

.. image:: mlse_tile_place.png

The picture shows the four engine bands, each with its macros as two facing
pairs, and the chain pins spread over the west and east edges.

Not checked yet: clock tree, routing, hold in shift, and the timing of the
tile's abstract against its routed layout.
