VAGU interface
==============

The VAGU takes one vector memory operation at a time on its operation port, reads index elements for
indexed operations from the vector register file, translates through the core's second-level TLB and
delivers merged cache-line requests to the eight data-cache banks. It returns one completion for each
operation. Every datapath port is valid/ready on ``clk``. A transfer happens in a cycle where both valid and
ready are high at the rising edge, valid never depends on ready, and valid and data hold until the transfer.

Top ports
---------

Ports are listed in the order of the module header.

.. csv-table::
   :header: port, dir, width, clock, use
   :widths: 22, 5, 6, 7, 50

   ``clk``, in, 1, , "core clock, 1.1 GHz"
   ``aclk``, in, 1, , "``clk`` divided by two, rising edges aligned with every other ``clk`` edge"
   ``rst_n``, in, 1, async, "``clk`` domain reset, active low"
   ``axi_rst_n``, in, 1, async, "``aclk`` domain reset, active low"
   ``op_valid``, in, 1, clk,
   ``op_ready``, out, 1, clk,
   ``op_data``, in, 128, clk, operation word
   ``op_done_valid``, out, 1, clk,
   ``op_done_ready``, in, 1, clk,
   ``op_done_data``, out, 24, clk, completion record
   ``vrf_valid``, in, 8, clk, bit ``l`` for lane ``l``
   ``vrf_ready``, out, 8, clk,
   ``vrf_data``, in, 512, clk, "lane ``l`` on ``[64l+63:64l]``, one index a transfer"
   ``bank_valid``, out, 8, clk, bit ``b`` for bank ``b``
   ``bank_ready``, in, 8, clk,
   ``bank_data``, out, 896, clk, "bank ``b`` on ``[112b+111:112b]``, bank request"
   ``tlb_req_valid``, out, 1, clk,
   ``tlb_req_ready``, in, 1, clk,
   ``tlb_req_vpn``, out, 36, clk, "VA[47:12], zero in a sync request"
   ``tlb_req_tag``, out, 4, clk, "[2:0] lane, [3] generation, zero in a sync request"
   ``tlb_req_sync``, out, 1, clk, 1 for a barrier request
   ``tlb_rsp_valid``, in, 1, clk,
   ``tlb_rsp_ready``, out, 1, clk,
   ``tlb_rsp_tag``, in, 4, clk, the request's tag
   ``tlb_rsp_ppn``, in, 32, clk, PA[43:12]
   ``tlb_rsp_fault``, in, 1, clk, 1 when there is no valid translation
   ``tlb_rsp_large``, in, 1, clk, "1 for a 2 MB page"
   ``tlb_rsp_sync``, in, 1, clk, 1 for the barrier acknowledge
   "``s_axi_awvalid``, ``s_axi_awready``", "in, out", 1, aclk,
   ``s_axi_awaddr``, in, 12, aclk, byte address
   ``s_axi_awprot``, in, 3, aclk, ignored
   "``s_axi_wvalid``, ``s_axi_wready``", "in, out", 1, aclk,
   ``s_axi_wdata``, in, 32, aclk,
   ``s_axi_wstrb``, in, 4, aclk,
   "``s_axi_bvalid``, ``s_axi_bready``", "out, in", 1, aclk,
   ``s_axi_bresp``, out, 2, aclk, "OKAY 0, SLVERR 2"
   "``s_axi_arvalid``, ``s_axi_arready``", "in, out", 1, aclk,
   ``s_axi_araddr``, in, 12, aclk, byte address
   ``s_axi_arprot``, in, 3, aclk, ignored
   "``s_axi_rvalid``, ``s_axi_rready``", "out, in", 1, aclk,
   ``s_axi_rdata``, out, 32, aclk,
   ``s_axi_rresp``, out, 2, aclk, "OKAY 0, SLVERR 2"
   "``tck``, ``tms``, ``tdi``, ``trst_n``", in, 1, tck, IEEE 1149.1
   ``tdo``, out, 1, tck, changes on the falling edge of ``tck``
   ``scan_in``, in, 64, shift, one a chain
   ``scan_out``, out, 64, shift, one a chain
   ``scan_en``, in, 1, , "shift enable, clock-gate test enable"
   ``test_mode``, in, 1, , "1 in scan, selects the raw reset pins"

