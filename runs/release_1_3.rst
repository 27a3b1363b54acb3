Release 1.3: a sticky saturation flag, in metal alone
=====================================================

Release 1.3 adds ``STATUS.saturated`` and sets the revision to 0x02
(``doc/interface.rst``, section Saturation flag), as a metal-only change of
the top on release 1.2's routed base. The tile is release 1.2's with its
views. This record gives the sizing, the cells and nets used, the masks, the
chains, the timing of the new paths, the frozen check against release 1.2,
the figures before and after, and what failed or went unchecked. The runs
are rows of ``runs/runs.csv``.

Changes
-------

- ``doc/interface.rst`` specifies the flag, its lag, its clear and its
  outcome under both resets, and ``ID`` 0x4D4C5302 (``313a07a``).
- The RTL change is ``eco/release_1_3/rtl.patch``, applied by ``make
  rtl-1.3`` to a copy of the frozen RTL, so that ``rtl/`` still builds
  release 1.2's base exactly (``313a07a``).
- ``flow/nebo_mlse/metal_eco_change.tcl`` makes the change on the routed
  base with spares alone (``be7ad59``), and the top's sign-off judges its
  result (``bd39e0e``).
- The bench gains the runs below, and the model follows the specification.

Sizing and the first design
---------------------------

The routed top has no single in-range net per lane. Synthesis merged the
decision into the output multiplexer, and each lane has two clamp selects
shared by the multiplexers of bits 0 to 5: an AO21 that is 0 above 63 and an
OA21 that is 1 below -64 (``doc/plan.rst``, section Saturation flag). One
NAND2 per lane pair, as first planned, therefore cannot form a pair's flag.

Three layouts were tried, each made by ``make metal-eco-top`` and timed by
``make timing-metal-top`` (the flow's own timing at SS and FF, one corner a
session):

==========  ====================================================  ===============  ===============
Run         Logic                                                 New paths, SS    Filter outputs
==========  ====================================================  ===============  ===============
``top-35``  four lanes a flag pair, two levels, 10 flops          +17.3 ps         +66.4 ps
``top-36``  as ``top-35`` with a BUFx4 on each 20 um wire         +15.2 ps         +66.4 ps
``top-37``  one flag a lane pair, three levels in its own group   +51.1 ps         +72.5 ps
==========  ====================================================  ===============  ===============

In ``top-35`` each flag's second level stands in the group of one lane pair,
so the other pair's first-level gate, a NAND2x1 or NOR2x1, drives about
20 um to it. That gate took 50 ps where a local one takes 17 to 29 ps, and
the worst lanes (2, 4, 9 and 10) lost the floor of +40 ps:

.. code-block:: text

   _11583_/Y (OA21x2_ASAP7_75t_L)        1130.6
   spare_g03_nor_0/Y (NOR2x1_ASAP7_75t_L)  1180.9    4.8 fF, 20 um to group g04
   spare_g04_nand_1/Y (NAND2x1_ASAP7_75t_L) 1210.3
   spare_g04_flop/D                         17.26 slack (MET)

The group's BUFx4 on that wire added 40.7 ps of its own (``top-36``). In
``top-37`` every lane pair has its flop and all three of its levels in one
strip group, so no lane's new path leaves its group, and the new endpoints
kept +51.1 ps. We kept that design. The filter's output registers lost
4.8 ps, the load of one gate input and its wire inside the group.

Cells used
----------

The table counts the used spares by type, from the change's record
(``build/nebo_mlse/metal_eco/spares_used.txt``) and ``make check-spares`` on
the changed top, which passed with every used cell named and every other
spare still tied and open.

=======================  ==========================================================  =====
Groups                   Cells                                                       Role
=======================  ==========================================================  =====
``g01`` to ``g09``       NAND2x1, 2 NOR2x1, INVx2 and SDFHx1 in each                  lane pairs 0 to 8
``g01`` to ``g10``       4 AOI22x1 as NOR2, 2 OAI22x1 as NAND2, NAND2x1, INVx2,       OR of the nine clamps
                         AOI22x1 as AOI21                                             and its qualification
``g08`` to ``g10``       AOI22x1 and OAI22x1 as NOR2 and NAND2, NAND2x1, NOR2x1       0x02 decode and clear
``g10``                  SDFHx1, AOI22x1 as AOI21, NOR2x1, INVx2                      sticky flag
``g22``                  AOI22x1 as AOI21, INVx2                                      read bit 1
``rev0``, ``rev1``       TIELOx1, TIEHIx1                                             revision 0x02
=======================  ==========================================================  =====

