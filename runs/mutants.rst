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

- 103 keeps the memory reading after the backward pass. Between resets it
  reads words 56 to 63 in the cycles before the next forward pass reloads the
  address, and nothing uses that data. After a core reset it can emit stale
  rows onto the first words accepted (below), and the held resets that
  ``test=core_reset`` now ends in every cycle of the frame catch it.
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

Tile's own mutant check
-----------------------

The tile's whole sign-off run on the RTL and bench of ``37b2f9e`` (its figures
are in ``runs/signoff.csv``) passed the mutant check with four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1678 s
     all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
     note: survivor 8 (all): rtl/tile/mlse_tile.sv:88: bit 5 of the value after 'frame_cycle <= '0;' inverted,
       in the logic of frame_cycle (Yosys's $mux, pin Y, bit 5 of 6)
     note: survivor 100 (control): rtl/tile/mlse_engine_control.sv:136: the value after 'memory_read <= 1'b0;'
       stuck at 1, in the logic of g_engine[0].u_engine.u_control.memory_read
     note: survivor 102 (control): rtl/tile/mlse_engine_control.sv:120: 'forward_index[4] >= 6'(WARMUP)'
       stuck at 1, in the logic of g_engine[2].u_engine.u_checks.memory_write
     note: survivor 107 (control): rtl/tile/mlse_window_memory.sv:25: '~read_pair' stuck at 1,
       in the logic of g_engine[3].u_engine.u_memory.u_bank0_low.read_enable

The check drives the tile through the top's bench and switches a mutant on for
the whole module, so each fault sits in all six tiles. Its equivalence proofs
leave the tile's inputs free and found all four different. Survivors 8, 102
and 107 change nothing at the tile's ports, as proved below. Survivor 100 does,
and the tile's own bench added on ``fda212a`` now catches it (below).

We put each fault by hand into a scratch copy of the RTL outside the
repository and ran the tile's twelve bench runs. Every run recorded
``out_valid``, ``out_llr`` and the six tiles' ``llr_out_data`` at every edge,
and we compared them with the same runs of the unchanged RTL:

=========  ==========================================  ==========  ==========================================
Survivor   Fault in the scratch copy                   Bench runs  Ports that differ
=========  ==========================================  ==========  ==========================================
8          as in the check                             12 pass     none
100        engine 0 of every tile, no assertions       12 pass     tiles' ``llr_out_data`` after 4 of the 13
                                                                   core resets of ``test=core_reset``
102        every engine of every tile                  12 pass     none
107        every engine of every tile                  12 pass     none
=========  ==========================================  ==========  ==========================================

The copies of 8, 102 and 107 kept the tile's assertions, and these passed too.
With 100 in every engine and the assertions kept, every run stopped in its
first window on ``window memory pair 1 read and written in one cycle``. The
engine 0 copy of 100 also differs in the first seven edges of every run, before the reset
reaches the tiles, where its power-up values differ. We did not look further
into that.

Frame counter (8)
~~~~~~~~~~~~~~~~~

The fault inverts bit 5 of the counter's next value, the marker's load
included. After a marker the counter runs 32, 1, 34, 3, 36 and so on. It holds
the design's value in every second cycle and differs from it by 32 in the
others. Engine ``e`` starts in the cycle after ``frame_cycle + 1`` equals its
first cycle ``f = base + 16e``. For even ``f`` the compare hits in the
design's cycle. For odd ``f`` it hits 32 cycles away, in the design's cycle of
engine ``e + 2`` (modulo 4). The start of ``f = 0`` is taken from the marker
itself and does not change.

This is not the fault of survivor 98 above, which inverted bit 1 of the
increment only, and the outcome is the other way round. Tiles 0, 1, 3 and 4
(``base`` 0, 2, 8 and 10) have even first cycles and start exactly as the
design does. In tiles 2 and 5 (``base`` 5 and 13) engines 0 and 2 trade their
windows, and so do engines 1 and 3. The scratch run of ``test=workload`` shows
it in tile 2:

=============  ========  ========  ========  ========
Start edges    Engine 0  Engine 1  Engine 2  Engine 3
=============  ========  ========  ========  ========
Design         81        97        113       129
Fault          113       129       81        97
=============  ========  ========  ========  ========

The trade is invisible at the ports:

- The four engines of a tile are the same logic, take the same inputs apart
  from ``start`` (``start_lane``, the sample and history words and the levels)
  and are ORed onto the lanes.
- Every engine still starts once every 64 cycles. A core reset holds the start
  flags low and clears all four engines in the same cycle, and the first word
  after it carries a marker (interface, Resets), so the trade holds from the
  first start after every reset.
- An engine's rows after a reset depend on no state from before it. Every
  capture entry, memory word and reversal entry that it reads has been written
  by a window after the reset, which the tile checks assert for both buffers.

Engine 2 of tile 2 therefore emits exactly the rows that engine 0 emits in the
design, in the same cycles, and the other way round.

Window memory read after a reset (100)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``memory_read_address`` counts down in every cycle, also between backward
passes, and wraps from 0 to 63. In the design ``memory_read`` is set by
``forward_last`` and cleared when the count reaches 0. The fault sets it there
instead. Between resets this only lengthens the read. ``forward_last`` comes
every 64 cycles, so words 63 to 56 are read in the eight cycles before it
reloads the count with 55, and none of them reaches a reversal write (below
48), the emission start (0) or the beta clear (55).

After a core reset the fault does more. The reset clears ``memory_read`` but
not the count, which keeps the phase of the old schedule and reaches 0 within
64 cycles. The engine then reads all 64 words of the pair that
``memory_read_pair`` still selects, from 63 down. Words 47 to 0 are written to
the reversal buffer, and word 0 starts the emission of a window's rows, unless
the first ``forward_last`` after the reset has reloaded the count before. That
comes 68 cycles after the engine's first start. For engine 0 (first cycle
``f`` from 0 to 13) the rows are emitted when the count reaches 0 within
``f + 4`` cycles of the end of the engine's reset, which is ``f + 5`` of the 64
phases in which a reset can end. The rows replace the LLR input on the tile's
own lanes, where the design passes the input on.