Operation word
--------------

.. csv-table::
   :header: bits, field
   :widths: 12, 70

   ``[47:0]``, "base, virtual byte address"
   ``[95:48]``, "stride in bytes, two's complement"
   ``[108:96]``, "vector length ``vl``, 1 to 4096"
   ``[110:109]``, "element size code: 0 for 1 byte, 1 for 2, 2 for 4, 3 for 8"
   ``[111]``, indexed
   ``[112]``, store
   ``[114:113]``, "index scale, a left shift of 0 to 3"
   ``[120:115]``, tag
   ``[127:121]``, "reserved, ignored"

A vector length of 0 or above 4096 is illegal and its outcome is undefined. Element ``e`` runs from 0 to
``vl - 1``. Its virtual address, modulo 2^48, is ``base + e * stride`` for a strided operation and
``base + (index[47:0] << scale)`` for an indexed one, where ``index`` is the element's 64-bit index from the
register-file port, bits 63 to 48 are ignored and the shifted value is cut to 48 bits. An address that is
not a multiple of the element size faults as misaligned and is not translated. Translation uses
``VPN = VA[47:12]`` and gives ``PA = {PPN, VA[11:0]}`` of 44 bits and the line ``PA[43:6]``.

The bank of a line is chosen by ``CTRL.hash_mode``. Mode 0, the reset value, takes the XOR of
``line[3i+2:3i]`` for ``i`` = 0 to 12, with ``line[38:36]`` read as ``{0, line[37:36]}``. Mode 1 takes
``line[2:0]``.

Operation flow
--------------

``op_ready`` is high when every lane has an operation credit, the sequencer has room for one operation
besides the one it is issuing, the completion FIFO (32 entries) has room, the unit is neither in reset nor
owned by memory BIST, and no fault stop is in force. At most 33 operations are accepted and not completed,
32 in the completion FIFO and one offered on ``op_done``. Operations follow each other without draining.
For an
idle unit, an operation accepted in cycle 0 has its group ``g`` (elements ``8g`` to ``8g+7``) issued in
cycle ``1 + g``. Lane ``l`` handles the elements with ``e mod 8 = l``.

Without bank conflicts or TLB misses the unit moves eight elements a cycle, also for back-to-back operations
of vector length 8, and each element's request reaches its bank queue within 16 cycles of its group's
issue. The testbench measures this as the cycle of acceptance at the bank port, less the issue cycle, less
the 5 cycles from the queue write to the bank port on an empty path (the specification, section Pipeline
and latency).

Bank request
------------

.. csv-table::
   :header: bits, field
   :widths: 12, 70

   ``[37:0]``, "line, PA[43:6]"
   ``[43:38]``, the operation's tag
   ``[44]``, store
   ``[46:45]``, element size code
   ``[53:47]``, "element window ``w``, covering elements ``32w`` to ``32w+31``"
   ``[85:54]``, "element map, bit ``i`` set when element ``32w+i`` accesses this line"
   ``[111:86]``, "reserved, 0"

Every element that is neither faulted nor dropped appears in exactly one bank request, at the bank given by
the hash of its line, and in no other. The request carries no byte offsets. The consumer holds the operation
by its tag and derives each element's offset in the line from it, from base and stride for a strided
operation and from the element's index for an indexed one. The register file sends the indices to the
consumer as it does to the VAGU. The consumer may release an operation and its indices at its ``op_done``.

