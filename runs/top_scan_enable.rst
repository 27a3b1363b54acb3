Top placement: scan enable in the flow
======================================

The first placement of the top (six tile abstracts from the placed tile,
6,192 cells of its own) read the flow's SDC with ``scan_en`` left free, so
that repair would also see the shift paths. Every scan flop's ``SE`` pin then
became an endpoint at the functional period, with the 40% input budget of
``scan_en``.

.. code-block:: text

   worst slack max -607.8
   tns max -102991.9
   u_output_stage.out_llr[215]$_SDFF_PP0_/SE  766.19  1373.99  -607.80 (VIOLATED)
   g_tile[5].u_tile/scan_en (mlse_tile)        414.38  1016.76  -602.38 (VIOLATED)

``scan_en`` enters at the south-west corner and has to reach the output
register in the east strip and tile 5, about 480 um away, within
847 - 339 ps. That path does not exist in either mode: the functional mode
holds ``scan_en`` low, and shift runs at 10 ns.

We made the flow time the functional mode (``scan_en`` held low by case
analysis, as in sign-off's ``func``). The enable still gets its buffer tree
from the fan-out and slew repair.

===========  ==========  ===========  ========
Run          WNS (ps)    TNS (ps)     Hold
===========  ==========  ===========  ========
top-01       -607.8      -102,991.9   10.1
top-02       15.8        0.0          10.3
top-03       43.2        0.0          10.4
===========  ==========  ===========  ========

top-03 is the same flow on the later RTL. The figures are at placement with
ideal clocks, from the tiles' abstracts written from the placed tile, so they
are estimates.

Open: the shift paths (``QN`` to ``SI``) now get no hold repair in the flow.
It has to be done after the clock tree with ``SIGNOFF_MODE=shift``, which the
flow does not reach yet.