In all: 12 NAND2x1, 20 NOR2x1, 12 INVx2, 10 AOI22x1, 4 OAI22x1, 10 SDFHx1 and
the two revision spares, 70 cells. No cell was added, removed, moved or
resized. The picture ``runs/nebo_mlse_release_1_3.png`` marks the used
spares in yellow (``make picture-top-release``).

Nets and masks
--------------

``scripts/wiring_diff.py --touched`` compared the changed top's DEF with
the base's:

.. code-block:: text

   169 of 14144 nets differ in their wiring
   169 of them are the change's own, 0 are not
   changed segments by layer, the change's nets: M1 703, M2 2301, M3 1644, M4 723, M5 326, M6 124, M7 33,
     via VIA12 703, via VIA23 1080, via VIA34 483, via VIA45 253, via VIA56 73, via VIA67 56
   changed segments by layer, other nets: none

The router rerouted no net that the change did not touch. The 169 nets are
the 68 new nets and 101 nets of the base that gained or lost a pin: the 36
lane selects, ten clock leaves, the scan data nets at the ten chain places
and the scan enables they share, the address, write-data, write-strobe and
reset nets, the read multiplexer's bit 1, the two revision nets, and the
tie nets of the 11 groups whose spares left them. The masks changed are M1 to M7 and V1 to V6. The new nets
alone would fit on M1 to M5, but three touched nets of the base already ran
on M6 and M7 (the revision's bit 0, read data bit 1 and the core reset's
branch ``net1095``), and the router draws each touched net anew. M8, M9, V7
and V8 are unchanged, and the frozen check holds them.

Chains
------

``make scan-top`` on the changed top traced 17 chains with the ten used
spare flops on them and the other 14 spare flops off them, read from
``eco/release_1_3/chained_spares.txt``, and shifted a pattern through every
chain with no bit wrong:

.. code-block:: text

   nebo_mlse: 14 spare flops off the chains by design (spare_g00_flop, spare_g11_flop, spare_g12_flop ...)
   nebo_mlse: 10 used spare flops on the chains (spare_g01_flop, ..., spare_g10_flop)
   nebo_mlse: 1647 scan flops of its own, 6 blocks, 47409 flops on 17 chains
   SCAN SHIFT PASS: 17 chains of nebo_mlse

=========  =====================  ==========================
Chain      Length, release 1.3    Release 1.3's flops on it
=========  =====================  ==========================
0          2,954                  ``spare_g01_flop``
1          2,961                  ``spare_g02_flop``
2          2,960                  ``spare_g03_flop``
3          2,955                  ``spare_g04_flop``
5          2,961                  ``spare_g05_flop``
6          2,954                  ``spare_g06_flop``
8          2,961                  ``spare_g07_flop``
11         2,960                  ``spare_g08_flop``
14         2,962                  ``spare_g09_flop``, ``spare_g10_flop``
=========  =====================  ==========================

Each of these chains is one flop longer than in release 1.2, and chain 14
two. The other chains keep their lengths. The check was also seen to fail
on a bad list: with ``spare_g00_flop`` added it reports one scan flop off
the chains, and with ``spare_g10_flop`` left out it reports that spare as a
spare flop on a chain.

Timing of the new paths
-----------------------

The top's sign-off without DRC, LVS, mutants and the gate-level run
(``top-39``) timed the changed top with its extraction at SS and FF:

.. code-block:: text

   u_filter.high_q[2][2]$_DFF_P_ -> spare_g02_flop    0.0630
   u_filter.high_q[4][2]$_DFF_P_ -> spare_g03_flop    0.0665
   u_filter.high_q[9][2]$_DFF_P_ -> spare_g05_flop    0.0699
   u_filter.high_q[10][2]$_DFF_P_ -> spare_g06_flop   0.0733
   u_config.coef[42]$_SDFF_PP0_ -> u_filter.high_q[16][10]$_DFF_P_  0.0764

The pair flops hold the four worst endpoints, at +63.0 ps and more, above
the floor of +40 ps. The filter's output registers and the rest of the top
keep release 1.2's worst of +76.4 ps. The register side's paths have over
300 ps. At FF the worst hold into a new flop or from one, the scan paths to
the next output register among them, was +19.7 ps in the flow's timing
(``top-37``). The sticky flop has no reset pin, so its clear and its core
reset reach it through D. The flow's timing at FF on the changed top, one
corner in the session, gave these hold slacks into its D:

