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
- Each lane queue holds 128 entries, merges a request into one of its four newest open entries with the same
  line, tag and window, and issues one entry a cycle to its bank slice at the top, which drives the bank port.

Operations follow each other without draining. Throughput is eight elements a cycle without bank conflicts.

Units and sizes
---------------

Flop counts are our planning count from the widths below. Cells are the plan's estimates.

Top units:

.. csv-table::
   :header: unit, place, contents, flops, cells
   :widths: 18, 11, 45, 7, 7

   ``vagu_sequencer``, west strip, "op input register, one held operation, group generator, broadcast register, credit counters, accepted-operation and completion FIFOs (16 each)", "1,100", "2,200"
   broadcast repeaters, spine, one 122-bit register in each half, 244, 300
   ``vagu_coalescer``, spine centre, "8 lane FIFOs of 8 x 43 bits, descriptor FIFO, 8-way compare, fault record", "3,200", "5,500"
   ``vagu_crossbar``, spine centre, "8 output registers of 88 bits, group hold", 900, "2,200"
   ``vagu_bank_slice`` x 8, east strip, 8 entries of 87 bits and an output register each, "6,300", "9,000"
   ``vagu_vrf_slice`` x 8, west strip, "2-entry skid buffer of 64 bits, credit counter", "1,100", "1,800"
   ``vagu_tlb_arbiter``, north strip, "8 request registers, generation bits, barrier", 400, 800
   ``vagu_axi_regs``, north strip, "CTRL, flush toggle, four 32-bit counters", 250, 900
   "``vagu_tap``, ``vagu_mbist_ctrl``", south strip, "IEEE 1149.1 controller, instruction and data registers, BIST start pipeline, result capture", 200, 700
   repeaters and resets, all, "reset synchronizers, long-wire repeaters", 20, "1,500"
   total, , , "13,700", "24,900"

Lane units (``vagu_lane``):

.. csv-table::
   :header: unit, contents, flops, cells
   :widths: 20, 52, 7, 7

   operation FIFO, "seq input register, 8-entry operation FIFO of 121 bits", "1,100", "2,600"
   ``vagu_agen``, "12 x 48 bit multiplier in two stages, base adder, index scale", 500, "4,800"
   ``vagu_index_buffer``, "``fakeregfile_64x64``, circular pointers, credit return", 40, 500
   ``vagu_utlb``, "``TLB_ENTRIES`` = 16 entries of VPN 36, PPN 32 and valid, match", "1,150", "4,200"
   ``vagu_bank_hash``, "XOR fold of the line, output register", 60, 400
   ``vagu_queue``, "two ``fakeregfile_128x64`` halves, 4 shadow entries of 87 bits, input and output registers, issue selection", 650, "4,600"
   ``vagu_lane_mbist``, March C- engine for the three macros, 150, 900
   port registers and control, "credit counters, reset register, statistics pulses", 150, "2,000"
   total, , "3,800", "20,000"

Each micro-TLB entry costs about 70 flops and 50 cells of compare, so the accepted range of 8 to 24 entries
moves the lane by about 1,000 cells either way. Our count gives the top about 13,700 flops, most of them in
the credit buffers that the round trips below need. We therefore expect about 25,000 top cells against the
requirement's estimate of 16,000 and below the locked ceiling of 32,000.

The first synthesis count goes into this table, and the lane outline follows from it:

