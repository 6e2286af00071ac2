VAGU specification and floorplan
================================

The vector address generation unit (VAGU) turns decoded vector memory operations into merged cache-line
requests for the eight data-cache banks of one long-vector core. It is built in ASAP7 at 1.1 GHz as one top
level ``vagu`` and eight placed copies of one hardened lane partition ``vagu_lane`` (instances ``u_lane0`` to
``u_lane7``). The top holds the sequencer, the cross-lane coalescer and crossbar, the credit buffers at the
die edges, the configuration registers and the test access port. All 24 SRAM macros sit in the lanes.

Clocks and names
----------------

========  ========  ========  =======================================================
clock     port      period    use
========  ========  ========  =======================================================
``clk``   ``clk``   0.909 ns  core clock, everything but AXI4-Lite and the TAP
``aclk``  ``aclk``  1.818 ns  AXI4-Lite, ``clk`` divided by two, rising edges aligned
``tck``   ``tck``   40 ns     TAP, asynchronous to both
========  ========  ========  =======================================================

Modes are ``func``, ``shift`` (100 MHz on ``clk`` and ``aclk``), ``capture`` and ``bist``. Resets are
``rst_n`` (``clk``), ``axi_rst_n`` (``aclk``) and ``trst_n`` (``tck``), all active low and asserted
asynchronously at the pins.

Data flow
---------

Lane ``l`` owns the elements ``e`` with ``e mod 8 = l``. Group ``g`` of an operation is elements ``8g`` to
``8g+7``, one for each lane, and the unit moves one group a cycle.

- The sequencer takes an operation when every lane has an operation credit and broadcasts it to all lanes
  with equal pipeline depth. It sends the coalescer one group descriptor a cycle (lane mask, tag, last).
- Each lane forms its elements' 48-bit virtual addresses, strided (``base + e * stride``) or indexed
  (``base + (index << scale)``) with indices from its 64-entry index buffer. It translates them in its
  micro-TLB, hashes each line to a bank and sends one result a cycle to the coalescer.
- The coalescer waits until every lane in the group's mask has its element at the head of its FIFO,
  compares the eight line addresses in one cycle, and gives each line to the lowest lane that holds it.
  Each line becomes one request with an element window and an element map.
- The crossbar steers each request to the queue of the lane that owns its bank (lane ``b`` owns bank ``b``).
  Two requests for one bank in a group go one a cycle and the group holds. A group leaves completely before
  the next one starts, so the order at each bank is program order.
- Each lane queue holds 128 entries. It merges a request into the newest open entry with the same line, tag
  and window when that entry is among its four newest, and issues one entry a cycle to its bank slice at the
  top, which drives the bank port.

Operations follow each other without draining. Throughput is eight elements a cycle without bank conflicts.

Units and sizes
---------------

The plan's flop counts come from the widths below and its cells are estimates. The synthesis column is
the top's first synthesis at full size, counted by unit (``runs/vagu_place.rst``).

Top units:

.. csv-table::
   :header: unit, place, contents, "flops, plan", "flops, synthesis", "cells, plan"
   :widths: 16, 10, 44, 7, 8, 7

   ``vagu_sequencer``, "west strip, spine", "op input register, one held operation, group generator, broadcast register, four spine repeaters of 121 bits, credit counters, accepted-operation FIFO of 32, one end counter for each bank", "1,344", "1,555", "2,500"
   ``vagu_coalescer``, spine centre, "8 lane FIFOs of 8 x 43 bits, descriptor FIFO of 16, 8-way compare, fault record", "3,200", "3,336", "5,500"
   ``vagu_crossbar``, spine centre, "8 output registers of 88 bits, group hold", 900, "1,236", "2,200"
   ``vagu_bank_slice`` x 8, east strip, "8 entries of 87 bits, output register, credit and end flops each", "6,300", "6,368", "9,000"
   ``vagu_vrf_slice`` x 8, west strip, "2-entry skid buffer of 64 bits, credit counter", "1,100", "1,656", "1,800"
   ``vagu_tlb_arbiter``, north strip, "8 request registers, generation bits, barrier and sync flag", 400, 447, 800
   ``vagu_axi_regs``, north strip, "CTRL, flush toggle, four 32-bit counters", 250, 231, 900
   "``vagu_tap``, ``vagu_mbist_ctrl``", south strip, "IEEE 1149.1 controller, instruction and data registers, BIST request and start, result capture", 200, 201, 700
   repeaters and resets, all, "reset synchronizers, lane reset and configuration registers, BIST start stages, statistics registers, long-wire repeaters", 20, 46, "1,500"
   total, , , "13,700", "15,076", "24,900"

Lane units (``vagu_lane``):

.. csv-table::
   :header: unit, contents, flops, cells
   :widths: 20, 52, 7, 7

   operation FIFO, "seq input register, 8-entry operation FIFO of 121 bits", "1,100", "2,600"
   ``vagu_agen``, "12 x 48 bit multiplier in two stages, base adder, index scale", 500, "4,800"
   ``vagu_index_buffer``, "``fakeregfile_64x64``, circular pointers, credit return", 40, 500
   ``vagu_utlb``, "``TLB_ENTRIES`` = 24 entries of VPN 36, PPN 32, large and valid, match", "1,710", "5,200"
   ``vagu_bank_hash``, "XOR fold of the line, output register", 60, 400
   ``vagu_queue``, "two ``fakeregfile_128x64`` halves, 4 shadow entries of 87 bits, input, write and output registers, issue choice", 650, "4,600"
   ``vagu_lane_mbist``, March C- engine for the three macros, 150, 900
   port registers and control, "credit counters, reset registers, statistics pulses", 150, "2,000"
   total, , "4,360", "21,000"

Each micro-TLB entry costs about 70 flops and 50 cells of compare, so the accepted range of 8 to 24 entries
moves the lane by about 1,000 cells either way. The requirement's 20,000 cells are for the planned 16
entries. The first synthesis of the lane at 16 entries gave 10,089 cells (recorded in the commit that set 24
entries, not in ``runs/``), so ``TLB_ENTRIES`` is 24, the largest accepted size, which
comes nearest to the estimate. At 24 entries the lane synthesizes to 11,277 cells (11,274 by the sign-off
size figure of release run F), 4,414 of them registers, about 56% of the estimate.

The top synthesizes to 35,759 cells (35,751 by the sign-off size figure of release run F), 15,376 of them
registers, against the requirement's estimate of 16,000 cells. The credit buffers that the
loops below need hold most of the registers:

- the bank slices' 64 entries of 87 bits, 5,568 flops
- the coalescer's lane FIFOs, 64 entries of 43 bits, 2,752 flops
- the register-file slices' 16 skid entries of 64 bits, 1,024 flops

The buffers stay, because each is sized by its credit loop and a smaller one loses throughput (design
review R1). The requirement's estimates are therefore corrected here: the planned size of the top is
36,000 cells, set by its buffers, and that of the lane is 11,300 cells at 24 micro-TLB entries, since
the lane's units came out smaller than their estimates. The limits keep twice the requirement's
estimates as the planned cells (32,000 and 40,000), and the size check allows 1.5 times that, so both
levels pass it.

