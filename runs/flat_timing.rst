Flat timing of the top with its tiles
=====================================

The top is placed, routed and signed off with each of its six tiles as a
macro, timed through the tile's timing view for the corner. ``make
flat-timing`` times the top again with the tile's own netlist under every
copy, each copy with its own parasitics, and puts the worst paths between the
levels beside what the top saw through the view.

How it runs
-----------

- ``scripts/flat_level.tcl`` writes each level's netlist and parasitics from
  its database. A routed level (``6_final``, the default) is extracted with
  the kit's rules, a placed one (``FLAT_STAGE=3_place``) is estimated from the
  placement with the kit's wire RC and then timed with ideal clocks.
- ``scripts/flat_timing.tcl`` runs once for each view, mode and corner:
  ``func`` and ``shift`` at SS and FF, with the top's SDC. The abstract view
  links the top's netlist with the tile's LEF and view. The flat view links
  both netlists with their hierarchy and reads the tile's SPEF under each copy
  (``read_spef -path``). A routed top is timed with propagated clocks.
- The worst path to every endpoint that leaves a tile, enters a tile, starts
  at an input or ends at an output is grouped by the level at each end: a tile,
  the top's own logic or a port. The flat run prints its groups beside the
  abstract run's. It fails on negative slack in any group or anywhere in the
  design, and on a group that has no path in the flat view although the view
  timed it, or that joins two neighbouring tiles.

The run takes 24 s on 4 threads for both levels and all eight timing
sessions. Reports of each group's worst path are in ``build/flat_timing``.

Routed levels
-------------

All four modes and corners pass. In ps, functional mode (flat and abstract
slack):

==========================  ==============  ==============  ==============
Paths                       Setup SS        Hold SS         Hold FF
==========================  ==============  ==============  ==============
tile 0 to tile 1            248.1 / 247.1   110.1 / 110.0   52.4 / 52.3
tile 1 to tile 2            236.9 / 236.0   121.0 / 120.9   55.4 / 55.3
tile 2 to tile 3            228.9 / 228.1   112.6 / 112.5   54.2 / 54.2
tile 3 to tile 4            248.1 / 247.0   108.6 / 108.6   54.2 / 54.2
tile 4 to tile 5            230.5 / 229.6   126.3 / 126.2   58.5 / 58.5
tile 5 to the east strip    465.1 / 464.4   126.6 / 128.8   81.6 / 82.3
west strip to tile 0        266.7 / 266.8   161.9 / 161.7   74.2 / 74.1
inputs to the top           172.3 / 172.3   30.5 / 30.5     9.5 / 9.5
top to outputs              139.6 / 139.6   77.6 / 77.6     34.4 / 34.4
whole design, flat          38.5            21.5            8.9
==========================  ==============  ==============  ==============

- The views are within 1.1 ps of the flat figures on every path between
  tiles. The largest gap is hold from tile 5 into the east strip, where the
  view reads 2.2 ps better at SS and 0.7 ps at FF.
- The worst paths of the whole design lie inside the tiles. At SS they equal
  the routed tile's own report (38.5 ps setup, 21.5 ps hold). At FF the flat
  hold is 8.9 ps, against 8.2 ps for the tile alone.
- Shift mode has the same hold figures, and at least 331.7 ps of setup at SS
  (the ``clk`` to ``reg_clk`` bound of 847 ps).

Port budgets in the flat view
-----------------------------

The first routed run failed at both corners on the top's port paths, while
the view passed them:

.. code-block:: text

   FLAT func  ss     hold  port->top                      -22.3      30.5    -52.8
   FLAT func  ff     hold  port->top                      -11.8       9.5    -21.3
   FLAT FAIL: func ss, 2 groups with negative slack

The SDC counts the port delays from the mean clock arrival at the registers.
In the flat view 45,762 of the 47,359 registers are the tiles', behind each
tile's own tree, so the reference moved about 50 ps later at SS: inputs lost
about that much hold and outputs that much setup. Sign-off times the top with the
tiles as macros and counts from the top's own registers. The flat view now
leaves the tiles' registers out of ``all_registers`` while the SDC is read,
and the port groups then agree with the view.

===================  ========  ===========  ==========
func, ps             Abstract  Flat before  Flat after
===================  ========  ===========  ==========
SS setup, inputs     172.3     227.7        172.3
SS setup, outputs    139.6     91.8         139.6
SS hold, inputs      30.5      -22.3        30.5
SS hold, outputs     77.6      88.2         77.6
FF hold, inputs      9.5       -11.8        9.5
===================  ========  ===========  ==========

Placed levels
-------------

The first run was on the placed tile and top, with estimated parasitics and
ideal clocks. Both modes passed at SS, with the views 3.3 to 3.4 ps pessimistic
on setup between tiles. At FF both modes failed before hold repair: -3.2 ps
inside tile 0, from a flop into ``waddr_in`` of a register file (50 ps of
hold), and -0.5 ps from ``in_data`` into the input register. Both are repaired
after the clock tree, and the routed run has neither.

Notes
-----

- The timer finds no instance by a name with brackets when it reads a SPEF
  under it, so the flat netlists name the copies ``g_tile_0_u_tile`` to
  ``g_tile_5_u_tile``.
- In the routed run 585 drivers have no parasitics. They are unused carry and
  sum outputs of adders, which have no net, and 77 buffers at the top
  (``wire5017`` to ``wire5141``) that hang on the unused ``level_out`` and
  ``sample_out_data`` of the last tile and drive nothing. These buffers serve
  no function and should leave the top's netlist.

Not checked
-----------

- The typical corner, and crosstalk.
- Paths between ``clk`` and ``reg_clk`` and others inside the top are in the
  whole-design figure only, not in a group of their own.
- The tile's own SDC. Inside the tiles the flat view uses the top's clocks,
  uncertainty and derates, which are the same values.
