Nebo-MLSE interface
===================

This is what is seen at the ports and registers of ``nebo_mlse``. The arithmetic
behind the LLRs is in :doc:`plan`. Edges are rising edges of the named clock.

Ports
-----

=================  =====  =====  ========  =========================================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  =========================================================
clk                in     1      --        core clock, 1.181 GHz
rst_n              in     1      async     core reset, active low
in_valid           in     1      clk       the cycle carries 18 samples
in_data            in     126    clk       lane ``l`` in bits ``7l+6:7l``, signed
out_valid          out    1      clk       ``out_llr`` carries the LLRs of an accepted cycle
out_llr            out    216    clk       lane ``l`` in bits ``12l+11:12l``: ``LLR(b1)`` high, ``LLR(b0)`` low
reg_clk            in     1      --        register-port clock, 50 MHz, asynchronous to ``clk``
reg_rst_n          in     1      async     register-port reset, active low
reg_req            in     1      reg_clk   request, four-phase
reg_we             in     1      reg_clk   1 for a write
reg_addr           in     6      reg_clk   register address
reg_wdata          in     32     reg_clk   write data
reg_ack            out    1      reg_clk   acknowledge
reg_rdata          out    32     reg_clk   read data, valid while ``reg_ack`` is high, else 0
scan_en            in     1      --        0 in the functional mode, 1 to shift
scan_in            in     17     --        chain inputs
scan_out           out    17     --        chain outputs
=================  =====  =====  ========  =========================================================

Inputs are sampled at the edges of their clock. The outputs are flop outputs.

Sample and LLR streams
----------------------

``in_valid`` and ``in_data`` are sampled at every edge of ``clk``. The cycle
sampled at an edge is *accepted* when ``in_valid`` is 1, ``CTRL.enable`` is 1 and
the edge is not a core reset edge. There is no back-pressure: the block takes every
accepted cycle.

The LLRs of the cycle sampled at edge ``n`` appear at ``out_llr`` after edge
``n + L``, with ``out_valid`` high, if and only if that cycle was accepted after the
last core reset. After every other edge ``out_valid`` and all of ``out_llr`` are 0.
``L`` is constant (the ``LATENCY`` register) and at most 160.

The equalizer's output scale must keep ``|x|`` of the outer symbols within
``63*64/(64+|c|)``, so that the whitened outer level stays within 63.

The samples of a window and of the eight accepted samples on each side of it decide
its LLRs. An LLR therefore depends on samples accepted up to about 50 cycles later,
but never on a sample accepted more than 48 cycles after the cycle that holds the
window's last slot (see :doc:`plan`, Capture and warm-up).

Registers
---------

Addresses not listed read 0 and ignore writes. Writes to read-only registers are
ignored. Unused bits read 0. ``STATUS`` bit 1 is write-one-to-clear, and every
other bit of ``STATUS`` ignores writes. A read served at edge ``e`` returns the
register as it stood before ``e``.

=======  ==========  ====  ==========  ================================================================
Address  Name        Type  Reset       Content
=======  ==========  ====  ==========  ================================================================
0x00     ID          RO    0x4D4C5303  block code 0x4D4C53 in bits 31:8, revision 0x03 in bits 7:0
0x01     CTRL        RW    0           bit 0 ``enable``
0x02     STATUS      RO    1           bit 0 ``idle``: ``enable`` is 0 and no accepted cycle is in flight
                     W1C   0           bit 1 ``saturated``: the filter clamped a lane of an accepted cycle
0x03     COEF        RW    0           bits 7:0, filter coefficient ``c``, signed, units of 1/64
0x04     LEVEL0      RW    see below   ``level[i]`` in bits ``8i+6:8i``, i = 0..3
0x05     LEVEL1      RW    see below   ``level[4+i]`` in bits ``8i+6:8i``
0x06     LEVEL2      RW    see below   ``level[8+i]`` in bits ``8i+6:8i``
0x07     LEVEL3      RW    see below   ``level[12+i]`` in bits ``8i+6:8i``
0x08     LATENCY     RO    ``L``       bits 7:0, the constant ``L``
=======  ==========  ====  ==========  ================================================================