===============================================  ==========
Path into ``spare_g10_flop/D``                   Hold, FF
===============================================  ==========
through the clear (``saturation_clear``)         +154.8 ps
through the core reset (``saturated_kept``)      +162.2 ps
through the qualified set (``saturation_set``)   +84.5 ps
from its own QN (the flag kept)                  +50.7 ps
===============================================  ==========

Frozen check against release 1.2
--------------------------------

The top's ``[frozen]`` section names release 1.2's routed top, which the
same build rebuilds from ``rtl/`` and the layout scripts, and keeps the
base layers, pins, pin order, outline and the layers V7, M8, V8 and M9.
It passed in ``top-38`` and ``top-39``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 122 s

Equivalence
-----------

The sign-off's equivalence and RTL checks proved the changed top against
release 1.3's RTL, synthesized on its own (``make synth-top-1.3``), and
``make eq-top-1.3`` proved it with the project's own equivalence run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 265 s
   Verdict: EQUIVALENT (exit 0)

Bench
-----

The bench keeps its twelve entries, the sign-off's limit, and adds the new
runs by joining them to entries in one simulation, with the pipeline
drained and a short core reset between them (``+test=a,b``). Each new run
also stands alone. Every ``STATUS`` read in every run is judged against a
flag that the bench rebuilds edge by edge from the model's filter, the reset
edges and the clears, and the serve edges are computed from the bench's own
request timing and checked against the edge recorded at the sampling
``reg_clk`` edge.

=================================  ================================================================
Entry                              What the new run checks
=================================  ================================================================
``registers,flag``                 unaccepted clamps (enable 0, ``in_valid`` 0), outputs of exactly
                                   63 and -64, keep on reads and on writes of 0, clear by 2 and by
                                   0xFFFFFFFF, the lag (served at ``n+4`` reads 1, at ``n+3`` reads
                                   0), set and clear on one edge and one edge apart
``filter,flag_lanes``              each lane 0 to 17 clamped alone at each rail by the least margin
``reset_handshake,flag_resets``    each reset alone in mid-traffic with the flag set, and an access
                                   right after it
``enable,r17``                     clamps accepted at ``A`` and ``A+1`` under core resets of one and
                                   two low edges, read at ``B+2`` and ``B+4``, eight cases
``reg_reset,r20``                  a write of 1 cut off in three phases of its handshake, with a
                                   clamp before it is served again
``warmup,survivor13``              levels that depend on the previous symbol, six core resets with
                                   stale history, the first accepted cycle at frame cycle 3, 4 or 5
                                   modulo 16
=================================  ================================================================

All twelve entries pass at RTL in the sign-off's bench at both levels, and
under the four-state simulator. The run ``warmup,survivor13`` fails on the
RTL with survivor 13's patch (``tests/cases/survivor_13_history_valid.patch``)
at 4 of its 6 resets, for example:

.. code-block:: text

   LLR mismatch after edge 3295 (epoch 1 cycle 1155) lane 0: expected b1 -31 b0 9, got b1 -31 b0 31

The register-file clock check reaches inside the design, which the
sign-off's bench may not do (its design check failed once with it in the
bench's files). It runs from ``make test-regfile-clocks`` instead: the
bench's runs with the check bound to the register file's model pass on the
design and fail on copies whose x4 gates are held open or have their test
enable inverted, the faults of survivors 9 and 14:

.. code-block:: text

   design workload: BENCH PASS, 0 clock reports
   regfile_read_gate_open workload: BENCH FAIL, 20 clock reports
   regfile_test_enable_inverted workload: BENCH FAIL, 20 clock reports
   REGFILE CLOCKS PASS: the design passes and every open gate is reported

