Gate simulation of the routed top from random start states
==========================================================

Sign-off's gate simulation runs every bench run on the synthesized and on the
routed netlist of ``nebo_mlse``, with the tiles as RTL, from three random start
states and from all ones. On the routed top of ``876c32f`` the runs from start
states 2 and 3 failed, in all twelve runs alike:

.. code-block:: text

   OPEN  gatesim      12 of 24 items passed, 154 s
     fail final/test=workload: fails from seed2, seed3: %Error: mlse_tile_checks.sv:68: Assertion failed in
       nebo_mlse_tb.dut.u_g_tile[0].u_tile.g_engine[0].u_engine.u_checks: capture entries 0000000003fffffe overwritten before they were read

The assertion belongs to the engine's schedule checks
(``rtl/tile/mlse_tile_checks.sv``), which were armed by a code that only the
engine's reset loads. The engine's reset is the tile's ``reset_out``, the end
of a registered chain that starts at the top's reset synchronizer.

Trace
-----

We repeated the runs from start states 2 and 3 with the simulator on the same
routed netlist, in a copy of the bench with a monitor on the reset path. The
values below are those after each rising edge of ``clk`` (edge 1 at 0.42 ns,
0.847 ns apart). The bench holds ``rst_n`` low until 6.78 ns, and
``core_reset`` is the synchronizer's output.

.. code-block:: text

   start state 2
   edge  core_reset  chain_reset[0]  reset_out tiles 0..5  tile 0 frame in  start[0]  checks of engine 0
    1    1           1               010110                0                0         code loaded at edge 1, on
    2    1           0               101011                1                0         off
    3    1           0               010101                1                1         on, burst writes entries 0-25
    4    1           1               001010                0                1         on, second burst one cycle later
    5    assertion at edge 5 (3.81 ns): entries 1-25 overwritten before they were read
    7    1           1               111001                0                0         pin's reset reaches tile 0

   start state 3
    1    1           0               110010                0                0         code loaded at edge 1, off
    2    1           0               011001                1                0         on
    3    1           0               001100                1                1         on, burst writes entries 0-25
    4    1           1               000110                0                1         on, second burst one cycle later
    5    assertion at edge 5 (3.81 ns): entries 1-25 overwritten before they were read
    7    1           1               111000                0                0         pin's reset reaches tile 0

The pin's reset leaves the synchronizer after edge 2. It reaches
``chain_reset[0]`` after edge 6 and the ``reset_out`` of tile ``k`` after edge
``7+k``. Every value that a tile's reset and frame marker show before that is
the power-up content of the chain registers ahead of it. In both start states
tile 0's ``reset_out`` powered up high, so the code was loaded at edge 1. The
reset then fell while two stale frame markers stood back to back in the chain,
so engine 0 started twice in two cycles and its second burst overwrote the
entries of the first. The pin's reset reached tile 0 after edge 7 and
cleared the engine and the checks' own state, so the design leaves reset with
a clean schedule. Only the checks had judged state from before it.

Fix
---

The checks now count ``SettleCycles`` (16) cycles after the engine's reset last
fell and stay off until then. The reset loads the code and clears the count.

Per the specification (sections Resets and Latency), the pin's reset passes
the two-flop synchronizer, the input register, the filter's two stages, the
launch register and ``k+1`` tile registers before it reaches the engines of
tile ``k``, 12 registers for tile 5. After power-up, tile 5's ``reset_out``
shows its own content and then those of the 11 registers ahead of it, after
edges 1 to 11, and the pin's reset from edge 12 on. A stale reset bit is
therefore followed by the pin's reset after at most 11 low cycles, which
restarts the count, and 16 leaves a margin. From start state 2 the reset of
tile 0 fell after edge 15, and its checks came on after edge 31.

Bench case
----------

The bench has its twelve runs, so the run ``test=core_reset`` now starts from a
random state. Its plusargs add ``+verilator+rand+reset+2 +verilator+seed+4``,
with which the sign-off bench's simulator fills every flop and variable from
seed 4. Sign-off's gate simulation appends its own start state after them,
and a simulator that does not know the two arguments ignores them.

On the RTL, in the sign-off bench's build, the run fails with the old checks
and passes with the new ones:

.. code-block:: text

   old:  [4000] %Error: mlse_tile_checks.sv:68: Assertion failed in nebo_mlse_tb.dut.g_tile[0].u_tile.g_engine[0].u_engine.u_checks:
           capture entries 0000000003fffffc overwritten before they were read
   new:  BENCH PASS

Over seeds 1 to 200 of ``test=workload`` on the RTL, in a build of our own, the
old checks fired in 18 runs (17 in tile 0 and one in tile 1) and the new ones
in none.

Results
-------

=============================================  ===========================  ===========================
Run                                            ``876c32f``                  settle count (this change)
=============================================  ===========================  ===========================
Gate simulation, synthesized top               12 of 12 items               12 of 12 items
Gate simulation, routed top                    0 of 12 items (states 2, 3)  12 of 12 items
``test=core_reset`` from seed 4, RTL           fails at edge 5              PASS
``test=workload``, RTL, seeds 1 to 200         20 fail                      2 fail (see below)
Bench and coverage, top                        not rerun                    PASS
Bench and coverage, tile                       not rerun                    PASS
=============================================  ===========================  ===========================

