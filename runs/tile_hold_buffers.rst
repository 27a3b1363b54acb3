Hold buffers of the tile
========================

The routed tile of ``5af85b1`` (run ``tile-11``, rebuilt from a clean build
folder) held 10,223 hold buffers among its 49,039 placed cells. We traced each
buffer chain to the pins that it ends on, in the database after the clock
tree:

=====================================  ==============
Chains ending on                       Chain heads
=====================================  ==============
``SI`` of a scan flop                  5,017
``D`` of a flop                        396
logic gates (inverters, buffers)       709
register-file inputs                   345
=====================================  ==============

Most were shift-mode links between flops on different clock leaves. The
chains were stitched by location after global placement, before the tree
existed, and the 20 ps margin then padded even the links inside one leaf,
whose clock-to-output of about 34 ps at FF leaves 20 ps of hold slack, no more.

Fixes
-----

We changed four things, each judged on the database after the clock tree
(run in a scratch copy of the placed tile, 20 s each):

- The chains are stitched again after the tree, leaf by leaf
  (``flow/common/scan_restitch.tcl``). 462 of 7,627 links now cross leaves.
- The hold margin is 6 ps, from the measured gaps (doc/plan.rst, Hold margin).
- The register files take their clock two tree levels above their register
  leaf, since their inputs need 50 ps of hold and keep over 370 ps of setup
  slack at SS.
- The chain ports split the hold of the path between two tiles, 40 ps on
  each side (doc/plan_budgets.rst). Until then every chain input carried the
  whole path's hold in buffers.

==========================================  ===============  ===============
Step (hold buffers after the clock tree)    Buffers          Share of 10,223
==========================================  ===============  ===============
Before (margin 20 ps)                       9,510            93%
Chains stitched again, margin 20 ps         7,212            71%
Chains stitched again, margin 6 ps          3,478            34%
and register files two levels up            2,344            23%
and the chain ports' hold budget            1,707            17%
==========================================  ===============  ===============

The repair after global routing then added 715 more buffers, although only 8
endpoints missed hold by at most 0.9 ps: the layout tool pads endpoints that
meet hold narrowly unless its margin is below zero (tools/README.rst). The
global-route stage now repairs with a margin just under zero and adds none.
The routed tile then met hold by 5.2 ps at FF and 5.8 ps at SS in both modes,
which the ECO stage confirmed in its four sessions.

Figures
-------

=============================  ===================  ===================
Figure                         Before, ``tile-11``  After, ``tile-12``
=============================  ===================  ===================
Hold buffers                   10,223               1,690
Placed cells                   49,039               40,462
Design area (cells, macros)    10,193 um2           9,885 um2
Setup at SS, flow              not kept             +47.4 ps
Hold at FF, flow               +17.8 ps             +5.2 ps
Power, sign-off estimate       149.9 mW             148.4 mW
=============================  ===================  ===================

The power barely moves, because 127.6 mW of the tile's 148.4 mW are the
register files, whose typical-only view (an estimate) is counted together with
the specification's 1.5 mW each. The buffers' own share was about 1.5 mW.
The power figures come from ``signoff run --only power,ir`` (before: the whole
run of ``2b73792``, after: ``3d977e8``), the area of ``tile-08`` stands for the
area before, and the rest from the flow's routed timing at each corner.