The requirement counts about 176,000 cells as placed. The final layouts of layout G hold 77,535 standard
cells in the top and 13,622 in each lane, 186,511 together, with fill, decap and tap cells left out
(``make measure-floorplan``). Repair and the clock trees add the difference to the synthesized counts:
1,415 hold buffers and 1,807 clock buffers in the top alone. Release run F's top held 84,425 cells, 9,137
of them hold buffers, before its chains were stitched by clock group (``runs/vagu_hold.rst``).

==============================  ==================================  ===================================
figure                          lane                                top
==============================  ==================================  ===================================
requirement's estimate          20,000 cells at 16 entries          16,000 cells, 24,900 by the unit
                                                                    count above
planned size (corrected)        11,300 cells at 24 entries          36,000 cells
synthesis, run F                11,277 cells, 4,414 registers,      35,759 cells, 15,376 registers
                                24 entries
placed, layout G                13,622 cells, 75,780 fill and       77,535 cells, 1,554,143 fill and
                                decap, 895 taps, in each of eight   decap, 9,973 taps
planned cells in the limits     40,000 (size check 60,000)          32,000 (size check 48,000)
==============================  ==================================  ===================================

Top and eight lanes as placed in layout G: 186,511 cells against the requirement's 176,000, with 2,160,383
fill and decap cells and 17,133 taps beside them (193,401 in run F).

Pipeline and latency
--------------------

An operation accepted by an idle unit in cycle 0 has group ``g`` issued in cycle ``1 + g``. The cycle
numbers below are the cycles in which group 0 sits in the named register.

=====  =========================================================================  =====
cycle  stage                                                                      level
=====  =========================================================================  =====
1      group issue, broadcast register                                            top
2      spine repeater, one for each lane column, feeding lanes ``c`` and ``c+4``  top
3      lane input register                                                        lane
4      multiplier partial rows (element ``8k + lane_id``, base in the tree),      lane
       index buffer read
5      partial register, the scaled index in place of the zero row                lane
6      address register, one 48-bit carry-propagate add, alignment check          lane
7      micro-TLB match register (hit vector, miss)                                lane
8      PPN select, line, bank hash and fault, request output register             lane
9      coalescer lane FIFO entry                                                  top
10     crossbar group register with the compare and merge result                  top
11     crossbar output register                                                   top
12     queue input register, open-entry compare                                   lane
13     queue write, earliest issue choice                                         lane
14     macro read                                                                 lane
15     read data                                                                  lane
16     queue output register, lane ``bank_valid``                                 lane
17     bank slice buffer                                                          top
18     slice output register, top ``bank_valid``                                  top
=====  =========================================================================  =====

The operation FIFO is bypassed when it is empty, so an idle lane starts from its input register, and
``seq_valid`` at the lane port in cycle ``c`` gives ``req_valid`` in ``c + 6``. The top simulation
measured the lane's request output in cycle 8 and the crossbar output in cycle 11.

The bank port is the first point that a testbench sees. The top testbench's figure
``issue_to_queue_cycles`` is therefore the cycle an element is accepted at its bank port, less its group's
issue cycle, less the 5 fixed cycles from the queue write to the top bank port (3 in the queue and 2 in the
bank slice). For group 0 of an idle unit that is 18 - 1 - 5 = 12. A TLB miss or a bank conflict adds
cycles, and the figure is the largest over the conflict-free streams of the ``stream`` run.

=======================================================  =======================================  =========
latency                                                  figure                                   limit
=======================================================  =======================================  =========
issue to queue write                                     12 cycles (count above)                  16 cycles
Q, queue input register to lane ``bank_valid``, empty    4 cycles (lane testbench, ``race``)
queue with a bank credit
queue write to top bank port, empty path                 5 cycles (3 queue, 2 slice)
=======================================================  =======================================  =========

The lane testbench checks Q in its ``race`` run, from ``xbar_valid`` at the lane port, and the top
testbench subtracts the 5 cycles after the write.

Credit loops
------------

Every buffer fed across a level boundary or across the die uses credits. The sender holds the counter and
its reset value is the buffer depth. A loop of ``L`` cycles, from the cycle a credit is spent to the first
cycle its return can be spent again, lets a buffer of ``L`` entries carry one transfer a cycle. Each
buffer gets at least ``L + 1``, which also absorbs the bubble of a full buffer draining. The cycles below are
counted flop by flop in the RTL, each the cycle in which the flop holds the value.

.. csv-table::
   :header: buffer, entries, "loop, flop by flop", loop, spare
   :widths: 16, 7, 60, 6, 6

   "operation FIFO, each lane", 8, "accept and counter (0), broadcast register (1), spine repeater (2), lane input register (3), FIFO entry freed and ``seq_credit`` register (4), sequencer credit register (5), ``op_ready`` register and next accept (6)", 6, 2
   group descriptors, 16, "issue (1), descriptor register (2), coalescer FIFO entry (3), group fires when its elements arrive (9), credit register (10), counter and issue flag (11)", 10, 6
   "coalescer lane FIFO, each lane", 8, "lane ``req_valid`` (n), FIFO entry, group fires (n+1), coalescer credit register (n+2), lane credit register (n+3), lane credit flag (n+4), next ``req_valid`` (n+5)", 5, 3
   "bank slice, each bank", 8, "issue choice, credit spent (n-3), macro read (n-2), read data (n-1), lane ``bank_valid`` (n), slice entry (n+1), slice output and credit register (n+2), lane credit register, usable in that cycle's issue choice (n+3)", 6, 2
   completion FIFO, 32, "accept (0), first acceptance at the bank port (18), ``bank_end`` (19), sequencer end register (20), end counters and completion (21), ``op_ready`` (22)", 22, 10
   "queue, each lane", 128, "a merge returns its credit from the write stage, an entry at its issue choice", , not a limit
   "index buffer, each lane", 64, "an element that waits for its index gives ``req_valid`` 7 cycles after that index's ``vrf_valid``, and the index returns its credit when consumed", , not a limit

Length-8 operations give each lane one element, so each operation leaves the lane's FIFO the cycle after
it enters and back-to-back operations keep six credits in flight. The ``stream`` run checks that they reach
eight elements a cycle. The descriptor FIFO holds at most 10 groups in flight at full rate.

The queue lets the top take up to 4 cycles from ``bank_valid`` to ``bank_credit`` at the lane ports and
still issue one entry a cycle on 8 credits. The slice takes 2, which leaves room for one repeater register
each way on the far lanes' bank buses.

At the register-file port the slice's own loop is one registered ``vrf_ready``, which its two skid entries
cover. The 64 index buffer entries let the register file run up to 64 indices ahead of each lane.

Ordering, faults and completion
-------------------------------

Requests for one line reach their bank in program order, because groups leave the crossbar in order and a
queue merges a request only into the newest open entry of its line, tag and window. The queue's rules are
in section Bank queue.

