VAGU integration notes
======================

The VAGU is one hard block that the core places beside its vector register file, with the eight data-cache
banks along its east edge in bank order and the second-level TLB to the north. The die is 472.12 x
236.25 um (``runs/vagu_route.rst``), and the outline is fixed from the RTL freeze on. It has three clocks and
three resets, and it relies on its neighbours for a few ordering and ownership rules.

Clocks
------

- ``clk`` arrives at the southwest corner from the core's clock spine, and ``aclk`` beside it. The block's
  insertion from the ``clk`` pin to its registers, lanes included, is at most 590 ps. The project's flat measurement
  gives 525.5 ps at SS for the latest register and 52.8 ps of skew over every ``clk`` register of
  both levels on the signed-off layout (``runs/vagu_route.rst``, ``make measure-clock``). The Liberty views carry the measured
  figure, to which the core balances its side.
- ``aclk`` comes from the core's clock generator as ``clk`` divided by two, with its rising edges on every
  other rising edge of ``clk``. The block times every AXI4-Lite port against ``aclk`` and the crossing into
  ``clk`` as synchronous, so the generator must keep this phase in functional, capture and BIST modes.
- While ``scan_en`` is high the generator must pass the shift clock on ``aclk`` undivided, because chains
  mix ``clk`` and ``aclk`` flops and a divided ``aclk`` would shift at half the rate. The shift constraints
  declare ``aclk`` as ``clk`` divided by one. In capture it divides again with the same phase.
- ``tck`` is asynchronous at up to 25 MHz.

Resets and power-up
-------------------

- ``trst_n`` must be low at power-up and until ``tck`` has been stable, so that the TAP starts in
  Test-Logic-Reset and cannot start memory BIST by itself.
- ``rst_n`` and ``axi_rst_n`` may be asserted at any time and in any order, each alone. Both are
  synchronized inside. ``test_mode`` is 0 in functional use and 1 for scan.
- After ``rst_n`` falls, the ready outputs take their last transfer at the 3rd rising ``clk`` edge and
  the valid outputs their last offer at the 4th. After it rises, the ports open at the 10th edge. The
  block accepts no transfer while the logic behind a port is in reset. The interface specification
  gives every port's edges (section Resets at the ports).

Port timing
-----------

The budgets are the part of each cycle left to the logic outside the block, counted from the mean clock
arrival at the block's port registers of that clock. They hold at SS, 0.63 V, 100 C, with 5% OCV, and hold
is checked at FF as well. Every port is modelled with a ``BUFx2`` driver and a 4 fF load.

.. csv-table::
   :header: ports, clock, input delay (ps), output delay (ps)
   :widths: 40, 10, 15, 15

   "``op_*``, ``op_done_*``", ``clk``, 365, 365
   ``vrf_*``, ``clk``, 365, 365
   ``bank_*``, ``clk``, 455, 455
   ``tlb_*``, ``clk``, 410, 410
   ``s_axi_*``, ``aclk``, 910, 910
   "``scan_in``, ``scan_out``", "``clk``, shift at 100 MHz", "3,000", "3,000"
   "``tms``, ``tdi``, ``tdo``", ``tck``, "10,000", "10,000"

Every one of these ports is registered inside the block with at most a buffer between pin and register.
The scan ports get 30% of the ``clk`` period in every mode, 273 ps in the at-speed modes, so that their
registers stay near the south edge. ``tdo`` changes on the falling edge of ``tck``, and the tester samples
it on the next rising edge.

Power
-----

The block takes its supply from bumps on a 50 um pitch for each rail, VDD at (49.2 + 50i, 49.2 + 50j) um
and VSS at (24.2 + 50i, 24.2 + 50j) um from the block's origin, 36 and 45 of them. Each bump needs a pad of
at least 16 um whose cuts land on the M9 straps of its own rail beneath it; the feed points that the IR
analysis assumes are listed in ``signoff/vagu.bumps.toml``. M9 and M8 carry alternating VDD and VSS straps
of 2 um, 1 um apart, over the whole block, and the top routes to M7.
The static drop limit of 3% at 1.25 times the heavier load is shared as 1.8% at the top and 0.6% in each
lane at 1.0 times. A lane draws 27.9 mW on the indexed gather stream and drops 0.49% on VDD and 0.52% on
VSS (``runs/vagu_lane_route.rst``). The whole block draws 246.4 mW on its workload at the typical corner, and
its top drops 1.68% on VDD and 1.29% on VSS from the bumps (sign-off run E, ``runs/vagu_route.rst``).

