Nebo-MLSE design plan
=====================

Nebo-MLSE is the soft-output PAM4 sequence detector for one fifth of a 106.25 GBd
optical lane. It sits between the lane's feed-forward equalizer and the inner
soft-decision FEC decoder. Every cycle of the 1.181 GHz core clock it takes 18
equalized 7-bit samples, whitens the noise with a two-tap filter, detects the
symbols with a four-state max-log MAP detector over 48-symbol windows, and hands
two 6-bit LLRs per symbol to the FEC decoder, a fixed number of cycles after each
sample arrived.

We follow *Ultra-Low-Complexity MAP Demapper for Bandwidth-Limited Pluggable
Coherent Optics beyond 800G*, section 4 (Results and discussions): a two-tap
noise-whitening filter captures nearly all of the gain of a longer one, and a
reduced-state detector degrades the LLRs (section 2 describes the reduced-state
algorithm). So the filter has two taps and all four trellis states are kept.

This document is the specification. The ports, registers and handshakes are in
:doc:`interface`, and the review findings against this plan are in
:doc:`design_review`.

Levels
------

The block has two levels.

- ``nebo_mlse`` (the top) holds the input stage, the filter, the register port,
  the configuration, the accepted-flag shift register and the output register.
- ``mlse_tile`` is a hardened partition used six times. Each copy holds ``E``
  window engines, where ``E`` is the sizing parameter ``ENGINES`` (4 in the
  product).

Each engine owns four ``fakeregfile_64x64`` two-port macros, so a tile has 16 and
the block 96. The withdrawn 128x64 register file appears in no netlist, DEF or
GDS, and the kit set-up step removes it from the macro list so that an instance
fails the build.

Slots, frames and windows
-------------------------

Slot ``p`` is lane ``p mod 18`` of cycle ``p div 18``. Cycles are counted from the
first cycle after a core reset ends, whether or not they carry data. A cycle is
*accepted* when ``in_valid`` is high, ``CTRL.enable`` is set and the core is not in
reset. The 18 slots of a cycle that is not accepted are *empty*.

Windows are fixed in slots, never in accepted beats, so the schedule does not
depend on the input and every sample sees the same latency.

- Window ``j`` covers slots ``48j`` to ``48j+47``.
- Window ``j`` is processed by tile ``j mod 6``. Inside the tile it goes to engine
  ``(j div 6) mod E``.
- A frame is ``6E`` windows, that is ``16E`` cycles (64 cycles at ``E = 4``). Each
  engine takes one window per frame and needs 64 cycles for it.
- The windows of one tile always start at the same lane: 0, 12 or 6 for tile
  index 0, 1 or 2 modulo 3.

The top drives a frame marker that is high for cycle 0 of every frame.

Input stage and whitening filter
--------------------------------

The input register captures ``in_valid`` and ``in_data`` every cycle. Lane ``l``
of a cycle is ``in_data[7l+6:7l]``, a signed sample ``x``.

The filter works on the stream of accepted samples. For every lane of an accepted
cycle

.. code-block:: text

   y = sat7((64*x + c*x_prev + 32) >>> 6)

where ``c`` is ``COEF`` (8 bits, signed, in units of 1/64), ``>>>`` is an
arithmetic shift, and ``sat7`` clamps to -64..63. ``x_prev`` is the sample of the
lane below in the same cycle, and for lane 0 it is lane 17 of the last accepted
cycle, or 0 if there has been none since the core reset. Empty cycles leave the
filter state alone.

The whitened outer level must stay within 63, so the equalizer's outer level must
not exceed ``63*64/(64+|c|)`` (63 at ``c = 0``, 42 at ``c = 32``, 21 at
``c = -128``). Beyond that the filter saturates, exactly as the reference model
does, and the outer symbols lose their separation.

Capture and warm-up
-------------------

An engine reads its window as a stream of 64 *entries*, each a 7-bit filtered
sample ``y`` with a valid bit. Entries 8 to 55 are the window's slots ``48j`` to
``48j+47``, valid when their cycle was accepted. Entries 0 to 7 and 56 to 63 are
the warm-ups, and they are taken from the accepted samples nearest the window:

- Entries 0 to 7 hold the last eight accepted samples that precede slot ``48j``,
  in stream order. If fewer than eight have been accepted since the core reset,
  the ones there are fill the highest entries and the lower entries are empty.
- Entries 56 to 63 hold the first eight accepted samples that follow slot
  ``48j+47``, in stream order, taken only from cycles no more than 48 cycles after
  the cycle that holds slot ``48j+47``. Entries that this leaves without a sample
  are empty.