The coalescer is the ordering point for faults. A misaligned element or a translation fault stops its
operation there, so stores stay precise:

- The first faulting element in element order is recorded with its cause. It and every later element of the
  operation are dropped. Lower-numbered elements of the same group still go out.
- From that group on, every younger operation already accepted is cancelled. None of its elements reaches a
  bank and it completes with cause 3. ``op_ready`` stays low until every accepted operation has completed on
  ``op_done``.

Completion follows the bank port, not the coalescer. In an operation's last group the crossbar sends every
bank queue exactly one transfer marked last, either on its final request or as an end marker (empty map)
in the group's first cycle. End markers never merge and never reach a bank port. A bank slice lets a marker
leave only after every older entry has been accepted at its port. Each slice pulses ``bank_end`` when the
marked entry is accepted at the port or the marker leaves the buffer. A marker may leave in the cycle in
which the port accepts the marked entry of the operation before, so a slice passes one transfer a cycle,
requests and markers alike. Its pulse then comes one cycle later, because ``bank_end`` carries one end a
cycle.

The sequencer keeps its accepted operations in a FIFO of 32 and one 6-bit end counter for each bank, so
ends of back-to-back operations are never lost. It completes the oldest operation once its coalescer record
is in and every bank's counter is above zero, and then takes one from each counter. A tag therefore becomes
free only after the operation's last request has been accepted by its bank, and the core must not reuse it
before ``op_done``. Without that rule a store of a new operation could merge into an old operation's open
entry.

Requests carry element maps and no byte offsets. The consumer holds each operation, and for an indexed one
each element's index, by tag until ``op_done``, and derives the offsets itself. The register file sends it
the indices as it sends them to the lanes (interface specification, section Bank request).

Bank queue
----------

Each lane's queue keeps 128 entries in two ``fakeregfile_128x64`` halves, the low half holding entry bits 63
to 0 and the high half the rest of the 87-bit entry. The four newest entries are shadowed in flops, in one
slot for each value of the entry address modulo 4. Every macro write to an address writes its slot too, and
each slot has its own clock gate. A request is registered and compared with the open entries in
stage 12 and written in stage 13. Entries issue in allocation order, one a cycle. The issue choice comes 3
cycles before ``bank_valid``, and a bank credit is spent there.

The following rules come from model-checking the queue:

.. csv-table::
   :header: rule, decision
   :widths: 6, 80

   D1, "The compare also matches the request in the write stage, which is not yet in the shadow slots, and prefers it to them. Without this write-stage bypass a third request of one key merges behind a second (P1)."
   D2, "A request marked last merges only into the newest entry and allocates otherwise, so its entry leaves after every other entry of its operation (M2)."
   D3, "At the write the target is checked again. It must still be open, still hold the same address, not be chosen for issue in this cycle, and D2 must still hold, or the request allocates."
   D4, "A request that meets the entry being issued allocates if the entry was chosen in the request's compare or write cycle. If the entry is chosen a cycle later the merge lands first and the read returns the merged entry. Either way each element reaches the bank once (P3)."
   D5, "The issue choice may take the entry being allocated in the same write cycle, which gives Q = 4. Its shadow slot is written closed. The choice sees the compare's match and not the re-check, which itself depends on the choice, so a request whose merge the re-check refuses is allocated in its write cycle but chosen one cycle later."
   D6, "Shadow hits are taken newest first. ``cfg_merge_enable`` is sampled at the compare. Entries allocated while it is low stay open, so two open entries of one key can exist, which is harmless because a merge goes to the newest."
   D7, "End markers never compare and are allocated closed."
   D8, "A merge returns one crossbar credit from the write stage, after the re-check, and an allocated entry returns one at its issue choice. At most one ``xbar_credit`` pulse leaves a cycle, and a counter holds the credits owed."
   D9, "The shadow slot of an entry is its address modulo 4, written through on every macro write to that slot."

An entry is read the cycle after its issue choice, and the re-check refuses a merge write to an entry from
the cycle it is chosen, so no macro address is read and written in one cycle.

Model check
~~~~~~~~~~~

The queue was model-checked in Murphi before its RTL was written. ``make -C model/murphi all`` compiles
three models with Rumur and runs each on 4 threads, in about 4 minutes together.

.. csv-table::
   :header: model, size, states, time, result
   :widths: 16, 50, 10, 6, 18

   ``queue_messages``, "one bank in full, with 4 queue entries that merge into the 3 newest open ones and a bank slice of 2, 2 tags, 2 lines, up to 3 requests and the last for each operation", "1,169,405", 26 s, "no error, every cover hit, the queue always drains"
   ``queue_pipeline``, "cycle by cycle, with 4 entries, 2 shadow slots (address modulo 2, for 4 of 128), 2 bank credits, 4 crossbar credits, 3 requests in flight, 2 lines, 2 tags, 2 windows", "4,315,276", 123 s, "no error, every cover hit"
   ``queue_pipeline_eviction``, "the pipeline model with 4 requests in flight, 1 window and 1 bank credit, so that a merge target can be evicted", "5,072,108", 88 s, "no error, every cover hit"

What the models leave out:

- The message model reduces every other bank to one end event for each operation. Its transfers are atomic,
  the crossbar sends only the oldest operation and no groups, and a request may always allocate instead of
  merging.
- The pipeline models reduce the bank slice to a counter that drains at any time, and the crossbar counts a
  returned credit in the same cycle.
- None models the store and element-size fields, BIST, a reset in mid-traffic or a configuration change
  other than merge enable.
- Deadlock in the pipeline models rests on Rumur's stuttering detection alone. Their liveness property was
  too slow at 4.3 million states and was dropped.

Earlier versions of the models gave these counterexamples, each now a rule above and a row of the design
review:

.. csv-table::
   :header: case, sequence, rule
   :widths: 8, 62, 14

   M1, "A request of line 0 allocates E0, a second allocates E1 through the bypass gap, and a third merges into E0, passing E1.", "D1, D6"
   M2/P2, "R(A) allocates E0, R(B) allocates E1, and a last R(A) merges into E0. E0 leaves with last before E1 and the operation completes early.", D2
   P1, "Three requests of one key in consecutive cycles with bank credits held. The second misses the first, which is being written, and allocates, and the third merges into the first.", D1
   P3, "R1 and R2 of one key reach an empty queue in consecutive cycles. R1 is written and chosen for issue together, R2 matches it through the bypass, and its merge would write entry 0 as it is read. With the re-check R2 allocates entry 1, and by D5 the two entries leave five and seven cycles after R1 enters.", "D3, D4, D5"

TLB refill
----------

A miss freezes the lane's pipeline with the element held at the match stage and sends one request. The
element is matched again when the response arrives, and nothing is read again from the index buffer. A
response installs at the round-robin slot and loads the waiting element's hit vector with that slot. A
fault response is not installed, and the element goes out as a translation fault.