Requests at one bank are in program order. For one line and one operation, every element in a request is
numbered below every element of that line in any later request, and each element appears once. How the
elements of one line are split into requests is free, because a queue merges only where no other request of
that line and operation stands between. A consumer that applies the requests of a bank in port order, and
the elements of a request in ascending element number, therefore applies two stores to the same bytes in
element order. Order between banks is free.

At each bank the request that completes an operation's elements there is the operation's last request at
that bank. Its acceptance, or for a bank with no request the passing of the operation's end, counts toward
the operation's completion.

Completion
----------

.. csv-table::
   :header: bits, field
   :widths: 12, 70

   ``[5:0]``, tag
   ``[6]``, "fault, 1 when not every element was performed"
   ``[8:7]``, "cause: 0 none, 1 misaligned, 2 translation fault, 3 cancelled"
   ``[20:9]``, "first faulting element, 0 for none and for cancelled"
   ``[23:21]``, "reserved, 0"

Each accepted operation gets exactly one completion, in the order of acceptance. It comes only after the
operation's last request has been accepted at its bank port.

- With cause 1 or 2, every element numbered below the first faulting element was performed and none at or
  above it. The first faulting element is the lowest-numbered one that faults.
- When an operation faults, every younger operation accepted before ``op_ready`` falls is cancelled. None of
  its elements reaches a bank and it completes with cause 3, whatever faults of its own it had.
- ``op_ready`` stays low from the fault until every accepted operation has completed on ``op_done``. The core
  acknowledges the fault by taking those completions.

The core must not reuse a tag before the ``op_done`` of the operation that holds it. The VAGU merges
requests of one tag, so a reused tag could put a new store into an old operation's open entry.

Register-file port
------------------

Each lane has its own port. The register file sends the indices of lane ``l`` in element order of that
lane's elements of indexed operations, one index a transfer, and may send them ahead of the operation. The
lane consumes one index for every one of its elements, including elements that fault, are dropped or belong
to a cancelled operation, so the register file sends all of them. A lane buffers 64 indices.

TLB refill port
---------------

Each lane's micro-TLB holds 24 translations and installs round robin. After a flush or a reset a lane
that touches at most 24 pages, none of them faulting, therefore misses once on each. A lane that misses in
its micro-TLB sends one request, tagged ``{generation, lane}``, and each lane has at most one request
outstanding. Lanes translate every aligned element, also those dropped after a fault and those of a
cancelled operation, so these can send refill requests and count as misses. Responses may come in any
order and are matched by tag. A response with
``tlb_rsp_fault`` set is not installed, and the element completes as a translation fault.

A response with ``tlb_rsp_large`` set gives a 2 MB page. The VAGU ignores ``VPN[8:0]`` and ``PPN[8:0]``
for it, and the entry covers every address with the same ``VA[47:21]``, translated as
``PA = {PPN[31:9], VA[20:0]}``. Otherwise the page is 4 KB.

A barrier stands after every ``rst_n`` release, every end of memory BIST and every flush. While it stands
the VAGU sends no lane request and takes and drops every response but one with ``tlb_rsp_sync`` set. A
barrier that begins with no sync outstanding sends one request with ``tlb_req_sync`` set, so at most one
sync is outstanding. A flush during a barrier whose sync is out sends no further sync. Neither does the end
of memory BIST while a sync sent before the run is unanswered, because the second-level TLB keeps that sync
across the run and no lane request has gone out since. The barrier ends at the acknowledge of the latest
sync sent. An acknowledge with no sync outstanding is taken and dropped, and a response with
``tlb_rsp_sync`` set never matches a lane request. A flush also toggles the lanes' generation
bits and sends the pending misses again after the barrier. A response whose tag does not match a pending
request of its lane and generation is taken and dropped. ``tlb_rsp_ready`` is high from the first cycle
after the ``clk`` domain leaves reset, so stale responses drain at once. Outside reset it falls only for the
hold of a memory BIST start (section Test access port).

