Tile clock tree, routing and GDS
================================

The tile was rebuilt on the RTL whose engines take the levels from their own
register copy, and then taken through the clock tree, global and detailed
routing, fill and GDS. Each stage keeps its own database, so a change of the
tree settings restarts at the tree and a change of the route settings at
global routing.

Placement on the new RTL
------------------------

``level_out`` no longer fails. The worst placed path is now one bit of the
LLR merge, from ``llr_in_data[101]`` at the west edge through an ``INVx1``
that drives 11.5 fF to ``llr_out_data[101]``. It is a sizing matter, and the
repair after the tree clears it.

.. code-block:: text

   worst slack max -28.0
   worst slack min 6.3
   llr_out_data[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  799.36  827.33  -27.97 (VIOLATED)
   llr_out_data[98]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   798.85  780.61   18.24 (MET)
   level_out[66] (output)                            372.00  329.10   42.90 (MET)
   g_engine[0].u_engine.u_forward.alpha[1][3]$_DFF_P_/D  792.81  734.58  58.23 (MET)

Clock tree
----------

The tree runs from the north clock pin over the four engine bands. We build
it from ``BUFx4``, ``BUFx8`` and ``BUFx12f`` under a ``BUFx16f`` root, with
clusters of at most 24 sinks within 20 um and a skew bound of 25 ps, and
size it for M5 wires. The 32 clock pins of the register files leave the clock
net before the tree is built, so that the tree builder does not put them on a
tree of their own, and come back afterwards. The SDC is then read again,
setup and hold are repaired in the functional mode and hold once more in
shift.

In the first build the macro pins joined the nearest register leaf. Each pin
brought some 25 fF of wire with it, and leaves that took four pins carried
112 fF. Sign-off then failed the clock checks:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed
     fail port_skew/func/SS/clk: 0.067542 ns (at most 0.04235), level_out[48]$_DFF_P_/CLK at 0.3485, mean 0.281; 12 of 604 port registers over
     fail slew/func/TT: 131.37 ps (at most 60), g_engine[3].u_engine.u_capture.read_sample[4]$_DFF_P_/CLK; 187 of 7627 pins over

Each register file now gets a ``BUFx8`` leaf of its own beside its clock
pins, fed from the net that drives the nearest register leaf, so it is
clocked one buffer down from the same branch as the registers around it.
Only leaves that reach the clock root through buffers are taken, so no macro
is clocked behind a clock gate. Both clock checks pass since.

The shift-mode hold repair finds nothing after the functional one. The scan
flops' ``SI`` hold checks apply with ``SE`` low as well, so the functional
repair already covers the chains. They take most of the hold buffers: 4,630
at the tree and 669 at global routing, on the ``SI`` paths between flops of
different leaves and on the register-file inputs.

Slew of the scan enable
-----------------------

The second sign-off run failed slew on five pins of the scan enable tree, up
to 399 ps against 320. ``scan_en`` is held by case analysis in both modes, so
the slew repair passed over its nets, and one buffer drove 32 flops spread
over 210 um of the tile. After the timing and hold repair at global routing
we now repair slew and capacitance once more, with margins of 20% and 10% and
the case analysis lifted for that step. The electrical check then passes.

Slew at the chain outputs
-------------------------

The top's first sign-off run found 338 ps at ``level_out[47]`` of every
tile, against 320. Inside the tile its output buffer stood at (18, 184) and
the pin at (71, 90), so the buffer drove 34 fF of wire, and the tile's own
checks do not bound a port's slew. The tile's SDC now sets a 200 ps bound
on every output. Repair then keeps each output buffer beside its pin, and
no output of the routed tile is over 150 ps.

Global and detailed routing
---------------------------

Global routing leaves no overflow against the real track count. Some 280
gcell edges exceed the derated capacity (a 25% adjustment on M2 to M5) by
one or two tracks, all with free tracks, and the tightest spot sits in a
macro channel at 111% of what detailed routing can fill. Detailed routing on
M2 to M5 closes in seven iterations with no violation.

Figures
-------

Setup is at SS and hold at FF, both with extracted wires and the 5% derates,
from the flow's own report. The columns are the tile-03 to tile-07 rows of
``runs.csv``.

==================  ==========  ==========  ==========  ==========  ==========
Figure              placed      first tree  macro       late slew   output
                                            leaves      repair      bound
==================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)      -28.0       +38.5       +58.6       +59.0       +54.7
Hold WNS (ps)       6.3         +8.2        +8.4        +9.0        +9.1
Hold buffers        0           6,304       5,223       5,299       5,240
Area (um2)          9,627       10,313      10,202      10,202      10,188
Router violations   not routed  0           0           0           0
Clock checks        not run     FAIL        PASS        PASS        PASS
Electrical check    not run     PASS        FAIL (5)    PASS        PASS
==================  ==========  ==========  ==========  ==========  ==========

The last two columns are on the RTL that makes the engine count a package
constant. The late slew repair on the RTL before it gave +53.5 ps and
+8.7 ps, so that change moved no timing path.

Sign-off
--------

The last whole run (``signoff run signoff/mlse_tile.toml -j 8``), on the
tile rebuilt from the RTL that instantiates the engine's schedule checks
(tile-08), passes 26 checks and fails one. Its lines are in
``signoff_mlse_tile.txt``. Setup is met by 68.3 ps and hold by 6.4 ps, and
the workload gives 149 mW, 128 mW of it in the register files.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1041 s
     fail drop/VDD: 0.85757 % (at most 0.8), 6 mV at clkbuf_macro_5 (15.282, 144.45)
     fail drop/VSS: 0.86571 % (at most 0.8), 6.06 mV at clkbuf_macro_5 (15.282, 144.72)

The static drop misses the tile's 0.8% share by 0.06 points on each rail,
at the west register file of engine 1, fed over the 48 M5 strap pins. The
M5 straps are 0.12 um wide at a 4.32 um pitch, so wider straps over the
register files are the next change. Earlier runs could not judge power and
drop at all, because the tile's bench did not build until its design file
listed the bench's model package.

Stage times
-----------

The flow's own figures for the last build, on 8 threads:

==========================  =========
Stage                       Wall time
==========================  =========
Synthesis                   about 15 s
Floorplan and power grid    2 s
Placement                   9 s
Clock tree and repair       12 s
Global route and repair     13 s
Detailed route              15 s
Fill and final report       4 s
GDS merge                   7 s
Timing views, three         7 s
==========================  =========

A rebuild of the tile from its RTL through the GDS and its three views took
2 minutes 37 seconds on 4 threads, and a whole sign-off run 12 minutes on 8
cores, most of it in the timing and clock checks.