The revision in ``ID`` bits 7:0 is set in metal. It reads 0x03 in this
release, and a metal-only revision of the block may change it (see the
integration notes, section Revision).

``level[4a + a']`` is the expected whitened sample for symbol ``a`` after symbol
``a'``, 7 bits signed. The reset values are the nominal levels -42, -14, 14 and 42
for ``a`` = 0 to 3, whatever ``a'``: LEVEL0 0x56565656, LEVEL1 0x72727272, LEVEL2
0x0E0E0E0E, LEVEL3 0x2A2A2A2A.

A cycle is *in flight* from the edge that accepts it until the edge after which its
LLRs are at ``out_llr``.

Saturation flag
---------------

The filter clamps a whitened sample that falls outside -64 to 63 to the nearer
rail (see :doc:`plan`, Whitening filter). ``STATUS.saturated`` tells software
that this happened to at least one lane of at least one accepted cycle since
the flag was last cleared. LLR quality falls with every clamped sample, so a
set flag means that the equalizer's scale breaks the limit above.

- The flag is set by every accepted cycle in which the filter clamped the
  output of any lane, at either rail. A cycle that was not accepted never sets
  it, whatever its samples.
- With the clamped cycle accepted at edge ``n``, the flag is set at edge
  ``n+3``. A read served at edge ``n+4`` or later returns it, and a read served
  at edge ``n+3`` does not, unless an earlier cycle set it.
- A write to ``STATUS`` with bit 1 high, served at edge ``e``, clears the flag
  at ``e``. A write with bit 1 low leaves it. When a set and a clear fall on the
  same edge, the set wins, so no clamped cycle is lost.
- A core reset clears the flag at every reset edge, and a cycle accepted before
  or at the last reset edge never sets it, however short the reset.
- A register-port reset leaves the flag as it is.

The core serves a request at the first edge of ``clk`` that is not a core
reset edge, from the third edge after the ``reg_clk`` edge that sampled it on.
The first two edges carry it through the synchronizer. ``clk`` and
``reg_clk`` never rise together.

Handshake
---------

The master drives a four-phase handshake.

1. With ``reg_ack`` low, it raises ``reg_req`` together with ``reg_we``,
   ``reg_addr`` and ``reg_wdata``, and holds all four until it sees ``reg_ack``
   high.
2. The block samples the request at an edge of ``reg_clk``, passes it to the core
   through a two-flop synchronizer, and the core *serves* it: it writes the register,
   or takes the read data. The acknowledge returns through another two-flop
   synchronizer and ``reg_ack`` rises with ``reg_rdata`` valid (the register's
   value for a read, 0 for a write).
3. The master lowers ``reg_req``. ``reg_ack`` falls and ``reg_rdata`` returns to 0
   once the core has seen the request fall.

A request that no reset cuts off is served exactly once. Served between two core
edges, a write changes the register from one cycle to the next, so every sample is
handled wholly with the old or wholly with the new value. With ``reg_clk`` at 50 MHz ``reg_ack`` rises
within three ``reg_clk`` cycles after the edge that sampled the request, and falls
within three after the edge that sampled it low. When a core reset delays the
serve, ``reg_ack`` rises by the third ``reg_clk`` edge after the serving edge.
``clk`` must run at least four times as fast as ``reg_clk``.

``reg_clk`` may stop, at either level, while ``reg_rst_n`` is high and ``reg_req``
and ``reg_ack`` are low.

Resets
------

Both resets are synchronized to their own clock. With ``A`` the first edge at which
the pin is low and ``B`` the first edge after it at which the pin is high again,
the domain is in reset at edges ``A+2`` to ``B+1``. A pin that is low at one edge
gives one reset edge.

Power-up:

- Both pins are low from power-up, and both clocks run.
- ``rst_n`` rises only after ``reg_rst_n`` has been low at three edges of
  ``reg_clk`` in a row. The first two carry the pin through the register port's
  reset synchronizer, and the third is the port's first reset edge (``A+2``),
  which clears its request and acknowledge flops. No request from the power-up
  state is then left when the core reset ends.
- ``reg_rst_n`` may rise before or after ``rst_n``.

If ``rst_n`` rises earlier, the power-up content of the port's request flops
can stand as a request. The core serves it once the core reset ends, as it
serves any request sampled before a core reset, and it writes or reads
whatever address and data those flops hold. A write of 1 to CTRL, for
example, sets ``CTRL.enable`` with no access from the master. After power-up
either reset can be asserted alone.

Core reset (``rst_n``):

- The datapath, the configuration registers and the frozen copy return to their
  reset values. The filter history and the warm-up history are cleared.
- No cycle is accepted at a reset edge. The LLRs of every cycle accepted before or
  at edge ``A+1`` are dropped: after edge ``A+2`` ``out_valid`` stays 0 and
  ``out_llr`` stays 0 until the LLRs of the first cycle accepted after the reset
  come out. ``CTRL.enable`` is 0 after the reset, so that is after a write to CTRL.
- Slot and frame numbering restart. The first cycle sampled after the reset, at
  edge ``B+2``, is cycle 0 of a frame.
- The core serves no request at a reset edge. The register port meets the reset as
  follows.

  =======================================================  ===============================================================
  State of the handshake when the reset begins             Outcome
  =======================================================  ===============================================================
  no request                                               none
  request sampled, not yet served by the core              served once the reset ends, against the cleared registers
  request served, ``reg_ack`` not yet high                 ``reg_ack`` rises as usual with the data read before the reset
  ``reg_ack`` high, ``reg_req`` still high                 ``reg_ack`` and ``reg_rdata`` hold until the request falls
  ``reg_req`` low, ``reg_ack`` still high                  ``reg_ack`` falls as usual
  =======================================================  ===============================================================

  A write served before the reset is lost with the rest of the configuration. A
  request is never served twice. If a register-port reset cuts off a request
  that is waiting for the end of the core reset, whether that request is served
  is not specified.

Register-port reset (``reg_rst_n``):

- Only the ``reg_clk`` half of the port is cleared. The configuration, the core's
  half of the port and the datapath run on.
- At reset edges ``reg_ack`` and ``reg_rdata`` are 0 and no request is sampled.
  The core sees the request fall and ends its side of the handshake. A write that
  the core served before the reset stays written.
- A request that the master still holds after the reset is a new request and is
  served once. The port takes it only once the core's acknowledge of the
  cut-off handshake has passed the synchronizer and come back low, so it is
  sampled at the edges below. ``reg_ack`` stays low until the new request has
  been served, and then rises once.

  ================================================  =============================
  Handshake at the first reset edge (``A+2``)       Held request sampled at
  ================================================  =============================
  no request standing, ``reg_ack`` low              ``B+2``
  request sampled, ``reg_ack`` not yet high         ``B+4`` at the latest
  ``reg_ack`` high                                  ``B+4`` at the latest
  ================================================  =============================
- ``STATUS.saturated`` is kept. A write of 1 to ``STATUS`` that the reset cut off
  and that the master still holds is a new request, as above, so it clears
  the flag again after the reset, even when the core served it before the
  reset. A clamp accepted between the two clears is then lost. Software
  that has a register-port reset cut off a clear of the flag therefore takes
  the flag as unknown for that time, and checks the equalizer's scale again
  rather than rely on it.

Accesses in the first cycle after a reset are served normally. After a core reset
a read returns the reset values. The ``in_valid`` cycle sampled at ``B+2`` is not
accepted, because ``CTRL.enable`` is 0.

Configuration changes in traffic
--------------------------------

- A write to ``CTRL`` served at edge ``e`` takes effect for the cycle sampled at
  ``e+1``. The cycle sampled at ``e`` is handled with the old value. Cycles
  accepted before the change come out normally.
- ``COEF`` and the levels may be written at any time and read back at once. The
  datapath uses a copy that follows the registers at every ``clk`` edge at which
  ``STATUS.idle`` was 1 and is frozen otherwise, so a value written while enabled
  takes effect only after a later disable has drained the pipeline. A window uses
  one set of levels, the copy in force for its accepted slots.
- The warm-up history keeps its samples as they were filtered. Lane 0 of the
  first accepted cycle after a change is filtered with the new coefficient from
  the raw lane 17 of the last accepted cycle.
