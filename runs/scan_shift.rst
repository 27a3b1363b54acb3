Scan shift through the layout netlists
======================================

Every flop of Nebo-MLSE is an ASAP7 ``SDFH`` scan flop. It has only ``QN``, so
each flop inverts the bit it passes on. A tile has 16 chains from
``scan_in[i]`` on its west edge to ``scan_out[i]`` on its east edge. At the top,
chain ``i`` (0 to 15) runs through the west strip, tiles 0 to 5 and the east
strip, and chain 16 holds the ``reg_clk`` flops. Sign-off does not trace
chains, so ``make scan-tile`` and ``make scan-top`` shift a pattern through
every chain of the layout netlists in the simulator.

How the check works
-------------------

- ``scripts/scan_shift.sh`` writes each level's netlist from its layout
  database into ``build/scan``: ``6_final`` by default, ``3_place`` with
  ``SCAN_STAGE=3_place``. The top runs with six copies of the tile's netlist.
- ``scripts/scan_bench.py`` traces each chain back from ``scan_out[i]``
  through buffers, inverters, scan flops (``QN`` to ``SI``) and, at the top,
  chain ``i`` of each tile, until it reaches ``scan_in[i]``. Any other driver,
  an open pin or another input port fails the trace, as does a scan flop that
  lies on no chain or on two. A chain's length is its count of flops, and it
  inverts when its flops and inverters together are odd.
- The clock pin of every flop is traced back through the tree's buffers and
  clock gates to its port. All flops of a chain must share one clock:
  ``reg_clk`` for top chain 16 and ``clk`` for every other chain.
- The testbench holds ``scan_en`` high, drives ``clk`` and ``reg_clk`` from
  one 10 ns clock and ties the other inputs low. It shifts a pseudo-random
  stream into every chain for twice the longest chain plus four cycles. From
  cycle N on, ``scan_out`` must equal the bit shifted in N cycles earlier,
  inverted where the chain inverts, so every chain is loaded and unloaded
  over its whole length.
- The cells are the kit's Verilog models, copied at run time under the LVT
  names, without specify blocks. Each flop output gets 10 ps in that copy, so
  that a flop behind a clock gate or a deeper branch of the tree cannot take
  its neighbour's new value. The register files use the project's model.

A missing database, netlist, cell model or simulator fails the script, as
does a simulation that ends without its pass line.

Results
-------

==========  ===========  ==========  ====================================  ======  ======  ======
Level       Database     Scan flops  Chains (flops)                        Cycles  Time    Result
==========  ===========  ==========  ====================================  ======  ======  ======
tile        placed       7,515       16 of 469 to 470                      944     1.6 s   PASS
top         placed       46,687      16 of 2,908 to 2,916, one of 74       5,836   4.3 s   PASS
tile        routed       7,627       16 of 476 to 477                      958     2.0 s   PASS
top         routed       47,359      16 of 2,950 to 2,958, one of 74       5,920   5.0 s   PASS
==========  ===========  ==========  ====================================  ======  ======  ======

The placed databases are those of the first placements, from an earlier
RTL. The routed ones are the flow's ``6_final`` databases at a0bb4b2. The
times include writing the netlists from the databases.

At the top each of chains 0 to 15 holds 94 to 96 flops of its own, and the
top's 1,597 flops and six times the tile's 7,627 make the 47,359. No chain
has an odd number of inverters, so exactly the chains of odd length invert.

.. code-block:: text

   chain 15: 2958 flops, not inverting, 2962 bits compared, 0 wrong
   chain 16: 74 flops, not inverting, 5846 bits compared, 0 wrong
   SCAN SHIFT PASS: 17 chains of nebo_mlse

Broken chains
-------------

We ran the script once on each of five netlists that were edited by hand to
spoil one chain (``TILE_NETLIST`` and ``TOP_NETLIST`` take a netlist in place
of the database). The flop of the first three is
``g_engine[3].u_engine.u_reversal.entry[28][0]``, the 239th of tile chain 5,
behind a clock gate.

===============================================  ==================================================
Bad input                                        Result
===============================================  ==================================================
routed tile, the flop's ``SE`` tied low          FAIL in simulation: chain 5, 302 of 481 bits
                                                 wrong, the first at cycle 477
the same tile under the routed top               FAIL in simulation: chain 5, 1,567 of 2,963 bits
                                                 wrong
routed tile, the flop's ``SI`` left open         FAIL in the trace: ``SI`` is not connected
routed top, ``scan_in[3]`` and ``scan_in[4]``    FAIL in the trace: chain 3 reaches input
of tile 2 swapped                                ``scan_in[4]``, not ``scan_in[3]``
routed top, ``CLK`` of                           FAIL in the trace: chain 3 has flops of
``u_input_stage.data[48]`` (chain 3) on          2 clocks (clk, reg_clk)
``reg_clk``
===============================================  ==================================================

The first case passes the trace, because ``SI`` and ``QN`` are intact, and
only the simulation finds it:

.. code-block:: text

   chain 5: 477 flops, inverting, 481 bits compared, 302 wrong, first at cycle 477
   scan tile: FAIL (simulator exit 1)

Not checked
-----------

- Capture, with ``scan_en`` low for a cycle, and fault coverage. No patterns
  are generated.
- Shift timing. The simulation has no cell delays, so hold on the ``QN`` to
  ``SI`` paths rests on the shift mode of flat timing and of sign-off.
- Without the 10 ps on the flop outputs the routed tile passed as well, so
  the delay has not yet been seen to matter in this simulator.
- One seed per run (``SCAN_SEED`` picks another).
