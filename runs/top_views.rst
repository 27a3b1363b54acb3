Timing views of the top
=======================

The top ``nebo_mlse`` now has an abstract and timing models at SS, TT and FF,
written as the tile's are: one corner a session, from the routed database with
extracted wires and propagated clocks, and from the top's SDC without its input
drivers (``TIMING_VIEW``). Each corner's model times the six tiles through the
tile's model of the same corner. ``make handoff`` collects them in
``build/handoff`` with the GDS, netlist, SPEF and both modes' SDC of each level.

The figures below come from a clean checkout of ``736ea17``, where
``make handoff THREADS=4`` built both levels and their hand-off in 6 min and
``make check-top-views`` ran in 11 s.

How the check runs
------------------

``flow/common/port_slack.tcl`` runs three times at each corner, with the top's
SDC in the functional mode:

- ``model``: the corner's model as the one cell of a wrapper with the top's
  ports, and the tech LEF and the top's abstract.
- ``routed_edge``: the routed top with the tiles' views, with the port budgets
  counted from the clock edge at the ``clk`` and ``reg_clk`` ports, as the
  model was written.
- ``routed``: the routed top as signed off, with the budgets counted from the
  registers' mean clock arrival.

Each run takes the worst setup and hold path from an input or to an output of
each port group (``in_*``, ``out_*``, ``reg_*``, ``scan_*``, clock ports left
out). The last run prints the three side by side. A run fails when a group has
no timed path for setup or hold, or when an earlier run's figures are missing.

Results
-------

Slack in ps. The gap is the model's figure less the routed one as signed off,
and the model's error is its figure less that of the edge run.

======  ==========  =====  ===========  ========  =======  ===========  ===========
Corner  Group       Check  Model (est)  Routed    Gap      Routed edge  Model error
======  ==========  =====  ===========  ========  =======  ===========  ===========
SS      ``in_*``    setup  654.0        189.9     464.0    653.8        0.1
SS      ``in_*``    hold   -346.1       55.1      -401.2   -346.5       0.4
SS      ``out_*``   setup  -291.6       117.2     -408.8   -291.1       -0.6
SS      ``out_*``   hold   558.0        100.9     457.1    558.2        -0.1
SS      ``reg_*``   setup  11734.2      11823.8   -89.5    11735.1      -0.9
SS      ``reg_*``   hold   -30.5        46.1      -76.7    -30.2        -0.3
SS      ``scan_*``  setup  -253.5       155.1     -408.6   -253.2       -0.3
SS      ``scan_*``  hold   -359.2       42.3      -401.5   -359.2       0.1
TT      ``in_*``    setup  617.2        268.5     348.7    617.0        0.1
TT      ``in_*``    hold   -267.3       35.6      -302.9   -267.1       -0.2
TT      ``out_*``   setup  -102.2       205.7     -307.9   -101.7       -0.5
TT      ``out_*``   hold   411.0        67.1      343.9    411.0        0.0
TT      ``reg_*``   setup  11805.3      11871.2   -66.0    11806.2      -0.9
TT      ``reg_*``   hold   -27.5        28.9      -56.3    -27.1        -0.4
TT      ``scan_*``  setup  -55.8        252.1     -307.9   -55.3        -0.5
TT      ``scan_*``  hold   -275.1       27.5      -302.5   -275.2       0.2
FF      ``in_*``    setup  591.1        309.9     281.2    591.0        0.2
FF      ``in_*``    hold   -223.5       22.4      -245.9   -223.3       -0.2
FF      ``out_*``   setup  6.4          255.9     -249.5   6.8          -0.4
FF      ``out_*``   hold   324.7        47.2      277.5    324.8        -0.1
FF      ``reg_*``   setup  11845.2      11894.9   -49.7    11846.2      -1.0
FF      ``reg_*``   hold   -26.9        18.0      -44.9    -26.5        -0.5
FF      ``scan_*``  setup  57.8         307.4     -249.6   58.3         -0.5
FF      ``scan_*``  hold   -227.0       17.8      -244.8   -227.9       0.9
======  ==========  =====  ===========  ========  =======  ===========  ===========

The largest gap is 464.0 ps (``in_*`` setup at SS). The largest model error is
1.0 ps (``reg_*`` setup at FF).

- The gap is the clock's insertion delay to the top's registers. The SDC
  counts every port budget from the arrival at a reference register near the
  mean (``-reference_pin``), while a model knows only its clock port, with
  the insertion delay inside its arcs. At SS the reference register of ``clk``
  is reached 401.6 ps (early) to 467.0 ps (late) after the port, so ``in_*``
  setup and ``out_*`` hold read that much better in the model, and ``in_*``
  hold and ``out_*`` and ``scan_*`` setup that much worse. The ``reg_clk``
  tree reaches its registers after about 89 ps at SS, hence the smaller
  ``reg_*`` gaps.
- Counted from the same clock edge, the model and the routed top agree within
  1.0 ps in every group at every corner.
- The model's negative figures are what the specified budgets leave when the
  chip's clock is balanced to the ``clk`` port. The budgets hold for a chip
  that balances its clock to the top's registers, about 0.4 ns inside the
  port at SS.

The routed run at SS reads, for ``in_data[17]`` and ``out_llr[67]``:

.. code-block:: text

    463.9  463.9   clock network delay (propagated)
    380.0  843.9 v input external delay
   ...
    401.6 1248.6   clock network delay (propagated)
    -25.0 1223.6   clock uncertainty
      6.7 1230.3   clock reconvergence pessimism
         1230.3 ^ u_config.levels[87]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
   -425.0  805.3   output external delay

No group's worst routed path runs through a tile (the script flags a path
through a macro), so no routed figure rests on the register files'
typical-only model. The model's figures rest on the top's own abstract and are
estimates.

Hand-off files
--------------

- The top's GDS in the hand-off is the flow's ``6_final.gds``, compared byte
  for byte, and ``flow/common/merged_gds.py`` finds the ``mlse_tile`` cell in
  it with 521,380 shapes and 94 child cells, placed six times.
- The kit's extraction rules hold one RC corner, so each level has one SPEF,
  the flow's ``6_final.spef``, for all three corners.
- Each mode's SDC is written by ``write_sdc`` from a session on the routed
  database. Timed with ``flow/common/report_timing.tcl`` at SS, the written
  SDC of each level and mode gives the same report as the project's SDC,
  line for line (worst setup and hold, TNS, the 30 worst endpoints and the
  detailed paths).
- The model writer warns that it leaves out path exceptions with ``-through``
  or ``-to``. In the top these are the bounds and false paths between ``clk``
  and ``reg_clk``. The model's agreement with the edge run shows that no
  group's worst path depends on them.

Each check was seen to fail once on a bad input: the slack script on a group
without a timed hold path (``rst_*``, whose hold is a false path) and on a
missing earlier run, ``make handoff`` on an emptied ``nebo_mlse_typ.lib``,
and ``merged_gds.py`` on a copy of the top's GDS with the tile's cell
emptied and on a wrong copy count.

Not checked
-----------

- The shift mode was not compared. Its SDC was checked only by the report
  above.
- The tile's models were not part of this comparison.
