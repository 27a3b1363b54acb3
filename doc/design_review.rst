Design review
=============

The plan was reviewed twice against the requirements before design work, by
working concrete cases through it, and again before releases 1.1, 1.2 and
1.3. The table keeps each fault that was shown, the
fix that the plan now carries, and the run or test that covers it. Bench runs are
named by their plusargs (``test=...``) in ``tb/nebo_mlse_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The memory word has no valid bit and the capture buffer is rewritten
       before the backward pass, so an empty input cycle inside a window gave
       wrong LLRs for the slots before it and non-zero LLRs for the empty slots.
     - serious
     - An empty slot is a hold step (metric 0 on the four ``a = a'`` branches, 63
       elsewhere), exact in both recursions. ``out_valid`` comes from an
       accepted-flag shift register and the output register zeroes unaccepted
       lanes.
     - ``test=gaps``
   * - R2
     - A core reset during a register handshake completed a read with cleared
       data, and a short reset served a held request twice.
     - serious
     - The core serves only outside reset. A served handshake keeps its
       acknowledge and read data through a core reset until the request falls,
       and a pending request is served after the reset.
     - ``test=reset_handshake``
   * - R3
     - With two or three engines per tile the next window's capture overwrites
       the buffer before the engine reads it, whatever the input.
     - serious
     - The RTL accepts four and five engines and stops elaboration below four.
     - ``make test-e3``, ``make test-e5``
   * - R4
     - A short core reset in mid-traffic let LLRs from before the reset out after
       it.
     - serious
     - Every cycle before the end of a core reset counts as not accepted, through
       the reset-cleared accepted-flag shift register.
     - ``test=core_reset``
   * - R5
     - With synchronous resets behind synchronizers, inputs at the first edges
       after the pin falls are still taken and ``reg_ack`` can still rise.
     - minor
     - The interface states the reset edges (``A+2`` to ``B+1``) and the shortest
       pulse.
     - ``test=core_reset``, ``test=reg_reset``
   * - R6
     - The top's west strip was sized for 12,000 cells where 30,000 are
       estimated.
     - serious
     - The strip is sized from the first synthesis of the top.
     - floorplan check on the placed top
   * - R7
     - One branch-metric stage (subtract, square, saturate) does not fit 847 ps
       at SS.
     - minor
     - Registered capture read and two branch-metric stages.
     - placed timing of the tile
   * - R8
     - Pairs grouped by bank made the bank multiplexer cross the macro row.
     - minor
     - Macros grouped by bit field: each half's pair faces its own channel with
       its multiplexer and read-stage register.
     - tile placement and global route, floorplan check of orientations
   * - R9
     - The filter output saturates for full-scale outer symbols.
     - minor
     - The interface states the largest input scale, and the model saturates as
       the RTL does.
     - ``test=filter``
   * - R10
     - The bank turnaround was given as eight cycles.
     - minor
     - Recomputed from the schedule.
     - assertion in ``rtl/tile/mlse_tile_checks.sv`` that no pair is read and
       written in one cycle, live in every bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The block takes 21.258 GBd and receives 21.25, so about one cycle in 2,700
       is empty. An empty cycle beside a window edge turned its warm-up into hold
       steps. With ``c = 32`` and levels of 14 and 42 the squared distance between
       two competing symbols fell from 980 to 196, and a model that followed the
       plan agreed, so no test failed.
     - serious
     - The warm-ups take the nearest eight accepted samples on each side, the
       trailing ones from cycles up to 48 cycles after the window.
     - ``test=gaps``, ``test=warmup``
   * - S2
     - The LLR sign, the Gray map, the bit order in a lane and the metric shift
       were not defined, so RTL and model could agree and still hand the FEC
       decoder inverted or swapped LLRs. A shift of 8 turns a level error of 28
       into a metric of 3.
     - serious
     - The plan fixes the Gray map, the sign (positive favours 0), the order
       (``b1`` in the upper six bits) and a shift of 4.
     - ``test=snr``

Release 1.1 review
------------------

