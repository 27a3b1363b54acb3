Size at four and five engines
=============================

The tile and the top were synthesized at four engines, the RTL as committed,
and at five, with the flow's synthesis script and the settings of its
``synth-tile`` and ``synth-top`` rules (four threads). The five-engine runs
read a copy of ``rtl/mlse_pkg.sv`` with ``ENGINES = 5``, and every other
source is the repository's at ``736ea17`` (RTL of ``2b73792``).

The four-engine tile gives the same counts as the flow's own synthesis of
the tile. The top was synthesized against the slow timing view of the routed
four-engine tile from the flow's current build, copied aside before the run.
The tile's ports do not depend on the engine count, so that view also stands
in for a five-engine tile, and only the top's own logic is counted. The
four-engine top gives the same counts as the flow's own synthesis of the top
on that view, and the same 6,191 cells of its own as the top's sign-off run
(``runs/signoff.csv``).

Lines from the results reports:

.. code-block:: text

   tile, 4 engines    cells 33931   registers 7627   area 8548.206    worst slack -18.2330
   tile, 5 engines    cells 42359   registers 9375   area 10658.204   worst slack -31.1887
   top, 4 engines     cells 6197    registers 1597   area 63025.159   worst slack 5.2964
   top, 5 engines     cells 6207    registers 1598   area 63025.961   worst slack -19.1482

The top's counts include its six tile instances (62,098.0 um2). Its own logic
is 6,191 cells (927.2 um2) at four engines and 6,201 (928.0 um2) at five. The
slacks are with ideal clocks and fan-out wires. The synthesis estimate of
the layout misses the clock by 12 ps at four engines and 25 ps at five on the
tile, both on the ``reset_out`` chain register to its port, and meets it by
3 and 4 ps on the top.

Cells by kind
-------------

=============================  ============  ============  ============  ============
Figure                         Tile, 4       Tile, 5       Top own, 4    Top own, 5
=============================  ============  ============  ============  ============
Cells                          33,931        42,359        6,191         6,201
Flops                          7,627         9,375         1,597         1,598
Clock gates                    8             10            2             2
Register files                 16            20            0             0
Combinational cells            26,280        32,954        4,592         4,601
- AND-OR and OR-AND            11,035        14,681        516           517
- inverters and buffers        9,052         11,036        1,588         1,593
- simple gates                 3,233         3,498         1,550         1,553
- full adders and majority     2,500         3,126         900           900
- XOR and XNOR                 458           611           36            36
- ties                         2             2             2             2
Cell area                      8,548.2 um2   10,658.2 um2  927.2 um2     928.0 um2
- register files               3,669.2 um2   4,586.5 um2   0             0
- flops                        2,224.7 um2   2,734.5 um2   465.7 um2     466.0 um2
=============================  ============  ============  ============  ============

For the block of six tiles and the top's own logic:

=============================  ============  ============
Figure                         4 engines     5 engines
=============================  ============  ============
Cells                          209,777       260,355
Flops                          47,359        57,848
Register files                 96            120
Cell area                      52,216 um2    64,877 um2
=============================  ============  ============

A fifth engine adds 8,428 cells to the tile, 1,748 of them flops, and four
register files, about 2,110 um2 in all. The top's own logic grows by ten cells,
since only the frame counter depends on the engine count.

Not run: no five-engine tile was placed or routed, so placed figures exist
at four engines alone, and the five-engine bench (``tests/run_e5.sh``) was not
run for this record.