The second-level TLB must:

- return the sync acknowledge only after the responses to every request it received before the sync
  request
- cancel, and never answer, every request of this unit that it has not answered when the unit's ``rst_n``
  is asserted, a sync included, so that the barrier after the release starts from a clean port

Configuration registers
-----------------------

AXI4-Lite with 32-bit data and a 12-bit byte address, on ``aclk``. Write address and data may arrive in
either order. One transaction is handled at a time on each of the read and write sides.

.. csv-table::
   :header: offset, name, access, reset, bits
   :widths: 9, 12, 7, 12, 60

   ``0x000``, ID, RO, ``0x56414755``, constant
   ``0x004``, CTRL, RW, ``0x00000001``, "[0] ``merge_enable``, [1] ``hash_mode``, other bits 0"
   ``0x008``, FLUSH, WO, , "a write with ``wdata[0]`` and ``wstrb[0]`` set flushes every micro-TLB, reads return 0"
   ``0x00C``, STATUS, RO, , "[0] idle (no operation accepted and not completed), [1] BIST ownership, [2] fault stop"
   ``0x010``, OPS, RO, 0, "operations completed, wraps"
   ``0x014``, FAULTS, RO, 0, completions with fault set
   ``0x018``, TLB_MISSES, RO, 0, "micro-TLB misses over all lanes, one count for each miss, also when a flush sends its request again"
   ``0x01C``, MERGES, RO, 0, queue merges over all lanes

- A write to a read-only register, and any access to another offset, answers SLVERR and changes nothing. Such
  a read returns 0.
- ``wstrb`` applies per byte to CTRL.
- ID and CTRL reset with ``axi_rst_n``. The four counters belong to the ``clk`` domain and reset with
  ``rst_n``. A BIST run leaves them unchanged.
- The datapath uses its own copy of CTRL, which loads CTRL while ``rst_n`` is asserted and at every write
  of CTRL. After ``axi_rst_n`` alone CTRL therefore reads ``0x00000001`` while the datapath goes on with the
  setting last written, until CTRL is written again or ``rst_n`` is asserted.
- A CTRL write or a flush acts on every operation accepted after its write response.
- Software changes CTRL while STATUS.idle is 1. A change during traffic still delivers every element exactly
  once, but the bank of elements in flight may follow either setting, so the order of one line's requests
  across the change is free.
- A flush orders nothing against operations in flight. Elements already past the micro-TLB keep their
  translations. Software that needs a clean cut flushes with the unit idle.

Test access port
----------------

An IEEE 1149.1 controller with a 4-bit instruction register and no boundary register. Capture-IR loads
``0001``, and Test-Logic-Reset selects IDCODE. Data shifts least significant bit first. The instruction and
the data register outputs change on the falling edge of ``tck`` in Update-IR and Update-DR, so ``tck`` may
stop low in either state after that edge.

.. csv-table::
   :header: IR, instruction, data register
   :widths: 8, 16, 70

   ``0001``, IDCODE, "32 bits, ``0x0A6AB001``"
   ``0100``, MBIST_START, "1 bit, a level written at Update-DR and cleared by ``trst_n``. A change from 0 to 1 requests a run"
   ``0101``, MBIST_STATUS, "50 bits captured: [23:0] done for each macro, [47:24] fail for each macro, [48] start refused, [49] active"
   ``0110``, MBIST_DIAG, "12 bits: [4:0] shifted in select a macro at Update-DR, Capture-DR loads [4:0] the selection and [11:5] its first failing address. A selection of 24 to 31 reads address 0"
   ``1111`` and all others, BYPASS, 1 bit

Macro ``m = 3 * lane + k`` is the index buffer for ``k`` = 0, the queue's low half for 1 and its high half
for 2.

- To start a run, write 1 to MBIST_START. To start again, write 0 and then 1. Neither a TAP reset nor a
  write of 0 starts a run. A start written while ``rst_n`` is low is lost. Write 0 and then 1 after the
  release.
