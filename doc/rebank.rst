Rebank of the window memory
===========================

Each window engine stores the branch metrics and forward metrics of two
windows, one 128-bit word per entry. The architecture kept them in two
``fakeregfile_128x64`` two-port register files per engine, one for each
64-bit half of the word, each holding both windows in 64 words apiece.
The kit release that we build on withdraws that shape. Each engine now has
four ``fakeregfile_64x64`` instead, one pair per window, and each pair is
split by bit field. An engine still holds 16,384 bits.

Macro counts and area
---------------------

The areas follow from the LEF sizes, 8.36 x 33.60 um (280.9 um2) for the
128x64 and 8.36 x 28.00 um (234.1 um2) for the 64x64.

==========  ===========  ===========  ===========  ===========
Level       128x64       Area (um2)   64x64        Area (um2)
==========  ===========  ===========  ===========  ===========
Engine      2            561.8        4            936.3
Tile        8            2,247.2      16           3,745.3
Top         48           13,483.0     96           22,471.7
==========  ===========  ===========  ===========  ===========

A 64x64 holds half the bits of a 128x64 in 83% of its area, so the macro
area grows by two thirds. The tile's 16 macros take 24.7% of its
70.848 x 213.84 um die.

Word layout across a pair
-------------------------

The word is defined in :doc:`plan`, section Engine. Word ``w`` of a window
holds entry ``w + 8``, so words 0 to 47 hold the body, 48 to 55 the
trailing warm-up, and 56 to 63 are not used. Both macros of a pair share the
address, the clock and the enables, so a word is always written and read
whole. The write masks are tied high.

