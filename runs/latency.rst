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

We ran the bench once more for this record, with ``signoff run
signoff/nebo_mlse.toml --only bench --out build/signoff/docs_bench -j 4``
on ``876c32f`` (RTL of ``2b73792``). All twelve runs passed in 75 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 75 s
   figures: ... bench_latency_cycles=140 bench_min_latency_cycles=140 bench_max_latency_cycles=140

================  ==============  ================
Run               Words checked   Latency (cycles)
================  ==============  ================
workload          1,965           140
gaps              1,910           140
core_reset        3,527           140
reset_handshake   200             140
reg_reset         1,655           140
registers         669             140
enable            3,603           140
filter            480             140
snr               400             140
random, seed 1    1,440           140
random, seed 2    1,360           140
warmup            962             140
================  ==============  ================

The sign-off runs give the same figure on the RTL and the netlists. Gate
simulation runs the twelve runs on each netlist from three random start
states and from all ones, with cells that have no delay, so it confirms the
figure in cycles and leaves timing to the slack check.

======================================  ===========  ===================================  ============================
Sign-off run                            Commit       Design simulated                     Result
======================================  ===========  ===================================  ============================
``mlse_tile``, bench                    ``2b73792``  RTL                                  12 of 12 runs, 140
``mlse_tile``, gate simulation          ``2b73792``  synthesized and routed tile in all   24 of 24 items
                                                     six places, the rest as RTL
``nebo_mlse``, bench                    ``9376b48``  RTL                                  12 of 12 runs, 140, spread 0
``nebo_mlse``, gate simulation          ``9376b48``  synthesized top, tiles as RTL        12 of 12 items, every start
``nebo_mlse``, gate simulation          ``9376b48``  routed top, tiles as RTL             0 of 12 items
======================================  ===========  ===================================  ============================

The tile's run is ``runs/signoff_mlse_tile.txt``, and the top's second
whole run is ``runs/signoff_nebo_mlse.txt`` with ``runs/top_signoff.rst``.
The figures are in ``runs/signoff.csv``. The routed top passed from the
first random start and from all ones. From random starts 2 and 3 the tile's
schedule checks stopped the runs at 4 ns, before the reset had reached the
tiles and before any output was judged, so those runs give no figure. This
miss stands in ``tb/pending``.

The logs of these sign-off runs are no longer in ``build/signoff``, so the
figures rest on the report lines. A passing gate run means that every word
came at ``LATENCY``, the same check as on the RTL.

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

- The routed top from random starts 2 and 3, until the schedule checks wait
  for the reset to reach the tiles.
- Gate simulation of any layout after those of ``2b73792`` (tile) and
  ``9376b48`` (top).