- From a start request the VAGU holds ``op_ready``, ``vrf_ready`` and ``tlb_rsp_ready`` low for 6 ``clk``
  cycles and then decides. A start is taken only with the datapath idle (STATUS.idle and every buffer
  empty). Otherwise,
  and for a start while a run is active, it is refused and bit 48 is set until the next start that is taken.
- A start that is taken clears the done, fail and address bits and sets bit 49 and STATUS bit 1. All 24
  macros are done about 3,100 ``clk`` cycles after the start request, and bit 49 then clears. The top
  testbench measures 3,095 cycles from the falling ``tck`` edge in Update-DR to ``op_ready`` rising.
- A macro passes when its done bit is 1 and its fail bit 0. MBIST_DIAG gives the first failing address of
  a failing macro, and 0 for a passing one.
- ``rst_n`` or ``trst_n`` during a run aborts it. Bit 49 clears, and the done bits of the aborted run are
  not a pass.
- The results are stable whenever bit 49 is 0.

Where requests meet
-------------------

.. csv-table::
   :header: case, outcome
   :widths: 30, 70

   "two or more elements of one group on one line", "one request in the slot of the lowest lane that holds the line, with a map bit for each element"
   "two requests of one group for one bank", "one a cycle, lowest slot first, and the group holds until all have left. Their lines differ, so their order is free"
   "one line in two operations", "never merged. The older operation's requests reach the bank first"
   "a tag reused before its ``op_done``", "forbidden to the core. A store of the new operation could merge into the old operation's open entry"
   "requests of one line, tag and window in consecutive cycles", "merged into the newest such entry or placed in new entries behind it. The bank sees the elements in element order, each once"
   "a request marked last that matches an older entry", "merged only if the match is the queue's newest entry, otherwise a new entry. The operation's last request at the bank is accepted before its ``op_done``"
   "a request that matches the entry being issued", "the entry closes the cycle before its read. The request merges before that or goes into a new entry behind it, and the bank sees its element exactly once either way"
   "duplicate indices, or stride 0, in a gather or scatter", "the elements share a request or follow in later requests of the same line, in element order. Stores to the same bytes take effect in element order under the consumer's rule above"
   "a refill response after a flush or a reset", "taken and dropped under the barrier. The miss is sent again with the new generation"
   "a sync acknowledge with no sync outstanding", "taken and dropped. It never matches a lane request"
   "a sync unanswered when memory BIST starts", "still outstanding after the run. No further sync goes out, and no lane request before its acknowledge. Responses to requests sent before the run are dropped under the barrier"
   "a flush while a miss is outstanding", "the lane's request is sent again after the barrier. The lane never waits on a dropped response"
   "a fault with younger operations accepted", "the younger ones are cancelled and reach no bank"
   "memory BIST against the datapath", "``op_ready``, ``vrf_ready`` and ``tlb_rsp_ready`` fall for 6 cycles before the decision, so no transfer meets the start. A start is refused unless the datapath is idle. While BIST owns the macros the datapath is in reset and its ports as in reset. The datapath leaves BIST from reset"
   "one macro address read and written in one cycle", "never happens. Queue writes go to free entries or to open entries, and the entry to read is closed a cycle before. Index buffer writes need a credit, which returns only after the slot has been read"
   "AXI4-Lite read and write of one register together", "order free. The read returns the value before or after the write"

Resets at the ports
-------------------

With ``test_mode`` low, ``rst_n`` and ``axi_rst_n`` each pass a synchronizer of two asynchronous stages and
two plain ones, so its output changes after the 2nd rising edge of its clock when the pin falls and after
the 4th when the pin rises. The rising edges of the pin's clock are numbered from the first one after
the pin changes. A port transfers at the edge that samples its valid and ready both high, and logic resets at the
edge at which it takes its reset values.

