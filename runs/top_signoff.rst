Whole sign-off of the top
=========================

The first whole run of ``nebo_mlse`` with the tile's passing report in place
(``22d3556``, tile signed off on the same RTL) failed two checks of 29:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 443 s
     fail synth/test=workload: fails from seed1, seed2, seed3: %Error: mlse_tile_checks.sv:116: Assertion failed
       in nebo_mlse_tb.dut.u_g_tile[0].u_tile.g_engine[0].u_engine.u_checks: first row emitted missing at the tile latency
   FAIL  ir           0 of 2 items passed, 675 s
     fail drop/VDD: 12.133 % (at most 2.2), 84.9 mV at g_tile[1].u_tile (125.112, 111.24)
     fail drop/VSS: 16.022 % (at most 2.2), 112 mV at g_tile[5].u_tile (432.504, 111.24)

Gate simulation
---------------

At the top the tiles are simulated as RTL, from random and all-ones start
states. The engine's schedule checks (``rtl/tile/mlse_tile_checks.sv``) were
enabled whenever the engine's reset was low, so they judged the random state
before the first reset had reached the tile. They now wait for a 32-bit code
that only the reset loads (``2b73792``). A flag would not do, since it can
power up set. The checks still fire on a tile latency of 131 in the RTL bench,
and the top's gate simulation passes all 24 items.

Static IR drop
--------------

The top's earlier runs had timed its drop without the tiles' power, and read
1.44%. With each tile's 150 mW from its own run the six tiles draw about
0.9 W over 0.11 mm2, and the drop was set by the M9 and M8 straps between
bumps 50 um apart on each rail: 1.6 um straps of 0.4 ohm a square, 25 um and
10.8 um apart. The worst points were the tiles' centres, farthest from the
bumps.

- M8 and M9 straps are now 2 um wide, the layers' largest width, and 6 um and
  6.25 um apart. 3.2 um straps stop the power grid step (PDN-0107).
- The modelled bumps sit on every other M9 strap of each rail, 25 um apart
  along it: a bump every 12.5 um across and 25 um along the die for each rail,
  342 a rail.
- The M6 straps over the tiles are 3.24 um apart in place of 10.8.
- M7 straps 5.4 um apart shut in the pin ``scan_out[11]`` with the via stacks
  from the rails (DRT-0073 at global routing), so M7 stays at 10.8 um.

The top routes with no violation and meets timing on the new grid (+66.8 ps
setup at SS, +15.1 ps hold at FF, the flow's own extraction).

Second whole run
----------------

The second whole run (``9376b48`` with the tile signed off at ``2b73792``)
cut the drop to a third, and still missed it. Gate simulation of the
synthesized top passed from every start, and that of the routed top failed
from two of the three random starts:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 478 s
     fail final/test=workload: fails from seed2, seed3: %Error: mlse_tile_checks.sv:68: Assertion failed in
       nebo_mlse_tb.dut.u_g_tile[0].u_tile.g_engine[0].u_engine.u_checks: capture entries 0000000003fffffe overwritten before they were read
   FAIL  ir           0 of 2 items passed, 756 s
     fail drop/VDD: 4.3871 % (at most 2.2), 30.7 mV at g_tile[2].u_tile (202.008, 111.24)
     fail drop/VSS: 4.98 % (at most 2.2), 34.9 mV at g_tile[1].u_tile (124.92, 111.24)

- The checks fail at 4 ns, before the bench's eight-cycle reset has reached
  the tiles. Read from that time and not traced: a reset bit that starts at 1
  in the sample chain arms the checks, and random frame markers behind it
  start bursts out of schedule. Arming the checks only after 32 cycles clear
  of reset is the next step.
- The worst node of the drop is each time a tile's centre, on M1, where the
  analysis places the tile's whole 150 mW. The tile takes its supply over 72
  M5 straps a rail, so whether the analysis spreads a block's current over its
  supply pins is the next thing to check.

Both stand in ``tb/pending``. The mutant check passed (1,906 s), and the run's DRC check had not
finished when this record was written. Every other check had passed, among
them slack (+73.1 ps setup at SS, +14.7 ps hold at FF), LVS, routing and
the grid. The excerpt in ``runs/signoff_nebo_mlse.txt`` ends where the run
stood.

=====================  ============  ============
Figure                 ``22d3556``   ``9376b48``
=====================  ============  ============
IR drop VDD            12.13%        4.39%
IR drop VSS            16.02%        4.98%
Gate simulation        0 of 24       12 of 24
=====================  ============  ============
