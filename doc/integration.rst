Integration notes
=================

``nebo_mlse`` is a hard block of 479.088 x 224.640 um on ASAP7. It takes 18
samples per cycle of ``clk`` from the feed-forward equalizer on its west
edge, and hands two LLRs per symbol to the FEC decoder on its east edge,
140 cycles later. It is configured over a register port on its own clock,
at the west end of the north edge. Inside are the top's own logic and six
copies of the hardened tile ``mlse_tile``.

The ports, registers, handshake and resets are specified in *Nebo-MLSE
interface* (``doc/interface.rst``), and the arithmetic and the latency in
*Nebo-MLSE design plan* (``doc/plan.rst``). These notes add what the chip
needs to place, connect, time and power the block. ``make handoff`` writes
its views into ``build/handoff``: GDS, abstract LEF, timing models at SS,
TT and FF, netlist, SPEF, and the SDC of each mode.

The block is signed off in release 1.4, which is release 1.2's tile and
release 1.2's routed top after the metal-only changes of releases 1.3 and
1.4 (section Revision). One ``make signoff`` from a clean checkout of
``fabafd1`` gave SIGNOFF PASS at both levels, and every own check passed
(``tile-30`` and ``top-43``, ``runs/release_1_4.rst``). Figures come from the
runs named beside them.
The outline, pins, floorplan, grid and clocking are those of release 1.1,
which the sign-off's frozen check confirmed against release 1.1's routed
layout in release 1.2 (``tile-24`` and ``top-29``), and the frozen checks of
releases 1.3 and 1.4 kept the base layers, pins and outline of the release
before. The clock
insertion table below was measured on release 1.2's layout. The other clock
figures come from release 1.0's clean clone of ``dc2e4f7`` (``tile-13`` and
``top-15``) and were not read again.

Outline
-------

The outline is a rectangle with its origin at the lower left corner, built
in orientation ``N``. The tiles stand in one row, west to east.

=====================  ======================================================
Part                   Place (um)
=====================  ======================================================
Die                    0 to 479.088 east, 0 to 224.640 north
West strip             x from 0 to 7.344, with the input stage, filter,
                       configuration and register port (at its north end)
Tile ``k`` (0 to 5)    x from 13.392 + 76.896 k, y from 4.320, each
                       70.848 x 213.840, channels of 6.048 between them
East strip             the last 4.320 of x, with the output register
North margin           6.480 above the tiles, with the clock trunk
South margin           4.320 below the tiles, with the scan pins
=====================  ======================================================

Pins
----

Every signal pin is 0.024 um wide on the die edge and 0.024 um deep, except
``scan_in[0:16]`` and ``reg_wdata[15]``, ``reg_wdata[23]`` and
``reg_wdata[31]``, which are 0.084 um deep. Buses run in index order, the
lowest index at the south end of a vertical edge and at the west end of a
horizontal one.

=====  ==================================  =====  ======================  ==============
Edge   Pins, in order                      Layer  Span (um)               Pitch (um)
=====  ==================================  =====  ======================  ==============
West   ``in_valid``, ``in_data[0:125]``    M4     y 5.148 to 219.468      1.680 to 1.728
East   ``out_valid``, ``out_llr[0:215]``   M4     y 4.812 to 219.804      0.960 to 1.008
North  ``reg_clk``, ``reg_rst_n``,         M5     x 0.636 to 19.884       0.240 to 0.288
       ``reg_req``, ``reg_we``,
       ``reg_addr[0:5]``,
       ``reg_wdata[0:31]``, ``reg_ack``,
       ``reg_rdata[0:31]``
North  ``clk``                             M5     x 239.532
North  ``rst_n``                           M5     x 241.548
South  ``scan_en``, ``scan_in[0:16]``      M5     x 1.020 to 19.452       1.056 to 1.104
South  ``scan_out[0:16]``                  M5     x 459.660 to 477.996    1.104 to 1.152
=====  ==================================  =====  ======================  ==============

The samples enter over the tiles' height and the LLRs leave the same way,
so the equalizer and the decoder should sit beside the west and east edges.
``VDD`` and ``VSS`` are described in `Power`_.

Clocks
------

``clk`` enters at the centre of the north edge. The top's tree runs along
the north margin to the six tile clock pins and into both strips, and each
tile has its own tree from its north clock pin over its four engine bands.
``reg_clk`` clocks only the 74 flops of the register port's bus half and
its synchronizers, in the west strip.

