Static IR drop of the top
=========================

Sign-off's ``ir`` check of the top failed on ``9376b48`` with 4.39% on VDD and
4.98% on VSS against the top's 2.2%. We ran it again on the top of run
``top-13`` (commit ``3d977e8``, the tile with fewer hold buffers) with the
same grid and sources, and with each tile at 150 mW, since the top's check
takes a tile's power from the tile's own whole run:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 540 s
           fail drop/VDD: 4.3903 % (at most 2.2), 30.7 mV at g_tile[2].u_tile (202.008, 111.24)
           fail drop/VSS: 4.9833 % (at most 2.2), 34.9 mV at g_tile[1].u_tile (124.92, 111.24)

Where the current enters
------------------------

The worst node is the tile's own terminal, on M1 at the tile's middle. The
check writes each segment's current in ``ir/VDD.current.csv``. Inside tile 2
(x from 167.2 to 238.0 um) the only segments that carry its current are the
tile's M5 supply pins, which the top sees as wires. Along the strap at
x = 197.688 um the current is:

.. code-block:: text

   M5,197.6880,4.3320,M5,197.6880,6.5160,2.735e-03
   M5,197.6880,106.9560,M5,197.6880,110.1960,8.809e-04
   M5,197.6880,110.1960,M5,197.6880,111.2400,3.784e-03
   M5,197.6880,111.2400,M5,197.6880,113.4360,2.345e-03
   M5,197.6880,113.4360,M5,197.6880,116.6760,3.564e-04
   M5,197.6880,217.1160,M5,197.6880,218.1480,3.364e-03

and between y = 35 and 85 um it is under 1 uA. The 24 VDD straps of the tile
all look like this. The current enters each strap at three nodes only: the
middle of the strap (y = 111.24 um, the tile's middle row) and its two ends,
which are the middles of the LEF's three pin shapes for each strap (the full
strap and a 24 nm stub at each end). The 48 segments next to the middle row
carry 0.107 A of the tile's 0.214 A. So the analysis feeds a hardened block's
current into one node of each of its supply pin shapes, not along them, and
each strap's current crowds into the micron next to the tile's middle. In the
tile itself the cells draw it all along the strap.

Drop along the worst path, from the currents in the file and the sheet
resistances of the check (M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square):

=============================================================  ============  =======
Stretch (tile 2, strap at x = 197.688 um)                      Current       Drop
=============================================================  ============  =======
M5, middle node to the M6 crossing at y = 110.196 um, 1.04 um  3.78 mA       15.2 mV
M6, 0.33 um to the M7 strap                                    4.58 mA       2.0 mV
M7, 1.91 um to the M8 strap                                    5.06 mA       6.7 mV
M8, 3.1 um to the first via up to M9                           up to 7.5 mA  3.0 mV
V5 to V8 and M9 to the sources (the rest)                                    3.8 mV
Total at the tile's middle                                                   30.7 mV
=============================================================  ============  =======

Half of the drop lies in one micron of a tile pin next to the point where the
analysis puts the current, and most of the rest in the few vias and straps
that carry one strap's whole share up from there.

Own check with the current spread
---------------------------------

``make ir-spread`` (``scripts/ir_spread.tcl``) runs the same analysis on the
same layout: the kit's sheet and via resistances as the check uses them, the
342 sources of each rail, and the cells' power from the top's power report.
Each tile's power is shared over 1,584 current sinks a rail, one at each
crossing of its 24 M5 straps with the top's 66 M6 straps. With
``IR_SINKS=centre`` it puts one sink on each strap at the tile's middle
instead, which is how the check feeds a tile, and it then reproduces the
check's figure and fails:

.. code-block:: text

   IR SPREAD FAIL VDD: 4.384% (30.7 mV) at ir_sink_g_tile\[2\].u_tile_VDD_23 M1 (168.8880, 111.2400), limit 2.2%
   IR SPREAD PASS VDD: 1.394% (9.8 mV) at clkbuf_10_0__f_clk M1 (11.8260, 154.7100), limit 2.2%

=======================================  ===============  ===============
Figure (tiles at 148.4 mW, ``top-13``)   VDD              VSS
=======================================  ===============  ===============
Sign-off's check (tiles at 150 mW)       4.39%            4.98%
Own check, current at the middle         4.38%            5.07% (150 mW)
Own check, current spread                1.39%            1.47%
Worst tile pin, current spread           0.94%            0.94%
=======================================  ===============  ===============