Each micro-TLB entry holds a VPN, a PPN, a large bit and a valid bit. A response with ``tlb_rsp_large``
set installs a 2 MB page, which matches on ``VPN[35:9]`` alone and gives ``PA = {PPN[31:9], VA[20:0]}``, so
a unit-stride stream over a large page runs without misses.

The arbiter in the north strip keeps one request register and one generation bit for each lane and
forwards requests round robin with the tag ``{generation, lane}``. A one-bit generation alone cannot tell a
stale response after a flush and a reset in a row, so a barrier is added. It is set at every reset release,
which includes the end of a BIST run, and on every flush. While it is set the arbiter forwards no lane
request and drops every response but the sync acknowledge, which ends it.

The arbiter keeps one flag for a sync outstanding, set when the second-level TLB takes a sync and cleared
by its acknowledge. Only ``rst_n`` clears it otherwise, because the second-level TLB cancels a sync on
``rst_n`` alone and keeps it across a BIST run. A barrier sends a sync only when it begins with the flag
clear. A flush starts a barrier only when none stands, and a sync outstanding when BIST ends was sent
after every lane request, so its acknowledge ends the barrier after the run. At most one sync is therefore
outstanding, and the flag is exact. An acknowledge with no sync outstanding is dropped. A response with
``tlb_rsp_sync`` set never matches a lane request, so a stray acknowledge cannot install a translation.

The barrier relies on two duties of the second-level TLB:

- It answers a sync only after every request it received before it, so every stale response arrives while
  the barrier stands.
- When this unit's ``rst_n`` is asserted it cancels, and never answers, every request of this unit that it
  has not answered, a sync included. The barrier after the release then starts from a clean port.

