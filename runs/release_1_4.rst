Release 1.4: the register port after a one-edge reset, in metal alone
=====================================================================

Release 1.4 mends the register port's request guard, which let a request
held through a register-port reset of one edge be acknowledged twice, and
sets the revision to 0x03 (``doc/interface.rst``, section Resets). It is a
metal-only change of release 1.3's routed top. The tile is release 1.2's
with its views. The fault, its cause and the bench that finds it are in
``runs/register_port_reset.rst``. The runs are rows of ``runs/runs.csv``.

Changes
-------

- ``eco/release_1_4/rtl.patch`` adds ``cut_q`` to ``mlse_reg_port_bus``,
  set by a reset edge that finds ``reg_req_q`` high, and closes the request
  guard while it stands. ``make rtl-1.4`` applies it after release 1.3's
  patch to a copy of ``rtl/``, which the designs' file lists name.
- ``flow/nebo_mlse/metal_eco_change_1_4.tcl`` makes the change on release
  1.3's routed top (``make metal-eco-top-1.4``), and the top's sign-off
  judges the result against release 1.4's RTL with a ``[frozen]`` section
  against release 1.3's routed top.
- The bench's port monitor checks in every run that ``reg_ack`` never falls
  while ``reg_req`` is high outside a port reset edge and rises once per
  request, and ``reg_reset_sweep`` joins the entry ``reg_reset,r20``.

The change
----------

The change script finds every object by query. The request flop's D is an
OA211, ``(reg_req_q | ~ack_sync) & reg_req & ~reg_reset``, whose A2 takes the
acknowledge synchronizer's QN. The script checks that structure, and the
inverted reset on C, before it moves a pin.

====================  ====================  ===========================================
Spare                 Cell                  Role
====================  ====================  ===========================================
``spare_g10_nand_0``  NAND2x1               ``~(reg_reset & reg_req_q)``
``spare_g22_flop``    SDFHx1                ``cut_q`` on its QN, on ``reg_req_q``'s clock
                                            leaf, chained just ahead of it
``spare_g22_nor_0``   NOR2x1                ``~ack_sync & ~cut_q`` into the OA211's A2
``u_tie`` of bit 0    TIEHI                 revision bit 0 back from ``spare_rev0_tielo``
====================  ====================  ===========================================

Three spares and the revision bit's own tie cell were used, and no cell was
added, moved, removed or resized. ``spare_rev0_tielo`` is free again, so the
top now drives nets from 72 spares (``make check-spares``: 24 groups and 8
revision bits, as placed). The change took 3.7 s and left no router
violation.

``scripts/wiring_diff.py --touched`` compared the new top's DEF with release
1.3's:

.. code-block:: text

   13 of 14147 nets differ in their wiring
   13 of them are the change's own, 0 are not
   changed segments by layer, the change's nets: M1 49, M2 276, M3 222, M4 103, M5 39, M6 10, M7 3, via VIA12 49, via VIA23 129, via VIA34 71, via VIA45 35, via VIA56 6, via VIA67 4
   changed segments by layer, other nets: none

The 13 nets are the three new ones, the reset and request nets, both
polarities of the synchronized acknowledge, revision bit 0, the clock leaf ``clknet_leaf_1_reg_clk``, the scan data net
into ``reg_req_q`` and its scan enable, and the tie nets of the two groups.
The masks M1 to M7 and V1 to V6 change, and M8, M9, V7 and V8 are held.

Timing, equivalence and chains
------------------------------

``make timing-metal-top`` times the eleven chained spare flops of both
changes on the new top, one corner a session:

=====================================  ============  ============
Path                                   SS setup      FF hold
=====================================  ============  ============
into ``cut_q``                         +19,574 ps    +29.1 ps
from ``cut_q`` into ``reg_req_q``      +19,805 ps    +22.4 ps
release 1.3's pair flags (worst)       +51.1 ps      as release 1.3
=====================================  ============  ============