==========  ===========================================================  ===================
Word bits   Content                                                      Macro of pair ``P``
==========  ===========================================================  ===================
59:0        ``gamma(a', a)`` for ``4a + a'`` = 0 to 9                    ``u_bankP_low``
63:60       bits 3:0 of ``gamma(2, 2)``                                  ``u_bankP_low``
65:64       bits 5:4 of ``gamma(2, 2)``                                  ``u_bankP_high``
95:66       ``gamma(a', a)`` for ``4a + a'`` = 11 to 15                  ``u_bankP_high``
127:96      ``alpha_{k+1}(a)``, state ``a`` in bits ``96+8a+7:96+8a``    ``u_bankP_high``
==========  ===========================================================  ===================

``gamma(2, 2)`` straddles the two macros. Both halves are read in the same
cycle from the same address, so this costs nothing.

In the tile the four macros of an engine stand in one row. The two
``low`` macros face one channel and the two ``high`` macros the other, and
each channel holds its half's write data, bank multiplexer and read-stage
register (:doc:`plan`, section Floorplan). ``make check-floorplan`` checks
their orientations.

Bank select in the read stage
-----------------------------

With the 128x64 the window was chosen by the read address inside the macro.
With two pairs the choice is a 2:1 multiplexer on each 64-bit half, placed
between the macros' read data and the read-stage register
(``rtl/tile/mlse_window_memory.sv``). Its select is the read pair delayed by
one cycle to match the macro's registered read, and each half has its own
copy (``low_pair``, ``high_pair``) in its own channel. The multiplexer does
not take a cycle of its own. The read stage still registers the word one
cycle after the macro read, and the backward unit and the LLR unit take it
from that register.

We timed the routed tile of the clean clone of ``dc2e4f7`` (``tile-13``)
with the set-up of ``flow/common/report_timing.tcl``: extracted wires,
propagated clocks and the 5% derates, one session at SS for setup and one at
FF for hold, on a copy of its database. We reported the paths into and out of
the read-stage registers of all 16 engines and into the register files'
inputs. The register file has a typical view only and is timed with 10%
either way, so these figures are estimates.

============================================================  ===========  ===========================================
Path                                                          Slack (ps)   Worst endpoint
============================================================  ===========  ===========================================
Macro read data through the multiplexer to the read stage     +436.3       ``g_engine[2]`` ``read_word[117]``
Bank select through its buffers and the multiplexer           +167.6       ``g_engine[0]`` ``read_word[55]``
Read stage to the backward unit                               +71.5        ``g_engine[0]`` ``beta_state[2][4]``
Control into the register files' inputs                       +275.4       ``g_engine[3]`` ``u_bank1_high`` ``wen_in``
Worst setup path of the whole tile                            +47.4        ``level_out[91]``
Hold at FF into the read stage's data pins                    +44.6        ``g_engine[2]`` ``read_word[59]``
Hold at FF into the register files' inputs                    +14.9        ``g_engine[1]`` ``u_bank1_high`` ``raddr_in[1]``
Worst hold path of the whole tile at FF                       +5.2
============================================================  ===========  ===========================================

The two whole-tile figures equal those of the flow's own report of the same
layout (``tile-12`` in ``runs/runs.csv``). Sign-off's own timing of that
layout reads +61.9 ps and +4.3 ps (``runs/final_signoff.rst``). We did not
trace the difference, which lies on the tile's port paths.

In release 1.0 the register files took their clock two tree levels above
their register leaf (``CLOCK_MACRO_ADVANCE`` in
``flow/mlse_tile/clock_tree.mk``), which cut the hold buffers on their
inputs. Their clock therefore arrived about 30 ps before that of the
registers around them at SS. The read data gained that time, and so did the
hold of their inputs, while the setup of their inputs lost it. The arrivals
of the same sessions, from the earliest early to the latest late arrival,
with the mean midway between the two:

==========================  ==============  ==========  ==============  ==========
Clock pins                  SS range (ps)   SS mean     FF range (ps)   FF mean
==========================  ==============  ==========  ==============  ==========
16 register files           231.7 to 299.0  263.2       143.3 to 193.4  163.7
8 bank-select flops         267.7 to 330.9  294.6       167.7 to 212.4  185.8
512 read-stage flops        257.0 to 337.2  293.7       159.0 to 216.3  184.7
==========================  ==============  ==========  ==============  ==========

Of the paths into the read stage, the select path binds. Each select flop
drives the 64 multiplexers of its half, and it reaches them through seven
buffers and inverters:

.. code-block:: text

   g_engine[0].u_engine.u_memory.low_pair$_DFF_P_/QN (SDFHx3)   fanout 4    95.6   408.7
   rebuffer2994/Y (BUFx2)                                      fanout 19   60.1   468.8
   ...
   _48606_/Y (INVx2)                                           fanout 34   72.9   793.9
   _48662_/Y (AO32x1)                                                     100.3   894.2
   read_word[55]$_DFF_P_/D                                                  7.3   901.6
   data required time                                                            1069.2
   slack (MET)                                                                    167.6

The read data path is one ``AO32x1`` after the macro's 239.8 ps from clock
to output, which includes the 10% derate.

Since release 1.1 each register file's ``wclk`` and ``rclk`` pass clock gates
of their own, enabled by the write and the read enable of the pair, and the
advance serves the gates' clock pins (:doc:`plan`, section Register-file
clock gates). With the gate's delay the register files' clock arrives at
303 to 327 ps at SS on the routed tile, about the registers' mean of 318 ps,
where it came about 30 ps before that mean in release 1.0. The read data path keeps over 400 ps of slack at SS and hold into
the register files' inputs +13.5 ps at FF (``make regfile-clocks`` on
``tile-18``). Both macros of a pair still share the address and the enables,
and now also their two gated clocks' enables, so a word is still written and
read whole.

Write-to-read spacing
---------------------

A two-port register file must not be read and written in the same pair in
one cycle, and the schedule never does so. With ``s`` the cycle that holds a
window's first body slot in the tile, the engine uses its pairs as follows.

=====================================  ======================  ======
Step                                   Cycles                  Pair
=====================================  ======================  ======
Forward unit writes words 0 to 55      ``s+13`` to ``s+68``    ``P``
Backward unit reads words 55 to 0      ``s+69`` to ``s+124``   ``P``
Next window writes                     ``s+77`` to ``s+132``   other
Next window reads                      ``s+133`` to ``s+188``  other
The window after writes                from ``s+141``          ``P``
=====================================  ======================  ======