The plan of release 1.1 (:doc:`plan`, section Register-file clock gates) was
reviewed against the requirements with the released RTL and the register
file's Liberty view for facts. Function, reset, power-up, scan shift and the
bank turnaround were worked through and hold: the register file's model and
its view act only on an edge with the port enable high, and each register
file is written in 56 of 128 cycles and read in 56. The runs are named in
``runs/runs.csv`` and described in ``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The power goals rest on the limits: with 1.5 mW still added to each
       register file's Liberty power, a gated tile comes to about 91 mW against
       the 80 mW goal and the block to about 554 mW against 500 mW.
     - serious
     - The specification's limits no longer add 1.5 mW to a register file,
       whose Liberty power at the workload is above it; the limits were copied
       before any RTL change.
     - The power check of both levels on release 1.0's layout under the new
       limits (``tile-15``, ``top-19``) and on release 1.1 (``tile-19``,
       ``top-23``), with each register file's power from the report
   * - R12
     - One x1 clock gate per register-file clock pin drives the 25 fF pin at
       291 ps of slew at SS, against the view's 227 ps; the tree builder leaves
       a one-sink net alone; and the gate's delay, behind which the register
       files' early clock would be lost, costs about 50 ps of hold on their
       1,248 inputs a tile.
     - serious
     - The x4 gate drives the pin alone (:doc:`plan`, Register-file clock
       gates). The gates' clock pins leave the clock net before the tree is
       built and take their clock two levels above the nearest register leaf,
       where the register files' pins took it before.
     - The tile's slew, capacitance and hold at FF in its whole sign-off
       (``tile-19``); ``make regfile-clocks`` for the worst slew at the
       register files' clock pins and hold into their inputs
   * - R13
     - With each register file at its Liberty power and each tile fed at the
       middle of its straps, the top's drop falls only in proportion to the
       tiles' power and may stay above its 2.2% share.
     - minor
     - The top's drop item may stay open as a fault of the analysis. The own
       check with the tiles' current spread over their straps, at Liberty
       power and at 1.5 mW a register file, stands in.
     - The top's ``ir`` check (``top-23``) and ``make ir-spread`` on the same
       build, both in ``runs/release_1_1.rst``


Release 1.2 review
------------------

The plan of release 1.2 (:doc:`plan`, section Spare cells) was
reviewed against the requirements with release 1.1's layout for facts. The
runs are named in ``runs/runs.csv`` and described in ``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A spare flop clocked from the nearest leaf net can land on a gated
       clock or on ``reg_clk``. Beside a capture buffer the nearest leaf is a
       capture entry's gated clock, which runs in at most 5 of 64 cycles, so
       a flop that stands for an ungated register would load only then and
       fail equivalence. Beside the register port the nearest leaf may be
       ``reg_clk``, which makes a crossing that no constraint lists. Neither
       qualifying change first planned used a spare flop, so a wrong rule
       would have passed.
     - medium
     - A spare flop that an ECO uses joins the leaf net of the same clock,
       behind the same gate, as the register it stands for in the changed
       RTL, found by querying that register's clock pin (:doc:`integration`,
       Metal-only changes). The tile's qualifying change clones a register
       of a reversal buffer, whose clock is gated, onto a spare flop that
       takes half of its loads.
     - The tile's scratch metal-only change (``tile-25``): frozen check
       with the base layers kept, hold at FF and setup at SS on the added
       flop, and equivalence with the added register
   * - R15
     - Widening the top's west strip for the spares would move the tiles and
       the 217 east-edge pins by about 0.2 um, so the chip's slot for each
       block would no longer fit, and nothing compared the new base with
       release 1.1.
     - medium
     - The top's strips keep release 1.1's widths as fixed numbers
       (7.344 um and 4.320 um), and the spares raise the strips'
       utilization. The frozen check, with pins, pin order and outline kept,
       compares each new base with release 1.1's routed layout rebuilt from
       its commit.
     - ``make against-1.1`` at both levels, each in its own output folder
       (``tile-24``, ``top-29``)
   * - R16
     - The plan's release 1.1 section still said that the top's drop item
       might stay open, so SIGNOFF PASS at both levels looked out of reach.
     - not a fault of the design
     - The plan records release 1.1's outcome: the top's drop passed at
       1.93% on ``VDD`` and 2.07% on ``VSS``, and both levels gave SIGNOFF
       PASS. The spares add leakage only.
     - The top's ``ir`` check in release 1.2's whole sign-off (``top-31``)

Release 1.3 review
------------------

