Tile IR drop and hold margin
============================

The whole sign-off of the tile on ``6722cd5`` failed only its static IR drop,
against the tile's 0.8% share of the 3% limit:

.. code-block:: text

   fail drop/VDD: 0.85757 % (at most 0.8), 6 mV at clkbuf_macro_5 (15.282, 144.45)
   fail drop/VSS: 0.86571 % (at most 0.8), 6.06 mV at clkbuf_macro_5 (15.282, 144.72)

The drop is highest in the bands of the register files (1.5 mW each), where
the cells and the macros' M4 supply bars draw from the M5 straps through the
via stacks that the straps cross, 4.32 um apart. The supply pins are the M5
straps, so the drop lies in those stacks and in the rails and bars between
them, and a closer strap pitch shortens both.

- At a pitch of 2.16 um the router left 57 violations (24 shorts, 19
  end-of-line keep-outs), since the straps then took 11% of M5 and the signals
  crossing the engine bands had too few tracks.
- At 2.88 um (8% of M5) the router closes with no violation and the drop is
  0.60%.

The hold margin of the repair went from 10 to 20 ps at both levels in the same
run. At 10 ps the tile kept 6.4 ps of hold at FF after extraction, and flat
timing reads a tile's hold 4 to 6 ps worse inside the top.

========================  ==============  =============  ============
Figure                    4.32 um, 10 ps  2.16 um        2.88 um, 20 ps
========================  ==============  =============  ============
Router violations         0               57             0
IR drop VDD / VSS         0.858 / 0.866%  not run        0.597 / 0.595%
Setup WNS at SS (ps)      +68.3           not timed      +40.5
Hold WNS at FF (ps)       +6.4            not timed      +16.8
========================  ==============  =============  ============

The first column is the sign-off run on ``6722cd5``. The others are the
flow's own routed timing and ``signoff run --only power,ir`` (737 s).