This is the failing case, from the scratch run of ``test=core_reset`` from its
random start with the fault in engine 0 of every tile:

============  ============================================  ================
Edges         Tile 0 ``llr_out_data`` with the fault        Design
============  ============================================  ================
6415          ``rst_n`` low at this edge only
6495          row on lanes 0 to 17 (lane 0: ``0x851``)      zero (LLR input)
6496          row on lanes 0 to 17 (lane 0: ``0x85f``)      zero
6497          row on lanes 0 to 11 (lane 0: ``0x85f``)      zero
6496 to 6515  tiles 1 to 5 pass them on one edge later      zero
              each and add rows of their own
============  ============================================  ================

The top's bench cannot see it. The rows belong to words that left the tile
before its reset ended, and the output stage zeroes every word that was not
accepted since the last core reset. A scratch run of 96 held resets of 60 edges,
the n-th started ``300 + n`` edges after the last one ended, covered all 64
phases. With the fault in engine 0 of every tile the tiles' outputs differed
after 10 (tile 0) to 36 (tile 5) of the resets, in ``f + 5`` of the 64 phases
as derived above and 77 to 101 edges after ``rst_n`` rose. The top's outputs
never did.

A test that sees the fault must watch a tile's ``llr_out_data``. A tile emits
no row of its own in the 129 cycles after its reset ends, so in those cycles its
LLR output must equal its LLR input of the cycle before. The case above breaks
that. The top's bench has no such check, and the tile's bench below was
written for it.

The same fault was survivor 103 of the top's check, in engine 3 of tile 5
(first cycle 61), and the note on it above holds only between resets. There the
rows can fall on the first words accepted after a reset. In the swept run with
the fault in that engine only, with the CTRL write held over each reset so that
acceptance resumed at once, the bench failed after the 7 of 64 phases in which
the reset ended 56 to 62 cycles into the old frame:

.. code-block:: text

   ERROR run reset_sweep at 5474000: LLR mismatch after edge 6390 (epoch 15 cycle 5) lane 8: expected b1 31 b0 31, got b1 31 b0 28