The insertion delays below come from the flat view of release 1.2's layout:
the netlists and SPEF that ``make flat-timing`` wrote from both routed
levels, which passed in both modes at both corners. ``make clock-insertion``
reads the clock arrival at every register's clock pin in that view, the
tiles' register files included, in a session of its own at each corner. The
ranges run from the earliest early to the latest late arrival, with the 5%
derates. A tile's clock pin is taken at the input of its root buffer, just
inside the pin. The top's flops are grouped by place: west of tile 0 (x
below 13.392 um), east of tile 5 (x above 468.720 um), and the rest. The
spare flops have their clock pins tied and are not counted.

=======================================================  ================  ================
Path                                                     SS (ps)           FF (ps)
=======================================================  ================  ================
``clk`` to the six tile clock pins                       117.2 to 141.3    74.2 to 90.6
``clk`` to the 7,627 flops of each tile                  366.7 to 452.2    228.4 to 283.9
``clk`` to the 16 register files of each tile            364.7 to 451.6    223.3 to 280.9
``clk`` to the top's 1,343 flops west of tile 0          374.1 to 445.4    225.3 to 271.4
``clk`` to the top's 217 flops east of tile 5            384.6 to 443.6    228.6 to 266.1
``clk`` to the top's other 3 flops                       371.4 to 425.1    223.0 to 255.6
``reg_clk`` to its 74 flops                              71.5 to 85.2      41.6 to 49.8
=======================================================  ================  ================

At SS the mean arrival, midway between early and late, is 408.0 to
412.8 ps at the flops of each tile and 409.5 ps at the top's 1,563 ``clk``
flops (252.9 to 257.2 ps and 246.8 ps at FF). The register files' mean,
406.1 to 410.9 ps at SS, lies within 2 ps of the flops'. In release 1.0
they took their clock two tree levels above their register leaf and their
mean was about 26 ps earlier. The register files' clock pins are loaded as
their typical-only model states, so their figures are estimates. The tree
builder delays the top's registers to meet the tiles' registers, which it
sees through the tiles' timing views.

In the same flat view the worst path of the whole block has 51.7 ps of setup
slack at SS, inside tile 5, and 3.6 ps of hold slack at FF, inside tile 1.
The top's own logic is no longer the worst at SS since the filter's
coefficient is held in six copies. Between neighbouring tiles the hold
slack is at least 41.7 ps at FF (``make flat-timing`` on release 1.2's
build).

The port budgets are counted from the mean clock arrival at the top's own
registers, as the SDC states. Sign-off's timing of the top, with the tiles
as macros, puts that reference at 422.6 ps at SS and 263.3 ps at FF
(``top-15``). The timing models written by ``make handoff`` count them from
the clock edge at the pin, with the insertion delay inside the model. The
chip times the block's ports with those models and sets no
clock latency of its own for the block.

Port budgets
------------

The budgets are given in *Port budgets* (``doc/plan_budgets.rst``),
section Ports of the top. In short, the chip may spend 380 ps of the cycle
before ``in_*`` and 425 ps after ``out_*`` (which see 10 fF of load), and
8 ns either way on the register port. ``rst_n`` is bounded by one core
period and has no hold check. In the shift mode every port has 4 ns.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the ``reg_clk`` half of the
register port. Each is active low and passes a two-flop synchronizer of its
own clock. No flop has an asynchronous reset, so both clocks must run while
a reset pin is low. The edges at which each domain is in reset, and what
happens to a handshake that meets a reset, are in *Nebo-MLSE interface*,
section Resets. After power-up, one edge with the pin low is enough.

The core reset reaches the engines over the sample chain, one register per
stage. Tile ``k``'s engines are in reset from ``5 + k`` edges after the
core, so tile 5 follows the core by 10 edges. The accepted flags and the
output register are cleared with the core, so no LLR of the tiles' state
before the reset reaches ``out_llr``.

A start-up runs as follows:

1. Start ``clk`` and ``reg_clk``.
2. Hold ``rst_n`` and ``reg_rst_n`` low from power-up. Release ``rst_n``
   only after ``reg_rst_n`` has been low at three ``reg_clk`` edges in a
   row. ``reg_rst_n`` may rise before or after it.