Without gaps these are simply slots ``48j-8`` to ``48j-1`` and ``48j+48`` to
``48j+55``. The rule keeps a full eight-symbol warm-up on both sides when an empty
cycle falls beside a window edge, which happens about once in 2,700 cycles because
the block can take 21.258 GBd and receives 21.25. The 48-cycle limit lets the
engine start on schedule after a long gap.

Branch metrics
--------------

For entry ``k`` with sample ``y``, and for every previous symbol ``a'`` and new
symbol ``a`` (0 to 3), the branch metric is

.. code-block:: text

   gamma(a', a) = min(63, ((y - level[4a + a'])**2) >> 4)     valid entry
   gamma(a', a) = 0 if a == a' else 63                        empty entry

``level[4a + a']`` is the expected whitened sample for symbol ``a`` after ``a'``,
7 bits signed, from the ``LEVEL`` registers. The metric is 6 bits unsigned. The
shift of 4 is fixed. At the nominal scale (levels near -42, -14, 14 and 42, a
spacing of 28) an error of half a spacing costs 12 and a full spacing 49, so the
metric resolves the decision regions and saturates only for errors beyond one
level spacing.

An empty entry is a hold step. A metric vector never spans more than 63, so both
recursions keep their metrics exactly across it.

Recursions
----------

The trellis state is the last symbol. For one window, with ``alpha_0`` and
``beta_64`` zero in all four states,

.. code-block:: text

   alpha_{k+1}(a)  = min over a' of  alpha_k(a') + gamma_k(a', a)      k = 0..63
   beta_k(a')      = min over a  of  gamma_k(a', a) + beta_{k+1}(a)    k = 63..8

The hardware keeps ``alpha`` and ``beta`` as 8-bit numbers modulo 256 and compares
them by the sign of their 8-bit difference. This is exact because the four metrics
of a state vector never span more than 63 and the candidates of one compare never
span more than 126. The reference model uses plain integers.

LLRs
----

Symbols map to Gray bits ``b1 b0`` as follows.

=====  ==========  ====  ====
``a``  Level       b1    b0
=====  ==========  ====  ====
0      lowest      0     0
1                  0     1
2                  1     1
3      highest     1     0
=====  ==========  ====  ====

For entry ``k`` (8 to 55) let ``S(a) = alpha_{k+1}(a) + beta_{k+1}(a)``, the metric
of the best path through symbol ``a`` at ``k``. For each bit

.. code-block:: text

   D   = min of S(a) over a with bit 1  -  min of S(a) over a with bit 0
   LLR = clamp(D, -31, 31)

so a positive LLR favours 0. ``D`` lies within -126..126. LLRs are 6 bits, two's
complement. Lane ``l`` of ``out_llr`` carries ``LLR(b1)`` in bits ``12l+11:12l+6``
and ``LLR(b0)`` in bits ``12l+5:12l``.

Engine
------

Each engine handles one entry per cycle.

================  =======================================================================
Unit              Function
================  =======================================================================
Capture buffer    64 entries of sample and valid bit, written from the sample chain
Branch metrics    two stages: subtract and square, then shift and saturate
Forward unit      one ``alpha`` step per cycle, pairwise compares in parallel, one-hot select
Window memory     two pairs of 64x64 macros, one pair per window
Backward unit     one ``beta`` step per cycle from the memory's read stage
LLR unit          the four sums, the two minima per bit, difference and clamp
Reversal buffer   48 LLR pairs, written in reverse order, read in stream order
================  =======================================================================

A memory word holds one entry. Bits 95:0 hold the 16 branch metrics
(``gamma(a', a)`` in bits ``6(4a+a')+5 : 6(4a+a')``) and bits 127:96 the four
``alpha_{k+1}`` (state ``a`` in bits ``96+8a+7 : 96+8a``). Words 0 to 47 are
entries 8 to 55, and words 48 to 55 the trailing warm-up, entries 56 to 63, which
need metrics only. Words 56 to 63 are not used. Macro 0 of a pair holds bits 63:0
and macro 1 bits 127:64. The window's parity for its engine selects the pair that
the forward unit writes, and the backward unit reads the other one. A read stage
registers each 64-bit half after its bank multiplexer.

The recursion loops, an add followed by a four-way compare and select, have to
close in one cycle. Nothing else sits in them. The capture read, the branch
metrics, the bank multiplexer and the LLR arithmetic are pipelined outside the
loops.

Engine count
------------

A frame of ``6E`` windows lasts ``16E`` cycles and an engine needs 64 cycles per
window. With ``E = 2`` or 3 the next window's capture overwrites the buffer before
the engine has read it, whatever the valid pattern, so the RTL accepts ``E = 4``
and 5 and stops elaboration for smaller values. Four engines give 18 symbols per
cycle with every engine busy.

Latency
-------

A sample offered at ``in_data`` in cycle ``t`` leaves at ``out_llr`` in cycle
``t + L``. ``L`` is one constant for every lane and window, set by the RTL to the
smallest value that holds for every tile, and it reads back from ``LATENCY``. The
specification's limit is 160 cycles.

The first slot of a window binds, because its LLRs come out only after the last
backward step. Slots entering tile ``k`` pass ``k`` sample-chain registers and
leave through ``5-k`` LLR-chain registers, so the tile index drops out. The RTL
gives ``L = 140``.

=================================================================  ======
Stage                                                              Cycles
=================================================================  ======
Input register to the filter's two stages and the launch register  3
Sample chain to tile ``k``, including the tile's own register      k + 1
Capture write                                                      1
Capture reads of entries 0 to 63                                   64
Read register, two branch-metric stages, forward step and write    4
Backward reads of words 55 to 0                                    56
Read stage, two LLR stages, reversal write, LLR-chain register     5
LLR chain after tile ``k``                                         5 - k
Output register                                                    1
Total                                                              140
=================================================================  ======

The capture, the forward pass and the backward pass are counted from the cycle
that holds the window's first body slot, so the tile's part (130 cycles) is the
same for every tile. Entry 56 is read 57 cycles after that cycle, after the
trailing fill has closed. A memory pair is written again 17 cycles after its
last read, and the reversal buffer has 13 cycles of slack before it is reused.

Configuration
-------------

The registers live in the core clock domain. The datapath uses a copy of ``COEF``
and the levels, which follows the registers in every cycle in which
``STATUS.idle`` is set and is frozen otherwise. A write while enabled therefore
reads back at once but takes effect only after the next disable has drained the
pipeline. The levels reach the tiles over the same chain as the samples.

From release 1.2 the frozen coefficient is held in six equal copies, one for
each group of three filter lanes. One copy of each bit drove the 36 partial
products of all 18 lanes through a buffer tree of ten levels, and that path,
launched from the copy's gated clock, was the top's worst in release 1.1 at
+20.2 ps (``top-25``). A copy placed among its lanes drives a sixth of those
loads.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer of their own clock
and then act synchronously. ASAP7 scan flops have no asynchronous reset, so no
flop has one, and both clocks must run during reset. Let edge ``A`` be the first
rising edge at which the pin is low and ``B`` the first rising edge after that at
which it is high.

- The domain is in reset for the edges ``A+2`` to ``B+1``. Registers cleared by
  reset take their reset values at each of these edges.
- The shortest reset is a low pin at one edge (``B = A+1``), which gives one edge
  of reset.

A core reset clears the datapath and the configuration. A register-port reset
clears only the ``reg_clk`` half of the register port. At power-up ``rst_n`` is
released only after the register port's reset has acted. The power-up order and
the cases where a reset meets traffic or a handshake are specified in
:doc:`interface`.

Clocks, modes and scan
----------------------

=========  =========  =========  =======
Clock      Port       Period     Mode
=========  =========  =========  =======
clk        clk        0.847 ns   func
reg_clk    reg_clk    20 ns      func
both       both       10 ns      shift
=========  =========  =========  =======

``clk`` and ``reg_clk`` are asynchronous. The modes are ``func`` (``scan_en`` low)
and ``shift`` (``scan_en`` high). Every flop is a scan flop. Clock gates with their
test enable on ``scan_en`` gate the capture and reversal buffers, the
configuration registers and, since release 1.1, each register file's write
and read clocks; their latches are not scan flops. Each tile has 16 chains from its west edge to its east
edge. Top chain ``i`` (0 to 15) runs through the top's west flops, tiles 0 to 5 and
the top's east flops to ``scan_out[i]``, and chain 16 holds the ``reg_clk`` flops.

A tile's chains are stitched by location after placement and again once its
clock tree is built. The second stitch cuts the clock leaves by height into 16
groups and runs each chain west to east through its group, one leaf after the
other, so that only about 460 of the 7,627 links join flops of different
leaves. Links inside a leaf meet shift-mode hold without buffers.

Hold margin
-----------

Hold is repaired after the clock tree against the placement's wire estimate,
with a margin on top of the 8 ps hold uncertainty. The margin covers what the
later steps take from that slack, as measured on the tile:

===============================================  ==============  =======================
Gap                                              Measured        Run
===============================================  ==============  =======================
Repair estimate to routed extraction, FF         3.9 ps          margin 10 ps, ``tile-08``
                                                 2.2 ps          margin 20 ps, ``tile-11``
                                                 1.3 ps          margin 6 ps, ``tile-12``
Flow's routed timing to sign-off, FF             0.2 ps          ``tile-10`` and sign-off of ``2b73792``
                                                 0.9 ps          ``tile-12`` and its sign-off run
Tile alone to the flat top, FF                   -0.7 ps         ``runs/flat_timing.rst``
===============================================  ==============  =======================

The largest gaps add up to 4.8 ps, so ``HOLD_SLACK_MARGIN`` is 6 ps at both
levels. The repair after global routing then mends only paths that miss hold,
with a margin just under zero, and misses left after detailed routing are
mended by the ECO stage on the routed database.

The register files need 50 ps of hold on every input at every corner, while
their input paths keep over 250 ps of setup slack at SS. Since release 1.1
each register file's clock pins sit behind its two clock gates, and the
gates' clock pins take their clock two levels above the nearest register
leaf of the tree (section Register-file clock gates).

Register-file clock gates
-------------------------

Release 1.0 put a tile at 148.3 mW at the bench's workload (``tile-13``), of
which its 16 register files took 127.6 mW: 103.6 mW from their Liberty view
and 24 mW that the limits then added. Under the present limits, which add
nothing, the same layout reads 124.3 mW a tile, each register file 6.48 mW,
6.34 mW of it internal power (``tile-15``). The view charges 1.345 pJ to
every edge, rising and falling, of ``wclk`` and of ``rclk``, so a register
file whose clocks run every cycle draws 2 x 1.345 pJ x 1.181 GHz = 3.18 mW a
port whether it is accessed or not. Each register file is written in 56 of the
128 cycles of a frame and read in 56 (section Engine), so gating each port's
clock by that port's enable leaves 56/128 of that power.

Each register file's wrapper (``rtl/lib/mlse_sram_64x64.sv``) therefore has
two clock gates: one on ``wclk`` enabled by the write enable and one on
``rclk`` enabled by the read enable, both with ``scan_en`` as the test
enable, so that the clock runs in shift as before. From release 1.2 both are
the design's clock-gate wrapper (``mlse_clock_gate``) at a drive of 4, as
every other clock gate is the same wrapper at a drive of 1. The register file acts
only on an edge with the port enable high, in its model and its view, so the
stored words and the read data are those of the ungated clock, cycle for
cycle. The gates' latches are not scan flops.

The gate drives the register file's 25 fF clock pin alone, and the
clock-tree builder leaves a net with one sink unbuffered. The gate's SS
Liberty tables, at 20 ps of input slew, give this output slew and delay:

==========  ==================  ==================  ==================  ==========
Gate        slew, 23 fF         slew, 46 fF         delay, 23 fF        area
==========  ==================  ==================  ==================  ==========
``ICGx1``   268 ps              533 ps              131 ps              0.262 um2
``ICGx2``   136 ps              270 ps              76 ps               0.277 um2
``ICGx3``   93 ps               182 ps              59 ps               0.292 um2
``ICGx4``   72 ps               138 ps              52 ps               0.306 um2
``ICGx5``   60 ps               114 ps              49 ps               0.321 um2
==========  ==================  ==================  ==================  ==========

With the pin and a few femtofarads of wire the x1 gate is far over the view's
227 ps limit. The x4 gate is the smallest that keeps the slew under half the
limit with room for a slower input edge, and its delay is within a few
picoseconds of the larger gates'. Its 32 copies add 9.8 um2 a tile. A buffer
after an x1 gate would add a cell and its delay to every register-file clock.

The advance that the register files' clock pins had before, two levels above
the nearest register leaf, now serves the gates' clock pins: the gates' clock
pins leave the clock net before the tree is built, and each register file's
pair of gates gets a leaf buffer of its own from that branch afterwards
(``flow/common/pre_clock_tree.tcl`` and ``post_clock_tree.tcl``). Hold at FF
on the register files' inputs decides whether gate and advance are enough.
On the routed tile of release 1.1 (``make regfile-clocks``, ``tile-18``):

==============================================  ==============  ==============
Figure                                          Release 1.0     Release 1.1
==============================================  ==============  ==============
Worst slew at a register-file clock pin, SS     67.4 ps         73.2 ps
Register files' clock arrival, SS               267 to 299 ps   303 to 327 ps
Registers' mean clock arrival, SS               312.9 ps        318.0 ps
Worst hold into a register file, FF             +14.9 ps        +13.5 ps
Worst setup into a register file, SS            +275.4 ps       +262.5 ps
Worst setup from read data, SS                  +436.3 ps       +406.7 ps
Worst setup of a gate's enable, SS              none            +236.5 ps
==============================================  ==============  ==============

The release 1.0 column is the same report on that release's routed tile.
The register files' clock now arrives later relative to the registers than
before, by the gate's delay less the lighter load on the leaf buffer, and
hold into their inputs keeps its margin through the repair. The enable of a
gate comes from the engine's registers through one gate of logic and has
over 230 ps to spare at SS, against a clock that reaches the gate before
the registers' leaves.

At the workload a gated register file draws about 2.9 mW and a tile 66 mW,
estimates on the register file's typical-only view (``tile-18``).

Floorplan
---------

The sizes follow the first synthesis at full size (runs ``tile-02`` and
``top-03`` in ``runs/runs.csv``).

=====================  ==============================  ==============================
Figure                 ``mlse_tile``                   ``nebo_mlse`` (own logic)
=====================  ==============================  ==============================
Cells                  34,812                          6,211
Registers              7,515                           1,597
Cell area              8,584 um2, 3,745 of it macros   936 um2
Die                    71.3 x 213.8 um                 481.7 x 224.6 um (2.14:1)
Utilization            64.7% placed                    --
=====================  ==============================  ==============================

The top's own logic came to a fifth of the 30,000 cells first estimated, so the
die is narrower than the 515 um first planned.

- The top is a row of six tiles with channels of 6.05 um. A west strip of 7.3 um
  holds the input stage, the filter, the configuration and the register port (at
  its north end, under the ``reg_*`` pins). An east strip of 4.3 um holds the
  output register. A north margin of 6.5 um carries the clock trunk, and a south
  margin of 4.3 um the scan pins.
- A tile is four engine bands stacked north to south. A band's four macros stand
  in one row as two facing pairs grouped by bit field. The macros that hold bits
  63:0 of both banks turn their pin edges toward one channel of about 8 um, and
  those that hold bits 127:64 toward the other, so each channel holds 64 bits of
  write data, its half's bank multiplexer and read-stage register, and no wire
  crosses a macro.
- The chain pins of a tile sit at the same height on its west and east edges, so
  neighbours connect straight across the channel. The chain budgets are derived
  in :doc:`plan_budgets`.
- Tiles route on M1 to M5 and bring their power out on M5 straps, a pair every
  2.88 um. The top routes on M1 to M7 and carries power on 2 um M8 and M9
  straps, 6 um apart, with M6 straps every 3.24 um over the tiles to take the
  tiles' M5 straps.
- The static IR-drop limit of 3% is shared as 2.2% for the top and 0.8% for a
  tile, with each macro at 1.5 mW or more. In release 1.1 a tile draws
  66.2 mW (the sign-off's estimate from the workload run, ``tile-18``), each
  register file at its Liberty power of about 2.8 mW with its clocks gated,
  so the six tiles draw about 0.4 W over 0.11 mm2, 0.58 A on each rail. The
  grid was sized for release 1.0, whose tiles drew 148.3 mW each with
  ungated register-file clocks and 1.5 mW added to each register file.
  Release 1.1's whole sign-off read 1.93% on ``VDD`` and 2.07% on ``VSS`` at
  the top (``top-22``), within its share, so the drop item that stood open in
  release 1.0 passed and both levels gave SIGNOFF PASS.
- The top's drop is judged with ideal supplies on its M9 straps every 12.5 um
  across and 25 um along the die for each rail (342 points a rail). They stand
  for the chip's own grid, which must join every second M9 strap of each rail
  at that spacing and hold the supply there within its own share of the 3%.
  That is denser than any bump plan, so the chip's grid carries the current
  between its bumps and these points.
- Each tile takes its supply over 24 M5 straps a rail, 2.88 um apart and
  213.8 um long. The top's M6 straps cross them every 3.24 um over the tiles
  (66 crossings a strap) and reach M7 and the M8 and M9 straps above. A tile's
  200 mA a rail therefore enter it at some 1,600 crossings of 0.13 mA each.

Size
----

Each engine takes one 48-symbol window in every 64 cycles, three quarters of
a symbol per cycle. Four engines in each of the six tiles therefore take
4 x 6 x 0.75 = 18 symbols per cycle, the lane's rate, on 96 register files
(four per engine, 16 per tile), so the engine count stands at four. Five
engines would need 120 register files and could take 22.5 symbols per cycle,
which the lane does not need, and each engine would then idle 16 cycles of
every 80-cycle frame.

The synthesized sizes come from one run at each engine count, both at commit
``736ea17`` (RTL of ``2b73792``), recorded in ``runs/size.rst``. The top's own
logic is counted without its tiles.

=========================  ============  ============
Figure                     4 engines     5 engines
=========================  ============  ============
Cells a tile               33,931        42,359
Flops a tile               7,627         9,375
Register files a tile      16            20
Cell area a tile           8,548 um2     10,658 um2
Cells of the top's logic   6,191         6,201
Cells of the block         209,777       260,355
Register files             96            120
=========================  ============  ============

The first estimates were about 45,000 cells a tile and 30,000 in the top's
own logic. We replace them with the measured sizes at four engines:

- A tile is 33,931 cells after synthesis and 40,462 once placed and routed,
  1,690 of them hold buffers (run ``tile-12``). The routed run on ``2b73792``
  had 49,023, with 10,223 hold buffers, before the chains were stitched again
  by clock leaf (``runs/tile_hold_buffers.rst``).
- The top's own logic is 6,191 cells after synthesis and 11,716 once placed
  and routed (its first whole run, ``22d3556``).
- The block holds about 254,000 placed cells with its 96 register files
  (6 x 40,462 tile cells and the top's own), of which about 10,000 are the
  tiles' hold buffers. It held 305,854 with 61,338 tile hold buffers before.

The size follows
from the function alone: no logic is added to reach a size, and no function
is cut to save one. The five-engine figures are from synthesis only, since
no five-engine tile was placed.

Spare cells
-----------

From release 1.2 both levels carry spare groups, so that a late fix of
function can be made in metal alone. A group holds the cells that a fix of
control logic usually needs (gating a valid or an enable, a status bit, a
decode), with a tie cell of each value of its own:

==========  =====  ==========================================
Cell        Count  Input tie
==========  =====  ==========================================
INVx2       2      low
NAND2x1     2      high
NOR2x1      2      low
AOI22x1     1      high
OAI22x1     1      low
XOR2x1      1      low
BUFx4       1      low
SDFHx1      1      low, clock and scan enable included
TIELOx1     1      --
TIEHIx1     1      --
==========  =====  ==========================================

Every spare input is tied to the group's own tie cells and every output is
left open. NAND and AOI inputs tie high and the rest low, so that both tie
cells have loads. The flop is the design's scan flop, with its clock pin
tied low, off the clock tree, so the tree and its skew are those of a design
without spares. A group takes 5.51 um of row (1.49 um2). It is placed at
most 1.8 um along each row, so its cells lie in four rows within about
1.8 x 1.1 um.

The tile's logic rows cover about 11,000 um2 of its 14,814 um2 core once the
16 register files and their halos are taken out. Twenty-four groups give one
group for about 460 um2, a pitch of about 21 um each way. They stand in
three columns, at a sixth, a half and five sixths of the core's width
(23.3 um apart), and in two rows for each band, at the middle of the logic
rows above and below the band's register files. The rows are 40.5 um apart
across a register-file row and 13 um apart across a band edge. No group
stands over a register file or in the channels beside its pins. The
farthest logic cell lies 31.5 um (Manhattan) from a group centre, at the east
edge beside band 0's register files (``make check-spares``). The 24 groups
add 35.7 um2, 0.6% of the tile's 6,191 um2 of standard cells in release 1.1.

The top's own logic lies in its two strips. Eleven groups stand along each
strip, 224.64 / 11 = 20.4 um apart and centred on the strip, so no cell of a
strip is more than 10.2 um along and a strip's width across from a group
centre. Two more stand in the rows above tile 0 beside the register pins.
The strips keep release 1.1's widths (7.344 um west and 4.320 um east), so
the tiles and the east pins do not move, and the 36 um2 of spares and
revision cells raise the strips' utilization instead. The top's farthest
logic cells are the repair buffers in the channels between tiles, up to
245.5 um from a group (at 239.0, 122.8 um, in the channel between tiles 2
and 3).

Those buffers only repeat the sample, level and LLR buses from one tile to
the next. Every register and every decision on those buses lies inside the
tiles, so a fix of function there is a fix of the tile, made with the tile's
own groups. A fix that needs a gate on a bus between tiles would be made at
the bus's end in the west or east strip, where the groups are. A group at a
channel's north or south end would still stand up to 112 um (half the
channel's height) from the channel's middle, and would take rows of a
channel that is about 8.5 um wide and that the repair buffers already fill.
We therefore put no group at the channels' ends.

The groups are placed by ``flow/common/spare_cells.tcl`` after global
placement and before detailed placement. The level's own script finds the
rows, macros and pins by query and gives the group centres. Each cell goes
on free sites of the nearest row, is fixed, and is set ``dont_touch`` with
its tie nets, so that no repair, resize or buffering takes it. Because the
flops' clock pins are tied, the tree builder never sees them. The placing
script writes ``spares.csv``, against which ``make check-spares`` counts the
spares by type and place on each routed layout.

Revision
~~~~~~~~

``ID`` bits 7:0 are the revision, 0x01 in release 1.2. Each bit is driven by
a tie cell of its own inside an ``mlse_tie_bit`` wrapper (TIEHI for a 1,
TIELO for a 0), which synthesis keeps as a cell because the wrapper
instantiates the kit's cell, and which the flow keeps from every repair.
The eight cells stand at the centre of the register port's core half, each
with a spare tie cell of the other value within 5 um (about 2 um on the
layout). A metal-only change sets any revision by moving each changed bit's
net from its tie cell to the spare beside it. The block code in bits 31:8 is
ordinary constant logic.

Saturation flag
---------------

Release 1.3 adds ``STATUS.saturated`` (see :doc:`interface`, section
Saturation flag) and sets the revision to 0x02, as a metal-only change of the
top on release 1.2's routed base. The tile does not change. The logic takes
the form that the spares can build, and the RTL states it register for
register.

Taps
~~~~

The change was sized from the routed top before the RTL was written. The
filter's stage 2 decides per lane whether the sum fits 7 bits, but synthesis
merged that decision into the output multiplexer: no lane has a single
in-range net. Each lane has instead two selects, shared by the multiplexers
of output bits 0 to 5 (bit 6 is the sum's sign alone):

- an AO21 whose output is 0 when the sum lies above 63 (the upper clamp),
- an OA21 whose output is 1 when it lies below -64 (the lower clamp).

A lane is in range when the AO21 is 1 and the OA21 is 0. A random
simulation of the netlist's cones against the RTL's sum showed this for all
18 lanes, and the equivalence of the changed top proves it. The change
script finds both nets by query (the two inputs that the
multiplexers of bits 0 to 5 share, told apart by their drivers' cells). The
register side found these nets: the served-write strobe as the two AND
inputs of the register gate's AO21 enable (its third input is the core
reset), the address flops' QN outputs (no net decodes address 0x02 alone),
write-data bit 1 at its flop's QN, stage 2 of the accepted flags at its
flop's QN, and bit 1 of the read multiplexer on the A input of the read
data register's AO32 that bit 0's AO32 does not share.

Sizing
~~~~~~

With two selects per lane, the plan's one NAND2 per lane pair no longer
forms the pair's flag, and the spare set has no three-input cell. We sized
the change again before the RTL was written. Two designs fit the spares:

- Four lanes per pair of flags (AND of the AO21s, OR of the OA21s), two gate
  levels each and ten flops. A group of four lanes spans two strip groups,
  so one first-level gate of each flag drives about 20 um to the other
  group. On a trial layout the new endpoints reached +17.3 ps at SS, and a
  group's BUFx4 on that wire made it worse (+15.2 ps).
- One flag per lane pair, ``in_range = NOR2(NAND2(AO21 a, AO21 b),
  INV(NOR2(OA21 a, OA21 b)))``, three levels, with all of its cells and its
  flop in the pair's own strip group. On a trial layout the new endpoints
  reached +51.1 ps at SS.

We took the second. Each pair takes the nearest strip group that no earlier
pair took, which gives the nine pairs groups ``g01`` to ``g09`` in order.
The flop holds ``in_range``, so its QN gives the pair's clamp to the OR in
the next cycle. The plan's first budget was nine NAND2 and nine flops on the
lane side and about 23 cells and one flop on the register side. The table
gives what the routed change uses by type, against the spares in reach (the
west strip's 11 groups and the register port's 2):

==========  ========  =========  =============  ====
Cell        In reach  Lane side  Register side  Left
==========  ========  =========  =============  ====
NAND2x1     26        9          3              14
NOR2x1      26        18         2              6
INVx2       26        9          3              14
AOI22x1     13        0          10             3
OAI22x1     13        0          4              9
SDFHx1      13        9          1              3
XOR2x1      13        0          0              13
BUFx4       13        0          0              13
==========  ========  =========  =============  ====

The register side takes 22 gates and one flop: the nine-input OR with its
qualification (nine cells), the 0x02 decode (five), the clear (three), the
sticky flag's next state (three) and the read bit (two). An AOI22 with A2
left tied high serves as AOI21, and one with A2 and B2 tied high as NOR2;
an OAI22 with A2 and B2 tied low serves as NAND2. The change script takes
the nearest free cell of the types that serve a function, so the register
side uses the groups' AOI22 and OAI22 where they are nearer than a free
NOR2 or NAND2. The revision uses the two revision spares beside bits 0 and
1. ``runs/release_1_3.rst`` lists every used cell by name and place.

Logic and timing
~~~~~~~~~~~~~~~~

- Each lane select gains one gate input and a wire within its pair's group
  (R18). The filter's output registers lost 4.8 ps at SS on a trial layout.
- The pair flops take the clock leaf, scan enable and chain position of the
  output register of the pair's first lane (the R14 rule), and join its
  chain just ahead of it. The sticky flop stands for a register on ungated
  ``clk`` and takes the leaf, scan enable and chain place of
  ``reg_ack_core``, the register port's ungated register beside it.
- The nine clamps are ORed in the next cycle and qualified by stage 2 of the
  accepted flags, which the core reset clears (R17). The filter's own valid
  has no reset and is not used.
- The sticky flop has no reset pin. It holds ``saturated_n``, so that its QN
  gives the flag to the read multiplexer, and its D is ``core_reset |
  !(set | saturated & !clear)``.
- Every new flop joins a chain in the same change, so the chains grow by ten
  flops (R19).

Routing
~~~~~~~

The change is routed incrementally: only nets that the change touched lose
their wires and are routed again. On M1 to M5 alone the new nets would fit,
but three of the touched nets of release 1.2 already run on M6 and M7 (the
revision's tie net of bit 0, read data bit 1 and the core reset's branch),
so the change rewrites those masks as well. M8, M9 and the vias V7 and V8
are held by the sign-off's frozen check.

RTL freeze
----------

The RTL was frozen at commit ``6722cd5``. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
Release 1.1 changed the register files' wrapper and the engine's connection
to it (``ac7af71``), for the power report of ``tile-13`` (section
Register-file clock gates), and kept the tile's frozen outline.
Release 1.2 changed three things, each for a finding of release 1.1: the
register files' clock gates moved behind the clock-gate wrapper at a drive
of 4 (``3342134``), the frozen coefficient was held in six copies for the
top's worst path (``2bba8ae``, section Configuration), and the ID's
revision bits moved onto tie cells (``c410145``, section Spare cells). The
function and both outlines did not change.
Release 1.3 changes function (section Saturation flag). Its RTL change is
``eco/release_1_3/rtl.patch``, which ``make`` applies to a copy of the frozen
RTL in ``build/release_1_3/rtl``, so that ``rtl/`` still builds release 1.2's
base exactly. The change touches the filter (nine pair flags), the accepted
flags (an output of stage 2), the configuration (the sticky flag, its clear
and its read bit, and revision 0x02) and their wiring at the top.
Release 1.4 mends the register port for a failing bench case, a request
held through a register-port reset of one edge that was acknowledged twice.
Its change is ``eco/release_1_4/rtl.patch``, applied after release 1.3's in
``build/release_1_4/rtl``. It adds one flop to the port's ``reg_clk`` half,
which keeps a new request out for one more edge after a reset edge that
found a request standing, and sets revision 0x03.
The routed sizes at the freeze come from the whole sign-off runs recorded in
``runs/signoff.csv``.

=============  ======================  ======================  ============  ===========
Level          Die                     Core                    Cells placed  Utilization
=============  ======================  ======================  ============  ===========
``mlse_tile``  70.85 x 213.84 um       69.98 x 211.68 um       49,023        71.4%
``nebo_mlse``  479.09 x 224.64 um      479.09 x 224.64 um      11,716        86.2%
=============  ======================  ======================  ============  ===========

The top's figures come from its first whole run (``22d3556``), and its
utilization counts the six tiles as macros. The tile's utilization counts the
clock tree and the repair cells on top of
the 64.7% at placement. Most of them are the 10,223 hold buffers of the routed
tile, mainly on scan paths between flops of different clock leaves, since the
chains are stitched before the tree is built.