The bench's three held resets ended in other phases, and its twelve runs
passed with the fault in every engine.

Held resets in every cycle of the frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=core_reset`` now ends 64 held resets of 60 edges in traffic, one in
each cycle of the frame. Each starts at least three frames after the one
before has ended, so that the first LLRs after it are out, and one cycle later
in the frame than the one before. The CTRL write sampled inside each reset
resumes acceptance within a few cycles of its end. The case rests on the
interface's rules for a core reset alone: the frame restarts with the first
cycle sampled after the reset, and the LLRs of every cycle accepted after it
must come out as the model has them. The run grew from 7 to 24 simulated
microseconds, 0.9 to 2.2 s.

On a scratch copy of the RTL outside the repository, with the fault of 103 in
engine 3 of tile 5 and the assertions left out as in the mutant check, the
run failed with 253 errors:

.. code-block:: text

   ERROR run core_reset at 17002000: LLR mismatch after edge 19985 (epoch 63 cycle 5) lane 6: expected b1 31 b0 -31, got b1 -31 b0 -31
   run core_reset: 8964 LLR words checked, 0 of 0 STATUS reads judged, 253 errors

The other eleven runs passed on that copy, and all twelve passed on the
unchanged RTL. With the new case the bench and coverage checks pass at both
levels on the RTL of ``c2a7adc``, which is that of ``7716988``:

.. code-block:: text

   signoff run signoff/nebo_mlse.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 117 s
   signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 109 s