Duties of the neighbours
------------------------

Second-level TLB:

- Return the sync acknowledge (``tlb_rsp_sync``) only after the responses to every request received before
  the sync request. The block drops stale responses under this barrier after each reset, BIST run and
  flush, and it relies on none of them arriving later.
- When the block's ``rst_n`` is asserted, cancel every request of the block that has not been answered, a
  sync included, and never answer it. The block sends a new sync after the release and expects an
  acknowledge to that one only.
- Echo ``tlb_req_tag`` on the response. Responses to different lanes may come in any order.
- Set ``tlb_rsp_large`` for a 2 MB page. The block then ignores the low nine bits of VPN and PPN.

The core and the data-cache banks:

- Keep the tags of outstanding operations distinct. A tag may be reused only after its ``op_done``.
- Take completions. After a fault the block accepts no operation until every accepted one has completed on
  ``op_done``.
- Hold each operation, and for indexed operations each element's index, by tag until ``op_done``. Bank
  requests carry element maps, not byte offsets, and the banks derive the offsets from the operation.
- Apply a bank's requests in port order and the elements of a request in ascending element number, so that
  stores to the same bytes take effect in element order.

The vector register file:

- Send each lane's indices in element order, one index a transfer, every index of every indexed operation
  including those of elements that fault or are cancelled. It may run ahead of the operation by up to the
  lane's 64-entry buffer.

Software:

- Change CTRL and flush with the unit idle when a clean cut is needed. Start memory BIST only with the unit
  idle, or the start is refused. A start holds ``op_ready`` and ``vrf_ready`` low for 6 cycles even when it
  is refused.

Test
----

The block has 64 scan chains (``scan_in[k]`` to ``scan_out[k]``), each a top segment followed by a lane
chain, with lockup latches where a chain enters a lane or changes between ``clk`` and ``aclk``. Shift is
100 MHz with ``test_mode`` and ``scan_en`` high, and capture runs at speed with ``aclk`` divided. The TAP
flops and the reset synchronizers are not on the chains.

Memory BIST runs through the TAP with ``clk`` at speed, ``rst_n`` high and the unit idle:

#. Reset the TAP and load ``0100`` (MBIST_START), shift 1 and pass Update-DR. The register holds its
   value, so for a further run shift 0 and pass Update-DR first, then shift 1. A TAP reset clears it and
   starts nothing.
#. Wait at least 2,000 ``clk`` cycles. The run takes 1,557 cycles from the lanes' start in unit
   simulation, and the start takes a few cycles more (synchronizer, 6 cycles of decision, two register
   stages).
#. Load ``0101`` (MBIST_STATUS) and shift out 50 bits. A pass reads done all ones on bits 23 to 0, fail all
   zeros on bits 47 to 24, and bits 48 and 49 zero. Bit 48 set means the start was refused because the
   unit was busy. Bit 49 set means the run has not finished.
#. For a failing macro, load ``0110`` (MBIST_DIAG), shift in its number ``3 * lane + k`` and read back its
   first failing address.

Hand-off
--------

The hand-off holds, for the top with its eight lanes and for ``vagu_lane`` alone:

.. csv-table::
   :header: view, contents
   :widths: 22, 60

   GDS, "the top with the lane layout merged in"
   LEF, "abstracts of the top and of the lane"
   Liberty, "timing models of the top and of the lane, one for each sign-off corner"
   netlists, "scan-stitched gate netlists of the top and of the lane"
   SPEF, "parasitics of each level, one for each corner"
   SDC, "constraints for the func, shift, capture and bist modes"
   chain description, "for each chain its scan ports, length, order of flops and lockup latches, and the values of ``scan_en`` and ``test_mode``"
   BIST description, "TAP instructions and data registers, macro numbering, the procedure above and the expected status"

The SRAM macros have an abstract, typical-only model, so the timing of paths into and out of them, and
every figure that rests on it, is an estimate.
