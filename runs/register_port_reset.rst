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