The top's mutant check on the same tree drew the same mutants, and
``test=core_reset`` caught 103. Survivors 98 and 100 are left, both proved
invisible above (five cores, 978 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 978 s
     all: 100 % (at least 85), 30 of 30 caught (7 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

===============  ====================  ====================
Top's check      ``37b2f9e``           With the phase sweep
===============  ====================  ====================
all caught       30 of 30              30 of 30
control caught   17 of 20              18 of 20
survivors        98, 100, 103          98, 100
===============  ====================  ====================

The new case does not reach survivor 100 of the tile's own check. With that
fault in engine 0 of every tile the scratch run of ``test=core_reset`` passed,
as the sweep above leads one to expect, because engine 0's rows fall on words
that left before the reset ended.

Tile bench on the chain ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/mlse_tile_tb.sv`` drives one tile through its own chain ports, as the
top's chain does: random samples with one cycle in eight empty, the frame
marker in the first cycle after a reset and every 64 cycles from there, and a
random LLR input word at every edge. It ends 64 resets in traffic, the n-th in
cycle ``n`` of the frame that was running when it began, with lengths from 1
to 60 edges. From the second to the 119th edge after each reset (and after the
power-up reset) it compares the LLR output with the LLR input of the edge
before, on every lane.

The bound comes from the tile's part of the latency (*Nebo-MLSE design plan*,
section Latency). A window that starts after the reset has its first row out
130 edges after its first word left the sample register, and a core reset
clears every window before it, so no row of the tile's own may come out
earlier. The check stops ten edges short of that. It starts at the second
edge, because the engines take the reset from the chain's reset register: a
row that leaves the engines at the last reset edge is still registered at the
first. The first version checked that edge too and failed in tiles 3, 4 and
5 after a reset of one edge, one word each.

The signoff configuration of the tile runs it as an extra bench, once for
each tile index. Each run takes about 0.3 s.

=================================  ====================================
Bench run on                       Result (six runs, tiles 0 to 5)
=================================  ====================================
RTL of ``fda212a``                 pass, 7,735 words checked a run
Scratch copy with fault 100,       fail in every run, 336 to 566 words
assertions left out                wrong, the first 72 to 85 edges
                                   after a reset
=================================  ====================================

.. code-block:: text

   ERROR tile 0 at 405000: LLR output 83 edges after reset is not the LLR input of the edge before
     lane 0: got 7e1, expected 4b2
   tile 0: 65 resets, 7735 LLR words checked after them, 336 errors
   BENCH FAIL

The tile's design, bench, coverage and mutant checks then ran on
``fda212a`` (``signoff run signoff/mlse_tile.toml --only
design,bench,coverage,mutants``, six cores). The mutants are the same draw,
and 100 was caught by the run with tile index 4:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 294 s
     all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
     note: control: 85.0% by the design's own bench alone, which is what binds at a release

At a release only the design's own bench counts, and there the tile's figure
stays at 17 of 20. Lines and branches reached 98.7% and 98.9%. Survivors 8,
102 and 107 are left, each proved above or below to change nothing at the
tile's ports.

Leading warm-up words in the window memory (102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault writes the forward words of the leading warm-up, entries 0 to 7, as
well. Their address, the entry minus 8, wraps to words 56 to 63 of the window's
pair, which are written in the eight cycles after the previous window's
``forward_last``. Words 56 to 63 are not used (specification, Engine). The
backward pass reads words 55 down to 0 only, and a write changes no other word
of the register-file model. The pair was last read 9 cycles earlier instead of
17, so no read of the pair meets the write either. In the twelve scratch runs
the copy made 7,717 to 46,421 such writes, and neither the copy nor the design
read any of words 56 to 63 after a reset.

No survivor above is like it. Survivor 111 of the top's check withheld a
trailing fill of the capture buffer, which the engine reads, and
``test=warmup`` caught it.

Low macro of pair 0 read while pair 1 is selected (107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault reads ``u_bank0_low``, which holds bits 63:0 of pair 0, whenever
``memory_read`` is set, also while the backward pass reads pair 1. Nothing of
it reaches the ports:

- A read does not change the register file. In the model it only loads
  ``rdata_out``, and the fault leaves the write enables as they are.
- The read stage takes ``bank0_low_data`` only in a cycle after
  ``memory_read_pair`` was 0. That signal changes only with ``forward_last``,
  which also sets ``memory_read``, so the macro's output then holds a read of
  pair 0 in both versions. A core reset in the cycle of ``forward_last`` can
  change the pair without a read, but the words read then enter the backward
  unit and the LLR unit with ``backward_valid`` clear. The next pass clears
  ``beta`` at its first word, and only words read in the pass reach the
  reversal buffer.
- The extra reads never meet a write of the same word. While the pass of
  window ``n`` reads pair 1, window ``n + 1`` writes pair 0. Counted from the
  ``forward_last`` of window ``n``, word ``a`` is written after ``9 + a``
  cycles and read after ``56 - a``, and the two are never equal. A register
  file that upset a word read and written in the same cycle would therefore not
  be disturbed either. How the real register file takes a read and a write of
  different words in one cycle is known only from its model.

In the twelve scratch runs ``u_bank0_low`` was read with pair 1 selected
26,593 to 161,814 times, never at the word written in that cycle.

Not run: gate-level simulation of any fault, and the tile's bench on the
routed netlist, which the sign-off's gate simulation does not take.

Release 1.1: the register files' clock gates
---------------------------------------------

The tile's whole sign-off on the gated layout (``tile-18``, ``5643405``'s
sources, eight cores) drew its mutants from the RTL with the 32 new gates and
passed both bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1362 s
     all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
     note: survivor 16 (all): rtl/lib/mlse_sram_64x64.sv:36: g_engine[0].u_engine.u_capture.u_capture_gate.test_enable
       stuck at 1 at pin SE of g_engine[1].u_engine.u_memory.u_bank0_low.u_read_gate

Survivors 8, 102 and 107 are those of release 1.0, proved above. Survivor
16 is new, and the bench, locked for this release, was not changed for it.

Read gate held open (16)
~~~~~~~~~~~~~~~~~~~~~~~~

The fault holds the test enable of one register file's read gate at 1, so
that gate passes every edge of ``clk`` to the register file's ``rclk``, as
before release 1.1. Nothing of it reaches the ports:

- The register file reads only on an edge of ``rclk`` with ``ren_in`` high,
  in its model (``rtl/models/fakeregfile_64x64.sv``) and in its Liberty view.
  ``ren_in`` is the same read enable that enables the gate, so with the fault
  ``rdata_out`` is loaded on the same edges, from the same words, as without
  it, and holds between them.
- The gate's clock reaches nothing but that register file's ``rclk``, and
  the test enable of the other gates is not changed.

Only the register file's clock-pin power changes: about 1.8 mW more at the
workload, from 72 more clock cycles in every 128, each with two edges of
1.345 pJ. The tile's
power goal of 80 mW leaves room for that, so no check of this release can
tell the mutant from the design. A bench that counted ``rclk`` edges would
need to reach inside the tile, which the sign-off's bench may not do.

Another draw under --seed 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of release 1.1, ``signoff run ... --only drc,mutants --seed 2``
ran at each level, each in its own output folder, on a build equal to that of
the clean run (``runs/final_signoff.rst``). The tile's draw caught every
mutant, 30 of 30 and 20 of 20 in control logic, by the block's own bench
alone as well. The top's draw passed both bars with three survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1020 s
     all: 28 of 30 caught; control: 19 of 20 caught
     note: survivors were not tried for differences that no output uses: yosys exited with -9
     note: survivor 13 (all): rtl/tile/mlse_tile.sv:114: g_tile[1].u_tile.history_valid stuck at 1
     note: survivor 19 (all): rtl/top/mlse_frame_counter.sv:19: bit 4 of the value after 'count <= '0;' stuck at 1,
       in the logic of u_frame_counter.count (Yosys's $mux, pin Y, bit 4 of 6)
     note: survivor 101 (control): rtl/tile/mlse_capture_buffer.sv:99: g_tile[2].u_tile.g_engine[3].u_engine.u_control.fill_long
       stuck at 1 in 'fill_write & fill_long', in the logic of g_tile[2].u_tile.g_engine[3].u_engine.u_capture.fill_entry

The check's own search for differences that no output uses did not run (its
proof step ended on signal 9), so none of the three has a proof from the
check. We worked each through the RTL, and ``make survivors`` ran the bench's
eleven runs on the design and on a copy of the RTL with each survivor written
in (``tests/cases/survivor_*.patch``), printing every LLR word that leaves the
block with its time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - LLR words differing, all runs
   * - survivor 13
     - ``survivor_13_history_valid.patch``
     - 0 of 22,395
   * - survivor 19
     - ``survivor_19_frame_wrap.patch``
     - 0 of 22,395
   * - survivor 101
     - ``survivor_101_fill_long.patch``
     - 0 of 22,395
   * - caught mutant 2 (control)
     - ``caught_2_filter_bit.patch``
     - 8,257 of 22,395, every run failing

The control is the seed-2 draw's mutant 2, a filter output bit stuck at 1,
which the check caught. The script fails when the control shows no
differing word; given a control that changes only a comment in its place
(``PATCHES`` set to that patch), it failed with "no word differs, so the
comparison is blind".

Survivor 19 is equivalent from a core reset. With bit 4 of the counter's next
value stuck at 1, the top's frame counter runs 0, 17 to 31, 48 to 63, 16 and
on, and never returns to 0, so ``frame_start`` is high only in the first
cycle after the reset. Each tile's ``frame_cycle`` is six bits wide and
counts modulo 64, the frame's length, so every later marker of the design
only clears a counter that wraps to 0 in the same cycle. The start flags
compare ``frame_cycle + 1`` in six bits and see the same values either way.

Survivor 101 is equivalent from a reset of the tile. Tile 2 starts its
windows at lane 6, so ``start_lane_0`` is low and the engine control loads
``fill_long`` with 1 at every burst end. A fill is written only while
``fill_pending`` is set, which the reset clears and only a burst end sets, so
``fill_long`` is 1 whenever ``fill_write`` is. The same holds in tile 5.

Survivor 13 is not equivalent. After a core reset it changes LLRs only when
the levels depend on the previous symbol, and no run of the bench sets such
levels at that point. The register feeds only the leading warm-up of tile
1's capture buffers (``rtl/tile/mlse_capture_buffer.sv``, lines 216 to
235). Tile 1
starts its windows at lane 12, in frame cycles 2, 18, 34 and 50. When the
start cycle is accepted, all eight entries are taken from its lanes 4 to 11.
Only when it is empty are they taken from ``history_data``, with
``history_valid`` as their valid bit (line 234). The fault therefore changes
a capture write only in a window whose start cycle is empty and follows no
accepted cycle since the core reset. Entries 0 to 7 are then marked valid and
hold lanes 10 to 17 of the last cycle accepted before the reset, because
``history_data`` has no reset (``rtl/tile/mlse_tile.sv``, lines 122 to 126),
or its power-up content. The *Nebo-MLSE design plan* (section Capture and
warm-up) and the *Nebo-MLSE interface* (section Resets) require them to be
empty.

The output stage zeroes the LLRs of every cycle that was not accepted. Such a
window can therefore reach an output word only when the first cycle accepted
after the reset is its start cycle plus 1, 2 or 3, which is frame cycle 3, 4
or 5 modulo 16. Its first valid entry ``k0`` is then 14, 32 or 50, and
entries 8 to ``k0 - 1`` are empty.

The warm-up entries reach the LLRs through ``alpha`` alone:

- ``alpha_clear`` zeroes the forward metrics before entry 0
  (``rtl/tile/mlse_engine_control.sv``, line 119), and nothing clears them
  after the warm-up.
- Entries 0 to 7 are never written to the window memory (line 120), and the
  backward pass runs from entry 63 down to entry 8 (line 169), so ``beta`` is
  not changed.
- The empty entries up to ``k0`` are hold steps
  (``rtl/tile/mlse_branch_metrics.sv``, lines 381 and 382). At ``k0`` the
  design holds ``alpha`` at 0 in every state and the fault holds the
  ``alpha_8`` of the stale samples, which spans at most 63.

When no valid entry's metric depends on the previous symbol ``a'``, the LLRs
do not change. The first valid step gives ``m + gamma(a)`` in state ``a``,
where ``m`` is the smallest state of ``alpha_8``, and the design gives
``gamma(a)``. The recursion commutes with adding one constant to all four
states, also modulo 256, since the spans stay within 63 and 126. Every later
``alpha`` therefore differs from the design's by the same ``m``, every
``S(a)`` of an entry moves by ``m``, and both differences ``D`` are
unchanged. The reset levels (-42, -14, 14 and 42 whatever ``a'``,
``rtl/top/mlse_config.sv``, line 60) are of this kind, and a core reset
restores them in the registers and in the frozen copy. ``test=core_reset``
and ``test=random`` accept their cycles after a core reset at the reset
levels, and ``test=reset_handshake`` at those of a channel without a tap.
This proves that the fault cannot change an LLR in any run of the bench after
a core reset, and it explains the 12 windows that the earlier probe found in
``test=core_reset``.

Levels that depend on ``a'`` make it visible. The stale ``alpha_8`` then
favours the symbol of entry 7 as the predecessor of entry ``k0``, and the
LLRs of the first accepted lanes change. The case is as follows:

- Run traffic through a channel whose trailing tap the filter leaves in the
  levels, and accept at least one cycle. We used ``channel_setup(12, 32, 0)``,
  a tap of half a symbol step with ``COEF`` at 0.
- Assert a core reset.
- With ``CTRL.enable`` still 0, write ``COEF`` and ``LEVEL0`` to ``LEVEL3``
  again, so that the frozen copy takes them.
- Write 1 to CTRL, so that the first accepted cycle is frame cycle 3, 4 or 5
  modulo 16, and keep accepting to the end of that window.

The phase of the first accepted cycle follows from the reset length and the
``reg_clk`` edge that serves the CTRL write, so a run can sweep the length.
We added such a run to a scratch copy of the bench, and did not keep it. It
gives 32 resets of 20 + ``i`` edges, each followed by the five writes, the
CTRL write and 300 cycles of traffic, and we ran it with ``i`` from 0 and
from 32. The first
accepted cycles spread over cycles 1192 to 1215, one ``reg_clk`` period. The
simulator ran the design and a copy with ``survivor_13_history_valid.patch``
applied:

==============  ==================  =================  ===========================
Copy            Levels after reset  Resets in phase    Result
                                    3 to 5 of 16
==============  ==================  =================  ===========================
design          written again       6 of 64            pass, no wrong word
patched         written again       6 of 64            fail after all 6, 6 words
                                                       and 13 lanes wrong
design          left at reset       9 of 64            pass, no wrong word
patched         left at reset       9 of 64            pass, no word differs from
                                                       the design
==============  ==================  =================  ===========================

Each wrong word is the first word accepted after its reset, and only lanes
0 to 2 differ:

.. code-block:: text

   ERROR run reset_levels at 33973000: LLR mismatch after edge 39998 (epoch 22 cycle 1204) lane 0: expected b1 5 b0 -10, got b1 -31 b0 5
   ERROR run reset_levels at 24074000: LLR mismatch after edge 28324 (epoch 15 cycle 1203) lane 0: expected b1 -5 b0 -15, got b1 -31 b0 6

Built as ``make survivors`` builds the bench, with every register starting
at a random value, the first sweep gave the same five errors.

Power-up is the same case, with the register's power-up content in place of
the stale samples. On the four-state simulator the unchanged bench's
``test=core_reset`` already fails on the patched copy. Its first cycle after
power-up is accepted in cycle 789, which is 5 modulo 16, at the reset levels,
and lanes 0 to 5 of its word come out unknown:

.. code-block:: text

   ERROR run core_reset at 848000: unknown output after edge 999
   ERROR run core_reset at 23540000: measured latency 141, LATENCY register 140

The second error follows from the first, as the unknown word is not counted
as valid. The unknown comes from ``history_data``, which nothing has written
since power-up. At the reset levels any value in its place leaves the LLRs
unchanged by the argument above, and the same run built as
``make survivors`` builds it matched the design in every word. With levels
that depend on ``a'`` written before the first CTRL write, as most other runs
do, that content would reach the LLRs in the same phases. Those ten runs passed on the patched copy on the
four-state simulator, and no unknown word came out of them.

The bench is locked for this release, so no run was added for it, and the
case above stands among the known limits of the bench. We did not run the
patched copy on the tile's own bench or at gate level.

Release 1.2
-----------

The mutant checks of release 1.2's clean run (``tile-26``, ``top-31``) and
of its release runs drew from the RTL with the clock-gate wrapper at both
drives, the six coefficient copies and the revision's tie cells. Both levels
passed both bars. The survivors are:

.. code-block:: text

   note: survivor 9 (all): rtl/lib/mlse_clock_gate.sv:12: g_engine[3].u_engine.u_memory.u_bank1_low.u_read_gate.enable stuck at 1 at pin ENA of g_engine[3].u_engine.u_memory.u_bank1_low.u_read_gate.g_icg.u_icg
   note: survivor 14 (all): rtl/lib/mlse_clock_gate.sv:12: g_tile[0].u_tile.g_engine[0].u_engine.u_memory.u_bank0_high.u_read_gate.test_enable inverted at pin SE of g_tile[5].u_tile.g_engine[2].u_engine.u_memory.u_bank0_high.u_write_gate.g_icg.u_icg

together with the tile's 8, 102 and 107 and the top's control survivors 98
and 100, all of release 1.0 and proved above, and the tile's control
survivor 100 in its release run, which counts the block's own bench alone.

Survivors 9 and 14 are faults of the kind of survivor 16 above. Survivor 9
holds one read gate's enable at 1, and survivor 14 inverts one write
gate's test enable, which is then 1 outside shift. Either gate then passes
every edge of ``clk`` to its register file's clock pin. The register file
writes only on an edge of ``wclk`` with ``wen_in`` high and reads only on an
edge of ``rclk`` with ``ren_in`` high, in its model and its view, and those
enables are the gates' own enables, so no stored word or read data
changes. In shift mode survivor 14's gate follows its enable alone, and no
register file is on a chain. Only the clock-pin power of one register file
changes, as for survivor 16. The bench is locked for this release and was
not changed for them.

Release 1.3
-----------

The mutant checks drew again from release 1.3's RTL with the new bench. On
the top (``build/signoff/early_bench_top``, the same draw as the clean
run's), 29 of 30 mutants were caught (5 others proved equivalent) and 18 of
20 in control logic (2 proved equivalent), over both bars. None of the draw
fell in the saturation flag's logic. The survivors are:

.. code-block:: text

   note: survivor 14 (all): rtl/lib/mlse_clock_gate.sv:12: g_tile[0].u_tile.g_engine[0].u_engine.u_memory.u_bank0_high.u_read_gate.test_enable inverted at pin SE of g_tile[5].u_tile.g_engine[2].u_engine.u_memory.u_bank0_high.u_write_gate.g_icg.u_icg
   note: survivor 98 (control): rtl/tile/mlse_tile.sv:88: bit 1 of 'frame_cycle + 1'b1' inverted in 'frame_cycle <= '0;', in the logic of g_tile[2].u_tile.frame_cycle
   note: survivor 100 (control): rtl/tile/mlse_engine_control.sv:41: g_tile[5].u_tile.g_engine[0].u_engine.u_checks.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_tile[5].u_tile.g_engine[2].u_engine.u_control.burst_delay

Survivors 98 and 100 are release 1.0's, proved above. Survivor 14 holds a
register file's write gate open outside shift, which changes no port, only
the clock pin's power (release 1.2, above). The bench may not reach inside
the design, so no bench run can see it. ``make test-regfile-clocks`` runs
the bench with a check bound to the register file's model that each clock
rises only with its port's enable, and it fails on copies of the RTL with
the x4 gates held open (survivor 9's kind) or with their test enable
inverted (survivor 14's kind), and passes on the design
(``runs/release_1_3.rst``, section Bench). Survivor 13 of release 1.1's
second draw is caught by ``test=warmup,survivor13``, which fails on its
patch at 4 of its 6 resets.

On the tile (``build/signoff/early_bench_tile``), 28 of 30 were caught (2
proved equivalent) and 18 of 20 in control logic. The survivors are 8, 102
and 107 of release 1.0, proved above, and 9, a register file's read gate
enable held at 1. Survivor 9 changes no port and no stored word, only the
clock pin's power, and ``make test-regfile-clocks`` fails on a copy with
the x4 gates' enables held at 1, as for survivor 14.

Release 1.4
-----------

The top's mutant check drew again from release 1.4's RTL with the bench of
release 1.4 (``build/signoff/mutants_nebo_mlse`` of the main build, the
same draw as the clean run's). 29 of 30 mutants were caught (5 others proved
equivalent) and 18 of 20 in control logic (2 proved equivalent). None of the
draw fell in ``cut_q``'s logic, and release 1.3's RTL, which is release 1.4's
with ``cut_q`` held at 0, fails ``test=reg_reset,r20,reg_reset_sweep``. The
survivors are:

.. code-block:: text

   note: survivor 13 (all): rtl/lib/mlse_clock_gate.sv:12: g_tile[0].u_tile.g_engine[0].u_engine.u_memory.u_bank0_high.u_read_gate.test_enable inverted at pin SE of g_tile[5].u_tile.g_engine[2].u_engine.u_memory.u_bank0_high.u_write_gate.g_icg.u_icg
   note: survivor 98 (control): rtl/tile/mlse_tile.sv:88: bit 1 of 'frame_cycle + 1'b1' inverted in 'frame_cycle <= '0;', in the logic of g_tile[2].u_tile.frame_cycle
   note: survivor 100 (control): rtl/tile/mlse_engine_control.sv:41: g_tile[5].u_tile.g_engine[0].u_engine.u_checks.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_tile[5].u_tile.g_engine[2].u_engine.u_control.burst_delay

Survivor 13 is the mutant that release 1.3 drew as survivor 14, numbered
one lower because the draw changed with the RTL, and ``make
test-regfile-clocks``, now a CI step, fails on its kind. Survivors 98 and
100 are release 1.0's, proved above.

On the tile the clean run of ``fabafd1`` drew as in release 1.3: 28 of 30
caught and 18 of 20 in control logic, with survivors 8, 9, 102 and 107, all
accounted for above.