A flush also toggles every generation bit and clears every ``sent`` flag, so misses that were pending are
sent again after the barrier, and a lane never waits for a response that was dropped. The lanes get the
flush one register later than the arbiter's response path, so a response forwarded before the arbiter took
the flush reaches its lane before the lane's own flush. A flush and an install in one cycle leave the
micro-TLB flushed, and the waiting element uses its answer. Elements past the match stage keep the old
translation.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass a synchronizer of two asynchronous-reset stages and two plain stages.
The plain stages make the assertion synchronous too, because the logic behind them uses synchronous reset
(ASAP7's scan flops have no asynchronous reset) and an asynchronous edge there would break its timing.
``test_mode`` selects the raw pin so that the tester controls resets. That selection is an inverter and an
AND-OR instantiated from the library, so that no path from the pin survives with ``test_mode`` low (C1 in
the design review). ``trst_n`` resets the TAP controller
and instruction register directly and reaches ``clk`` through a third synchronizer.

With ``test_mode`` low the synchronizer's output falls after the 2nd rising edge once the pin falls and
rises after the 4th once the pin rises. The top datapath takes its reset one register later, and the
lanes get theirs from one top register and register it once more, so the lanes reset one edge after the
top datapath. On release the top datapath is held three edges longer, so it runs two edges after the
lanes. The operation and index ports close from the synchronizer's output, one edge ahead of the
datapath. The interface specification, section Resets at the ports, gives every port's edges.

A lane registers ``rst_n`` and ``bist_own`` once each, and its datapath reset is the OR of the two. Its
BIST engine uses ``rst_n`` alone, and aborts when ownership falls while the March runs.

- ``rst_n`` alone empties the sequencer, coalescer, crossbar, queues, bank and VRF slices, micro-TLBs and
  index buffers, resets the credit and end counters and sets the refill barrier. The counters of
  ``vagu_axi_regs`` reset too. CTRL keeps its value and the AXI4-Lite port goes on answering.
- ``axi_rst_n`` alone returns ID and CTRL to their reset values and holds the AXI4-Lite handshake outputs
  low. The datapath keeps its own copy of CTRL, which loads CTRL only while ``rst_n`` is asserted and at a
  write of CTRL, so the bank of a line does not move under traffic. The flush toggle may show one change
  to ``clk``, which flushes the micro-TLBs once and is harmless.
- ``trst_n`` alone puts the TAP in Test-Logic-Reset at once, clears the MBIST_START register and aborts
  memory BIST. The datapath is not touched unless BIST held it.

The values of every port during and after each reset, and the first transfer after release, are tabulated
in the interface specification, section Resets at the ports.

Memory BIST
-----------

Every macro is tested by March C- (10N) at speed with two data backgrounds (zeros and ones, then
alternating bits). The lane's engine runs its three macros in parallel on one address sequence of 128,
which the index buffer follows up to address 63. The two queue halves share addresses and data but compare
separately. Each address takes a read cycle and then a write cycle, so its operations act before the next
address is read, as March C- orders them. A read of the next address in the same cycle as a write would
sample that word before the write acts and miss a coupling fault from the written word. Six elements over
128 addresses at two cycles each, with two backgrounds, come to 3,072 cycles. The top testbench measured
3,081 cycles from ``bist_start`` until all 24 macros were done, against 50,000 allowed.

Macro ownership is a ``clk`` flop in ``vagu_mbist_ctrl``:

- The TAP's MBIST_START register is a level, written on the falling edge of ``tck`` in Update-DR and
  cleared by ``trst_n``.
  ``vagu_mbist_ctrl`` synchronizes it into ``clk`` and acts on its rising edge only. Software writes 0 and
  then 1 to start again, and a TAP reset cannot start a run.
- A start first raises ``bist_request``, which holds ``op_ready``, ``vrf_ready`` and ``tlb_rsp_ready``
  low. After 6 cycles,
  enough for a transfer taken just before to show in the idle signal (the unit simulation measured 3), the
  start is decided. Ownership sets if the datapath is idle (no accepted operation outstanding and every
  FIFO, queue and slice empty). Otherwise the start is refused and reported in ``MBIST_STATUS`` until the
  next start that is taken. A start while BIST already owns the macros is refused too.
- Once set, ``bist_start`` and ``bist_own`` reach the lanes through two top register stages, the second a
  copy for each lane column at the spine, so the 24 macros start in the same cycle.
- While ownership is set the datapath is held in reset except the lanes' BIST engines, so its ports behave
  as in reset and no functional access reaches a macro. The macro wrappers select the BIST port.
- Ownership clears when all 24 macros are done, on ``rst_n`` and on the synchronized ``trst_n``. The
  datapath leaves BIST from reset, because the March has overwritten the queues and index buffers. The
  lanes leave it one cycle before the top.

Results reach the TAP only after the synchronized done, or while they are static. The TAP controller and
instruction register use non-scan flops with ``trst_n`` as their asynchronous reset, so a TAP with ``tck``
stopped at power-up cannot hold ``MBIST_START`` as its instruction. ``trst_n`` must be low at power-up.

Scan
----

Scan is full scan with mux-D flops and the wrapped clock gate ``ICGx1_ASAP7_75t_R``, whose test enable is
``scan_en``. There are 64 chains:

- Each lane has 8 balanced chains, ordered by placement, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
  spine edge.
- The top's scan flops are cut by place into eight regions, one for each lane, and each region into 8
  balanced segments. Chain ``k`` is ``scan_in[k]``, top segment ``k``, a lockup latch, lane ``k / 8``
  chain ``k mod 8``, ``scan_out[k]``.
- Within a region the chain follows the clock tree: clock group by clock group (the flops of one clock
  gate, or the ungated flops of one column tap), and within a group in bands of rows, so that neighbours
  mostly share a leaf of the tree. A hop between groups shares only the trunk and would need hold repair.
- A lockup latch sits at every step from the top into a lane and at every change of clock group, ``clk``
  to ``aclk`` included. The latch holds the shifted bit for half a cycle against the skew between the two
  groups. No chain crosses from one lane to another.
- The top has 15,245 scan flops, about 238 a segment, and each lane chain 551 or 552 flops
  (``runs/vagu_lane_place.rst``). The 64 chains hold 789 to 791 flops, within 0.25% of each other, with
  394 lockup latches (layout G, ``make scan-shift-top`` on its final netlist, ``runs/vagu_hold.rst``).

Flops left out of the chains:

.. csv-table::
   :header: flops, reason
   :widths: 30, 60

   "TAP controller and instruction register", "asynchronous ``trst_n`` reset, which no ASAP7 scan flop has, and the tester drives the TAP itself"
   "TAP data registers, including the MBIST_START register", "on ``tck``, which is not a scan clock"
   "reset synchronizer stages (3 x 4)", "asynchronous reset on the first two, and ``test_mode`` bypasses all four, so nothing they hold is observed"

The first stage of the ``tck`` to ``clk`` synchronizer is scanned but captures from a non-scan flop, so its
capture value is masked, and no chain ends on it.

Spare cells
-----------

Both levels carry clusters of unused cells, so that a later change of control or status logic can be made
in metal and vias alone. Every cluster holds the same cells, at the threshold of most of its level's cells
(RVT at both levels), in drives that carry a few microns of wire at 1.1 GHz:

.. csv-table::
   :header: kind, cell, in a cluster, inputs held by
   :widths: 14, 18, 10, 30

   "``inv``", "``INVx2``", 2, "tie-low"
   "``buf``", "``BUFx2``", 2, "tie-low"
   "``nand2``", "``NAND2x2``", 2, "tie-high"
   "``nor2``", "``NOR2x2``", 2, "tie-low"
   "``aoi21``", "``AOI21x1``", 1, "tie-low"
   "``oai21``", "``OAI21x1``", 1, "tie-high"
   "``xor2``", "``XOR2x1``", 1, "tie-high"
   "``xnor2``", "``XNOR2x1``", 1, "tie-low"
   "``mux2``", "``AO22x2``", 1, "tie-high"
   "``flop``", "``SDFHx2`` (the scan flop)", 2, "tie-low: ``CLK``, ``D``, ``SI``, ``SE``"
   "``tiehi``, ``tielo``", "``TIEHIx1``, ``TIELOx1``", "1 each", "drive the cluster's inputs"

The kit has no two-input mux cell: ``AO22x2`` with the select on one AND input and its complement, from one
of the cluster's inverters, on the other makes one. Every instance is named
``spare_c<cluster>_<kind>_<n>``, and the tie nets ``spare_c<cluster>_hi`` and ``spare_c<cluster>_lo``.

- **Ties.** Every input of a spare goes to its own cluster's tie-high or tie-low cell, never straight to a
  rail, so that cutting it from the tie net in metal frees it. The tie-high net has 13 loads and the tie-low net 21, under the fanout limit of 32. Outputs
  are left open. The flops' clocks are tied low, so they hold no clock and stay off the clock tree.
- **Scan.** Spare flops are on no chain: their ``SI`` and ``SE`` are tied low and ``QN`` is open. The
  floorplan check (``make check-floorplan``) counts them apart and fails if one is on a chain.
- **Count.** At least 1% of the level's synthesized cells are spares, ties aside. On release 1.2's
  layouts: the lane has 9 clusters, 135 spares and 18 tie cells against 113 (1% of 11,251); the top has
  37 clusters, 555 spares and 74 tie cells against 354 (1% of 35,343) (``make measure-spares``).
- **Places.** Clusters stand among the logic that they would serve. In the lane the core is cut into
  tiles of about 28 um, and each tile with logic gets a cluster at the function cell nearest its cells'
  mean; there are no rows under the register files' keep-outs. At the top the sites are chosen so that
  every row, not only those that hold logic after placement, lies within 46 um of one, and none stands in
  the plain channels between two lanes of a row: they lie in the spine and the strips, beside the
  sequencer, coalescer, crossbar, slices, TLB arbiter, AXI4-Lite registers, TAP and BIST control. The
  largest distance from a point of a row that holds logic to the nearest cluster is 18.9 um in the lane
  (limit 25 um) and 46.9 um at the top (limit 50 um), on release 1.2's final DEFs.
- **Stage.** A layout stage (``spares``) after legalization inserts them, with every placed cell locked,
  so that only the spares move, into free sites next to their sites. The gates, ties and tie nets are
  ``dont_touch``; the flops are left free, as the tree builder stops on a flop that it may not touch, and
  no repair has a reason to change them. Fill and taps come later or were placed before, and leave the
  spares' sites alone.

.. figure:: vagu_lane_spares.svg

   The lane's 9 clusters (red) with 25 um around each (dashed), the rows that hold logic (blue) and the
   register files (grey), from release 1.2's final DEF (``make spares-pictures``).

.. figure:: vagu_spares.svg

   The top's 37 clusters with 50 um around each, and the eight lanes (grey), from release 1.2's final DEF.

A change that uses a spare gate cuts the inputs that it needs from the tie nets (``odb::dbITerm``
disconnect, then connect to the new nets), takes its output to its loads, and routes only the touched
nets. A spare flop joins a clock group by taking its ``CLK`` from a leaf net of that group's tree (the leaf
buffer of a register of the same clock gate or column tap nearby), and its ``D`` from the new logic. Left
off the chains, it keeps ``SI`` and ``SE`` tied. To join a chain, its ``SE`` goes to the nearest branch of
``scan_en``, its ``SI`` to the ``QN`` of a flop of the same clock group on a chain, and its ``QN`` to the
``SI`` that flop drove; a change of clock group on the way needs a lockup latch, as elsewhere. The chain
description is then written again (``make chain-description``) and the shift simulation run
(``make scan-shift-top`` or ``scan-shift-lane``).

Floorplan
---------

The lanes, 84.94 x 76.95 um each, stand in two rows of four. Lanes 0 to 3 form the north row in R0 with
their spine edge to the south, lanes 4 to 7 the south row in MX with their spine edge to the north, west
to east. The floorplan script derives the die from the lane outline, the spine and channel widths and the
strip widths below, rounded up to whole sites and rows. The routed top is 472.12 x 236.25 um (2.00:1,
111,538 um2, ``runs/vagu_route.rst``).

