Release 1.1: register-file clocks gated by their enables
=========================================================

Release 1.1 gates each register file's ``wclk`` and ``rclk`` by its own port
enables (``doc/plan.rst``, section Register-file clock gates). This record
gives the runs that decided the change, the figures before and after it, and
what failed or went unchecked. The runs are rows of ``runs/runs.csv``.

Limits first
------------

The specification's limits were copied again before any RTL change. The
tile's limits no longer add 1.5 mW to each register file, so each counts at
its Liberty power, which must stay at or above 1.5 mW at the workload. The
pending row on the added power was removed (``4d9b1d8``). The testbench is
locked for this release, and ``tb/bench.f``, ``tb/mlse_model_pkg.sv``,
``tb/mlse_tile_tb.sv`` and ``tb/nebo_mlse_tb.sv`` are equal to the locked
copies; the sign-off's ``lock`` check compared them wherever the locked copies
were present.

Baseline on release 1.0's layout
--------------------------------

On the clean build of ``4987731`` (release 1.0's layout), under the new
limits:

- ``tile-15``: ``signoff run signoff/mlse_tile.toml --only power,ir``, each
  in its own output folder, twice, with the same figures: 124.3 mW at the
  workload, each register file 6.476 to 6.478 mW (6.345 mW of it internal
  power, all 16 together 103.6 mW), drop 0.559% on ``VDD`` and 0.489% on
  ``VSS``.
- The top's check counts a tile only from a tile run that passed. A tile
  run with ``--only`` does not pass, so the top's first ``--only power,ir``
  run on that build counted each tile at its Liberty view's power, which is
  none, and read 6.68 mW: the top's own logic. The tile's whole run under
  the new limits then failed only its ``record`` check, on the 148.3 mW that
  release 1.0 had recorded. In that scratch clone only, the recorded tile
  power was set to the run's 124.3 mW, the tile's whole run passed (28
  checks), and the top's ``--only power,ir`` run followed it (``top-19``):
  752.5 mW, each tile at the 124.3 mW of its run and the top's own logic
  6.68 mW; drop 3.63% on ``VDD`` and 3.88% on ``VSS``, open under the
  ``tool:`` row of release 1.0, at the middle row of tiles 2 and 1.
- ``top-20``: ``make ir-spread`` on the same build, as it stood, with each
  tile at the 124.3 mW of ``tile-15``: 1.391% on ``VDD`` and 1.454% on
  ``VSS``; with each register file at 1.5 mW (a tile 44.7 mW), 1.376% and
  1.395%; the same with each tile fed at its straps' middles as the
  sign-off's check feeds it, 1.370% and 1.512%.

Runs of the change
------------------

- ``tile-16`` (first gated layout, sources of ``ac7af71`` to ``4b5fd33``):
  the whole sign-off read 66.3 mW, and failed three checks: ``electrical``,
  since two input ports met logic with no buffer; ``goals``, since the tile
  had synthesized to 934 more cells and the outline sized from the netlist
  grew by one grid step to 15,335 um2; and ``record``. The outline is now
  given as frozen at 70.848 x 213.84 um, and the placement hook gives each
  unbuffered input port its buffer back.
- ``tile-17``: the same with the frozen outline and the buffers given back
  after global placement. The sign-off's ``electrical`` check failed again on
  two other ports: the setup repair after the clock tree had taken their
  buffers out. The run was stopped there, and every input port's buffer is
  now kept from later repairs (``54a6831``). Its slacks in ``runs/runs.csv``
  are the flow's own routed timing, as are those of ``top-21``, the top
  built on it.
- ``tile-18``: the whole sign-off of the layout that release 1.1 keeps
  (sources of ``5643405``): 28 checks passed and only ``record`` failed, on
  release 1.0's figures, which were then recorded. The same layout came out
  of a clean clone, bit for bit in its DEF, netlist and views, and its tile
  run there passed all 28 checks with the record.
- ``top-22``: the top on that clean clone with the checks that give its
  recorded figures (``design``, ``bench``, ``size``, ``placement``,
  ``routing``, ``slack``, ``power``, ``ir`` and the rest of the timing and
  electrical checks; ``drc``, ``lvs``, ``mutants``, ``gatesim`` and the
  proofs left out): 17 passed, and ``record`` failed on release 1.0's
  figures, which were then recorded. Its ``ir`` check passed.

Before and after
----------------

Release 1.0 is the layout of ``dc2e4f7`` (``tile-15`` and ``top-19`` for
power and drop under the new limits, ``tile-13`` and ``top-15`` for the
rest); release 1.1 is ``tile-18`` and ``top-22``, which the clean run
repeated (``runs/final_signoff.rst``). Power and drop are estimates on the
register file's typical-only view.

``mlse_tile``:

=================================================  ==============  ==============
Figure                                             Release 1.0     Release 1.1
=================================================  ==============  ==============
Power at the workload                              124.3 mW        66.2 mW
Register files, all 16                             103.6 mW        45.1 mW
Register file, each                                6.48 mW         2.78 to 2.85 mW
Clock network                                      4.83 mW         4.77 mW
Clock gates, all 40 (32 of them new)               not counted     0.26 mW
Cells after synthesis                              33,915          34,849
Cell area, routed                                  5,982 um2       6,191 um2
Setup, worst at SS (both modes)                    +61.9 ps        +64.0 ps
Hold, worst at FF (both modes)                     +4.3 ps         +4.0 ps
Worst slew at a register-file clock pin, SS        67.4 ps         73.2 ps
Worst hold into a register file, FF                +14.9 ps        +13.5 ps
Worst setup of a clock gate's enable, SS           none            +236.5 ps
Drop, sign-off (``VDD`` / ``VSS``)                 0.559 / 0.489%  0.214 / 0.206%
Die                                                15,150 um2      15,150 um2
=================================================  ==============  ==============

``nebo_mlse``:

=================================================  ==============  ==============
Figure                                             Release 1.0     Release 1.1
=================================================  ==============  ==============
Power at the workload                              752.5 mW        403.3 mW
Top's own cells                                    6.68 mW         6.39 mW
Clock network (top's own)                          1.28 mW         1.22 mW
Cells after synthesis                              6,194           6,186
Cell area, routed (top's own)                      1,450 um2       1,374 um2
Setup, worst at SS                                 +64.1 ps        +20.2 ps
Hold, worst at FF                                  +3.7 ps         +3.6 ps
Drop, sign-off (``VDD`` / ``VSS``)                 3.631 / 3.882%  1.933 / 2.066%
Drop, ``make ir-spread`` (``VDD`` / ``VSS``)       1.391 / 1.454%  1.389 / 1.175%
Die                                                107,622 um2     107,622 um2
=================================================  ==============  ==============

The worst register-file clock slew, input hold, gate enable and read-data
figures come from ``make regfile-clocks``, and those of release 1.0 from the
same script on that release's routed tile. The worst setup at the top is a
path of its own, from the filter's coefficient register through a buffer
tree of 16 loads to the filter's first stage, not a path of the tiles.

Worst register-file inputs at FF
--------------------------------

``make regfile-clocks`` on the routed tile at FF (``tile-18``):

.. code-block:: text

   g_engine[3].u_engine.u_memory.u_bank0_high.u_macro/wdata_in[59]  234.45  247.90  13.45 (MET)
   g_engine[2].u_engine.u_memory.u_bank0_high.u_macro/wdata_in[41]  242.41  259.01  16.60 (MET)
   g_engine[2].u_engine.u_memory.u_bank0_high.u_macro/wdata_in[33]  242.41  259.17  16.76 (MET)
   g_engine[3].u_engine.u_memory.u_bank0_high.u_macro/waddr_in[3]   234.45  256.34  21.89 (MET)
   g_engine[3].u_engine.u_memory.u_bank1_high.u_macro/wdata_in[59]  226.61  248.90  22.29 (MET)

The worst of them, with the register file's 50 ps hold time:

.. code-block:: text

   172.6  172.6   clock network delay (propagated)
    33.4  206.0 ^ g_engine[3].u_engine.u_forward.alpha[3][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    13.2  219.2 ^ hold7106/Y (BUFx2_ASAP7_75t_L)
    15.4  234.6 v rebuffer2624/Y (INVx3_ASAP7_75t_L)
    13.3  247.9 v g_engine[3].u_engine.u_memory.u_bank0_high.u_macro/wdata_in[59] (fakeregfile_64x64)
   190.4  190.4   clock network delay (propagated)
           184.4 ^ g_engine[3].u_engine.u_memory.u_bank0_high.u_macro/wclk, after 8.0 ps uncertainty and 13.9 ps of pessimism removed
    50.0  234.4   library hold time
           13.5   slack (MET)

Failed or not checked
---------------------

- The first clean ``make signoff``, on ``04841e3``
  (``runs/final_signoff.rst``), passed the tile and failed the top on its
  mutant check alone: the check's proof step was killed for memory, so 25
  of 30 counted as caught against 85%. The top's release run on the same
  build completed it and caught all 30. The clean ``make signoff`` on
  ``3379e27``, with no other sign-off run beside the top's mutant check,
  passed at both levels and signs release 1.1 off.
- ``make ir-spread`` on release 1.1's layout ran at the register files'
  Liberty power only (``top-23``); the run with each register file at
  1.5 mW was made on release 1.0's layout (``top-20``), since the top's own
  check now passes and nothing stands in for it.
- The seed-2 draw of the top's ``drc`` on ``04841e3`` was stopped after 72
  of its 221 windows and not judged. It ran again in full on the clean build
  of ``3379e27`` and passed (``runs/final_signoff.rst``).

- Survivor 16 of the tile's mutant check, the read gate of one register file
  held open, changes no port and no check of this release sees it
  (``runs/mutants.rst``).
- The draws under ``--seed 2`` are recorded in ``runs/mutants.rst`` and
  ``runs/final_signoff.rst``, with their survivors.
- Power and drop rest on the register file's typical-only view, and the
  activity comes from a simulation without cell delays.
- The gate's latch and the register file's clock pin are simulated from the
  kit's cell and the register file's model; the layout's timing of the
  clock-gating check is the flow's and the sign-off's.