==============================  ==================  ================================================
figure                          lane                top
==============================  ==================  ================================================
planning estimate               20,000 cells        16,000 cells (requirement), 25,000 (our count)
from the first synthesis        20,000 cells,       25,000 cells (plan's value)
                                0.165 um2 average
                                (plan's value)
==============================  ==================  ================================================

Pipeline and latency
--------------------

An operation accepted by an idle unit in cycle 0 has group ``g`` issued in cycle ``1 + g``. The cycle
numbers below are the cycles in which group 0 sits in the named register.

=====  ==========================================  =====
cycle  stage                                       level
=====  ==========================================  =====
1      group issue, broadcast register             top
2      spine repeater register                     top
3      lane input register                         lane
4      multiply first stage, or index read         lane
5      multiply second stage, or index scale       lane
6      base add, alignment check                   lane
7      micro-TLB match                             lane
8      PPN select, bank hash, output register      lane
9      coalescer input register                    top
10     compare and merge                           top
11     crossbar select and output register         top
12     queue input register                        lane
13     open-entry compare                          lane
14     queue write                                 lane
=====  ==========================================  =====

The operation FIFO is bypassed when it is empty, so an idle lane starts from its input register.

The bank port is the first point that a testbench sees, so the figure ``issue_to_queue_cycles`` is the
cycle an element is accepted at its bank port, less its group's issue cycle, less the fixed latency from
the queue write to the top bank port on an empty path. The queue's author states both fixed latencies and
the lane and top benches check them. A TLB miss or a bank conflict adds cycles, and the figure is measured
on the conflict-free stream only.

=======================================================  ========================  =========
latency                                                  figure                    limit
=======================================================  ========================  =========
issue to queue write                                     13 cycles (plan's value)  16 cycles
Q, queue input register to lane bank port, empty queue   5 cycles (plan's value)
queue write to top bank port, empty path                 5 cycles (plan's value)
=======================================================  ========================  =========

The five cycles after the write are the issue choice (15), the macro read (16), the lane output register
(17), the bank slice buffer (18) and the slice output register (19).

Credit loops
------------

Every buffer fed across a level boundary or across the die uses credits. A credit loop of ``L`` flops lets
``L`` transfers leave before the first credit returns, so a buffer of ``L`` entries sustains one transfer a
cycle. We give each one at least ``L + 1`` entries, which also absorbs the one-cycle bubble of a full buffer
draining. The sender holds the counter and its reset value is the buffer depth.

Operation FIFO in each lane, 8 entries, loop 6:

#. sequencer broadcast register, credit spent (top)
#. spine repeater register (top)
#. lane input register (lane)
#. operation FIFO entry, freed when the lane's last element of it is generated (lane)
#. ``seq_credit`` output register (lane)
#. sequencer credit counter for that lane (top)

An operation of vector length 8 gives each lane one element, so it leaves the FIFO one cycle after it is
written, and back-to-back operations of that length need six credits in flight. Seven entries would do. We
round up to 8, and the back-to-back run measures eight elements a cycle on such operations.

Coalescer lane FIFO, 8 entries for each lane, loop 6:

#. lane output register, credit spent (lane, stage 8)
#. coalescer input register (top, stage 9)
#. FIFO entry, freed when its group is compared (top, stage 10)
#. ``req_credit`` register (top)
#. lane credit input register (lane)
#. lane credit counter (lane)

Queue credits, 128 for each lane. The shortest loop is a merge:

#. crossbar output register, credit spent (top, stage 11)
#. queue input register (lane, stage 12)
#. open-entry compare, merge decided (lane, stage 13)
#. ``xbar_credit`` register (lane)
#. crossbar credit counter for that lane (top)

An allocated entry returns its credit when it is issued, at the earliest five cycles after its write, so
the longest loop on an empty queue is about 11 cycles against 128 entries.

Bank slice, 8 entries for each bank, loop 5:

#. lane queue output register, credit spent (lane)
#. slice buffer entry, freed when it moves to the slice output register (top)
#. slice credit register (top)
#. queue credit input register (lane)
#. queue credit counter (lane)

Six entries would do. The far lanes' bank buses run about 415 um, which the plan's wire speed covers in one
cycle. The two spare entries leave room for one repeater register each way there without changing the
depth.

Index buffer credits, 64 for each lane, loop 6 plus the time an index waits for its element:

#. VRF slice output register, credit spent (top)
#. lane input register (lane)
#. index buffer write (lane)
#. index buffer read (lane)
#. ``vrf_credit`` register, sent when the index is consumed at stage 5 (lane)
#. slice credit counter (top)

The 64 entries let the register file run up to 64 groups ahead of the lane. At the register-file port the
slice's own loop is one registered ``vrf_ready``, which its two skid entries cover.

Ordering, faults and completion
-------------------------------

Requests for one line reach their bank in program order, because groups leave the crossbar in order and a
queue merges only into an open entry with the same tag. The entry to issue is chosen one cycle before its
macro read and closes in that cycle, so the open-entry compare of that cycle already excludes it. The merge
write checks the entry again and allocates a new one if it has closed. No macro address is read and written
in one cycle. The queue rules (merge window, close on read, credits) are model-checked before the queue RTL
is written.

The coalescer is the ordering point for faults. A misaligned element or a translation fault stops its
operation there, so stores stay precise:

- The first faulting element in element order is recorded with its cause. It and every later element of the
  operation are dropped. Lower-numbered elements of the same group still go out.
- From that group on, every younger operation already accepted is cancelled. None of its elements reaches a
  bank and it completes with cause 3. ``op_ready`` stays low until every accepted operation has completed on
  ``op_done``.

Completion follows the bank port, not the coalescer. In an operation's last group the crossbar sends every
bank queue exactly one transfer marked last, either on its final request or as an end marker (empty map)
in the group's first cycle. End markers never merge and never reach a bank port. Each bank slice pulses
``bank_end`` when the marked entry is accepted at the port or the marker leaves the buffer. The sequencer
completes its oldest operation once its coalescer record is in and every bank has signalled one end since
the previous completion. A tag therefore becomes free only after the operation's last request has been
accepted by its bank, and the core must not reuse it before ``op_done``. Without that rule a store of a
new operation could merge into an old operation's open entry.

Requests carry element maps and no byte offsets. The consumer holds each operation, and for an indexed one
each element's index, by tag until ``op_done``, and derives the offsets itself. The register file sends it
the indices as it sends them to the lanes (interface specification, section Bank request).

TLB refill
----------

A miss freezes the lane's pipeline with the element held at the match stage and sends one request. The
element is matched again when the response arrives, and nothing is read again from the index buffer. A fault
response is not installed, and the element goes out as a translation fault.

The arbiter in the north strip keeps one request register and one generation bit for each lane and
forwards requests round robin with the tag ``{generation, lane}``. A one-bit generation alone cannot tell a
stale response after a flush and a reset in a row, so we add a barrier. It is set at every reset release and
every flush. While it is set the arbiter sends one sync request, forwards no lane request and drops every
response but the sync acknowledge. The second-level TLB answers the sync only after every earlier request,
so every stale response arrives while the barrier stands. A flush also toggles every generation bit and
clears every ``sent`` flag, so misses that were pending are sent again after the barrier, and a lane never
waits for a response that was dropped. The flush pulse reaches the arbiter and the lanes through the same
register depth, so a response forwarded before the arbiter saw the flush reaches its lane before the lane's
own flush.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass a synchronizer of two asynchronous-reset stages and two plain stages.
The plain stages make the assertion synchronous too, because the logic behind them uses synchronous reset
(ASAP7's scan flops have no asynchronous reset) and an asynchronous edge there would break its timing.
``test_mode`` selects the raw pin so that the tester controls resets. ``trst_n`` resets the TAP controller and instruction register
directly and reaches ``clk`` through a third synchronizer. The lanes get their reset from one top register
after the ``clk`` synchronizer and register it once more, so with ``test_mode`` low the top leaves reset on
the 4th rising ``clk`` edge after the pin rises and the lanes on the 6th.

- ``rst_n`` alone empties the sequencer, coalescer, crossbar, queues, bank and VRF slices, micro-TLBs and
  index buffers, resets the credit counters and sets the refill barrier. The counters of ``vagu_axi_regs``
  reset too. CTRL keeps its value and the AXI4-Lite port goes on answering.
- ``axi_rst_n`` alone returns ID and CTRL to their reset values and holds the AXI4-Lite handshake outputs
  low. The datapath runs on with the reset configuration. The flush toggle may show one change to ``clk``,
  which flushes the micro-TLBs once and is harmless.
- ``trst_n`` alone puts the TAP in Test-Logic-Reset at once and aborts memory BIST. The datapath is not
  touched unless BIST held it.

The values of every port during and after each reset, and the first transfer after release, are tabulated
in the interface specification, section Resets at the ports.

Memory BIST
-----------

Every macro is tested by March C- (10N) at speed with two data backgrounds (zeros and ones, then
alternating bits). The lane's engine runs its three macros in parallel, and the two queue halves share
addresses and data but compare separately. The 128-deep macros take 2 x 10 x 128 = 2,560 cycles, so the
whole run takes about 2,600 cycles with the start pipeline, against 50,000 allowed.

Macro ownership is a ``clk`` flop in ``vagu_mbist_ctrl``:

- The TAP toggles a start request in ``tck``, which is synchronized into ``clk``. Ownership sets only when
  the datapath is idle (no accepted operation outstanding and every FIFO, queue and slice empty). Otherwise
  the start is refused and reported in ``MBIST_STATUS``.
- Once set, ``bist_start`` reaches all eight lanes through a pipeline of equal depth, so the 24 macros start
  in the same cycle.
- While ownership is set the datapath is held in reset except the lanes' BIST engines, so its ports behave
  as in reset and no functional access reaches a macro. The macro wrappers select the BIST port.
- Ownership clears when all 24 macros are done, on ``rst_n`` and on the synchronized ``trst_n``. The
  datapath leaves BIST from reset, because the March has overwritten the queues and index buffers.

Results reach the TAP only after the synchronized done, or while they are static. The TAP controller and
instruction register use non-scan flops with ``trst_n`` as their asynchronous reset, so a TAP with ``tck``
stopped at power-up cannot hold ``MBIST_START`` as its instruction. ``trst_n`` must be low at power-up.

Scan
----

We use full scan with mux-D flops and the wrapped clock gate ``ICGx1_ASAP7_75t_R``, whose test enable is
``scan_en``. There are 64 chains:

- Each lane has 8 balanced chains, ordered by placement, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
  spine edge.
- The top's scan flops are cut into 64 balanced segments, ordered by placement. Chain ``k`` is
  ``scan_in[k]``, top segment ``k``, a lockup latch, lane ``k / 8`` chain ``k mod 8``, ``scan_out[k]``.
- A lockup latch sits at every step from the top into a lane and wherever a top segment changes between
  ``clk`` and ``aclk``. The latch holds the shifted bit for half a cycle against the skew between the
  two clocks. No chain crosses from one lane to another.
- At the plan's flop counts a chain holds about 214 top flops and 475 lane flops. Segments and lane chains
  are balanced to one flop, so the longest chain is within a few flops of the shortest, far inside 5%.

Flops left out of the chains:

.. csv-table::
   :header: flops, reason
   :widths: 30, 60

   "TAP controller and instruction register", "asynchronous ``trst_n`` reset, which no ASAP7 scan flop has, and the tester drives the TAP itself"
   "TAP data registers and the BIST start toggle", "on ``tck``, which is not a scan clock"
   "reset synchronizer stages (3 x 4)", "asynchronous reset on the first two, and ``test_mode`` bypasses all four, so nothing they hold is observed"

The first stage of the ``tck`` to ``clk`` synchronizer is scanned but captures from a non-scan flop, so its
capture value is masked, and no chain ends on it.

Floorplan
---------

The die is 443 x 218 um (2.03:1). The lanes, 95 x 76 um each, stand in two rows of four. Lanes 0 to 3 form
the north row in R0 with their spine edge to the south, lanes 4 to 7 the south row in MX with their spine
edge to the north, west to east.

======================  ==========  ================================================================
region                  size        contents
======================  ==========  ================================================================
spine                   36 um high  broadcast repeaters, coalescer and crossbar at the centre, clock
                                    trunk and H-tree
north strip             15 um       north row's VRF and bank buses, AXI4-Lite registers, TLB arbiter
south strip             15 um       south row's VRF and bank buses, TAP, BIST control, scan ports
west strip              12 um       sequencer, VRF slices, clock entry and trunk
east strip              21 um       bank slices
channels between lanes  10 um       repeaters only
======================  ==========  ================================================================

The width is 12 + 4 x 95 + 3 x 10 + 21 = 443 um and the height 15 + 76 + 36 + 76 + 15 = 218 um. The
coalescer and crossbar sit at x = 217 um, the middle of the channel between lanes 1 and 2, so that the
lanes' spine pins lie symmetric around them. Lane ``b`` owns bank ``b``, and the bank slices stand in the
east strip in bank order, bank 0 at the north end.

Top pins:

- The west edge holds ``op_*`` and ``op_done_*`` in the middle, ``vrf_*`` of lanes 0 to 3 in the north half
  and of lanes 4 to 7 in the south half.
- The east edge holds ``bank_*`` from bank 0 at the north end to bank 7 at the south end, 27 um and 114 pins
  a bank.
- The north edge holds ``tlb_*`` in the middle and ``s_axi_*`` in the west half.
- The south edge holds ``clk``, ``aclk``, ``rst_n`` and ``axi_rst_n`` at the west end, and the TAP and scan
  ports further east.

The lane's spine edge carries every lane port except ``vrf_*`` and ``bank_*``, which sit on the outer edge.

Lane outline
~~~~~~~~~~~~

The outline is re-derived from the first synthesis count in section Units and sizes, row "from the first
synthesis", which holds the plan's value until then.

==================================================  ==========
item                                                area (um2)
==================================================  ==========
standard cells, 20,000 at 0.165 um2                 3,300
at 54% utilization                                  6,111
index buffer, 8.36 x 28.00 with a 2 um halo         331
two queue halves, 8.36 x 33.60, stacked, 2 um halo  758
total                                               7,200
outline 95 x 76                                     7,220
==================================================  ==========

The average cell area comes from the ASAP7 cell LEF at a mix of 19% scan flops (``SDFHx1``, 1.350 x 0.270 um,
0.365 um2) and 81% logic averaging 0.118 um2, about 8 sites of 0.054 x 0.270 um (``NAND2x1`` has 6,
``AO22x1`` 9, ``FAx1`` 14). Macro sizes are from their LEFs. The macros stand flush with the lane's core edge
and keep the halo on the sides that face logic, where their pins need room for hold buffers. Both queue
halves stand in R0 at the east edge between the spine edge and the outer edge, 73.2 um tall with their
halos inside the lane's 76 um, and their pins (all on the west side, M4) face the logic. The index buffer
stands in MY at the west edge beside the VRF pins on the outer edge.

Spine and strip buses
~~~~~~~~~~~~~~~~~~~~~

East-west top wires run on M4 and M6, and north-south wires on M5 and M7, which cross the lanes because the
lanes route only to M6. M2 and M3 are left to the cells of the spine and strips. The pitches are from the
ASAP7 technology LEF:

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

We derate the tracks to 75%, for the power vias from M7 to the rails and the router's adjustment, which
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

At 27 wires per um the buses need 26 um. The spine's 36 um leaves 10 um for the clock trunk with its shields
and for pin access at the centre, where all eight lanes' 1,070 request and crossbar wires end. The TLB,
configuration, statistics, BIST and scan wires run north-south on M7 over the lanes and stay out of the
spine.

The north and south strips carry most at the cut east of lanes 3 and 7, where each holds the four bank
buses of its row, 4 x 89 = 356 wires or 13 um of tracks in a 15 um strip. Further west the VRF buses
(66 wires a lane) replace bank buses that have not yet joined, and the count stays below 356.

In the west strip the four VRF buses of a row turn the corner at its ends, 264 wires or 10 um of the
12 um. Its cells, about 2,000 flops and 1,000 um2, fill 39% of it.

In the east strip the same 356 bank wires come down from each corner, 13 um of tracks over the slices.
Its width follows from the cells. The eight slices hold 6,300 flops and about 2,700 um2 of cells, which
take 21 um at 58% density. A 15 um strip would be 83% full.

Channels carry no bus. 10 um, under the 12 um limit, leaves a repeater column and pin access beside the
lanes' flush macros.

Top wires
~~~~~~~~~

From the ASAP7 RVT Liberty at SS and the platform's layer RC, a ``BUFx8`` repeater every 150 to 200 um on M4
or M6 gives about 60 ps per 100 um. A ``DFFHQNx1`` has about 95 ps from clock to output and 30 ps of setup
at SS. The longest top wires between registers, from the BIST control and the reset register to the far
lanes, run about 470 um, or 280 ps.

Clock
-----

``clk`` and ``aclk`` enter at the southwest corner. The ``clk`` trunk runs north in the west strip to the
spine (109 um), then east to the centre at x = 217 um (211 um). From there an H-tree branches at x = 112 and
322 um and again at the four lane centres, where a leaf in the spine feeds the facing pair of lanes. Each
lane's clock pin is in the middle of its spine edge, 175 um of tree from the centre and 495 um from the
pin. The top's own leaves hang from the same tree level and are delayed to match the lanes' own insertion.

==================================  ==============
part                                insertion (ps)
==================================  ==============
entry buffer and trunk, 320 um      175
H-tree to a lane clock pin, 175 um  95
lane's own tree (plan's value)      150
margin                              30
target                              450, limit 590
==================================  ==============

Skew is budgeted at 60 ps against 100, made of 10 ps between the identical lane copies, 10 ps in the
H-tree between R0 and MX lanes, 25 ps between the top's delayed leaves and the lanes, and 15 ps between ``aclk`` and
``clk`` at the crossing registers. Insertion and skew are counted flat over top and lane registers
together by our own measurement, since the top's sign-off sees only its own registers.

The ``aclk`` tree runs north in the west strip to the AXI4-Lite registers in the north strip and is
balanced to the ``clk`` arrival at the registers it exchanges data with. ``tck`` has a small tree of its own
in the south strip. In ``shift`` both ``clk`` and ``aclk`` carry the 100 MHz shift clock.

Power
-----

Bumps on a 50 um pitch feed M9 straps under each bump column and M8 straps across. M7 straps take the
supply down to the lanes' M6 power pins and to the top's M1 rails. In the lanes, M5 and M6 straps feed the
M1 rails, and M5 straps cross the macros' M4 power pins.

The limit is 3% static drop at 1.25 times the heavier load. Drop scales with current, so this is 2.4% at
1.0 times, which we share as 1.8% at the top and 0.6% in the lanes. At 0.63 V these are 11.3 mV and
3.8 mV. The top carries every lane's current from the bumps down the M9 to M7 stack, while a lane's grid
spans only its own 95 x 76 um from its pins, so the top takes the larger share.

We expect the indexed gather stream with every lane and queue busy to be the heavier load. Shift runs at
100 MHz against 1.1 GHz. Even with every scan flop toggling each shift cycle against about 15% activity in
the stream, shift dissipates about 0.1 x 1.5 / (1.1 x 1.15), or 12%, of the stream's dynamic power. The
macros count 1.5 mW each at full rate, 36 mW in all. The scan shift estimate from the shift simulation must
confirm the choice.

Lane port budgets
-----------------

Every lane port is driven by a flop or feeds a flop, with at most a buffer between, so every path between
the levels is one flop-to-flop cycle of 909 ps, less 27 ps of setup uncertainty. The launching and capturing
registers sit on different trees, so each path also carries the 60 ps skew budget.

On an input path the delay at the lane pin is the top register's clock to output and the top wire, plus the
skew. On an output path the top needs the wire and its register's setup, plus the skew. At 95 ps clock to
output, 30 ps setup and 60 ps per 100 um:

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
   "``tlb_rsp_valid``, ``tlb_rsp_ppn``, ``tlb_rsp_fault``", in, TLB arbiter, 280, 263, 323
   "``cfg_flush``, ``cfg_hash_mode``, ``cfg_merge_enable``", in, north strip, 450, 365, 425
   "``stat_tlb_miss``, ``stat_merge``", out, north strip, 450, 300, 360
   "``rst_n``, ``bist_own``, ``bist_start``", in, "reset register, BIST control", 470, 377, 437
   "``bist_done``, ``bist_fail``, ``bist_diag``", out, BIST control, 470, 312, 372

The worst input reaches the lane pin 437 ps after the clock and the worst output must leave the lane
372 ps before the next edge. The lane's side needs only its port register and a buffer, so we give it
150 ps from an input pin to its register and 200 ps from its clock to an output pin, and leave the rest to
the top. The lane's
constraints set, for every port:

============  =======================  =======
budget        value                    at hold
============  =======================  =======
input delay   909 - 27 - 150 = 732 ps  0 ps
output delay  909 - 27 - 200 = 682 ps  0 ps
============  =======================  =======

The top then keeps at least 295 ps beyond its worst wire, enough for the full 100 ps skew limit and for a
slower placement than planned. Hold across the boundary is repaired on the top's side, which carries the
skew. ``cfg_hash_mode`` and ``cfg_merge_enable`` come from the ``aclk`` CTRL register, and since ``aclk`` is
synchronous that path is timed as one ``clk`` cycle. The scan ports run at the shift clock, and ``lane_id``
is tied at the top. The top's own port budgets are in the integration notes.