3. From the first ``reg_clk`` edge after the register-port reset, read
   ``ID`` (the release's value, listed under `Revision`_) and ``LATENCY``
   (140).
4. Write ``COEF`` and ``LEVEL0`` to ``LEVEL3`` where the channel needs
   other than the reset values.
5. Write 1 to ``CTRL.enable``. Acceptance starts at the next edge of
   ``clk`` after the write is served.

Register port
-------------

The port is a four-phase request and acknowledge on ``reg_clk`` (50 MHz),
and the registers are listed in *Nebo-MLSE interface*, sections Registers
and Handshake. Unless a core reset delays the serve, ``reg_ack`` rises
within three ``reg_clk`` cycles of the edge that sampled the request, and
``clk`` must run at least four times as fast as ``reg_clk``. The request
and the acknowledge cross inside the block through two-flop synchronizers,
so the chip sees only ``reg_clk`` paths.

Revision
--------

``ID`` reads the block code ``0x4D4C53`` in bits 31:8 over the revision in
bits 7:0. Each revision bit is the
output of a tie cell of its own, ``u_config.g_revision[b].u_bit.g_tie.u_tie``
(TIEHI for a 1, TIELO for a 0). Beside each stands a spare tie cell of the
other value, ``spare_rev<b>_tielo`` or ``spare_rev<b>_tiehi``, so a
metal-only revision of the block sets any revision by moving the changed
bits' nets from their tie cells to these spares. The chip tells such a
revision from ``ID`` alone, and its floorplan, pins and timing models stay
those of the base.

========  ========  ============  =========================================================
Release   ``ID``    Base          Change
========  ========  ============  =========================================================
1.0       --        own           first sign-off, revision bits not yet in metal
1.1       --        own           register-file clocks gated by their enables
1.2       0x01      own           spare groups and the revision on tie cells
1.3       0x02      release 1.2   ``STATUS.saturated``, in metal alone on release 1.2's base
1.4       0x03      release 1.3   register port after a one-edge port reset, in metal alone
========  ========  ============  =========================================================

Releases 1.0 and 1.1 read ``ID`` as ``0x4D4C5301`` from ordinary constant
logic. Release 1.3 is release 1.2's routed top with new metal and vias only,
and release 1.4 is release 1.3's routed top in the same way. Both keep
release 1.2's tile with its views, so their floorplan, pins and the tile's
views are release 1.2's. The top's timing models are written again from
the changed top. Release 1.4 takes a request that the master holds through
a register-port reset of one edge as one new request, where release 1.3
could acknowledge it twice (*Nebo-MLSE interface*, section Resets).

Saturation flag
---------------

``STATUS.saturated`` (release 1.3) is set by every accepted cycle in which
the filter clamped a lane, and software clears it by writing 1 to bit 1 of
``STATUS``. A set flag means that the equalizer's output scale breaks the
interface's limit on the outer level, so the chip's firmware should read it
after each change of the equalizer's scale and clear it once read. A clear
that a register-port reset cuts off is served again once the reset ends,
if the master still holds it, and a clamp between the two clears is lost
(*Nebo-MLSE interface*, section Resets). Firmware that resets the register
port during a clear therefore checks the equalizer's scale again instead of
relying on the flag for that time. The flag adds no port and no timing path
at the block's edge.

Metal-only changes
------------------

Both levels carry 24 spare groups (*Nebo-MLSE design plan*, section Spare
cells), whose cells and places the flow lists in
``build/LEVEL/place/spares.csv``. A late fix of function is made on a copy
of the routed base as follows.

1. Change the RTL and synthesize it. No tool computes the patch: compare
   the changed registers' fan-in cones with the base's netlist and map the
   difference onto spare cells near the logic that they join.
2. Write the change as a script of ``eco_connect``, ``eco_disconnect`` and
   ``eco_new_net`` calls (``flow/common/metal_eco.tcl``), one for each pin
   that moves. The stage stops if the change adds or removes a cell.
3. A spare flop that stands for a register of the changed RTL takes its
   clock from a leaf net of that register's clock, behind the same clock
   gate. Take the net from the clock pin of the register that it copies, or
   of one in the same enable domain (``eco_net_of REGISTER CLK``), never from
   the nearest leaf. Beside a capture or reversal buffer the nearest leaf is
   a clock gate's output that runs in a few cycles of each frame, and beside
   the register port it may be ``reg_clk``, which would make an unlisted
   crossing. A spare flop that holds a functional register joins a chain,
   with the scan enable of the register beside it, just ahead of that
   register, whose scan input it takes.
4. ``make metal-eco-LEVEL`` runs the change on the routed base, removes the
   touched nets' wires, routes them again and writes the result as the
   flow variant ``metal_eco`` with its GDS (``build/LEVEL/metal_eco``). The
   base itself is not written.
5. A change of function is judged by the level's own sign-off, with a
   ``[frozen]`` section against the base that keeps the base layers, the
   pins, their order, the outline and the layers the change does not use,
   and with equivalence and the RTL check against the changed RTL. The RTL
   change stands as a patch in ``eco/``, which ``make`` applies to a copy,
   so that the frozen RTL still builds the base. A change that keeps the
   function is judged by ``make signoff-metal-LEVEL`` against the base.
6. ``scripts/wiring_diff.py --touched`` lists the nets rerouted, those that
   the change did not touch among them, and the layers whose wiring
   changed, which decides the masks of the revision.
7. A spare flop that stands for a functional register joins a chain in the
   same change, and the scan check reads it from an explicit list
   (``eco/release_1_4/chained_spares.txt``).

Releases 1.3 and 1.4 are such changes (``runs/release_1_3.rst``,
``runs/release_1_4.rst``). The qualifying
changes of release 1.2 are recorded in ``runs/release_1_2.rst``.

Scan
----

Every flop is a scan flop, and the clock gates take ``scan_en`` as their
test enable, so every flop shifts. The unused spare flops are the exception:
24 in each tile and 13 in release 1.4's top (``spare_g*_flop``) have their
clock, data, scan input and enable tied low and stand on no chain. The
eleven top spare flops that releases 1.3 and 1.4 use are on the chains. ``scan_en`` high selects the shift mode,
in which ``clk`` and ``reg_clk`` both run at 10 ns.

===========  ===========  ==============  ==================================================
Chains       Clock        Flops each      Path
===========  ===========  ==============  ==================================================
0 to 15      ``clk``      2,953 to 2,962  ``scan_in[i]``, the top's flops west of the
                                          die's middle, chain ``i`` of tiles 0 to 5
                                          (467 to 494 flops each), the top's flops east of
                                          it, ``scan_out[i]``
16           ``reg_clk``  75              ``scan_in[16]``, the register port's flops,
                                          ``scan_out[16]``
===========  ===========  ==============  ==================================================

The lengths are those of release 1.4's top, from ``make scan-top`` on the
changed top. Each of chains 0 to 15 holds 97 to 100 of the top's flops.
Release 1.3's ten flops stand on chains 0, 1, 2, 3, 5, 6, 8, 11 and 14 (two
on chain 14), and release 1.4's one on chain 16, each just ahead of the
register whose clock leaf it takes.
Chain ``i`` has
the same length in every tile. The tile's chains are stitched again by clock
leaf once its tree stands (``flow/mlse_tile/clock_tree.mk``), and they
differ by up to 27 flops. In the build of ``dc2e4f7`` tile chains 0, 1, 4, 5, 6, 9, 11, 12 and 15 and top chains 4, 5,
6, 8, 9, 10 and 11 have an odd length.

