Top clock tree, routing and GDS
===============================

The top was synthesized and placed again on the timing views and abstract
of the routed tile, and then taken through its clock tree, routing on M2 to
M7, fill and a GDS with the tile's GDS merged in. The six tiles come in as
their abstract, which closes M1 to M5 over them, so the top's wires cross
the tiles on M6 and M7.

Placement on the routed tile's views
------------------------------------

The first placement missed by 92 ps on the register port's ``STATUS`` read:

.. code-block:: text

   Startpoint: u_accept_delay.stage[139]$_SDFF_PP0_
   Endpoint: u_reg_port_core.reg_rdata_core[0]$_DFFE_PP_
     load_slew1515/Y (BUFx3_ASAP7_75t_L)   13.7   69.1   259.5
     ...
     _10286_/Y (AO32x1_ASAP7_75t_L)               37.8   885.6
   slack (VIOLATED)                                      -92.3

``STATUS.idle`` ORs all 139 stages of the accepted-flag shift register in
the same cycle. Stages 1 to 138 were placed in the west strip, but the last
stage, which also feeds ``out_valid`` in the east strip, was drawn to the
middle of the die, 150 um from the register port.

We first held the register and its own logic in a region west of tile 0.
The placer treats a region as a fence, so the input stage, the filter and the
register port were pushed out of the west strip into the channel behind
tile 0, and the placed slack fell to -129 ps with 892 ps of TNS. We dropped
the region. The repair after the clock tree buffers and moves the path
instead, and the top meets timing without it (+62 ps after the tree).
A registered in-flight flag in the RTL would take this path out altogether.

Clock tree
----------

One tree runs from the clock pin at the centre of the north edge along the
north margin to the six tile clock pins and into both strips. We build it
from ``BUFx4`` to ``BUFx16f`` under a ``BUFx24`` root with a skew bound of
25 ps. The tree builder takes each tile pin as a sink with the insertion
delay of the tile's view, so it clocks the tile pins early and delays the
strips' registers to meet the tile's registers:

=====================================  ==================
Point                                  Latency at SS
=====================================  ==================
Tile clock pins                        109 to 115 ps
Registers inside a tile (views)        253 to 310 ps more
Top's own registers                    up to 455 ps
=====================================  ==================

The top's registers thus stand 20 to 90 ps after a tile's, which the chain
paths into tile 0 pay on setup and those out of tile 5 on hold. Both meet
(setup +68 ps, hold +8.9 ps at FF on the tiles' views).

Routing
-------

Global routing uses 2% of the top's tracks, with no overflow. The first
detailed route left 21 spacing violations on M8:

.. code-block:: text

   Violations left: 21 Metal Spacing on M8.
     1 at ( 0.00 3.50 ) - ( 479.09 4.30 ): pins or wires hemmed in by obstructions or supply wires

They were the power straps themselves. Straps wider than 1 um need 1 um of
spacing on M8 and M9 at a parallel run over 1.8 um, and the grid had put the
1.6 um VDD and VSS straps 0.8 um apart. With 1.0 um the route closes with no
violation. The M9 straps already stood 10.9 um apart.

Supply vias over the tiles
--------------------------

The first sign-off run of the top failed its DRC on two rules that stock
blocks do not break:

.. code-block:: text

   fail rule/M6.W.2: 665 of 'Max. vertical width of M6 : 640nm' at (14.90, 175.50) in nebo_mlse ...
   fail rule/V6.S.1-2-3: 43442 of 'Min. spacing between V6 : 45nm' at (19.26, 185.57) in nebo_mlse ...

Both lay over the tiles. The grid joined each tile's M5 straps to the M8
straps with stacked vias, whose M6 pads took the 1.6 um height of the M8
strap and whose V6 cuts stood 34 nm apart. The top now has M6 straps of its
own over the tiles (0.288 um wide, 10.8 um apart), joined to the tiles' M5
straps below and to the M7 straps above with vias at a 78 nm pitch. The M6
straps take about 5% of M6 over the tiles, which the top's signals cross
on M6 and M7.

Figures
-------

The columns are the top-04, top-05, top-06, top-08 and top-09 rows of
``runs.csv``.

===================  ==========  ==========  ==========  ==========  ==========
Figure               placed      fenced      routed,     routed      M6 straps
                                             M8 0.8 um
===================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)       -92.3       -129.4      not timed   +68.1       +37.3
TNS (ps)             -112.9      -891.7      not timed   0           0
Hold WNS (ps)        10.0        16.7        not timed   +8.9        +8.0
Route overflow       not routed  not routed  0           0           0
Router violations    not routed  not routed  21          0           0
===================  ==========  ==========  ==========  ==========  ==========

The placed columns are with ideal clocks and before repair. The routed
columns are extracted, at SS for setup and FF for hold, with the tiles' views
of those corners, so they are estimates for paths through the tiles. The
tiles' views come from the routed tile, each corner written in a session of
its own from the SDC without ``set_driving_cell``.

Sign-off
--------

The last whole run (``signoff run signoff/nebo_mlse.toml -j 8``, with
``patience`` 3) passes 28 checks and fails one. Its lines are in
``signoff_nebo_mlse.txt``. Setup is met by 36.9 ps and hold by 7.5 ps, the
static drop is 1.44% against the 2.2% share of the top, at 6.8 mW, and the
bench measures 18 symbols a cycle at a latency of 140 cycles, with no
spread. The drop and power leave out the tiles' own power, which their
views do not state, so both are estimates.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2320 s
   FAIL  levels       0 of 1 items passed, 0 s
     fail mlse_tile: build/signoff/mlse_tile/report.json says FAIL, but changed since: rtl/tile/mlse_capture_buffer.sv, ...
   SIGNOFF FAIL nebo_mlse (not signed off): 28 passed; failed: levels

The ``levels`` check reads the tile's own run, which failed on its bench
file list alone and whose RTL has changed since. On the way here the first
run also failed the structure check on three unread write-data bits (15, 23
and 31, which no register holds, now allowed with that reason), and the
equivalence and RTL checks on the 96 tile scan inputs that the layout
chains and the RTL ties low. Those are now held low in the comparison, as
the tile's own equivalence proves it ignores them while ``scan_en`` is low.

DRC ran on 221 of the 1,104 windows of the die, drawn at random, and
finished last, 39 minutes into the run. The DRC of the tile covers its
whole die.

The top was then built again on the tile of the latest RTL (top-10:
setup +39.4 ps, hold +3.1 ps at FF by the flow's report, no router
violation). It has not had a sign-off run of its own yet.

The top's stages take 2 to 12 seconds each on 8 threads, the GDS merge with
the six tiles the longest (11 s). Synthesis through GDS takes about a
minute, after the tile's views.