The plan of release 1.3 (:doc:`plan`, section Saturation flag, and
:doc:`interface`, section Saturation flag) was reviewed against the
requirements with release 1.2's routed top for facts. The runs are named in
``runs/runs.csv`` and described in ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A clamp from before a short core reset would set the flag after it.
       Cleared through the sticky flop's data input and qualified by the
       filter's valid, which has no reset, the flag takes a clamp of lane
       17 in the cycle sampled at the reset's only low edge ``A``: the reset
       edge ``A+2`` clears the flag, and at ``A+3`` the stale pair flag and
       the filter's valid set it again, so a read at ``A+4`` returns 1 with
       nothing accepted since the reset. The cycle sampled at ``A+1`` does
       the same under a two-edge reset.
     - serious
     - The set is qualified by stage 2 of the accepted flags, which lines up
       with the pair flags and which the core reset clears at every reset
       edge (the fix of R4). The specification states that no cycle accepted
       before or at the last reset edge sets the flag.
     - Bench: ``test=enable,r17`` puts a clamp in the cycle sampled at the
       reset's first low edge and at the edge after it, under resets of one
       and two edges, and reads ``STATUS`` at the first and third edges after
       the reset, at RTL and on the routed top
   * - R18
     - Three group flops for 18 lanes need three gate levels after each
       lane's in-range net, against one (the output multiplexer) on the
       filter's worst path (+77.3 ps). Two more levels cost 43 to 77 ps at
       SS and the load 7 to 14 ps, and a route of up to 170 um from the OR
       about 164 ps.
     - serious
     - The routed top has no single in-range net per lane but two clamp
       selects. Each lane pair gets a flag of its own, formed in three
       levels (NAND2, NOR2 and INV, NOR2) by the cells of the pair's own
       strip group, with its flop in the same group. The OR runs in the
       next cycle. Each select gains one gate input and a wire inside the
       group. A trial with four lanes to a flag (two levels, one wire of
       about 20 um) gave +17.3 ps and was dropped.
     - The top's setup at SS on the pair flops and on the filter's output
       registers in the release run, in ``runs/release_1_3.rst``
   * - R19
     - The flag's flops would stay off every chain: the spare rule ties
       their scan enable and input, and the scan check names spare flops
       by pattern, so it would still pass with ten functional registers
       unscanned, against full scan.
     - medium
     - Every flop of the change joins a top chain in the same change, just
       ahead of the register whose clock leaf it takes, with its scan enable
       from that register's ``scan_en`` net. The scan check reads the used
       spare flops from ``eco/release_1_3/chained_spares.txt``, fails if one
       of them is off the chains or if any other spare flop is on one.
     - ``make scan-top`` on the changed top: chain lengths in
       ``runs/release_1_3.rst`` and a shift through every chain
   * - R20
     - A clear cut off by a register-port reset is served again: the master
       still holds the request, which the port serves as new about 95 core
       cycles later, and it clears a clamp that arrived in between.
     - minor
     - The interface states it (section Resets, register-port reset): the
       held write is a new request, and a clamp between the two clears is
       lost. Reading ``STATUS`` first cannot save that clamp, since the
       write is served again before any read, so firmware that resets the
       port during a clear checks the equalizer's scale again instead.
     - Bench: ``test=reg_reset,r20``, a write of 1 cut off in three phases of
       its handshake, each with a clamp before it is served again, and
       ``STATUS`` read as 0 after it
   * - R21
     - The plan's spare figures were wrong: 88 two-input gates on the strip
       (it holds 55 NAND2, NOR2 and XOR2, or 77 with AOI22 and OAI22 used as
       two-input cells), and about 25 cells for a change that needs about
       33, with the register side's 12 to 13 cells filling the port's two
       groups exactly.
     - minor
     - The plan gives the change by cell type against the spares in reach,
       and the register side takes the nearest free cells of the strip's
       groups too, AOI22 and OAI22 among them.
     - The sizing table in :doc:`plan` (section Saturation flag) and the
       used spares by type and place from ``make check-spares`` on the
       changed top, in ``runs/release_1_3.rst``
   * - R22
     - A register-port reset of one edge just after the edge that sampled a
       request let the held request in while the core's acknowledge of the
       cut-off handshake was still in the synchronizer's first flop:
       ``reg_ack`` rose for the old serve, fell with ``reg_req`` high and
       rose again. The bench's port monitor did not check that ``reg_ack``
       holds until ``reg_req`` falls.
     - major
     - Release 1.4 adds ``cut_q``, which keeps the port's request guard
       closed for one more edge after a reset edge that found a request
       standing, as a metal-only change of release 1.3's top. The interface
       gives the held request's sampling edge for each state of the cut-off
       handshake (section Resets).
     - Bench: the port monitor in every run, and
       ``test=reg_reset,r20,reg_reset_sweep`` (a one-edge reset at each
       edge of a read and a write handshake, at two clock ratios), in
       ``runs/register_port_reset.rst``