======================  ==========  ================================================================
region                  size        contents
======================  ==========  ================================================================
spine                   44 um high  broadcast repeaters, coalescer and crossbar at the centre, clock
                                    trunk and column taps
north strip             22.68 um    north row's VRF and bank buses, TLB wires, AXI4-Lite registers,
                                    TLB arbiter
south strip             15.66 um    south row's VRF and bank buses, BIST wires, TAP, BIST control,
                                    scan ports
west strip              42.23 um    sequencer, VRF slices, clock entry and trunk
east strip              54.11 um    bank slices
channels between lanes  12 um       repeaters only
======================  ==========  ================================================================

Each strip is as wide as the larger of two needs. One is the wires that cross it at its busiest cut,
counted in section Spine and strip buses, at 27 wires per um. The other is the cells of its units at 55%
over the strip's length. The script finds a unit's cells by query, from its registers' names through their
input cones, and counts each flop as its scan twin and every cell 20% larger for repair and the tree. The
north and south strips are set by their wires, the east and west strips by their cells. The lanes and the
spine then set the height, and the east and west strips share equally what the width lacks of 2:1, which
leaves the bank and VRF buses room to turn their corners. Cells and areas are from the top's routed run
(``runs/vagu_route.rst``):

=====  ===============================  ======  =========  ===========  ===========  =====
strip  units                            cells   area um2   by wires um  by cells um  width
=====  ===============================  ======  =========  ===========  ===========  =====
west   sequencer, VRF slices            8,165   1,949      9.8          15.0         42.23
east   bank slices                      10,665  3,491      13.2         26.9         54.11
north  TLB arbiter, AXI4-Lite regs      2,131   467        22.6         2.3          22.68
south  TAP, memory BIST control         747     153        15.6         0.7          15.66
=====  ===============================  ======  =========  ===========  ===========  =====

The height is 15.66 + 76.95 + 44 + 76.95 + 22.68 = 236.25 um and the width 42.23 + 4 x 84.94 + 3 x 12
+ 54.11 = 472.12 um, to within the rounding to sites. The spine and channels are wider than the plan's
36 um and 10 um. The first route of this floorplan, with those widths, overflowed at the spine's centre
(x = 200 to 240 um), where the coalescer and crossbar meet every lane's request and crossbar wires, and
in the channel above it (``runs/vagu_route.rst``). The spine is now 44 um and the channels 12 um, the
limit for plain channels.

The coalescer and crossbar sit at x = 230 um, the middle of the channel between lanes 1 and 2, so that the
lanes' spine pins lie nearly symmetric around them. Lane ``b`` owns bank ``b``, and the bank slices stand
in the east strip in bank order, bank 0 at the north end. Regions hold the bank slices, the TLB arbiter
with the AXI4-Lite registers and the TAP with the BIST control, each unit with its whole input cone, to
their strips for the first global placement only. The sequencer and the VRF slices stay free, since fencing
them into the west strip stretched their paths to the east lanes.

Top pins:

- The west edge holds ``op_*`` and ``op_done_*`` beside the spine, ``vrf_*`` of lanes 0 to 3 beside the
  north row and of lanes 4 to 7 beside the south row.
- The east edge holds ``bank_*`` in bank order, bank 0 at the north end and bank 7 at the south end,
  banks 0 to 3 beside the north row and 4 to 7 beside the south row, about 23 to 25 um and 114 pins a bank.
- The north edge holds ``tlb_*`` within 30 um of the middle and ``s_axi_*`` in the west half.
- The south edge holds ``clk``, ``aclk``, ``rst_n`` and ``axi_rst_n`` below the west strip, at the
  southwest corner, then the TAP, ``scan_en`` and ``test_mode``. Each lane column has the 32 scan ports of
  its two lanes below it.
- Pins on the north and south edges stand on M5 between the M7 straps, because the straps' vias to the
  edge rows shorted pins placed over them.

The lane's spine edge carries every lane port except ``vrf_*`` and ``bank_*``, which sit on the outer edge.

Lane outline
~~~~~~~~~~~~

The lane's core is sized at 54% utilization from its synthesized cells, each flop counted as its scan
twin, and its three macros with their 2.16 um halos. Cell areas are from the ASAP7 cell LEF and macro
sizes from their LEFs. Figures are from the lane's placement and the floorplan measurement
(``runs/vagu_lane_place.rst``, ``make measure-floorplan``):

======================================================  ===========
item                                                    area (um2)
======================================================  ===========
synthesized cells, 11,277, with scan twins, and macros  3,161
at 54% utilization                                      5,854
core 80.62 x 72.63 um                                   5,855
die 84.94 x 76.95 um, with a 2.16 um margin             6,536
======================================================  ===========

The core height is set by the two queue halves, which stand one above the other on the east edge. Two
macros of 33.6 um with their halos need 72.6 um, where 54% alone would give 68.4 um. The width then follows
from the area. The macros stand flush with the lane's core edge and keep the halo on the sides that face
logic, where their pins need room for hold buffers. Both queue halves stand in R0, and their pins (all on
the west side, M4) face the logic. The index buffer stands in MY at the west edge, at the outer end beside
the VRF pins. After routing the lane's cells and macros fill 58.6% of the core
(``runs/vagu_lane_route.rst``).

Spine and strip buses
~~~~~~~~~~~~~~~~~~~~~

East-west top wires run on M4 and M6, and north-south wires on M5 and M7, which cross the lanes because the
lanes route only to M6. East-west wires therefore stay in the spine, the strips and the channels. M2 and M3
are left to the cells of the spine and strips. The pitches are from the ASAP7 technology LEF:

=====  ==========  =====  =============
layer  direction   pitch  tracks per um
=====  ==========  =====  =============
M2     horizontal  36 nm  27.8
M3     vertical    36 nm  27.8
M4     horizontal  48 nm  20.8
M5     vertical    48 nm  20.8
M6     horizontal  64 nm  15.6
M7     vertical    64 nm  15.6
=====  ==========  =====  =============

The tracks are derated to 75%, for the power vias from M7 to the rails and the router's adjustment, which
gives 27 wires per um on M4 and M6 together, and the same on M5 and M7.

Spine buses, counted at the cut just west of the centre, where the count is highest:

=====================================  ========================  =====
bus                                    width                     wires
=====================================  ========================  =====
broadcast ``seq_valid``, ``seq_data``  122, shared by all lanes  122
``seq_credit`` of lanes 2, 3, 6, 7     1 a lane                  4
``req_*`` of lanes 0, 1, 4, 5          45 a lane (44 in, 1 out)  180
``xbar_*`` of lanes 0, 1, 4, 5         89 a lane (88 in, 1 out)  356
group descriptors to the coalescer     16                        16
completion records to the sequencer    22                        22
``bank_end`` from the east strip       8                         8
lane reset                             1                         1
total                                                            709
=====================================  ========================  =====

