Latency from sample to LLRs
===========================

The block hands the LLRs of the samples taken at edge ``n`` of ``clk`` to
the FEC decoder after edge ``n + L``. ``L`` is 140 cycles for every lane,
window, tile and engine, against the specification's limit of 160.

How the bench measures it
-------------------------

- At the start of every run the bench reads ``LATENCY`` and fails the run
  if it is 0 or above 160.
- After a spell of at least 200 edges in which no cycle was accepted and
  ``out_valid`` stayed low, the next accepted cycle starts the measurement.
  The first ``out_valid`` after it gives the figure. The run fails if that
  figure differs from ``LATENCY``, or if no LLRs come within 200 cycles.
- Every output edge is also judged against the input edge exactly
  ``LATENCY`` cycles earlier. ``out_valid`` must equal that cycle's accepted
  flag, and ``out_llr`` must equal the reference model's word for it, 64
  cycles later. A word that came a cycle early or late would fail one of
  these checks, so a passing run has the same latency for every accepted
  cycle of the run.
- Each run prints ``FIGURE latency_cycles N``. Sign-off takes the figure of
  the workload run and the least and largest over all runs, and its goals
  in ``signoff/nebo_mlse.limits.toml`` hold the largest to 160 and the
  spread to 0.

The bench sees only the ports. Every frame of 64 cycles gives one window to
each of the 24 engines, so each run judges words from every tile and
engine. The workload run checks 1,965 words, about 30 windows per engine.

Inside the tile, ``rtl/tile/mlse_tile_checks.sv`` (section LATENCY)
asserts in every engine that the first row of each window leaves the
engine ``TILE_LATENCY - 1`` = 129 cycles after the window's start, and so
reaches the LLR chain 130 cycles after it. The assertion is armed by the
first reset and runs in every RTL bench run, and it fired when the tile's
latency was set to 131 (``runs/top_signoff.rst``).

Results
-------

The figures below come from the whole sign-off of a clean clone of
``dc2e4f7`` (``runs/final_signoff.rst``, runs ``tile-13`` and ``top-15``).
The top's bench ran all twelve runs and passed, with 140 cycles as the
least and the largest figure.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 602 s

================  ==============  ================
Run               Words checked   Latency (cycles)
================  ==============  ================
workload          1,965           140
gaps              1,905           140
core_reset        3,525           140
reset_handshake   200             140
reg_reset         1,655           140
registers         669             140
enable            3,606           140
filter            480             140
snr               400             140
random, seed 1    1,589           140
random, seed 2    1,514           140
warmup            962             140
================  ==============  ================

Five runs (gaps, core_reset, enable and both random runs) check another
number of words than on ``2b73792``. The bench has changed twice since then.
It starts test=core_reset from a random state (``7716988``), and it holds
``rst_n`` low until ``reg_rst_n`` has been low at three ``reg_clk`` edges
(``37b2f9e``), which moves the start of the stream. The latency is the same
in every run.

Gate simulation runs the twelve runs on each netlist from three random start
states and from all ones, with cells that have no delay, so it confirms the
figure in cycles and leaves timing to the slack check. Every one of its 96
runs on each level printed ``FIGURE latency_cycles 140``.

=================================  ===========  ======================================  ============================
Sign-off run                       Commit       Design simulated                        Result
=================================  ===========  ======================================  ============================
``mlse_tile``, bench               ``dc2e4f7``  RTL                                     12 of 12 runs, 140
``mlse_tile``, gate simulation     ``dc2e4f7``  synthesized and routed tile in all six  24 of 24 items, every start
                                                places, the rest as RTL
``nebo_mlse``, bench               ``dc2e4f7``  RTL                                     12 of 12 runs, 140, spread 0
``nebo_mlse``, gate simulation     ``dc2e4f7``  synthesized and routed top, tiles as    24 of 24 items, every start
                                                RTL
=================================  ===========  ======================================  ============================

An item is one run on one netlist, and it passes only if all four starts
pass. The routed top now passes from random starts 2 and 3 as well, since
the tile's schedule checks are armed 16 cycles after the engine's reset
falls (``7716988``). The reports are ``runs/signoff_mlse_tile.txt`` and
``runs/signoff_nebo_mlse.txt``, and the figures are in ``runs/signoff.csv``.
A passing gate run means that every word came at ``LATENCY``, the same check
as on the RTL.

The derivation it confirms
--------------------------

The *Nebo-MLSE design plan* (``doc/plan.rst``), section Latency, adds the
stages to 140. The RTL sets ``LATENCY`` from the same parts
(``rtl/nebo_mlse.sv``, ``rtl/mlse_pkg.sv``), and the accepted-flag shift
register that drives ``out_valid`` has that depth, so the register, the
flag and the datapath share one constant.

=================================================  ======  ========================  =================================
Stages in the plan                                 Cycles  RTL constant              Checked by
=================================================  ======  ========================  =================================
Input register, two filter stages, launch          3       ``FRONT_STAGES``          bench, at the ports
Sample chain to tile ``k`` and LLR chain after it  6       ``CHAIN_STAGES = TILES``  bench, at the ports
Capture write to the LLR-chain register            130     ``TILE_LATENCY``          assertion in every engine
Output register                                    1       ``OUTPUT_STAGES``         bench, at the ports
Total                                              140     ``LATENCY``               bench, every run
=================================================  ======  ========================  =================================

The tile's 130 cycles are 1 for the capture write, 64 capture reads, 4 to
the memory write, 56 backward reads and 5 to the LLR chain. The chain part
is ``k + 1`` sample-chain registers before tile ``k`` and ``5 - k``
LLR-chain registers after it, so the tile index drops out. That leaves 20
cycles under the specification's 160.

Not measured
------------

- Gate simulation of any layout after that of ``dc2e4f7``.
- Gate simulation with cell delays. The latency in cycles does not depend
  on them, and the timing is judged by the slack check.