.. code-block:: text

   signoff run signoff/nebo_mlse.toml --only gatesim
   PASS  gatesim      24 of 24 items passed, 188 s
   signoff run signoff/nebo_mlse.toml --only lock,design,bench,coverage
   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 144 s
   signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage
   PASS  bench        15 of 15 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 184 s

The row ``nebo_mlse:gatesim`` is removed from ``tb/pending``.

A register request from the power-up state
------------------------------------------

Seeds 40 and 98 of ``test=workload`` fail on the RTL in our build with either
checks, with LLR mismatches from the first accepted cycle on. The register port's
``reg_req_q`` powers up high with a write of 1 to CTRL in its held address and
data. The bench's core reset ends with edge 10 (8.05 ns), before the first
``reg_clk`` edge (17.31 ns) has cleared ``reg_req_q``, so the core serves that
request at edge 11, as the interface prescribes for a request that stood
through a core reset. ``CTRL.enable`` is then set with no write from the
master, and the bench's later COEF and LEVEL writes do not reach the frozen
copy. The core cannot tell such a request from a real one. Sign-off's start
states 1 to 3 do not meet it. It needs either an RTL change or a power-up
order of the two resets in the interface. The RTL is kept, and the order is
given below.

Power-up order
--------------

The interface (Resets, Power-up) now has both pins low at power-up, and
``rst_n`` rises only after ``reg_rst_n`` has been low at three ``reg_clk``
edges in a row. We counted them from the RTL:

- Edges 1 and 2 pass the pin through the two flops of ``mlse_sync`` in the
  port's ``mlse_reset_sync``. Both flops power up with any value, so
  ``reg_reset`` is certain only after edge 2.
- At edge 3 ``reg_req_q`` and ``reg_ack`` load 0, because both next-state
  terms in ``mlse_reg_port_bus`` carry ``~reg_reset``. This is the port's
  first reset edge, ``A+2``.
- The core's request synchronizer samples ``reg_req_q`` at the first core
  edge ``B`` at which ``rst_n`` is high, and the core's first edge out of
  reset, ``B+2``, serves only what was sampled at ``B``. With ``rst_n`` rising
  after edge 3 that value is 0.

``start_run`` in the bench now holds both pins low for three rising edges of
``reg_clk`` and releases ``rst_n`` at the next falling edge of ``clk``, at
57.60 ns, after the third ``reg_clk`` edge at 57.31 ns (before: 6.78 ns).
``reg_rst_n`` rises three ``reg_clk`` periods later, as before, so the first
request is still sampled at the first edge after the port's last reset edge.
The runs of each reset alone, of a reset in traffic and of an access in the
first cycle after each reset are unchanged.

We ran ``test=workload`` on the RTL with
``+verilator+rand+reset+2 +verilator+seed+N`` as before, in a build of our own
with the sign-off bench's simulator and options, outside the repository. The
lines are the same for seeds 40 and 98:

.. code-block:: text

   old order, 7716988:
     ERROR run workload at 1862000: LLR mismatch after edge 2131 (epoch 0 cycle 1981) lane 0: expected b1 31 b0 28, got b1 31 b0 24
     run workload: 1965 LLR words checked, 0 of 0 STATUS reads judged, 28000 errors
     BENCH FAIL
   power-up order, 37b2f9e:
     run workload: 1965 LLR words checked, 0 of 0 STATUS reads judged, 0 errors
     BENCH PASS

=============================================  ==========================  ============================
Run                                            old order (``7716988``)     power-up order (``37b2f9e``)
=============================================  ==========================  ============================
``test=workload``, RTL, seed 40                fail                        PASS
``test=workload``, RTL, seed 98                fail                        PASS
``test=workload``, RTL, seeds 1 to 200         198 pass, 40 and 98 fail    200 pass
Bench and coverage, top                        PASS                        PASS
Bench and coverage, tile                       PASS                        PASS
Mutants, top                                   PASS, four survivors        PASS, three survivors
=============================================  ==========================  ============================

.. code-block:: text

   signoff run signoff/nebo_mlse.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 151 s
   signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        15 of 15 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 135 s
   signoff run signoff/nebo_mlse.toml --only mutants
   PASS  mutants      2 of 2 items passed, 1098 s

The mutant check is in ``runs/mutants.rst``. Gate simulation was not rerun.

The bench drives ``reg_req`` low from the start, so its ``reg_req_q`` clears
at the first ``reg_clk`` edge even without the port's reset. In a scratch copy
of the bench that releases ``rst_n`` after one ``reg_clk`` edge instead of
three, seeds 1 to 200 passed as well. The count of three therefore rests on
the RTL as read above, and it allows for a master whose ``reg_req`` is not yet
low at power-up. No run drives ``reg_req`` high at power-up.
