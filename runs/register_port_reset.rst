Register-port reset with a request held
=======================================

The bench run ``test=reg_reset`` failed on the RTL of ``ac1c658``. The master
holds a COEF write through a register-port reset of one edge, taken while
``reg_ack`` is high. The edges below are ``reg_clk`` edges of that run.

.. code-block:: text

   ERROR run reg_reset at 2347000: reg_ack high after edge 116, before two synchronizers could pass the request sampled at edge 115
   ERROR run reg_reset at 2387000: reg_ack rose without a request at reg_clk edge 118
   ERROR run reg_reset at 2427000: reg_rdata changed while reg_ack stood at reg_clk edge 120

The reset cleared the ``reg_clk`` half, and the held request was sampled again
at the first edge after it. The core had not yet seen the request fall for
the 20 ns of the reset, so its acknowledge of the cut-off handshake was still
high and came back through the synchronizer as the acknowledge of the new
request, one edge after it was sampled. It then fell and rose again once the
core had served the new request, after the master had already moved on.

The port now passes a new request to the core only while its synchronized
acknowledge is low, the usual rule of a four-phase handshake
(``rtl/top/mlse_reg_port_bus.sv``, ``a61b761``). After such a reset the held
request waits until the core has ended the cut-off handshake, and the
interface states that delay (at most four edges after the reset edge). The
bench allows it for this one case and keeps the three-edge bound everywhere
else.

=====================================  ============  ============
Figure                                 ``ac1c658``   ``557a3f9``
=====================================  ============  ============
``reg_ack`` after the held request     1 edge, old   5 edges
``test=reg_reset``                     FAIL          PASS
Other ten runs                         PASS          PASS
=====================================  ============  ============

One-edge reset after the sampling edge (release 1.4)
----------------------------------------------------

The guard above looks only at the acknowledge synchronizer's output. A
register-port reset of one edge at ``E+1``, where ``E`` sampled the request,
finds the core's acknowledge of the cut-off handshake in the synchronizer's
first flop while its output still shows 0. The guard then opened at ``E+2``,
the held request was sampled again, the old acknowledge reached ``ack_sync``
at ``E+3`` and passed as ``reg_ack`` because a request stood, ``reg_ack``
fell at ``E+4`` with ``reg_req`` still high, and rose again at ``E+5`` for
the new serve. Longer or later resets let a 0 through the synchronizer
first, so the bench's earlier cases, all with ``reg_ack`` already high or
with resets of two edges or more, did not show it, and its port monitor did
not check that ``reg_ack`` holds until ``reg_req`` falls.

The bench now checks that in every run, and ``reg_reset_sweep`` places one
reset edge at each edge from ``E`` to ``E+4`` of a COEF write and read, with
the master lowering ``reg_req`` 0 to 3 edges after ``reg_ack``, at ``clk``
5 ns and 0.847 ns. On release 1.3's RTL, with release 1.3's ``ID`` expected,
it failed with 44 errors, all in the 16 cases with the reset at ``E+1``:

.. code-block:: text

   ERROR ... reg_ack rose at reg_clk edge 900, before two synchronizers could pass the request standing since edge 899
   ERROR ... reg_ack fell with reg_req high at reg_clk edge 901, outside a register-port reset
   ERROR ... reg_ack rose a second time at reg_clk edge 902 for the request standing since edge 899

Release 1.4 adds a flop, ``cut_q``, set by a reset edge that finds a request
standing, which keeps the guard closed for the next edge too, until the
synchronizer's output shows the old acknowledge (``eco/release_1_4/rtl.patch``).
Holding every request off for an edge after every port reset would also
remove the fault, but would sample a request raised after a reset with no
handshake standing one edge later than the interface states.

=====================================  ======================  ================
Held request's ``reg_ack``, from B     release 1.3             release 1.4
=====================================  ======================  ================
no request standing at the reset       ``B+5``                 ``B+5``
handshake served, ``reg_ack`` low      ``B+3`` to ``B+7``,     ``B+7``
                                       twice at ``E+1``
``reg_ack`` high                       ``B+7``                 ``B+7``
``reg_reset,r20,reg_reset_sweep``      FAIL (44 errors)        PASS
other eleven entries                   PASS                    PASS
=====================================  ======================  ================

The state "request sampled, not yet served" cannot be reached with ``clk``
at four times ``reg_clk`` or faster and no core reset, since the core serves
within three ``clk`` edges, and the sweep runs the 5 ns case at one clock
phase only. A write served twice leaves no trace in ``COEF``, so the sweep
judges the port's single acknowledge and the stored value, and ``r20``
judges a repeated clear through ``STATUS.saturated``. Neither a reset of two
or more edges nor a reset with ``reg_req`` already low and ``reg_ack`` still
high is swept.