The worst setup of the whole top at SS is +63.0 ps, as in release 1.3, and
hold at FF is +4.2 ps, against +4.1 ps. ``make eq-top-1.4`` and the
sign-off's ``equiv`` and ``rtl`` prove the new top equivalent to release
1.4's RTL. ``make scan-top`` traced 17 chains with the eleven listed spare
flops on them (chain 16, of ``reg_clk``, now 75 flops) and shifted a pattern
through each with no bit wrong.

Bench and mutants
-----------------

All twelve bench entries pass at RTL and on the routed netlists. On release
1.3's RTL the new sweep fails with 44 errors, all in the cases with the
reset one edge after the sampling edge, which is exactly the design with
``cut_q`` held at 0 (``runs/register_port_reset.rst``).

The top's mutant check drew 30 mutants from release 1.4's RTL and caught 29
(5 others proved equivalent), and 18 of 20 in control logic. The survivors
are 13, of the kind of release 1.3's survivor 14 (a register file's clock
gate test enable inverted), and 98 and 100 of release 1.0
(``runs/mutants.rst``). None of the draw fell in ``cut_q``'s logic.

Open or unchecked
-----------------

- The router redraws every touched net in full, so M6 and M7 changed again
  for touched nets of the base, though the new nets need M1 to M5 only.
- The sweep covers one-edge resets at one clock phase of the 5 ns case.
  Resets of two or more edges, and a reset with ``reg_req`` low and
  ``reg_ack`` still high, are not swept.

The clean run
-------------

``make signoff`` ran on a clean clone of ``fabafd1`` in 49 minutes
(``tile-30``, ``top-43``) and ended with ``SIGNED OFF: both levels passed,
and every own check``. It rebuilt release 1.2's base and release 1.3's
change, and made release 1.4's. The routed DEFs of the tile, the base top,
release 1.3's top and release 1.4's top are bit for bit those of the main
build (SHA-256 ``099f35f0``, ``20d3f253``, ``89b0ddca`` and ``dcb79794``,
first eight digits). The top's sign-off, frozen against release 1.3's top:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nebo_mlse: 30 passed; not applicable: lock, antenna, rebuilt, faults

======================================  ==============  ==============
Figure                                  release 1.3     release 1.4
======================================  ==============  ==============
Top setup at SS                         +63.0 ps        +63.0 ps
Top hold at FF                          +4.1 ps         +4.2 ps
Tile setup at SS, hold at FF            +71.9, +3.3 ps  +71.9, +3.3 ps
Power at the workload                   400.6 mW        400.6 mW
Top drop, ``VDD`` and ``VSS``           1.92%, 2.05%    1.92%, 2.05%
Spread drop (``make ir-spread``)        0.924%, 1.234%  0.924%, 1.234%
Synthesis cells of the top              6,440           6,444
Timed endpoints of the top              12,370          12,374
Top wire length                         64,896 um       64,983 um
======================================  ==============  ==============

The top's record rows of ``runs/signoff.csv`` were written by
``scripts/record_figures.py`` from this run. Before it, only the hold figure
had moved beyond the record check's 2% (+4.05 to +4.24 ps), so it was taken
by hand from a sign-off run of every check but DRC, LVS and mutants on the
main build, which the clean run then matched. The reports are
``runs/signoff_mlse_tile.txt`` and ``runs/signoff_nebo_mlse.txt``, and
release 1.3's are kept as ``runs/*_1_3.txt``. CI's dry run on a clean clone
of ``fabafd1``, with an empty home, passed all 24 steps in 27 minutes.

``signoff run --release`` then passed at each level on the same build
(``tile-31``, ``top-44``; ``runs/release_mlse_tile.txt``,
``runs/release_nebo_mlse.txt``):

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's DRC under ``--seed 2`` passed too, on a second draw of 221 of the die's
1104 windows (``top-45``, 23 minutes). ``make handoff`` on the main build
wrote release 1.4's views, and the top's
netlist holds ``spare_g22_flop``.