The flops have only an inverting output, so a chain of odd length inverts.
No chain has an inverter of its own. ``make scan-tile`` and ``make
scan-top`` shift a pattern through every chain of the routed netlists
(``runs/scan_shift.rst``). On the clean clone of ``dc2e4f7`` both passed,
the tile in 992 shift cycles and the top in 6,124, with no bit wrong. No
capture patterns are generated for the block.

LLRs to the FEC decoder
-----------------------

The LLR format is defined in *Nebo-MLSE design plan*, section LLRs, and the
stream in *Nebo-MLSE interface*, section Sample and LLR streams. What the
decoder sees:

=======================  ================================================================
Item                     Value
=======================  ================================================================
Lane ``l`` (0 to 17)     ``out_llr[12l+11:12l]``, the symbol of ``in_data[7l+6:7l]``
Upper six bits           ``LLR(b1)``, two's complement
Lower six bits           ``LLR(b0)``, two's complement
Sign                     positive favours the bit value 0
Range                    -31 to 31 (-32 never occurs)
Gray map                 lowest level 00, then 01, 11, highest 10 (``b1 b0``)
Alignment                the LLRs of the cycle sampled at edge ``n`` follow edge ``n + 140``
Cycles not accepted      ``out_valid`` low and ``out_llr`` all 0
=======================  ================================================================

The latency is the same for every lane, window, tile and engine, and it can
be read from ``LATENCY``. The decoder can align on ``out_valid`` or count
140 cycles from each accepted cycle. The measurement is ``runs/latency.rst``.

Power
-----

The top carries the supply over the whole die on straps of the layers'
largest width, as in the routed DEF of ``dc2e4f7`` (``top-15``):