After ``rst_n`` falls, the top logic on the synchronizer's output (statistics counters, BIST ownership)
resets at edge 3, the top datapath one register later at edge 4, and the lanes, which register their reset
once more, at edge 5. The datapath's copy of CTRL loads CTRL from edge 3. After ``rst_n`` rises the
synchronized logic runs from edge 5 and the lanes from edge 7. The top datapath stays in reset through
edge 8 and runs from edge 9, so that no operation or credit meets a lane still in reset.

Every ready output closes one edge ahead of the logic behind it, so no port takes a transfer at an edge at
or after which that logic resets. A valid output comes from a register of that logic, so its last offer
is at the reset edge itself and carries what the logic held before it. Both kinds open again only after the
logic behind them runs.

.. csv-table::
   :header: port, "last transfer after ``rst_n`` falls", logic behind it resets, "first transfer after ``rst_n`` rises"
   :widths: 20, 18, 30, 32

   ``op_ready``, edge 3, "edge 4, lanes edge 5", edge 10
   ``vrf_ready``, edge 3, "edge 4 (VRF slice), edge 5 (index buffer)", edge 10
   ``tlb_rsp_ready``, edge 3, edge 4 (refill arbiter), "edge 10, responses dropped under the barrier"
   ``tlb_req_valid``, edge 4, edge 4 (refill arbiter), "edge 10, the sync request"
   ``bank_valid``, edge 4, edge 4 (bank slice), with traffic
   ``op_done_valid``, edge 4, edge 4 (sequencer), with traffic
   AXI4-Lite, "working, CTRL kept", "counters at edge 3", unchanged
   TAP, unchanged, , unchanged

- ``rst_n`` alone empties every queue, buffer, FIFO and micro-TLB and clears the credit counters, the fault
  stop and the statistics counters. Operations in flight are lost without a completion, and the core resets
  its side with it. A transfer taken up to the last edge above counts, and requests and completions offered
  up to edge 4 belong to operations that the reset loses. The second-level TLB cancels this unit's
  unanswered requests.
