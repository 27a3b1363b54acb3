Whole sign-off from a clean checkout
====================================

Release 1.1: run on 3379e27
---------------------------

``make signoff JOBS=8 THREADS=8`` ran on a fresh clone of ``3379e27`` with an
empty build folder. It rebuilt both levels from synthesis, signed both off
and ran every own check, in 7,088 s (118.1 minutes). No other sign-off run
shared the machine until the top's mutant check had passed; ``make
survivors`` ran beside the tile's sign-off, and the tile's release run
beside the top's ``drc``.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNED OFF: both levels passed, and every own check

- The layout sources are those of ``04841e3`` and ``b5c9f87``, and every
  figure that ``scripts/record_figures.py`` writes came out equal to
  ``tile-19`` and ``top-23``: both ``record`` checks passed
  (``tile-21``, ``top-25``).
- Tile: setup +64.0 ps, hold +4.0 ps, 66.15 mW, drop 0.214% and 0.206%,
  ``drc`` on 36 of 176 windows in 1,570 s. Its mutant check caught 28 of 30
  (2 others proved equivalent) and 18 of 20 in control logic, with
  survivors 8 and 16 (``runs/mutants.rst``).
- Top: setup +20.2 ps, hold +3.6 ps, 403.3 mW, drop 1.9327% on ``VDD`` and
  2.0659% on ``VSS``, ``drc`` on 221 of 1,104 windows in 4,219 s. With the
  machine to itself, the mutant check's proof step completed: 30 of 30
  caught (7 others proved equivalent, one set aside by rule and redrawn)
  and 18 of 20 in control logic, with release 1.0's survivors 98 and 100.
- Own checks: ``make tests`` (E = 5 passed its three runs at 140 cycles,
  E = 3 stops elaboration, no unknown output after reset), ``checks`` (both
  floorplans, threshold voltages and the macros of all 12 files),
  ``scan-tile`` (16 chains), ``scan-top`` (17 chains), ``flat-timing``
  (worst flat hold 3.7 ps at FF, at the inputs; flat and abstract within
  1.3 ps) and ``ir-spread`` (1.389% on ``VDD``, 1.175% on ``VSS``).
- The reports are ``runs/signoff_mlse_tile_1_1.txt`` and
  ``runs/signoff_nebo_mlse_1_1.txt``.

Release runs on 3379e27
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran at each level on the build of that run, each in
its own output folder. The tile's ran on six cores while the top's ``drc``
of the whole run was ending:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's release run caught 28 of 30 and 17 of 20 in control logic by the
block's own bench alone, with survivors 8, 16 and 100, and passed its
``drc`` on the same 36 windows. The top's release run drew the same mutants as the whole run and caught all
30 (7 others proved equivalent, one set aside and redrawn) and 18 of 20 in
control logic, passed its ``drc`` on the same 221 windows in 4,471 s, and
its ``record`` check. The reports are
``runs/release_mlse_tile_1_1.txt`` and ``runs/release_nebo_mlse_1_1.txt``.

The top's ``drc`` ran once more under ``--seed 2`` on this layout, in its
own output folder beside the top's release run
(``signoff run signoff/nebo_mlse.toml --only drc --seed 2``). It passed on
the 221 windows of that draw in 5,202 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5202 s
           note: the deck ran on 221 of the die's 1104 windows; --seed draws others
           note: 283434 markers lie in 15 rules that stock blocks break too, and are not judged

With the tile's draws under ``--seed 2`` on the equal build of ``04841e3``
(below), both levels' ``drc`` and ``mutants`` have now run under a second
seed. ``make handoff`` wrote both levels' views in the same clone.

CI's ``.ci/run`` on a clean clone of ``1d84427``, with an empty home folder
and alone on the machine, passed 20 of 20 steps in 2,788 s.

Release 1.1: earlier run on 04841e3
-----------------------------------

