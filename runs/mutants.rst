Mutants of the top's bench
==========================

``signoff run signoff/nebo_mlse.toml --only mutants`` on ``7716988`` (the
twelve bench runs with ``test=core_reset`` from a random start, four cores,
1,261 s) passed both bars. All 30 mutants of the first draw were caught, and
16 of the 20 in control logic, with four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1261 s
     note: survivor 98 (control): rtl/tile/mlse_tile.sv:88: bit 1 of 'frame_cycle + 1'b1' inverted in 'frame_cycle <= '0;',
       in the logic of g_tile[2].u_tile.frame_cycle (Yosys's $mux, pin A, bit 1 of 6)
     note: survivor 100 (control): rtl/tile/mlse_engine_control.sv:41: g_tile[5].u_tile.g_engine[0].u_engine.u_checks.reset
       stuck at 0 as the condition of 'if (reset) begin', in the logic of g_tile[5].u_tile.g_engine[2].u_engine.u_control.burst_delay
     note: survivor 103 (control): rtl/tile/mlse_engine_control.sv:136: g_tile[5].u_tile.g_engine[3].u_engine.u_control.memory_read
       stuck at 1 in 'memory_read <= 1'b0;', in the logic of g_tile[5].u_tile.g_engine[3].u_engine.u_control.memory_read
     note: survivor 111 (control): rtl/tile/mlse_capture_buffer.sv:125: g_tile[1].u_tile.g_engine[3].u_engine.u_capture.fill_entry[58]
       inverted in 'burst_write[e] || fill_entry[e]', in the logic of g_tile[1].u_tile.g_engine[3].u_engine.u_capture.entry

The run on ``876c32f``, before the random start, drew the same mutants and
left the same four (1,202 s). A mutant sits in one instance, named in its
note. Survivors 98 and 100 are the frame-counter and burst mutants that were
numbered 100 and 102 in the run on ``557a3f9``. Both change nothing that the
ports show, as proved below. Each also passed all twelve runs on a scratch
copy of the RTL with the fault put in by hand and the assertions left out, as
in the mutant check. On ``557a3f9`` survivor 95 was open too. It lengthened the
trailing fill's limit, and ``test=warmup`` was added for it.

With the power-up order
-----------------------

On ``37b2f9e``, with the bench's power-up order of the two resets
(``runs/gatesim_reset.rst``), the check drew the same mutants and passed with
three survivors, 98, 100 and 103 (four cores, 1,098 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1098 s
     all: 100 % (at least 85), 30 of 30 caught (7 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

111 was caught by ``test=warmup``:

.. code-block:: text

   ERROR run warmup at 2720000: LLR mismatch after edge 3142 (epoch 0 cycle 2932) lane 13: expected b1 -7 b0 -22, got b1 -7 b0 -25

The bench draws its samples at every ``clk`` cycle, in reset too, and the
longer power-up reset moves every sample of the run. A window whose last
cycle is empty now holds samples for which the missing trailing entry
changes the LLRs. This is a matter of the samples, and no run is aimed at
the mutant, so 111 stays on the list below.

Frame counter of tile 2 (98)
----------------------------

``frame_cycle`` drives nothing but the tile's start flags. Engine ``e`` starts
in the cycle after ``frame_cycle + 1`` equals its first cycle, ``base + 16e``,
where ``base`` is the frame cycle that holds the tile's first body slot. Window
2 starts at slot 96 (specification, Slots, frames and windows), so tile 2 has
``base = 5`` and its four engines compare ``frame_cycle`` with 4, 20, 36 and
52. Only engine 0 of tile 0 takes its start from the frame marker itself.

The first word that a tile receives after a core reset carries the frame
marker (interface, Resets: the first cycle sampled after the reset is cycle 0
of a frame), and a marker follows every 64 cycles for as long as the core is
out of reset. A marker loads the counter with 0, so the counter takes at most
63 steps before the next load, and the tile holds its start flags low until
the first marker after a reset has arrived.

The mutant inverts bit 1 of every step that is not a marker's. The counter
then runs 0, 3, 6, 5, 4, 7, 10, 9, 8, 11 and so on. At ``t`` cycles after the
marker it holds ``t`` when ``t`` is a multiple of 4, ``t + 2`` (odd) when ``t``
is odd, and ``t + 4`` (2 modulo 4) otherwise. It holds a multiple of 4
therefore only in the cycle in which the design's counter holds the same
value. All four compare values of tile 2 are multiples of 4, so every start
comes in its own cycle, and no output changes. Tile 5 (``base = 13``) is
immune in the same way.

In tiles 0, 1, 3 and 4 (``base`` 0, 2, 8 and 10) the same fault moves starts
by two cycles. With it in every tile the scratch copy failed ``test=workload``
with 10,686 LLR errors.

Capture burst across a short reset (100)
----------------------------------------

``burst_delay`` carries the engine's start flag through the three cycles after
it, and ``burst = {burst_delay, start}`` selects the capture rows written in
each cycle. The window's last burst cycle (``burst[2]``, or ``burst[3]`` for a
window that starts at lane 12) writes the eight trailing entries and reloads
the trailing fill (``fill_pending``, ``fill_remaining`` and ``fill_long``).

The tile clears its start flags with ``reset_in``, one cycle before the
engines see ``reset_out``, so ``start`` is low in every cycle of an engine's
reset. Without its own reset ``burst_delay`` still shifts zeros in and is empty
three cycles after the last start. Stray burst bits outside the reset
therefore appear only when the engine's reset lasts one or two cycles, and
only in the first two cycles after it.

Such bits write capture rows, may write the trailing entries and may open a
trailing fill. None of it reaches a read:

- The reset clears ``capture_read``, and only a start sets it again. The
  burst of that start writes all 64 entries in its cycles ``start`` to
  ``start+3``, and entry ``i`` is read in cycle ``start+1+i``, after its write.
- The burst's last cycle rewrites all eight trailing entries and reloads the
  fill state. A stray fill before it is overwritten, and one in the same cycle
  loses to the burst's data.
- The only start that can fall into the first two cycles after a reset is
  that of engine 0 of tile 0 (first cycle 0), in the first cycle. The stray
  bits there are ``burst[2]``, whose row the window's own ``burst[2]``
  rewrites two cycles later, and ``burst[3]``, which a window that starts at
  lane 0 does not use.

The engine therefore reads the same entries as the design does, and its
LLRs are unchanged. The mutant sits in engine 2 of tile 5. With
``burst_delay`` left without reset in every engine of every tile, the scratch
copy passed all twelve runs.

Other survivors
---------------

- 103 keeps the memory reading after the backward pass. It reads words 56 to
  63 in the cycles before the next forward pass reloads the address, and
  nothing uses that data.
- 111 is new in this draw and open. It keeps word 58 of engine 3 in tile 1
  from taking the trailing fill, so that in a window whose last cycle is empty
  the third trailing warm-up entry stays empty. No run caught it on
  ``7716988``, and ``test=warmup`` caught it on ``37b2f9e`` through its
  samples alone.

Bench at both levels
--------------------

The bench and coverage checks pass at both levels on ``7716988``, with ``test=core_reset``
started from a random state (``runs/gatesim_reset.rst``):

.. code-block:: text

   signoff run signoff/nebo_mlse.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 144 s
   signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        15 of 15 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 184 s