With the current spread, the worst node is no longer in a tile but on the M1
rails of the west strip's cells, and the tiles' pins stay within 6.6 mV. The
top's grid needs no change for the specification's limit, and we left it as
it is. The item stays in ``tb/pending`` under a reason that starts with
``tool:``, and ``make ir-spread`` stands in for it after each whole sign-off
run.

Not checked: the tile's own drop (0.60% in its own run) adds to these
figures, so a cell in a tile sees about 1.5% at most, against the 3% of the
specification. The power of both levels is an estimate, since the register
files have a typical-only view.

The check run again
-------------------

We ran the ``ir`` check once more, alone, on the routed top of ``top-15``
(the clean build of ``dc2e4f7``) with the same sign-off command, 1.6d, in a
folder of its own (``signoff run signoff/nebo_mlse.toml --only ir``, 683 s):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 683 s
           fail drop/VDD: 4.3324 % (at most 2.2), 30.3 mV at g_tile[2].u_tile (202.008, 111.24)
           fail drop/VSS: 4.6313 % (at most 2.2), 32.4 mV at g_tile[1].u_tile (124.92, 111.24)

The figures equal those of the whole run, and the segments of the strap at
x = 197.688 um that carry more than 0.1 mA are the same as above: 3.74 mA and
2.32 mA on either side of the middle node, 3.33 mA and 2.70 mA in the end
stubs, and under 0.35 mA anywhere else along the strap. The analysis still
feeds each pin shape at one node, and the item stays open under its
``tool:`` row.

Register files at the specification's power
-------------------------------------------

The specification takes each 64x64 register file at 1.5 mW for the drop. The
locked limits give ``macro_mw.fakeregfile_64x64 = 1.5``, which the sign-off's
power check adds to each instance's Liberty power, and the register file's
typical-only view already draws 6.48 mW at this clock (``power/instances.tsv``
of ``tile-13``). A tile is then 148.3 mW, of which its 16 register files are
127.6 mW. With each register file at 1.5 mW the tile would draw 44.7 mW.

``make ir-spread IR_MACRO_MW=1.5`` takes each register file of the tile at
the given power in place of its Liberty power and the added 1.5 mW
(``scripts/ir_inputs.py``), and keeps everything else. We ran it on the
layout of ``top-15`` in both modes of feeding the tiles:

.. code-block:: text

   # 16 register files: 103.621 mW from Liberty and 24.000 mW from macro_mw replaced by 24.000 mW; tile 148.296 -> 44.675 mW
   IR_SINKS=centre
   IR SPREAD PASS VDD: 1.370% (9.6 mV) at FILLER_573_218 M1 (11.8260, 154.7100), limit 2.2%
   IR SPREAD PASS VSS: 1.512% (10.6 mV) at ir_sink_g_tile\[1\].u_tile_VSS_23 M1 (91.8000, 111.2400), limit 2.2%
   IR_SINKS=spread
   IR SPREAD PASS VDD: 1.376% (9.6 mV) at FILLER_573_218 M1 (11.8260, 154.7100), limit 2.2%
   IR SPREAD PASS VSS: 1.395% (9.8 mV) at FILLER_571_218 M1 (11.8260, 154.4400), limit 2.2%

=====================================  ===============  ===============
Own check on ``top-15``                 VDD              VSS
=====================================  ===============  ===============
Tiles at 148.3 mW, current spread       1.396%           1.471%
Tiles at 44.7 mW, current at middle     1.370%           1.512%
Tiles at 44.7 mW, current spread        1.376%           1.395%
=====================================  ===============  ===============

At the specification's power the top's drop stays under its 2.2% even when
each tile's current enters its straps at their middles, as the sign-off's
check feeds it. The worst node then lies in the top's own west strip on
``VDD`` and still at a tile's middle on ``VSS``. The locked value adds the
1.5 mW to the view's own power instead of taking the register file at
1.5 mW, so the sign-off's figures count more than three times the power that
the specification allows for the register files. This is listed in
``tb/pending`` as a misstatement of the limit. The locked file was not
changed, and the sign-off's check still runs with it.
