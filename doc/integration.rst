VAGU integration notes
======================

The VAGU is one hard block that the core places beside its vector register file, with the eight data-cache
banks along its east edge in bank order and the second-level TLB to the north. The die is 472.12 x
236.25 um, and the outline is fixed from the RTL freeze on. It has three clocks and
three resets, and it relies on its neighbours for a few ordering and ownership rules.

Clocks
------

- ``clk`` arrives at the southwest corner from the core's clock spine, and ``aclk`` beside it. The block's
  insertion from the ``clk`` pin to its registers, lanes included, is at most 590 ps. The project's flat
  measurement gives 494.5 ps at SS for the latest register and 45.9 ps of skew over every ``clk`` register
  of both levels on the layout of release 1.2 (``make measure-clock``). The Liberty views carry the
  insertion as the timer finds it (section Timing models), and the core balances its side to it.
- ``aclk`` comes from the core's clock generator as ``clk`` divided by two, with its rising edges on every
  other rising edge of ``clk``. The block times every AXI4-Lite port against ``aclk`` and the crossing into
  ``clk`` as synchronous, so the generator must keep this phase in functional, capture and BIST modes.
- The ``aclk`` pin may lag the ``clk`` pin by at most 40 ps and lead it by at most 45 ps. These are the
  20 ps of phase error that every mode's constraints add to the uncertainty between the two clocks, plus
  the worst slack of the paths between them at SS and FF (release 1.2's layout, ``make
  measure-flat-timing``: 40.2 and 45.5 ps, both at FF). The handed-off SDC files carry the 20 ps as
  ``set_clock_uncertainty`` between ``clk`` and ``aclk``, so a chip-level run checks its own phase error.
- While ``scan_en`` is high the generator must pass the shift clock on ``aclk`` undivided, because chains
  mix ``clk`` and ``aclk`` flops and a divided ``aclk`` would shift at half the rate. The shift constraints
  declare ``aclk`` as ``clk`` divided by one. In capture it divides again with the same phase.
- ``tck`` is asynchronous at up to 25 MHz.

Resets and power-up
-------------------

- ``trst_n`` must be low at power-up and until ``tck`` has been stable, so that the TAP starts in
  Test-Logic-Reset and cannot start memory BIST by itself.
- ``rst_n`` and ``axi_rst_n`` may be asserted at any time and in any order, each alone. Both are
  synchronized inside. ``rst_n`` is held low for at least one ``clk`` cycle. A shorter pulse still resets
  the block, but the statistics counters may then count traffic that the reset lost. ``test_mode`` is 0 in
  functional use and 1 for scan.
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
lane at 1.0 times. In the sign-off runs of release 1.2 a lane draws 27.8 mW and drops 0.49% on VDD and
0.52% on VSS, and the whole block draws 245.4 mW on its workload at the typical corner, while its top
drops 1.33% on VDD and 1.07% on VSS from the bumps (``runs/vagu_release12_signoff.txt``).

Duties of the neighbours
------------------------

Second-level TLB:

- Return the sync acknowledge (``tlb_rsp_sync``) only after the responses to every request received before
  the sync request. The block drops stale responses under this barrier after each reset, BIST run and
  flush, and it relies on none of them arriving later. A sync left unanswered when a BIST run starts stays
  outstanding across the run, and the block then waits for its acknowledge instead of sending another.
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

- Change CTRL and flush with the unit idle when a clean cut is needed. After ``axi_rst_n`` alone CTRL reads
  ``0x00000001``, but the datapath keeps the setting last written until CTRL is written again or ``rst_n``
  is asserted, so write CTRL again after an AXI reset.
- Start memory BIST only with the unit idle, or the start is refused. A start holds ``op_ready``,
  ``vrf_ready`` and ``tlb_rsp_ready`` low for 6 cycles even when it is refused.

Test
----

The block has 64 scan chains (``scan_in[k]`` to ``scan_out[k]``), each a top segment followed by a lane
chain, with lockup latches where a chain enters a lane or changes clock group (a clock gate, a column tap
of ``clk``, or ``aclk``). Shift is
100 MHz with ``test_mode`` and ``scan_en`` high, and capture runs at speed with ``aclk`` divided. The TAP
flops and the reset synchronizers are not on the chains.

Chain description
~~~~~~~~~~~~~~~~~