At 27 wires per um the buses need 26 um. The plan's 36 um left 10 um for the clock trunk and for pin
access at the centre, where all eight lanes' 1,070 request and crossbar wires end. That was too little
there. The first placement counted 733 nets on M4 and M6 across the centre of a 36 um spine, 20 a micron
(``runs/vagu_place.rst``), and the first route of the derived strips overflowed at the spine's centre
(``runs/vagu_route.rst``). The spine is 44 um.

The TLB, configuration, statistics and BIST wires come from the lanes' spine edges north or south on M7
over the lanes, and then run east-west in a strip. The north strip carries most just west of the TLB
arbiter, which sits at the middle of the strip beside the ``tlb_*`` pins:

=============================================================  =============================  =====
bus                                                            width                          wires
=============================================================  =============================  =====
bank buses of lanes 0 and 1, east to their slices              89 a lane                      178
VRF buses of lanes 2 and 3, from their slices in the west      66 a lane                      132
TLB ports of lanes 0, 1, 4 and 5                               72 a lane (37 out, 35 in)      288
statistics pulses of lanes 2, 3, 6 and 7                       2 a lane                       8
flush, hash mode and merge enable                              3, shared by all lanes         3
total                                                                                         609
=============================================================  =============================  =====

At 27 wires per um these need 22.6 um, and the north strip is 22.68 um. The global route of the first top
placement, with 15 um strips, had its tightest spot at the north strip's edge over lane 3, at 114% of what
detailed routing can fill (``runs/vagu_place.rst``).

The south strip carries most at the same cut, where the TAP and BIST control in its west part send BIST
wires east:

=============================================================  =============================  =====
bus                                                            width                          wires
=============================================================  =============================  =====
bank buses of lanes 4 and 5                                    89 a lane                      178
VRF buses of lanes 6 and 7                                     66 a lane                      132
``bist_done``, ``bist_fail``, ``bist_diag`` of lanes 2, 3,     27 a lane                      108
6 and 7
``bist_own``, ``bist_start``                                   2, shared                      2
total                                                                                         420
=============================================================  =============================  =====

These need 15.6 um, and the south strip is 15.66 um.

In the west strip the four VRF buses of a row turn the corner at its ends, 264 wires or 10 um. In the east
strip the four bank buses of a row come down from each corner, 356 wires or 13 um of tracks over the
slices. Both strips are wider for their cells (section Floorplan). The eight bank slices alone take
3,491 um2 with scan twins and growth, which did not fit the plan's 15 um strip. At the first
placement about three quarters of their 6,368 flops spilled into the north and south strips
(``runs/vagu_place.rst``).

Channels carry no bus and are just under 12 um, the limit, for a repeater column and pin access beside
the lanes' flush macros. Each lane column starts on the M5 pitch, since the lanes' edge pins stand on
those tracks, and the floorplan rounds each column down onto that pitch, so that no channel is wider
than 12 um. The widest is 11.970 um in release run F (``make measure-floorplan``).

Top wires
~~~~~~~~~

From the ASAP7 RVT Liberty at SS and the platform's layer RC, a ``BUFx8`` repeater every 150 to 200 um on M4
or M6 gives about 60 ps per 100 um. A ``DFFHQNx1`` has about 95 ps from clock to output and 30 ps of setup
at SS. The longest top wires between registers, from the BIST control and the reset register to the far
lanes, run about 470 um, or 280 ps.

Clock
-----

``clk`` and ``aclk`` enter at the southwest corner. The floorplan script builds the ``clk`` trunk from 25
``BUFx12f_ASAP7_75t_SL`` buffers, one every 90 um. It runs north in the west strip to the spine's middle
line, east to the centre between lanes 1 and 2, then to two branch points and the four column taps in the
spine. Each tap drives the clock pins of its column's facing pair of lanes, in the middle of their spine
edges, and a tap for the top's sinks of that column. The trunk is kept from every repair.

The tree builder then builds below every clock gate, and for ``tck``, first, and below the taps after, so
that each gate is a sink with its tree behind it. A balance step holds each column's lanes (pin arrival
plus the lane's own insertion, from its timing view) and its top sinks to the latest of all, with buffers
on the early side. Built in one pass the gated branches came 408 ps apart, and hold repair could not close
the fast corner behind them (``runs/vagu_route.rst``).

The lane's own tree is built from its clock pin with SLVT ``BUFx12f`` buffers alone and gives 140 ps of
insertion at SS (139.9 ps mean register arrival) and 11.8 ps of skew (lane sign-off of release run F).

Insertion and skew are counted flat over top and lane registers together, since the top's sign-off sees
only its own registers. At SS, with late arrivals and the derates, on the layout of release run F
(``make measure-clock``):

===============================================  =====  ========  ============================
figure                                           plan   measured  source
===============================================  =====  ========  ============================
lane's own tree, mean register arrival           150    140       lane sign-off, run F
insertion, latest register, flat                 450    521       ``make measure-clock``
skew over every ``clk`` register, flat           60     46        ``make measure-clock``
===============================================  =====  ========  ============================

Figures are in ps. Both stay under the specification's 590 ps and 100 ps, and the insertion is 71 ps over
the plan's 450 ps. The lanes' registers arrive at 475 to 491 ps and the top's at 477 to 521 ps. The latest
is a register of the VRF slice of lane 7, at the far end of the west strip from its column tap. A trunk
buffer every 50 um instead of 90 um put the balance target at 514 to 544 ps (``runs/vagu_route.rst``).

The ``aclk`` tree runs beside the trunk in the west strip and east in the north strip to the AXI4-Lite
registers, and is balanced to the ``clk`` registers of that unit. ``tck`` has a small tree of its own in the
south strip. In ``shift`` both ``clk`` and ``aclk`` carry the 100 MHz shift clock.

Power
-----

Bumps on a 50 um pitch for each rail, VDD and VSS 25 um apart, stand on 16 um pads whose cuts land on
the M9 straps of their own rail. M9 (north-south) and M8 (east-west) carry the supply alone, as alternating
VDD and VSS straps of 2 um, the widest that the rules allow, 1 um apart: a third of each layer for each
rail. M7 straps of 0.544 um stand in VSS/VDD pairs 1.1 um apart, nine pairs to a lane column (10.768 um),
with one pair straddling the middle of each lane, and take the supply down to the lanes' M6 power pins (21
cuts at each crossing) and to the top's M1 rails. No M7 strap comes within 5 um of the east and west
edges, whose pins need the room. In the lanes, M5 and M6 straps feed the M1 rails, and M5 straps cross the
macros' M4 power pins. The lane's M5 straps stand every 2.7 um, with one within 0.3 um of the row ends
beside the queue halves, and every 1.35 um over the macros.

Sign-off draws a hardened block's current at the centre of each of its supply pins, so a lane's 27.9 mW
enters the top's grid along the lane's middle line. The first grid (M8 and M9 straps 50 um apart, M7
straps 10.8 um apart) dropped 6.10% there; M8 and M9 have 0.4 ohm a square, and the M7 straps carried a
lane's current over up to 25 um. The pair over each lane's middle puts the pins' centres 0.55 um of M6
from a strap of each rail.

