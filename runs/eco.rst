ECO stage on the routed database
================================

Both levels end their flow with an ECO stage after detailed routing
(``make eco-tile``, ``make eco-top``, ``flow/common/eco.tcl``). It times the
routed database from its own extraction in four sessions, one for each mode
and corner, as sign-off does: ``func`` and ``shift`` at FF, then at SS. A
session that finds a setup, hold, slew or capacitance miss repairs it, lays
out the changed cells, strips the wires of every net on a new, resized or
moved cell and routes those nets again with the rest of the wiring kept. The
next session reads its result, and the last one writes ``5_route.odb``, which
the final stage turns into the GDS. The routed database before the ECO is
kept as ``5_route_routed.odb``.

A first version timed both corners in one session. It read hold at FF 7 ps
worse than a session with the fast corner alone and started a repair of 181
buffers for a miss that sign-off does not see, so each corner now has its own
session.

Routed levels
-------------

On the current layouts no session found a miss, so the ECO changed nothing:

.. code-block:: text

   mlse_tile  func mode: setup 195.5 ps, hold 5.2 ps, 0 slew and 0 capacitance violations   (FF)
   mlse_tile  func mode: setup 47.4 ps, hold 5.8 ps, 0 slew and 0 capacitance violations    (SS)
   mlse_tile  shift mode: setup 5798.5 ps, hold 5.2 ps, 0 slew and 0 capacitance violations (FF)
   mlse_tile  shift mode: setup 5650.4 ps, hold 5.8 ps, 0 slew and 0 capacitance violations (SS)
   nebo_mlse  func mode: setup 278.8 ps, hold 3.8 ps, 0 slew and 0 capacitance violations   (FF)
   nebo_mlse  func mode: setup 56.1 ps, hold 19.8 ps, 0 slew and 0 capacitance violations   (SS)
   nebo_mlse  shift mode: setup 549.9 ps, hold 3.8 ps, 0 slew and 0 capacitance violations  (FF)
   nebo_mlse  shift mode: setup 288.2 ps, hold 19.8 ps, 0 slew and 0 capacitance violations (SS)

Repair path
-----------

To see the repair and the incremental routing work, we ran the FF functional
session once on a copy of the routed tile with a hold target of 12 ps
(``ECO_HOLD_MARGIN=12``), which 35 endpoints missed:

.. code-block:: text

   [INFO FLW-0070] func mode: setup 195.5 ps, hold 5.2 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 627 hold buffers.
   [INFO FLW-0072] 2164 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0070] func mode: setup 195.2 ps, hold 14.5 ps, 0 slew and 0 capacitance violations

The session took 52 s on three threads, and the router closed with no
violation after seven iterations. The buffers outnumber the missing endpoints
because the repair also pads endpoints that meet the target narrowly when its
margin is above zero (tools/README.rst). The stage's own hold target stays at
0 ps, so that sign-off's bar is the only one. Setup moved by 0.3 ps. That
database was not kept.