- ``axi_rst_n`` alone returns ID and CTRL to reset and holds ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` low. Counted in ``aclk`` edges, these take their
  last transfer at edge 2, the AXI4-Lite logic resets at edge 3, runs again from edge 5 after the pin
  rises, and the ready outputs rise for a first transfer at edge 6. A transaction in flight is lost, as the
  manager is reset with it. The datapath runs on with the hash and merge setting last written to CTRL,
  although CTRL reads its reset value, and it may see one extra micro-TLB flush.
- ``trst_n`` alone sets the TAP to Test-Logic-Reset at once with IDCODE selected, and aborts a BIST run.
  It resets the TAP's registers asynchronously, as IEEE 1149.1 allows, and the tester raises it with
  ``tck`` held low. The controller moves on the first ``tck`` edge after the pin rises. ``tdo`` carries no data outside the
  Shift states. The datapath is untouched unless BIST owned it, in which case it leaves BIST from reset as
  below.
- While BIST owns the macros the ``clk`` ports behave as during ``rst_n``, and when ownership ends they
  behave as after ``rst_n`` rises, except that no sync request goes out while one sent before the run is
  unanswered.

An access offered from the first cycle after a pin rises is held by its valid until ready rises and is then
taken once: an operation or an index at edge 10, an AXI4-Lite address or data at ``aclk`` edge 6, and a TAP
step at the first ``tck`` edge. A refill response offered then is taken at edge 10 and dropped.

With ``test_mode`` high the pins replace the synchronizers' outputs and the tester controls resets,
changing a reset pin only while the clocks are stopped.

Lane ports
----------

The eight lanes are one hardened ``vagu_lane``. Credits are one-cycle pulses, and the sender counts them from
its reset value. The spine edge carries every port except ``vrf_*`` and ``bank_*``, which sit on the outer
edge. Every port is driven by a flop or feeds a flop, with at most a buffer between.

.. csv-table::
   :header: port, dir, width, use
   :widths: 18, 5, 6, 60

   ``clk``, in, 1,
   ``rst_n``, in, 1, "synchronous, active low, registered in the lane"
   ``bist_own``, in, 1, "holds the datapath in reset, not the BIST engine"
   ``bist_start``, in, 1, one-cycle pulse
   ``bist_done``, out, 3, "[0] index buffer, [1] queue low half, [2] queue high half, levels, cleared at start"
   ``bist_fail``, out, 3, as ``bist_done``
   ``bist_diag``, out, 21, "first failing address: [6:0] index buffer (bit 6 zero), [13:7] queue low, [20:14] queue high"
   ``seq_valid``, in, 1, one operation broadcast
   ``seq_data``, in, 121, ``op_data[120:0]``
   ``seq_credit``, out, 1, "one operation left the 8-entry operation FIFO, sequencer starts at 8"
   ``req_valid``, out, 1, "one element result to the coalescer, in element order"
   ``req_data``, out, 43, "[37:0] line, [40:38] bank, [41] fault, [42] cause (0 misaligned, 1 translation)"
   ``req_credit``, in, 1, "one coalescer FIFO entry freed, lane starts at 8"
   ``xbar_valid``, in, 1, request or end marker into the queue
   ``xbar_data``, in, 87, "bank request bits [85:0], and [86] last"
   ``xbar_credit``, out, 1, "one queue entry freed or one request merged, crossbar starts at 128"
   ``bank_valid``, out, 1, "entry to the bank slice, in allocation order"
   ``bank_data``, out, 87, as ``xbar_data``
   ``bank_credit``, in, 1, "one slice entry freed, lane starts at 8"
   ``vrf_valid``, in, 1, one index from the VRF slice
   ``vrf_data``, in, 64,
   ``vrf_credit``, out, 1, "one index consumed, slice starts at 64"
   ``tlb_req_valid``, out, 1, "pulse, at most one outstanding"
   ``tlb_req_vpn``, out, 36,
   ``tlb_rsp_valid``, in, 1, pulse
   ``tlb_rsp_ppn``, in, 32,
   ``tlb_rsp_fault``, in, 1,
   ``tlb_rsp_large``, in, 1, "2 MB page, as at the top port"
   ``cfg_flush``, in, 1, pulse
   ``cfg_hash_mode``, in, 1, level
   ``cfg_merge_enable``, in, 1, level
   ``stat_tlb_miss``, out, 1, pulse for each miss
   ``stat_merge``, out, 1, pulse for each queue merge
   ``scan_in``, in, 8,
   ``scan_out``, out, 8,
   ``scan_en``, in, 1, clock-gate test enable
   ``test_mode``, in, 1,
   ``lane_id``, in, 3, "the instance's lane number, tied at the top"

Bit 86 of a lane entry marks the last transfer of an operation to that queue. In an operation's last group
every lane queue gets exactly one transfer with it set, on its final request or as an end marker with an
empty map, tag, line 0, sent in the group's first cycle. End markers never merge and never reach a bank port,
and bit 86 is 0 at the top's bank port.

When ``cfg_merge_enable`` is 1 a lane queue merges a request into the newest open entry with the same line,
tag and window if that entry is among its four newest, ORing the maps and the last bit. A request marked
last merges only into the queue's newest entry. The queue issues entries in allocation order. On an empty
queue with a bank credit a request on ``xbar_valid`` in cycle ``c`` gives ``bank_valid`` in ``c + 5``. That
is a fixed latency Q of 4 cycles from the input register, in whose cycle the open-entry compare is made, and
the write comes in the next cycle. The queue returns one ``xbar_credit`` for each merge and each entry issued.
The top may take up to 4 cycles from ``bank_valid`` to ``bank_credit`` without lowering the queue's rate.