Writing the runs showed three gaps in the interface, which it now closes:
the serve edge when a core reset meets the synchronizer's edges, a clear cut
off by a register-port reset as a new request (the interface's "served
once" holds for each request), and the clamp that such a repeated clear
loses, which reading ``STATUS`` first cannot save. Three more were found and
are left as they stand: ``STATUS.idle`` after a core reset that dropped
accepted cycles, the reference edge of "at most four edges after it" for a
held request after a register-port reset, and the edge from which "starts
acceptance at the next edge" counts. The new runs do not judge ``idle``
around a reset, read the last as the edge after the one that serves the
write to ``CTRL``, with which the design agrees, and saw held requests
sampled one and two edges after the first edge after the reset.

The clean run
-------------

``make signoff`` ran on a clean clone of ``a804ee9`` (``tile-28``,
``top-41``). It rebuilt release 1.2's base from ``rtl/`` and the layout
scripts: the tile's and the top's routed DEFs are bit for bit those of
release 1.2's build (SHA-256 equal), and the changed top's DEF equals the
main build's. While the top's sign-off ran, two faults of the project's
own checks came up, and the clone was fast-forwarded to their fixes before
``make signoff`` reached its own checks, so those ran with the fixes and the
sign-off with ``a804ee9``'s inputs:

- CI's dry run on ``7a82d21`` (21 of 23 steps passed in 51 minutes) failed
  the engine-count tests (``test-e3``, ``test-e5``), which looked for the
  package at ``rtl/mlse_pkg.sv``, a path that release 1.3's file list no
  longer names (fixed in ``4276c6d``).
- Flat timing, the clock-insertion table and the spread drop still read the
  base's top rather than the changed one (fixed in ``eebbea8``). Flat timing
  of the changed top passed at both corners in both modes, with the pair
  flags at +51.1 ps at SS in the flat view and the worst hold at FF 3.6 ps
  inside tile 1.

Both fixes change scripts of the own checks and no input of the layouts or
of the sign-off.

The run took 134 minutes and ended:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SPARES PASS: 24 groups and 8 revision bits in build/nebo_mlse/metal_eco/nebo_mlse.def
   SCAN SHIFT PASS: 17 chains of nebo_mlse
   REGFILE CLOCKS PASS: the design passes and every open gate is reported
   IR SPREAD PASS VDD: 0.924% (6.5 mV) at FILLER_95_217 M1 (11.7720, 25.6500), limit 2.2%
   IR SPREAD PASS VSS: 1.234% (8.6 mV) at FILLER_471_214 M1 (11.6100, 127.4400), limit 2.2%
   SIGNED OFF: both levels passed, and every own check

``signoff run --release`` then passed at each level on the same build
(``tile-29``, ``top-42``; ``runs/release_mlse_tile_1_3.txt``,
``runs/release_nebo_mlse_1_3.txt``):

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 30 passed; not applicable: lock, antenna, rebuilt, faults

CI's dry run on a clean clone of ``0f1b9cc`` with an empty home passed all
23 steps in 50 minutes. ``make handoff`` wrote release 1.3's views in the
main build, whose routed DEFs equal the clean build's, with the changed
top's GDS holding the tile's layout in all six copies.

The top's whole run counts ``frozen`` among its 30 passed checks, against
release 1.2's routed top of the same build. Its record check compared every
figure with ``runs/signoff.csv`` and passed (18 of 18). The reports are
``runs/signoff_mlse_tile_1_3.txt`` and ``runs/signoff_nebo_mlse_1_3.txt``, and
release 1.2's are kept as ``runs/*_1_2.txt``.

Before and after
----------------

===================================  ================  ================
Top figure                           Release 1.2       Release 1.3
===================================  ================  ================
Setup at SS, worst                   +76.6 ps          +63.0 ps (pair flags)
Setup at SS, rest of the top         +76.6 ps          +76.4 ps
Hold at FF                           +4.0 ps           +4.1 ps
Power at the workload                400.5 mW          400.6 mW
Drop, ``VDD`` / ``VSS``              1.92% / 2.05%     1.92% / 2.05%
Wire length                          63,213 um         64,896 um
Timed endpoints                      12,330            12,370
Cells synthesized (reference)        6,250             6,440
Scan flops of the top                1,637             1,647
Spare flops off the chains           24                14
Latency, throughput                  140, 18           140, 18
===================================  ================  ================

Every other figure of release 1.2 is held: slew and capacitance, both
outlines, the tile's figures (it is unchanged), DRC and LVS.

Open or unchecked
-----------------

- The router draws every touched net anew, so the change rewrote M6 and M7
  for three nets of the base, though its own wiring needs M1 to M5. Holding
  those nets' old wiring would need their shapes spliced back into the
  routed DEF, which we did not do.
- DRC ran on the windows that the check draws: 221 of the top's 1,104 in
  the whole run and 221 others under ``--seed 2``. The rest were not
  checked.
- The bench may not reach inside the design, so survivors 9 and 14 stay
  survivors of the sign-off's mutant check, and ``make test-regfile-clocks``
  catches their kind outside it.
- The register side's gates were taken where they lay nearest, so some of
  them are AOI22 and OAI22 cells in place of NOR2 and NAND2, which are
  slower. Its paths keep over 300 ps at SS.