``make chain-description`` writes the chains for the test program from the final netlists and DEFs of both
levels: ``build/handoff/chains/vagu.chains`` for the 64 chains of the block, each through its lane, and
``vagu_lane.chains`` for the lane's own 8 chains. On layout G the top chains hold 789 to 791 flops with 394
lockup latches, and the 74 ``aclk`` flops stand together in one of them. The lane chains hold 551 or 552
flops on ``clk`` alone. The chains are stitched by the project's own script, so the final DEFs have no
SCANCHAINS section, and this description is the only record of the order.

The file is plain text with one item a line and its fields separated by spaces. A file header comes first
(``format``, ``design``, each ``netlist`` with its SHA-256, each ``def``, ``def_scanchains``, ``chains`` and
the ``setting`` lines), then a block for each chain. A chain block opens with ``chain``, ``scan_in``,
``scan_out``, ``length`` (flops), ``latches``, ``inversion`` (1 where ``scan_out`` shows the complement of
the bit applied ``length`` edges earlier) and one ``segment`` line for each run of flops on one clock and
level (first and last position, clock, edge, level, and the lane's own chain number). Then come its
elements from ``scan_in`` to ``scan_out``, and ``end``.

.. csv-table::
   :header: field, flop, latch, entry
   :widths: 12, 45, 25, 25

   kind, ``flop``, ``latch``, ``entry`` (where the chain enters a lane)
   position, "1 next to ``scan_in``, up to ``length``", ``-``, ``-``
   instance, "path with ``/`` between levels, names as in the netlist (``u_lane3/u_utlb.entry[5].vpn[21]$_DFF_P_``)", latch path, lane instance
   cell, library cell, library cell, ``vagu_lane``
   clock, "``clk`` or ``aclk``, the port that clocks it", same, ``-``
   edge, "``rise`` (or ``fall``)", "``low``, open while the clock is low", ``-``
   load, "value = ``scan_in`` bit XOR load", ``-``, ``-``
   unload, "``scan_out`` bit = value XOR unload", ``-``, ``-``
   pin, "output pin, ``QN`` shows the complement of the value", ``Q``, lane scan input
   x y, "centre in um, in the coordinates of the file's level", same, ``- -``

A flop's value is the bit that it took from its scan or data input, as the RTL register holds it. After
``length`` shift edges the bit applied at edge ``k`` stands at position ``length - k + 1``. After capture
the flop at position ``p`` reaches ``scan_out`` after ``length - p`` edges, with its unload polarity. A
lockup latch passes its bit within the same cycle, so it adds no position.

``scan_en``, ``test_mode`` and the clocks are read from the shift and capture constraints. A clock is given
as ``pulse`` and its period in ps, rising at the start of each period. The held ports follow from the RTL
and are given to the generator in ``checks.mk``.

.. csv-table::
   :header: port, shift, capture
   :widths: 20, 30, 40

   ``scan_en``, 1, 0
   ``test_mode``, 1, 1
   ``clk``, "``pulse 10000`` (100 MHz)", "``pulse 909`` (1.1 GHz)"
   ``aclk``, "``pulse 10000``, in phase with ``clk``", "``pulse 1818``, rising with every other ``clk`` rising edge"
   "``rst_n``, ``axi_rst_n``", 1, 1
   ``trst_n``, 0, 0
   ``tck``, 0, 0

``test_mode`` passes ``rst_n`` and ``axi_rst_n`` around their synchronizers, so they act on the next edge.
They are held high so that capture sees the function, and they change only with the clocks stopped
because the pins have no hold check. ``trst_n`` is held low, which keeps the TAP, whose flops are on no
chain, in Test-Logic-Reset and memory BIST unowned. A lane alone takes ``rst_n`` high and ``bist_own`` and
``bist_start`` low.

``make scan-shift-top scan-shift-lane`` with the final netlists (the Makefile's ``FINAL_NETLISTS``) reads
this description. It refuses one written from other netlists, drives the ports from its shift settings,
and after every shift edge reads each flop's output pin through the hierarchy and compares it with the bit
that its position and polarity predict. Each chain's length must equal the flush length that the simulation
measures. ``make scan-shift-lane-swapped`` trades two flops of lane chain 2 in a copy
(``tests/cases/scan_chain_swap.txt``) and must fail on exactly those two.

Memory BIST
~~~~~~~~~~~

Each lane has a March C- engine for its index buffer and both queue halves, and the eight engines start in
the same ``clk`` cycle. The run is started and read through the TAP with ``clk`` at speed, ``rst_n`` high,
``test_mode`` and ``scan_en`` low, and the unit idle, which means no operation accepted and not completed and
every buffer empty. Each engine runs the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and
down(r0), first with all-zero and all-one words and then with ``0x5555...`` and ``0xAAAA...``. Each address
takes a read cycle and then a write cycle, so an element takes 256 cycles and the March 2 x 6 x 256 = 3,072
cycles. The index buffer follows the queue's addresses and sits out the upper 64. While BIST owns the macros, the datapath is held in reset and ``op_ready`` and
``vrf_ready`` stay low.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary register. Capture-IR loads
``0001``, and data shifts least significant bit first. The instruction and the data register outputs change
on the falling edge of ``tck`` in Update-IR and Update-DR. ``tdo`` changes on the falling edge of ``tck`` and is
driven low outside Shift-IR and Shift-DR, because the block has no enable for it.

.. csv-table:: Instructions
   :header: code, instruction, data register, length (bits)
   :widths: 10, 16, 16, 12

   ``0001``, IDCODE, identification, 32
   ``0100``, MBIST_START, start level, 1
   ``0101``, MBIST_STATUS, status, 50
   ``0110``, MBIST_DIAG, diagnosis, 12
   every other code, BYPASS, bypass, 1

.. csv-table:: Data registers
   :header: register, bits, Capture-DR loads, Update-DR
   :widths: 14, 8, 44, 30

   identification, 31:0, ``0x0A6AB001``, no effect
   start level, 0, 0, "sets the level, and a change from 0 to 1 requests a run"
   status, 23:0, "done of macros 23 to 0", no effect
   status, 47:24, "fail of macros 23 to 0", no effect
   status, 48, "start refused, because the unit was busy or a run was active", no effect
   status, 49, "run active", no effect
   diagnosis, 4:0, the selected macro, selects the macro
   diagnosis, 11:5, "first failing address of the selected macro, 0 for a macro without a failure", no effect
   bypass, 0, 0, no effect

While a run is active, MBIST_STATUS captures bit 49 alone and MBIST_DIAG captures address 0, because the
results cross from ``clk`` without synchronizers and are only read once the run has ended.

.. csv-table:: Resets
   :header: state, ``trst_n`` low, Test-Logic-Reset through ``tms``, ``rst_n`` low
   :widths: 22, 26, 26, 26

   TAP controller, Test-Logic-Reset, Test-Logic-Reset, unchanged
   instruction, IDCODE, IDCODE, unchanged
   start level, 0, unchanged, unchanged
   diagnosis select, 0, unchanged, unchanged
   run in progress, aborted, continues, aborted
   "status bits 48, 49", 0, unchanged, 0
   "done, fail and addresses", "kept after a finished run, 0 after an aborted one", unchanged, 0

A TAP reset through ``tms`` leaves the start level set, so a further run needs a write of 0 before the
write of 1, or a pulse on ``trst_n``. A run that ``rst_n`` or ``trst_n`` aborts leaves no done bit set, so
it never reads as a pass.

Macro ``m = 3 * lane + k`` is the index buffer for ``k`` = 0 and the queue's low and high halves for 1 and 2.
The instance paths below are those of the final netlists, ``u_laneN`` in ``build/vagu/final/final.v`` and
the macro in ``build/vagu_lane/views/vagu_lane.v``, where its name holds the dots of the RTL hierarchy.

.. csv-table:: Macros
   :header: m, lane, k, macro, instance, words x bits
   :widths: 5, 5, 5, 16, 48, 12

   0, 0, 0, index buffer, ``u_lane0/u_index_buffer.u_sram.u_macro``, 64 x 64
   1, 0, 1, queue low half, ``u_lane0/u_queue.u_store_low.u_macro``, 128 x 64
   2, 0, 2, queue high half, ``u_lane0/u_queue.u_store_high.u_macro``, 128 x 64
   3, 1, 0, index buffer, ``u_lane1/u_index_buffer.u_sram.u_macro``, 64 x 64
   4, 1, 1, queue low half, ``u_lane1/u_queue.u_store_low.u_macro``, 128 x 64
   5, 1, 2, queue high half, ``u_lane1/u_queue.u_store_high.u_macro``, 128 x 64
   6, 2, 0, index buffer, ``u_lane2/u_index_buffer.u_sram.u_macro``, 64 x 64
   7, 2, 1, queue low half, ``u_lane2/u_queue.u_store_low.u_macro``, 128 x 64
   8, 2, 2, queue high half, ``u_lane2/u_queue.u_store_high.u_macro``, 128 x 64
   9, 3, 0, index buffer, ``u_lane3/u_index_buffer.u_sram.u_macro``, 64 x 64
   10, 3, 1, queue low half, ``u_lane3/u_queue.u_store_low.u_macro``, 128 x 64
   11, 3, 2, queue high half, ``u_lane3/u_queue.u_store_high.u_macro``, 128 x 64
   12, 4, 0, index buffer, ``u_lane4/u_index_buffer.u_sram.u_macro``, 64 x 64
   13, 4, 1, queue low half, ``u_lane4/u_queue.u_store_low.u_macro``, 128 x 64
   14, 4, 2, queue high half, ``u_lane4/u_queue.u_store_high.u_macro``, 128 x 64
   15, 5, 0, index buffer, ``u_lane5/u_index_buffer.u_sram.u_macro``, 64 x 64
   16, 5, 1, queue low half, ``u_lane5/u_queue.u_store_low.u_macro``, 128 x 64
   17, 5, 2, queue high half, ``u_lane5/u_queue.u_store_high.u_macro``, 128 x 64
   18, 6, 0, index buffer, ``u_lane6/u_index_buffer.u_sram.u_macro``, 64 x 64
   19, 6, 1, queue low half, ``u_lane6/u_queue.u_store_low.u_macro``, 128 x 64
   20, 6, 2, queue high half, ``u_lane6/u_queue.u_store_high.u_macro``, 128 x 64
   21, 7, 0, index buffer, ``u_lane7/u_index_buffer.u_sram.u_macro``, 64 x 64
   22, 7, 1, queue low half, ``u_lane7/u_queue.u_store_low.u_macro``, 128 x 64
   23, 7, 2, queue high half, ``u_lane7/u_queue.u_store_high.u_macro``, 128 x 64

The test program is the SVF file ``build/handoff/bist/vagu_mbist.svf``, which ``make bist-svf`` writes with
``scripts/bist_svf.py``. The script reads the instruction codes, the register lengths and the identification
value from ``rtl/vagu_tap.v``, and stops if the status and diagnosis layouts or the macro numbering in the
RTL differ from those above. Every scan ends in Run-Test/Idle, and ``tck`` runs at 25 MHz.

.. csv-table:: Procedure
   :header: step, SVF, ``tck`` cycles, checks
   :widths: 14, 40, 12, 34

   TAP reset, "``TRST ON``, ``RUNTEST 5 TCK``, ``TRST OFF``, ``STATE RESET``, ``STATE IDLE``", 6, "``trst_n`` low for 5 cycles"
   identification, "``SDR 32`` with IDCODE selected by the reset", 37, ``0x0A6AB001``
   start, "``SIR`` MBIST_START, ``SDR 1`` with 0, ``SDR 1`` with 1", 22, "Capture-DR gives 0"
   run, "``RUNTEST IDLE 1137 TCK 4.5455E-05 SEC``", "1,137", "none, ``clk`` keeps running at speed"
   result, "``SIR`` MBIST_STATUS, ``SDR 50``", 65, "``0x0000000FFFFFF``, all 50 bits compared"
   diagnosis, "``SIR`` MBIST_DIAG, 25 ``SDR 12``", 435, "macro ``m`` reads ``m`` in bits 4:0 and 0 in bits 11:5"
   end, ``STATE RESET``, 5, none

The whole program takes 1,707 ``tck`` cycles, 68.3 us at 25 MHz. The ``RUNTEST`` counts ``tck`` and asks
for at least 45.45 us, the time of 50,000 ``clk`` cycles at 1.1 GHz. Its 1,137 cycles last 45.48 us, or
50,033 ``clk`` cycles. The wait is the specification's limit for BIST over all 24 macros, about 16 times the
run, so a status read that shows every macro done also shows the limit met. The time in ``SEC`` holds the
wait for a tester that runs ``tck`` at another rate.

A pass reads MBIST_STATUS as ``0x0000000FFFFFF``: done on bits 23 to 0, no fail on bits 47 to 24, and bits
48 and 49 clear. Bit 49 still set means that the run had not ended, and bit 48 that the start was refused
and no run took place. Done bits that are clear with bit 49 clear mean that no run took place or that a
reset aborted it.

The diagnosis scans shift in the number of the next macro and capture the one selected by the scan before,
so 25 scans read all 24 macros. The first scan captures the selection that ``trst_n`` left, and the SVF
file does not compare it. A failing macro has its fail bit set and gives the address of the first read that
differed, in March order. A stuck bit fails at the first read of its word, and a coupling fault at the first
read of the word that it disturbs, so the address is that word.
Because a macro without a failure also reads address 0, only the fail bit tells a failure at address 0
from a pass.
The failing bit within the word is not recorded, and the index buffer's address has bit 11 clear.

The netlist BIST simulation replays this SVF file through the TAP on the final netlists of both levels,
the top with the lane netlist in its eight instances (``make bist-netlist``). The script turns the SVF
file into one line a ``tck`` cycle, and the bench ``tests/bist/vagu_svf_player_tb.sv`` drives ``trst_n``,
``tck``, ``tms`` and ``tdi`` from it while ``clk`` runs at 0.909 ns. The bench compares ``tdo`` with the
expected bits under the mask, and the script then reads the captured bits out per macro. The cells are
functional models from the typical Liberty files, without timing.

.. csv-table:: Replays of ``vagu_mbist.svf``
   :header: run, design, MBIST_STATUS, diagnosis, result
   :widths: 18, 26, 18, 20, 18

   ``make bist-netlist``, final netlists, ``0x0000000FFFFFF``, "macro ``m`` reads ``m``, address 0", "pass, 24 of 24 macros"
   ``make bist-netlist-bad``, "final netlists, bit 5 of word 5 held at 1 in ``u_lane2/u_queue.u_store_high.u_macro``", "bit 32 set, macro 8 fails", "macro 8 reads address 5", "fails on bit 32 and diagnosis bits 5 and 7, 23 macros pass"
   ``make bist-svf-bad``, "final netlists, SVF file expecting bit 37 set", "``0x0000000FFFFFF``", as a pass, fails on bit 37 alone
   ``make bist-svf-rtl``, RTL, ``0x0000000FFFFFF``, "macro ``m`` reads ``m``, address 0", "pass, 24 of 24 macros"

In the RTL replay, ``op_ready`` falls 5 ``clk`` cycles after the falling ``tck`` edge in Update-DR with the
start level set, and rises again 3,096 cycles after that edge, when BIST has released the macros and the
datapath has left reset. The fall takes 4 cycles in the top testbench, whose ``tck`` edge meets ``clk`` at
another phase. The replay on release 1.2's final netlists gives the same counts, and the two faulty replays
on them the results in the table. The expected mismatches of the faulty run come from the same script
(``scripts/bist_svf.py expect``), which also gives the plusargs that put the stuck bit into the register
file model.

Hand-off
--------

``make handoff`` copies the final views of both levels into ``build/handoff`` and writes
``build/handoff/MANIFEST.tsv``. Release 1.2's hand-off is built from the databases of its release runs,
which gave SIGNOFF PASS at both levels. The manifest lists every file in that folder with its size and
SHA-256 and names the commit that the files were built from, marked "with local changes" where tracked
files differed from it. The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).

.. csv-table::
   :header: view, "top, ``build/handoff/vagu``", "lane, ``build/handoff/vagu_lane``"
   :widths: 16, 42, 42

   GDS, "``vagu.gds``, with the lane layout merged into the eight lanes", ``vagu_lane.gds``
   LEF, "``vagu.lef``, abstract of the final database", ``vagu_lane.lef``
   Liberty, "``vagu_slow.lib``, ``vagu_typical.lib``, ``vagu_fast.lib``", "``vagu_lane_slow.lib``, ``vagu_lane_typical.lib``, ``vagu_lane_fast.lib``"
   netlist, "``vagu.v``, scan-stitched final netlist, the lanes as ``vagu_lane`` instances", "``vagu_lane.v``, scan-stitched final netlist"
   SPEF, "``vagu_slow.spef``, ``vagu_typical.spef``, ``vagu_fast.spef``", "``vagu_lane_slow.spef``, ``vagu_lane_typical.spef``, ``vagu_lane_fast.spef``"
   SDC, "``sdc/vagu_MODE_CORNER.sdc``", "``sdc/vagu_lane_MODE_CORNER.sdc``"

The SDC files cover the func, shift, capture and bist modes at the slow and fast corners. Beside the two
folders stand the chain description (``chains/``, for each chain its scan ports, length, order of flops and
lockup latches, and the values of ``scan_en`` and ``test_mode``) and the BIST description (``bist/``, TAP
instructions and data registers, macro numbering, the procedure above and the expected status).

**Spare cells.** From release 1.2 both levels' hand-off netlists, DEF-derived views and GDS carry spare
cells: clusters of gates and scan flops named ``spare_c<cluster>_<kind>_<n>``, each held by its own
``TIEHIx1`` and ``TIELOx1`` (``spare_c<cluster>_tiehi_0``, ``spare_c<cluster>_tielo_0``) on the nets
``spare_c<cluster>_hi`` and ``spare_c<cluster>_lo`` (lane: 9 clusters, 153 cells; top: 37 clusters, 629
cells; see the specification's Spare cells section). They are kept for a later change of function in metal
only and are not to be removed, resized or moved by any later step: they drive nothing, so a tool that
sweeps unloaded cells would take them out. Their flops' clocks are tied low and they are on no scan chain;
timing tools list their clock pins as unclocked, which is expected. Their leakage is in the power figures.

The register files are empty cells in both GDS files, because the kit's abstract macros have no layout.
ASAP7 has a single set of extraction rules, so each level's three SPEF files are one extraction written
under three names, and the manifest shows them with equal SHA-256.

The top's abstract gives ``VDD`` and ``VSS`` only as their pins at the die edges and on the M1 and M2
rails, and it covers M1 to M9 with obstructions. The supply enters through the M9 straps under the bumps,
whose places are given in the Power section.

Constraints
~~~~~~~~~~~

The project's constraints count each port budget from the mean clock arrival at the port registers, which
a helper of the sign-off command computes from the built tree. The handed-off SDC files do not need it.
``make handoff-sdc`` reads each level's final layout and parasitics with the project's constraints, one
mode and corner a timing session, and writes them out from the timer with every budget as a plain number.
The mean arrival stays as the standard ``-reference_pin`` option on the register that the helper chose,
and that register differs between the corners, so every mode has a file for each corner. The written files
keep the clocks, case analysis, exceptions, limits, loads and drivers, and set every clock propagated.
The 5% cell and net derates become one ``set_timing_derate`` a side, which OpenSTA applies to the same
delays. The written reason of each exception stands in the project's constraints (``constraints/``), since
the timer writes no comments.

``make check-handoff-sdc`` times every port of each level, mode and corner twice, once with the project's
constraints and once with the written file alone, and compares the worst setup and hold slack at each port
within 0.1 ps. On the layout of release run F all 16 sets agree exactly (largest difference 0.0000 ps,
1,931 ports of the top and 541 of the lane). The slacks use the flow's parasitics, so they are near the
sign-off figures but not equal to them. ``make check-handoff-sdc-bad`` lowers one input delay of a lane
file (``tests/cases/handoff_sdc_input_delay.sed``) and must be refused on that port alone:

.. code-block:: text

   PORT SLACK FAIL vagu_lane func slow bank_credit setup: 205.0885 ps with the project's constraints, 305.0885 ps with the written ones

Timing models
~~~~~~~~~~~~~

Each model is written from the final database with its extracted parasitics and the functional
constraints, one corner to a timing session. ``scan_en`` and ``test_mode`` are held at 0, so the models
have no test-mode arcs, and the SDC files serve the test modes. The constraints' driving cells are left out
because integration times the inputs with its own drivers, and output arcs are tables over the load. Inside
the top's model the lanes are timed by their own models of the same corner.

- The 24 register files have an abstract model with typical timing only, which every corner uses. Every
  figure that rests on them, in the lane's models and in the top's, is an estimate.
- ``clk`` enters at the southwest corner, as the Clocks section gives. The ``clk`` pin of each model carries
  its insertion as minimum and maximum clock-tree-path arcs, as the timer that wrote the model finds them.
  The 590 ps limit is held by the flat measurement in the Clocks section. With a rising 10 ps edge at the
  pin, the arcs read:

  .. csv-table::
     :header: model, "slow, min (ps)", "slow, max (ps)", "fast, min (ps)", "fast, max (ps)"
     :widths: 20, 20, 20, 20, 20

     ``vagu``, 427.5, 445.2, 292.9, 304.4
     ``vagu_lane``, 107.7, 144.2, 69.4, 94.5

- The reset pins ``rst_n``, ``axi_rst_n`` and ``trst_n`` are bound by ``set_max_delay
  -ignore_clock_latency``. The models time them as setup checks against the clock at their clock pin, with
  the insertion counted, which makes them up to 452 ps looser than the full top. Their bound must be checked
  on the full top, where at SS they have 713 ps (``rst_n``), 1,444 ps (``axi_rst_n``) and 878 ps (``trst_n``)
  of slack.

Model against the full top
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-model-top`` times the top's model in a wrapper netlist that passes every port straight to it,
and the full top (final netlist and parasitics, the lanes as their models), both with
``constraints/vagu/func.sdc`` at the slow and fast corners. It compares the setup and hold slack of every
port. The port delays count from the clock edge at the pin on both sides, because the wrapper has no
registers to count from, so these slacks differ from the sign-off figures by the mean clock arrival. A model
may be at most 2 ps looser than the full top and at most 25 ps tighter. A looser model hides a violation at
the next level, and 2 ps covers table interpolation. A tighter one only costs margin. The 46 inputs that
reach no cell (``op_data[127:121]``, ``s_axi_arprot``, ``s_axi_awprot``, ``s_axi_wdata[31:2]`` and
``s_axi_wstrb[3:1]``) must have no arc in the model. The reset pins are printed and left out of the verdict.

The model writer times every input check with each output at its capacitance limit, because a Liberty
model cannot tie an input's check to another pin's load. Logic inside that reads an output would therefore
be timed in the model as if the output carried that limit (92.16 fF at ``vrf_ready[0]``, of which 3.38 fF
is the pin's own). The layout gives every such output a buffer that drives the pin alone, and every input
a buffer of its own, and keeps the repairs off the nets between these buffers and the pins. On the final
database of commit ``c6fb463`` no output net of the top has a load inside.

On the layout of commit ``c6fb463`` (the flow's final databases, with the models written from them) every
port check is within the tolerance. The largest differences by interface were:

.. csv-table::
   :header: ports, "slow, looser (ps)", "slow, tighter (ps)", "fast, looser (ps)", "fast, tighter (ps)"
   :widths: 24, 19, 19, 19, 19

   "``op_*``", 1.4, "5.6 (``op_done_ready`` hold)", "1.8 (``op_data[19]`` hold)", 2.2
   "``vrf_*``", "1.7 (``vrf_data[491]`` hold)", 1.3, 1.6, 1.5
   "``bank_*``", 0.4, "6.0 (``bank_ready[0]`` hold)", 0.3, 2.9
   "``tlb_*``", 0.0, "5.8 (``tlb_rsp_valid`` hold)", 0.0, 2.8
   "``s_axi_*``", 0.0, 0.9, 0.0, 0.5
   "``scan_in``, ``scan_out``", 0.4, 1.5, 0.4, 0.8
   "``tms``, ``tdi``, ``tdo``", 0.0, "14.3 (``tdi`` hold)", 0.0, 7.3

The tighter figures err on the safe side. The two largest looser figures are at inputs whose buffer the
tool placed far from the pin, 51.8 um at ``vrf_data[491]`` and 34.9 um at ``op_data[19]``. Their cause was
not traced further. The typical model was not compared.

Release 1.2's models were written before this rule. Its ``vrf_ready[0]`` drove the gate that takes
``vrf_valid[0]``, and its slow model gives ``vrf_valid[0]`` a setup 25.41 ps tighter than the full top
(10.7 ps at FF). Release 1.2's ``vrf_ready[1]`` and ``vrf_ready[7]`` were read inside as well, and its
model exceeds the timer by 15.9 and 5.0 ps at ``vrf_valid[1]`` and ``vrf_valid[7]``. Its largest looser
figure is 1.2 ps (``vrf_data[217]`` hold).

``make check-model-top-bad`` adds 50 ps to every clock-to-output table of ``op_done_valid`` in a copy of the
slow model (``tests/cases/model_late_output.tcl``). The comparison refuses it on that port alone, with the
50 ps scaled by the OCV derates:

.. code-block:: text

   MISMATCH slow op_done_valid setup: full -294.55 ps, model -347.31 ps, tighter by 52.76 ps (limit 25.0)
   MISMATCH slow op_done_valid hold: full 677.73 ps, model 724.98 ps, looser by 47.25 ps (limit 2.0)