=====  ===========  =======  ===================  ===================  ==============
Layer  Direction    Width    ``VDD`` centres      ``VSS`` centres      Straps a rail
=====  ===========  =======  ===================  ===================  ==============
M8     east-west    2.0 um   y = 5.70 + 6.00 n    y = 2.70 + 6.00 n    37
M9     north-south  2.0 um   x = 8.00 + 6.25 n    x = 5.00 + 6.25 n    76
=====  ===========  =======  ===================  ===================  ==============

The chip's grid joins the block on the M9 straps. The drop analysis of
sign-off stands for that join by feeding each rail at points on every other
M9 strap of the rail, every 25 um along it (``signoff/nebo_mlse.toml``,
section ``[power]``):

- ``VDD`` at x = 8.0 + 12.5 i and y = 6.25 + 25 j,
- ``VSS`` at x = 5.0 + 12.5 i and y = 18.75 + 25 j,

with i from 0 to 37 and j from 0 to 8, 342 points a rail. The chip must
join each rail at least this densely, a point every 12.5 um across the die
and every 25 um along it.

The analysis holds every point at the typical corner's supply, 0.70 V on
``VDD`` and 0 V on ``VSS``. The block's drop limit of 3% a rail (21 mV) is
counted from there, 2.2% in the top and 0.8% in a tile, and the cells are
timed at SS with 0.63 V. The chip must therefore hold at least
0.63 + 2 x 0.021 = 0.672 V between ``VDD`` and ``VSS`` at the join points
under the slow conditions.

Sign-off's own drop check reads 1.92% on ``VDD`` and 2.05% on ``VSS`` in
release 1.4 (``top-43``), as in releases 1.2 and 1.3, within the top's 2.2%, and the tile's own
sign-off reads 0.22% on either rail inside a tile (``tile-23``). Added, the two stay below 2.3% on either rail, against the
block's 3%. The check feeds each tile's current into one node of each of the
tile's supply pins and so crowds it there (``runs/top_ir_drop.rst``); in
release 1.0, with the tiles at 148.3 mW, it read 4.33% and 4.63%, and the item
was open as a fault of the analysis. ``make ir-spread`` runs the same grid
with the tiles' current spread over their straps: 0.889% on ``VDD`` and
1.233% on ``VSS`` in release 1.2.

In the routed top the 76 M9 straps of each rail are its ``VDD`` and ``VSS``
pins (``a04985b``), and the abstract that ``make handoff`` writes gives them
the same way, so a chip flow that joins supplies by pin finds them. Besides
them each rail has small pin marks of its M1 and M2 rails and M8 straps at
the east and west edges.

At the workload the block draws 400.6 mW in release 1.4 (``top-43``; 400.5 mW
in release 1.2): each tile 65.7 mW (``tile-30``) and the top's own logic
6.5 mW. That is about
0.58 A on each rail, or 1.7 mA a join point. It is an estimate, at the
typical corner, with the register files on their typical-only model. Each
register file's clocks are gated by its port enables, and it draws 2.8 to
2.9 mW at the workload, above the 1.5 mW that the specification takes for
it; the 16 of a tile draw 45.1 mW. In release 1.0, with ungated clocks, a
tile drew 124.3 mW under the present limits (``tile-15``) and 148.3 mW under
the limits of that release, which added 1.5 mW to each register file.

Layers
------

=============  ===========================  =========================================
Level          Signals                      Supply
=============  ===========================  =========================================
``mlse_tile``  M2 to M5                     rails on M1 and M2, straps on M5
``nebo_mlse``  M2 to M7 (clock from M4)     rails on M1 and M2 in the strips and
                                            channels, M6 straps over the tiles, M7,
                                            M8 and M9 straps
=============  ===========================  =========================================

Over the block every layer up to M9 is taken. The M8 and M9 straps are 2 um
wide with 1 to 1.25 um between them, which leaves no track for the chip's
signals. The chip may land its own vias on the M9 straps, which is how its
grid joins the block, and uses V9 and the pad layer above. Outside the
outline every layer is the chip's.

Open items
----------

``tb/pending`` is empty in release 1.4. The drop item of release 1.0 is
closed: with each register file's clocks gated the tiles draw 66.2 mW each,
and sign-off's drop check of the top passes (`Power`_). The way that check
feeds a tile's current, at one node of each of its supply pins, is unchanged,
so its figure for the top stays pessimistic next to ``make ir-spread``.
