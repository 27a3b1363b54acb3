Port budgets
============

Every chain signal of a tile leaves a flop and ends on a flop of the next
tile, across a channel of about 6 um. The tile's port budgets split that one
register-to-register path between its two ends, so that each tile closes on
its own and the two halves still fit in one period when the top joins them.

Chain ports of the tile
-----------------------

We give every chain input and every chain output 450 ps of outside delay,
counted from the mean clock arrival at the tile's registers.

=======================================  ==========  =======================
Quantity                                 Value       Note
=======================================  ==========  =======================
Period at SS                             847 ps
Output delay of a chain output           450 ps      ``sample_out_*``, ``level_out``, ``reset_out``, ``llr_out_data``
Input delay of a chain input             450 ps      ``sample_in_*``, ``level_in``, ``reset_in``, ``llr_in_data``, ``tile_id``
Output half inside the tile              397 ps      clock to output, buffer and wire to the pin
Input half inside the tile               397 ps      pin to the flop, setup included
Both halves together                     794 ps      less than one period
Left for the channel and the skew        53 ps
=======================================  ==========  =======================

The setup uncertainty of 25 ps is charged to each half by its own check, so
inside the tile each half really has 372 ps. The joined path is charged the
uncertainty once, so it keeps the 53 ps above plus 25 ps. That margin covers
the channel wire (under 5 ps for 6 um on M4), the load of the neighbour's
input buffer and the skew between the registers of two tiles, which the top's
clock trunk must hold under about 40 ps.

The hold side is split the same way. A chain output must not change until
40 ps after the mean clock arrival (an output ``-min`` of -40 ps), and a chain
input counts on those 40 ps (an input ``-min`` of 40 ps). The output's flop
gives it by its own delay, 85 ps at FF from its clock pin to the port for
``sample_out_data[5]`` (flop, inverter and output buffer), and hold repair
pads the output where its flop sits on an early leaf. With 0 ps on both ends, every chain input carried the
whole hold of the path in buffers, about 1,200 of them in each tile, while the
flat view of the top showed 52 to 58 ps of hold slack on every path between
tiles at FF (``runs/flat_timing.rst``). Hold across the channel is still
checked at the top with the tiles' fast views and in the flat view.

Scan ports of the tile
----------------------

``scan_in`` and ``scan_out`` take 40% of the period on both ends, as at the
top: 339 ps in the functional mode and 4 ns in shift. Shift runs at 10 ns, so
every port, chain ports included, has 4 ns of outside delay in that mode.

Ports of the top
----------------

The top's budgets are the specification's and are only restated here.

================  =========  ==========  =========================
Ports             Clock      Delay       Mode
================  =========  ==========  =========================
``in_*``          clk        380 ps      func
``out_*``         clk        425 ps      func, 10 fF load
``reg_*``         reg_clk    8 ns        func, both directions
``scan_*``        clk        40%         func and shift
``scan_in[16]``,  reg_clk    40%         chain 16 holds the ``reg_clk`` flops
``scan_out[16]``
every port        its own    4 ns        shift
================  =========  ==========  =========================

``rst_n`` is asynchronous to ``clk`` and feeds only its two-flop synchronizer,
so it is bounded by one core period with ``set_max_delay`` and has no hold
check. The register-port crossings between ``clk`` and ``reg_clk`` are bounded
the same way, within the specification's 0.847 ns.

The top's own west and east paths into and out of the tiles see the tiles'
450 ps from the other side: the launch register in the west strip has 397 ps
to reach tile 0, and tile 5's outputs reach the output register in the east
strip with the same.