A pair is read from the cycle after its last write, and written again 17
cycles after its last read. While one pair is read, the other is written.

``rtl/tile/mlse_tile_checks.sv`` asserts in every engine that no pair is read
and written in one cycle (section WINDOW MEMORY, message ``window memory
pair N read and written in one cycle``). The checks are armed by the first
reset and run in every bench run, and in the top's gate simulation, which
takes the tiles as RTL. Review finding R10 in :doc:`design_review` names
this assertion as its cover.

Withdrawn macro in the kit and the layouts
------------------------------------------

``flow/kit/setup_platform.sh`` builds ``build/kit/asap7`` as a copy of the
installed platform made of links, and leaves out every file named
``fakeregfile_128x64.*``. It then fails if a file of that name is still
there or if a view of the 64x64 is missing. Every synthesis and layout step
reads the platform from that copy, so a netlist with a 128x64 instance
fails to link (``runs/project_checks.rst``). The installed platform has a
LEF, a Liberty file and a Verilog model of the withdrawn shape, and the
copy has none of them:

.. code-block:: text

   $ flow/kit/setup_platform.sh build/rebank_check/kit
   platform copy at .../build/rebank_check/kit without fakeregfile_128x64

``scripts/check_macros.py`` reads netlists and DEF files as lists of names
and GDS files as their structure names and references. It fails on a file
that holds ``fakeregfile_128x64`` and on one that cannot be read. ``make
check-macros`` runs it over the synthesized, floorplanned, placed and routed
netlists, DEF and GDS of both levels.

We ran it once on bad inputs made from the same build of ``34de383`` in
``build/rebank_check``. The synthesized tile netlist had
``g_engine[3].u_engine.u_memory.u_bank1_low.u_macro`` turned into a 128x64,
and the floorplanned tile DEF had
``g_engine[0].u_engine.u_memory.u_bank0_high.u_macro`` turned into one. The
third input is a GDS with one empty structure of that name, written for the
purpose. The unchanged netlist and DEF passed in the same run, which exited
with 1.

.. code-block:: text

   PASS  build/mlse_tile/synth/mlse_tile.v: no withdrawn macro among 62179 names
   PASS  build/mlse_tile/floorplan/mlse_tile.def: no withdrawn macro among 72223 names
   FAIL  build/rebank_check/mlse_tile_bad.v: holds fakeregfile_128x64
   FAIL  build/rebank_check/mlse_tile_bad.def: holds fakeregfile_128x64
   FAIL  build/rebank_check/withdrawn_cell.gds: holds fakeregfile_128x64
   MACROS FAIL: 3 of 5 files failed

On the clean clone of ``dc2e4f7`` the script passes all twelve files of
``make check-macros`` (``MACROS PASS: 0 of 12 files failed``). The netlist
and DEF above hold the same names there. The routed tile holds 225,117 names
in its DEF and 75,272 in its netlist, and the top 461,941 and 23,126. The
routed GDS of the tile holds 94 structure names and that of the top 117.

What the rebank left alone
--------------------------

- Latency. The memory is still read through one registered stage, so the
  stages in :doc:`plan`, section Latency, are unchanged and ``L`` stays
  140 cycles (``runs/latency.rst``).
- Throughput. Each engine still handles one entry per cycle, which gives
  18 symbols per cycle (``FIGURE symbols_per_cycle 18.00`` in the workload
  run of ``runs/latency.rst``).
- Port map. The macros are internal to the engine. The ports of the tile
  and of the top, and the registers in :doc:`interface`, are the same.
- The word, the address map and the storage of an engine.

Not checked
-----------

- The old layout. The design was never built on the 128x64, so the table
  compares the macros themselves and not two layouts.
- Any layout after that of ``dc2e4f7``. The slacks above are that
  layout's, and the tile's whole sign-off judges every path again on the
  layout that it signs.
- The bad inputs of the macro check were made from the build of
  ``34de383`` and were not made again on ``dc2e4f7``.
