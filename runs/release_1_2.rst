Release 1.2: spare cells and a metal-programmable revision
==========================================================

Release 1.2 builds a new base for both levels with 24 spare groups each and
an ID revision that metal can set (``doc/plan.rst``, section Spare cells).
Function, outlines, pins, floorplan, grid and clocking are those of release
1.1. This record gives the runs that decided the release, the figures
before and after, the frozen checks against release 1.1, the scratch
metal-only changes, and what failed or went unchecked. The runs are rows of
``runs/runs.csv``.

Changes
-------

- The register files' write and read gates are the clock-gate wrapper at a
  drive of 4 (``3342134``). Synthesis gives the same 34,849 tile cells, and
  the equivalence and RTL checks prove the tile against the new RTL.
- The frozen filter coefficient is held in six copies (``2bba8ae``), for the
  top's worst path of release 1.1 (below).
- ``ID`` bits 7:0 come from eight tie cells (``c410145``). The ID still
  reads 0x4D4C5301, which the bench reads in every run.
- The spare groups and the revision's spare tie cells are placed after
  global placement (``5fab7bc``), and the top's strips keep release 1.1's
  widths.
- ``make check-spares`` counts them on the routed layouts, and the scan
  records name the spare flops (``333f8c7``). The metal-only ECO stage and
  the frozen check against release 1.1 followed (``4dae8c5``).

The testbench is locked for this release and was not changed. The
sign-off's ``lock`` check compared it with the locked copies in every whole
run.

The top's worst path
--------------------

The top's setup slack at SS fell from +64.1 ps in release 1.0 to +20.2 ps in
release 1.1. Both releases' layouts were rebuilt from their commits
(``4987731`` and ``3379e27``) and timed at SS by ``make
timing-top-final`` (``top-33``, ``top-34``). In both the worst path runs from a bit of the frozen
coefficient, through the buffer tree of its 36 partial-product loads in the
filter's 18 lanes, to the filter's first stage. The clock reaches the
coefficient register at 454.8 ps and 446.4 ps, so the clock did not change
it. The tree did:

================================  ==============  ==============  ==============
Coefficient bit to its loads      Release 1.0     Release 1.1     Release 1.2
================================  ==============  ==============  ==============
Cells in series                   4               12              2
Delay, register output to loads   117.0 ps        329.0 ps        64.1 ps
Registers' mean place (y)         129.5 um        145.0 um        spread
Flow's worst setup at SS          +56.1 ps        +17.2 ps        +77.3 ps
================================  ==============  ==============  ==============

The loads span 170 um of the west strip (y from 31 to 204 um). In release
1.1 the eight registers were placed 15 um further north of their loads'
centre, and the repair built each tree from a chain of small slew buffers
and two inverters followed by five BUFx12f, where release 1.0 had an
inverter and three BUFx12f. A single
register for a quasi-static value with loads over the whole strip leaves its
slack to the luck of placement and repair. Release 1.2 holds six copies of
the coefficient, one for every three lanes, each placed among its six
loads, so each bit's tree has two levels. The worst path of the top is now
at +77.3 ps in the flow, from a coefficient copy into lane 16 by 77.6 ps and
from the filter's output sum by 77.3 ps, and at +76.6 ps in the sign-off
(``top-28``). In the flat view of both levels the worst path at SS lies
inside tile 5 (+51.7 ps).

Figures
-------

Release 1.1's figures come from its clean run (``tile-21``, ``top-25``),
release 1.2's from the whole runs on the build of ``4dae8c5``
(``tile-23``, ``top-28``), which the clean run below repeated.

``mlse_tile``:

=================================================  ==============  ==============
Figure                                             Release 1.1     Release 1.2
=================================================  ==============  ==============
Cells after synthesis                              34,849          34,849
Spare cells                                        none            312 in 24 groups
Cell area, routed                                  6,191 um2       6,141 um2
Utilization, routed                                68.1%           67.8%
Setup, worst at SS (both modes)                    +64.0 ps        +71.9 ps
Hold, worst at FF (both modes)                     +4.0 ps         +3.3 ps
Power at the workload                              66.2 mW         65.7 mW
Drop, sign-off (``VDD`` / ``VSS``)                 0.214 / 0.206%  0.22 / 0.22%
Die                                                15,150 um2      15,150 um2
=================================================  ==============  ==============

``nebo_mlse``:

=================================================  ==============  ==============
Figure                                             Release 1.1     Release 1.2
=================================================  ==============  ==============
Cells after synthesis (top's own)                  6,186           6,250
Spare cells                                        none            312 in 24 groups,
                                                                   8 revision spares
Cell area, routed (top's own)                      1,374 um2       1,442 um2
Utilization, tiles as macros                       86.2%           86.1%
Setup, worst at SS (both modes)                    +20.2 ps        +76.6 ps
Hold, worst at FF (both modes)                     +3.6 ps         +4.0 ps
Power at the workload                              403.3 mW        400.5 mW
Drop, sign-off (``VDD`` / ``VSS``)                 1.933 / 2.066%  1.92 / 2.05%
Drop, ``make ir-spread`` (``VDD`` / ``VSS``)       1.389 / 1.175%  0.889 / 1.233%
Die                                                107,622 um2     107,622 um2
=================================================  ==============  ==============

The top synthesizes to 64 more cells: 40 flops of the coefficient's five new
copies, the eight revision tie cells and the logic around them. The tile's
cell area fell by 50 um2 although the spares add 36 um2, because the routed
tile holds fewer hold buffers. Latency is 140 cycles with no spread and the
throughput 18 symbols per cycle in both levels' bench runs, and both
die-area goals hold.

Spares counted
--------------

``make check-spares`` on both routed layouts of ``4dae8c5``, against the
lists that placed them:

.. code-block:: text

   type             listed  found
   INVx2                48     48
   NAND2x1              48     48
   NOR2x1               48     48
   AOI22x1              24     24
   OAI22x1              24     24
   XOR2x1               24     24
   BUFx4                24     24
   SDFHx1               24     24
   TIELOx1              25     25
   TIEHIx1              31     31
   groups               24     24
   revision bits         8      8
   revision spares       8      8
   farthest logic cell 245.5 um from a group centre (Manhattan), at (239.0, 122.8)
   SPARES PASS: 24 groups and 8 revision bits in build/nebo_mlse/final/nebo_mlse.def

The tile's count is the same but for the revision rows (none) and one
TIELO and one TIEHI a group (24 each), and its farthest logic cell lies
31.5 um from a group centre. The top's farthest cells are repair buffers in
the channel between tiles 2 and 3. The scan records of both levels
(``make scan-tile``, ``make scan-top``) shifted every chain and named the 24
spare flops of each level as off the chains:

.. code-block:: text

   mlse_tile: 24 spare flops off the chains by design (spare_g00_flop, spare_g01_flop, spare_g02_flop ...)
   nebo_mlse: 24 spare flops off the chains by design (spare_g00_flop, spare_g01_flop, spare_g02_flop ...)

Frozen check against release 1.1
--------------------------------

``make release-1.1-layout`` rebuilt release 1.1's routed layouts from
``3379e27`` in a clone of their own, with the eight threads of that
release. ``make against-1.1`` then ran the sign-off's frozen check once at
each level, with pins, pin order and outline kept, each in its own output
folder (``tile-24``, ``top-29``):

.. code-block:: text

   signoff 1.6d: mlse_tile-against-1.1 (block, asap7)
   PASS  frozen       3 of 3 items passed, 130 s
   signoff 1.6d: nebo_mlse-against-1.1 (block, asap7)
   PASS  frozen       3 of 3 items passed, 99 s

Metal-only changes on scratch copies
------------------------------------

Each change ran as ``make metal-eco-LEVEL`` on the routed base of
``4dae8c5`` and was judged by ``make signoff-metal-LEVEL``. Neither scratch
layout is released.

==========================  ======================================  ======================================
Figure                      ``mlse_tile``                           ``nebo_mlse``
==========================  ======================================  ======================================
Change                      clone of reversal entry 46, bit 11, of  revision 0x01 to 0x02
                            engine 2, taking half of its loads
Cells used                  ``spare_g14_flop``, ``spare_g14_buf``   ``spare_rev0_tielo``,
                                                                    ``spare_rev1_tiehi``
Nets touched                8 (2 new)                               2
Nets rerouted               18                                      2
Layers changed              M1 to M5                                M1 to M7
Time, change and routing    3.5 s                                   11.0 s
Router violations           0                                       0
==========================  ======================================  ======================================

``scripts/wiring_diff.py`` compared each scratch DEF with its base. In the
tile the router also rerouted ten nets that the change did not touch,
among them ``clknet_leaf_15__08653_``, a neighbour of the flop's own leaf.
No cell moved, and only wiring differs.

The tile's clone takes its clock from the leaf of the register it copies,
``clknet_leaf_16__08653_``, found from that register's clock pin. That leaf
lies behind the reversal buffer's clock gate. The clone also takes the
register's data, scan input and scan enable, so it holds the same bit in
both modes. One of the two loads it took is the next flop's scan input.
``make timing-metal-tile`` timed the flop at each corner in a session of its
own:

==============================  ==============  ==============
Path of ``spare_g14_flop``      SS              FF
==============================  ==============  ==============
Setup into the flop             +313.8 ps       +557.1 ps
Setup from the flop             +592.1 ps       +698.7 ps
Hold into the flop              +96.9 ps        +46.4 ps
Hold from the flop              +68.6 ps        +29.5 ps
==============================  ==============  ==============

The tile's scratch sign-off (``tile-25``) passed all 13 checks that it ran,
equivalence with the added register among them:

.. code-block:: text

   signoff 1.6d: mlse_tile-metal-eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  slack        36 of 36 items passed, 746 s
   PASS  routing      6 of 6 items passed, 955 s
   PASS  rtl          6 of 6 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1565 s
   SIGNOFF PARTIAL mlse_tile-metal-eco (not signed off): 13 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The top's change moves revision bit 0 from its TIEHI to ``spare_rev0_tielo``
and bit 1 from its TIELO to ``spare_rev1_tiehi``, so ``ID`` reads
0x4D4C5302, and leaves the two old tie cells without loads.
``make signoff-metal-top`` judged it in a scratch copy of the project whose
RTL carries ``REVISION = 8'h02``, synthesized there, with this project's
tile and base linked in. Equivalence and the RTL check compared the changed
layout with that RTL, and the frozen check compared it with the base
(``top-30``):

.. code-block:: text

   signoff 1.6d: nebo_mlse-metal-eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  rtl          6 of 6 items passed, 259 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  lvs          7 of 7 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 6424 s
   SIGNOFF PARTIAL nebo_mlse-metal-eco (not signed off): 13 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Setup (+76.6 ps) and hold (+4.0 ps) are those of the base within 0.01 ps.
The reports are ``runs/signoff_mlse_tile_metal_eco.txt`` and
``runs/signoff_nebo_mlse_metal_eco.txt``.

Clean sign-off
--------------

``make signoff JOBS=8 THREADS=8`` ran on a fresh clone of ``10871ce`` with an
empty build folder, in about 110 minutes while the top's scratch sign-off
and then the tile's release run shared the machine. It rebuilt both levels,
ran the whole sign-off of the tile (``tile-26``) and of the top
(``top-31``), and every own check:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   mlse_tile: SIGNOFF PASS
   nebo_mlse: SIGNOFF PASS
   SIGNED OFF: both levels passed, and every own check

The lock check has nothing to compare in a clean clone, which holds no
locked copies; it passed in the runs of ``tile-23`` and ``top-28`` on the
same sources. The record checks passed against the figures of ``tile-23``
and ``top-28``, which the clean run repeated exactly. The own checks passed:
``tests``, ``checks`` (``check-spares`` among them), ``scan-tile`` (16
chains), ``scan-top`` (17 chains), ``flat-timing`` and ``ir-spread``
(0.889% on ``VDD``, 1.233% on ``VSS``).

The clean build equals the main build of ``4dae8c5`` at both levels: the
routed DEFs, netlists and the tile's LEF have the same SHA-256, and
``scripts/gds_compare.py`` found both GDS files equal record for record
but for their write dates. The base therefore rebuilds from its commit, as
a later metal-only release needs. Release 1.1's layouts were rebuilt from
``3379e27`` for the frozen check, and release 1.0's top from ``4987731``
for the path comparison above, so both earlier releases still build from
their commits.

The top's mutant check caught all it drew but survivor 14, a register
file's gate with its test enable inverted, which holds the gate open
outside shift and changes power alone, and control survivors 98 and 100 of
release 1.0 (``runs/mutants.rst``). The tile's whole run left survivors 8,
9, 102 and 107, where 9 is the same kind of fault as 14 on a read gate's
enable.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the build of the clean run,
each in its own output folder:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run (``tile-27``) left survivors 8, 9, 100, 102 and 107
by the block's own bench alone. The top's release run (``top-32``) drew the
same mutants as its whole run, with survivors 14, 98 and 100, passed its
``drc`` on the same 221 windows in 3,393 s, and its ``record`` check. The
reports are ``runs/signoff_mlse_tile_1_2.txt``, ``runs/signoff_nebo_mlse_1_2.txt``,
``runs/release_mlse_tile_1_2.txt`` and ``runs/release_nebo_mlse_1_2.txt``.

Continuous integration
----------------------

``.ci/run`` ran on a clean clone of ``63f26d3`` with an empty ``HOME`` and
build folder, while the top's release run shared the machine, and passed
20 of 20 steps in 2,358 s. The commits after it change records and
documents only.

What failed or went unchecked
-----------------------------

- ``make clock-insertion`` failed on the first layout of this release: with
  the strips fixed, the output register sits in the channel east of tile 5,
  which the script's east limit left out. The script now groups the top's
  flops by the tiles' own edges (``01b0e8e``).
- The top's first placement of the spares put groups g00 to g10 into rows of
  the channel, since rows beside tile 0 did not span the group's window.
  The placing script now skips such rows, and ``make check-spares`` failed
  on that layout before the fix.
- The scratch sign-offs ran the checks that bear on a metal-only change and
  left out the bench, coverage, mutants, gate simulation, power and drop,
  which the base's own runs cover. Their DRC ran on the deck's drawn
  windows.
- The metal-only changes were routed by the router's own incremental flow,
  which also rerouted neighbouring nets. No net was held, so the masks of a
  later metal-only release are those that ``scripts/wiring_diff.py`` names
  for its change, not only the change's own nets.
- The four-state reset check (``tests/run_xprop.sh``) and the benches run
  on the RTL, which holds no spare cells. A spare flop's clock is tied, so
  in a four-state view it holds an unknown value for ever, but its output
  is open and drives nothing. The scan records name the spare flops, and
  the floorplan check counts them as off the chains.