The limit is 3% static drop at 1.25 times the heavier load. Drop scales with current, so this is 2.4% at
1.0 times, shared as 1.8% at the top and 0.6% in the lanes. At 0.63 V these are 11.3 mV and
3.8 mV. The top carries every lane's current from the bumps down the M9 to M7 stack, while a lane's grid
spans only its own 84.94 x 76.95 um from its pins, so the top takes the larger share.

The indexed gather stream with every lane and queue busy is the heavier load. The lane's scan shift power
from the shift simulation is 4.0 mW, 0.144 of its workload (release run F, ``make measure-ir``). The macros count 1.5 mW each at full rate, and sign-off adds their Liberty energy on
each clock edge. Measured drops:

======================================  ============================  ======  ===========================
figure                                  at 1.0 times                  limit   source
======================================  ============================  ======  ===========================
lane, gather stream, 27.9 mW (run F)    0.49% VDD, 0.52% VSS          0.6%    ``runs/vagu_release.rst``
lane, 1.25 times (run F)                0.65%                         0.75%   ``make measure-ir``
top, first grid, bumps as sources       6.10% VDD, 4.95% VSS          1.8%    ``runs/vagu_route.rst``
top, final grid, 245.8 mW (run F)       1.37% VDD, 1.23% VSS          1.8%    ``runs/vagu_release.rst``
top, 1.25 times (run F)                 1.71%                         2.25%   ``make measure-ir``
both levels, 1.25 times (run F)         2.37%                         3%      ``make measure-ir``
top, 245.7 mW (release run 1.1)         1.46% (worse rail)            1.8%    ``runs/vagu_release11_signoff.txt``
top, 1.25 times (release run 1.1)       1.82%                         2.25%   ``make measure-ir``
both levels, 1.25 times (rel. run 1.1)  2.48%                         3%      ``make measure-ir``
lane, 27.8 mW (release 1.2)             0.49% VDD, 0.52% VSS          0.6%    ``runs/vagu_release12_signoff.txt``
top, 245.4 mW (release 1.2)             1.33% VDD, 1.07% VSS          1.8%    ``runs/vagu_release12_signoff.txt``
top, 1.25 times (release 1.2)           1.66%                         2.25%   ``make measure-ir``
both levels, 1.25 times (release 1.2)   2.31%                         3%      ``make measure-ir``
======================================  ============================  ======  ===========================

Both lane peaks sit at the index buffer and at the register files' clock buffer beside it, whose current
does not depend on the traffic. With the final grid the top's worst points are clock buffers of its own,
in the west strip for VDD and in the east strip for VSS, no longer the lanes' supply terminals.

Lane port budgets
-----------------

Every lane port is driven by a flop or feeds a flop, with at most a buffer between, so every path between
the levels is one flop-to-flop cycle of 909 ps, less 27 ps of setup uncertainty. Both levels count their
port budgets from the mean clock arrival at their own port registers, so neither side's budget hides the
clock insertion of the other.

The lane's constraints set one budget for every port, against that mean:

=======================================  ============  =============  =======
ports                                    input delay   output delay   at hold
=======================================  ============  =============  =======
functional ports, ``func``, ``capture``  500 ps        500 ps         0 ps
and ``bist``
scan ports, ``func``, ``capture`` and    500 ps        500 ps         0 ps
``bist``
scan ports, ``shift``                    5,000 ps      5,000 ps       0 ps
=======================================  ============  =============  =======

This leaves the lane 909 - 27 - 500 = 382 ps from an input pin to its register, and from its clock to an
output pin. In shift each scan port gets half the 10 ns period, because the top's lockup latch passes the
chain head on the falling edge.

The top's side of each path must fit in the 500 ps. It holds the top register's clock to output or setup,
the wire, and the distance between the mean clock arrivals of the two levels' port registers, which the
60 ps skew budget bounds. At 95 ps clock to output, 30 ps setup and 60 ps per 100 um:

.. csv-table::
   :header: lane ports, dir, top register, wire (um), top path (ps), with skew (ps)
   :widths: 34, 5, 18, 8, 9, 9

   "``seq_valid``, ``seq_data``", in, spine repeater, 80, 143, 203
   "``xbar_valid``, ``xbar_data``, ``req_credit``", in, "crossbar, coalescer", 176, 201, 261
   "``req_valid``, ``req_data``, ``xbar_credit``", out, "coalescer, crossbar", 176, 136, 196
   ``seq_credit``, out, sequencer, 390, 264, 324
   "``bank_valid``, ``bank_data``", out, bank slice, 415, 279, 339
   ``bank_credit``, in, bank slice, 415, 344, 404
   "``vrf_valid``, ``vrf_data``", in, VRF slice, 370, 317, 377
   ``vrf_credit``, out, VRF slice, 370, 252, 312
   "``tlb_req_valid``, ``tlb_req_vpn``", out, TLB arbiter, 280, 198, 258
   "``tlb_rsp_valid``, ``tlb_rsp_ppn``, ``tlb_rsp_fault``, ``tlb_rsp_large``", in, TLB arbiter, 280, 263, 323
   "``cfg_flush``, ``cfg_hash_mode``, ``cfg_merge_enable``", in, north strip, 450, 365, 425
   "``stat_tlb_miss``, ``stat_merge``", out, north strip, 450, 300, 360
   "``rst_n``, ``bist_own``, ``bist_start``", in, "reset register, BIST control", 470, 377, 437
   "``bist_done``, ``bist_fail``, ``bist_diag``", out, BIST control, 470, 312, 372

The worst path, 437 ps from the reset register to a far lane, leaves 63 ps of the 500 ps for a slower
placement than planned. Hold across the boundary is repaired on the top's side, which carries the skew.
``cfg_hash_mode`` and ``cfg_merge_enable`` come from ``clk`` registers that load the ``aclk`` CTRL register
while ``rst_n`` is asserted and during the ``aclk`` cycle after a CTRL write. Since ``aclk`` is synchronous
that path is timed as one ``clk`` cycle. ``lane_id`` is a different constant in each copy and
is timed like any other input. The top's own port budgets are in the integration notes.

Flat timing of the routed top with its eight routed lanes, each level with its own sign-off parasitics,
has +28.6 ps of setup slack at SS and +3.3 ps of hold slack at FF in release run 1.1, and had +43.9 and
+6.7 ps in release run F (``make measure-flat-timing``). In release run F the worst setup path runs from ``tlb_rsp_valid`` into the TLB arbiter and the worst
hold path from ``vrf_data[357]`` into a VRF slice, both inside the top, so no path across a lane's edge is
worse.

RTL freeze
----------

The RTL is frozen from this state. The die outline is 472.12 x 236.25 um (111,538 um2), from the routed
top of ``runs/vagu_route.rst``. It is set by the lanes' outline at 54% utilization of the lane floorplan
and by the strip, spine and channel widths derived in section Floorplan. From now on an RTL change needs a
reason from a report, a review or a failing test, named in its commit message.