``make signoff JOBS=8 THREADS=8`` ran on a fresh clone of ``04841e3``. The
clone had first built both levels from ``b5c9f87``, whose build inputs have
the same content, and its DEF, netlists and timing views came out equal bit
for bit to those of ``tile-18`` and ``top-22``; the stamps, named by the
content of their inputs, let ``make signoff`` go straight to the sign-off.
Release runs of both levels, ``make handoff`` and, at first, the draw under
``--seed 2`` of the top's ``drc`` shared the machine with it. The pictures
``runs/nebo_mlse_final.png`` and ``runs/mlse_tile_final.png`` are drawn from
this layout (``make picture-top-final picture-tile-final``, scaled down).

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nebo_mlse (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   NOT SIGNED OFF:nebo_mlse

- Every figure of the tile equalled ``tile-18``'s, and its ``record`` check
  passed (``tile-19``).
- The top's mutant check failed: 25 of 30 caught against the bar of 85%.
  Its proof step, which takes out mutants that no output can see, was
  killed by the kernel's out-of-memory killer while three sign-off runs held
  some 20 GB between them, so every mutant it would have judged counted as a
  survivor:

  .. code-block:: text

     FAIL  mutants      1 of 2 items passed, 2402 s
       fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
       note: survivors were not tried for differences that no output uses: yosys exited with -9:
         7. Executing OPT_EXPR pass (perform const folding).
     Out of memory: Killed process 16362 (yosys.bin) total-vm:8289452kB, anon-rss:6940524kB

  The top's release run on the same build drew the same mutants, and with
  the proof step complete it caught all 30 (7 others proved equivalent and
  one set aside and redrawn) and 18 of 20 in control logic, with release
  1.0's survivors 98 and 100 (``runs/mutants.rst``). The failed run was not
  repeated alone on the machine in this session.
- The top's other 28 checks passed, ``record`` among them, so every figure
  equalled ``top-22``'s. Its ``drc`` passed in 4,102 s on 221 of the die's
  1,104 windows, and its ``ir`` read 1.9327% on ``VDD`` and 2.0659% on
  ``VSS`` (``top-23``).
- The own checks all passed in the same run: ``make tests``, ``checks``,
  ``scan-tile`` (16 chains), ``scan-top`` (17 chains), ``flat-timing``
  (worst flat hold 3.7 ps at FF, at the inputs; the abstract and flat views
  within 1.3 ps of each other) and ``ir-spread`` (1.389% on ``VDD`` and
  1.175% on ``VSS``). The whole target took 111.5 minutes and ended with
  ``NOT SIGNED OFF:nebo_mlse``.
- The reports are ``runs/signoff_mlse_tile_04841e3.txt`` and
  ``runs/signoff_nebo_mlse_04841e3.txt``. ``make handoff`` wrote both levels' views
  in the same clone.

Release runs on 04841e3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran at each level on the same build, each in its
own output folder, the top's on five cores and the tile's on two, while the
top's whole run was going:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nebo_mlse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both passed. The top's mutant check drew the same mutants as the whole run
above and completed its proof step: all 30 caught, with 7 others proved
equivalent and one set aside by rule and redrawn (a test enable stuck at 0,
which only scan mode sees), and 18 of 20 in control logic with release 1.0's
survivors 98 and 100. Its ``drc`` passed in 5,806 s on the same 221 windows,
and its ``record`` check passed. The tile's run passed its ``drc`` on 36 of
176 windows and its mutant check by the block's own bench. The reports are
``runs/release_mlse_tile_04841e3.txt`` and
``runs/release_nebo_mlse_04841e3.txt``.

CI's ``.ci/run`` on a clean clone of ``afca444``, with an empty home folder,
passed 20 of 20 steps in 2,652 s while the release runs were ending; the
commits after it change records and documents only.

Draws under --seed 2
~~~~~~~~~~~~~~~~~~~~

On a build equal to this one (the same DEF, netlists and views), each level's
``drc`` and ``mutants`` ran once more under ``--seed 2``, each in its own
output folder:

- Tile: ``drc`` passed on another 36 of its 176 windows; ``mutants`` caught
  30 of 30 and 20 of 20 in control logic.
- Top: ``mutants`` passed, 28 of 30 and 19 of 20, with survivors 13, 19 and
  101 (``runs/mutants.rst``). Its ``drc`` was stopped after 72 of the 221
  windows of that draw had run, to give the memory to the runs above, and
  was not judged.

Release 1.0
-----------


Run on 4987731
~~~~~~~~~~~~~~

``make signoff JOBS=8 THREADS=8`` ran on a fresh clone of ``4987731`` with an
empty build folder, in 129 minutes while other runs shared the machine. This
commit adds the tile's reset bench (``fda212a``) and lets ``make signoff`` go
on after a failing step. The layout sources are those of ``dc2e4f7``.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN nebo_mlse (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

- Both levels rebuilt to the same layout. Every figure that
  ``scripts/record_figures.py`` writes came out equal to those of
  ``dc2e4f7`` (``runs/signoff.csv`` did not change), and the top's ``record``
  check passed.
- The only item left is the top's drop, open under its ``tool:`` row with the
  same 4.33% and 4.63% (``runs/top_ir_drop.rst``).
- The top's ``drc`` passed in 4,592 s on 221 of the die's 1,104 windows.
- The tile's mutant check caught 18 of 20 in control logic with the tile's
  bench, and 17 of 20 by the block's bench alone (``runs/mutants.rst``).
- The own checks all passed in the same run: ``make tests``, ``checks``,
  ``scan-tile`` (16 chains), ``scan-top`` (17 chains), ``flat-timing`` (worst
  flat hold 4.0 ps at FF, at the inputs) and ``ir-spread`` (1.396% and
  1.471%).

With the top at SIGNOFF OPEN, which the sign-off command ends with exit code
0, the target printed that every step had passed. ``make signoff`` now reads
both verdicts at the end and fails unless both say PASS (``16f679b``). The
reports are ``runs/signoff_mlse_tile_1_0.txt`` and ``runs/signoff_nebo_mlse_1_0.txt``.

CI's ``.ci/run`` on a clean clone of ``b5f466e``, with an empty home folder
and at the lowest priority beside this run, passed 20 of 20 steps in 3,625 s.
It ran again on a clean clone of ``a3ff8fa``, after the changes to ``make
signoff`` and the own drop check, alone on the machine: 20 of 20 steps in
2,708 s.

Release runs on 4987731
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --release`` then ran at each level on the same build, each in
its own output folder, the top's on five cores and the tile's on two, while
the top's whole run was still going:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nebo_mlse (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

These are the results of the release runs on ``dc2e4f7`` below. Under the
release bars the top's open drop item fails, and everything else passed,
``record`` among them, and the top's ``drc`` took 6,132 s. The reports are
``runs/release_mlse_tile_1_0.txt`` and ``runs/release_nebo_mlse_1_0.txt``. ``make handoff`` then wrote both levels'
views in the same clone, and the check of the top's GDS found the tile's
layout placed six times.

Run on dc2e4f7
~~~~~~~~~~~~~~

``make signoff JOBS=8 THREADS=8`` ran on a fresh clone of ``dc2e4f7`` with an
empty build folder. It rebuilt both levels to GDS, ECO stages included, and
ran the whole sign-off of the tile and then of the top, in 88.5 minutes. The
clone has no locked limits beside it, so the ``lock`` check had nothing to
compare there (N/A); it passes in the working repository.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nebo_mlse (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's figures equal those of its earlier run on the same layout
(``tile-12``) to the last digit, so the build repeats exactly at a fixed
thread count.

The top failed two things:

- ``record``: its cell area and wire length differed by more than 2% from
  ``runs/signoff.csv``, which still held the figures of the layout before the
  tile's hold buffers were cut (``9376b48``). The file was written again from
  this run (``scripts/record_figures.py``), and the release runs below compare
  with it.
- ``ir``, open under its ``tool:`` row: 4.33% on ``VDD`` and 4.63% on ``VSS``
  at the tiles' middles (``runs/top_ir_drop.rst``).

The top's ``drc`` passed in 3,390 s on 221 of the die's 1,104 windows, which
the check draws, with no violation beyond the classes that stock blocks break
too. ``levels`` read the tile's report as PASS on the same GDS and RTL, and
``goals`` passed with the die at 107,622 um2 against 108,000.

=============================  ==============  ==============
Figure                         ``mlse_tile``   ``nebo_mlse``
=============================  ==============  ==============
Setup slack at SS              +61.9 ps        +64.1 ps
Hold slack at FF               +4.3 ps         +3.7 ps
Power at the workload          148.3 mW        896.5 mW
Cells (synthesis)              33,915          6,194
Placed cells                   40,446          all levels 209,557 (synthesis)
Die                            15,150 um2      107,622 um2
Static IR drop                 0.60%           4.33% (open, tool fault)
Router violations, DRC, LVS    none            none
=============================  ==============  ==============

Because the top's run failed its record check, ``make signoff`` stopped
before the project's own scripts. They were run right after it in the same
clone, ``make tests checks scan-tile scan-top flat-timing ir-spread``, with
the results below.

===========================  ============================================================
Own script                   Result
===========================  ============================================================
``make tests``               engine counts 3 and 5, four-state reset: pass (E=5 at 140 cycles)
``make checks``              floorplan, macro orientation, chains, layers, Vt: pass;
                             no withdrawn macro in any of 12 netlists, DEF or GDS
``make scan-tile``           16 chains shifted, 0 bits wrong
``make scan-top``            17 chains shifted, 0 bits wrong
``make flat-timing``         pass in both modes at SS and FF; worst flat hold 4.0 ps
                             (inputs at FF), between tiles 27.9 ps at least
``make ir-spread``           1.396% on ``VDD``, 1.471% on ``VSS`` (limit 2.2%)
===========================  ============================================================

The hold between neighbouring tiles in the flat view fell from 52 to 58 ps to
28 to 39 ps at FF, as the split hold budget of the chain ports intends
(``doc/plan_budgets.rst``).

The pictures ``runs/nebo_mlse_final.png`` and ``runs/mlse_tile_final.png``
came from this build until release 1.1, whose build now draws them.

Release runs on dc2e4f7
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run --release`` ran at each level on the same build after
``runs/signoff.csv`` had been written from the clean run (``c3682ad``), each
with its own output folder, so that the top's ``levels`` and ``power`` checks
read the tile's run of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nebo_mlse (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's drop item, open under
its ``tool:`` row, fails there. Every other check passed, ``record`` among
them, and the top's ``drc`` took 5,419 s on five jobs. The files
``runs/release_mlse_tile_1_0.txt`` and ``runs/release_nebo_mlse_1_0.txt`` held these
reports until the runs on ``4987731`` replaced them.
