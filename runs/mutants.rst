Mutants of the top's bench
==========================

``signoff run signoff/nebo_mlse.toml --only mutants`` on ``557a3f9`` (the
eleven bench runs, four cores, 1,121 s) passed both bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1121 s
     note: survivor 95 (control): rtl/tile/mlse_engine_control.sv:68: bit 2 of the value after 'if (burst_end) begin' stuck at 1, ... fill_remaining
     note: survivor 100 (control): rtl/tile/mlse_tile.sv:88: bit 1 of 'frame_cycle + 1'b1' inverted in 'frame_cycle <= '0;', ... frame_cycle
     note: survivor 102 (control): rtl/tile/mlse_engine_control.sv:40: ... reset stuck at 0 as the condition of 'if (reset) begin', ... burst_delay
     note: survivor 104 (control): rtl/tile/mlse_engine_control.sv:120: 'forward_index[4] >= 6'(WARMUP)' stuck at 1, ... memory_write
     note: survivor 106 (control): rtl/tile/mlse_engine_control.sv:136: ... memory_read stuck at 1 in 'memory_read <= 1'b0;'

Survivor 95 lengthens the trailing fill's limit from 48 to 52 cycles in one
engine. The ``gaps`` run places gaps of 47 to 50 cycles after a window's end,
but only for a few windows, and its weak inter-symbol interference leaves the
last LLRs of a window nearly independent of the trailing entries. The new run
``test=warmup`` empties the last cycle of one window of every tile and engine
and brings the next accepted cycle 48 cycles later (filled) or 49 (not
filled), with full duobinary interference and strong noise. With the limit
lengthened to 52 in every engine it fails with 20 mismatches, where ``gaps``
still passes:

.. code-block:: text

   ERROR run warmup at 3245000: LLR mismatch after edge 3762 (epoch 0 cycle 3612) lane 14: expected b1 31 b0 -18, got b1 31 b0 -31

Two survivors change nothing that the ports show, as read from the RTL:

- 104 writes the trailing warm-up's metrics into words 56 to 63, which nothing
  reads.
- 106 reads the memory in cycles whose read data nothing uses.

Two are open. No test catches them, and no proof shows that they are
invisible:

- 100 disturbs the tile's frame counter in the cycle of the frame marker.
- 102 lets a capture burst that is under way at a core reset run on for up
  to three cycles after it.

The mutant check has not been run again with ``test=warmup`` in the bench.
