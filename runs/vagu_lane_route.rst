Clock tree, routing and sign-off of the lane
============================================

The placed lane ``vagu_lane`` went through its clock tree, global and detailed routing, the ECO stage,
the GDS merge and the hand-off views, and the whole sign-off ran four times. The first run showed four
faults of the layout and its configuration. They were mended at their cause and the run repeated three times on
the same final layout, once to record its figures in ``runs/signoff.csv``. The last run gave SIGNOFF PASS
(``runs/vagu_lane_signoff.txt``).

What ran
--------

- Clock tree from the ``clk`` pin in the middle of the spine edge, with SLVT ``BUFx12f`` buffers alone,
  clock wires priced on M5, 50 ps aimed at the register pins and skew held to 20 ps. The register files'
  clock pins were taken off the clock net for the build. Afterwards each macro got a buffer of its own on
  the net that feeds its nearest leaf buffer.
- The constraints read again behind the tree, then repair of setup and hold at the SS and FF corners
  together, with ``scan_en`` left free so that the chains got hold repair, and detailed placement. Hold
  keeps 5 ps in hand.
- Global routing on M2 to M6 (clocks on M4 to M6), repair on global routes, the antenna check, detailed
  routing, fillers and the supply connections.
- The ECO stage on the routed database, with parasitics extracted as sign-off extracts them. Nothing
  missed on the final layout, so the routed database became the final one unchanged. The repair path
  itself ran once on a scratch copy of an earlier routed database with a 20 ps hold margin. It added
  2,738 buffers and routed them with no violation.
- The GDS merge in KLayout with the platform's layer map, the register files left as empty cells.
- The abstract, netlist and parasitics, and one Liberty model a corner, each corner in a session of
  its own from the layout constraints without driving cells.
- ``signoff run signoff/vagu_lane.toml`` four times, whole, 8 to 11 minutes each, the last through
  ``make signoff-lane``, and twice with ``--only bench,coverage,gatesim,mutants`` to check the rows of
  ``tb/pending`` while the testbench changed.

Problems and fixes
------------------

**Unread inputs.** The structure check found 24 inputs that nothing reads: the store bit and tag of the
operation word (``seq_data[112]``, ``seq_data[120:115]``), index bits 63 to 48 (``vrf_data[63:48]``) and
``test_mode``. The lane ports carry these by design, so they stand under ``[[allow]]`` with their
reasons.

**Ports without a buffer.** Fourteen ports met logic directly. The valid and credit inputs
(``bank_credit``, ``cfg_flush``, ``req_credit``, ``seq_valid``, ``tlb_rsp_valid``, ``vrf_valid``,
``xbar_valid``) pass an AND gate, the synchronous reset, before their first register, and the chain
tails leave a flop's output straight for ``scan_out``. The detailed placement stage now puts a
``BUFx2`` on every port whose net meets a gate or a flop, the clock aside, and keeps it out of the
repairs' reach. That gives 315 port buffers.

**Static IR drop.** The first layout dropped 0.89% on VDD and 1.01% on VSS against the lane's 0.6%.
Both peaks sat at the row ends beside the queue halves, at the register files' own clock buffer. Those
rows end at 72.25 um and the nearest M5 strap stood 4.8 um short of that, so the last cells hung on the
thin M1 and M2 rails from one side. The next peak was the index buffer itself (4.9 mV). Its Liberty gives
1.345 pJ on each clock edge of both clock pins, which sign-off adds to the 1.5 mW of the limits, so each
register file counts 7.5 mW. The core's M5 straps stand every 2.7 um with an offset that puts one
within 0.3 um of the end of those rows, and the straps over the macros every 1.35 um. The drop fell to
0.49% (VDD) and 0.52% (VSS).

**Hold margin.** A 10 ps hold margin at the clock tree stage took 1,575 hold buffers. The closest hold
paths after repair were scan shift paths that meet hold by 8 to 9 ps with no buffer at all, and a
margin above that pads every one of them. At 5 ps the hold repair adds 907.

**Register file clocks.** Put straight on the nearest leaf net, the index buffer's clock came 30 to
50 ps after the flops, because that leaf lay 27 um away and the macro adds 50 fF of pins. A buffer of
its own beside that leaf puts the macros at the leaves' level.

The first run also failed ``design/files`` on a flow file that the lane's design file named. That file
now names ``flow/vagu_lane/settings.tcl``. The bench, gate simulation, coverage and mutants failed in the
first three runs on the lane's testbench, which was being finished at the same time. They passed in the
last run, on the same layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - setup WNS, func, SS
     - +51.7 ps
     - +121.3 ps
   * - hold WNS, FF
     - +5.0 ps
     - +8.8 ps
   * - IR drop, VDD and VSS (limit 0.6%)
     - 0.89% and 1.01%
     - 0.49% and 0.52%
   * - unread inputs not listed
     - 24
     - 0
   * - ports that meet logic without a buffer
     - 14
     - 0
   * - cell area
     - 2,594 um2
     - 2,607 um2
   * - wire length
     - 85,557 um
     - 86,406 um

The final layout by stage, timed at SS and FF on the flow's own estimates and extraction. The stages
from the clock tree on use the layout constraints, with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS
     - hold WNS, FF
     - notes
   * - detailed placement
     - +52.9 ps
     - 
     - ideal clocks, SS only
   * - clock tree
     - +78.6 ps
     - +4.8 ps
     - 230 clock buffers, 919 hold buffers
   * - global route, before repair
     - +69.0 ps
     - +2.1 ps
     - overflow 1,150 tracks at first, 0 at the end
   * - global route, after repair
     - +84.3 ps
     - +8.1 ps
     - tightest area 94% of capacity
   * - detailed route, extracted
     - +103.2 ps
     - +9.2 ps
     - 0 router violations
   * - sign-off, all four modes
     - +121.3 ps
     - +8.8 ps
     - TNS 0 at every corner

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock insertion, mean register arrival
     - 139.9 ps at SS, 104.5 ps at TT, 85.5 ps at FF
   * - clock skew, clock slew at TT, port register skew
     - 11.8 ps, 25.7 ps (limit 60), 7.6 ps
   * - die, core, utilisation
     - 84.94 x 76.95 um, 80.62 x 72.63 um, 58.6%
   * - placed cells, SLVT share
     - 13,622, 4.5%
   * - DRC
     - 0 router violations, 0 deck violations (22,602 markers of rules that stock blocks break)
   * - power at the workload
     - 27.1 mW on the first element run, 27.9 mW on the gather stream (below)
   * - run time and memory, clock tree to views
     - 17 s, 17 s, 7 s, 10 s and 17 s; at most 1.0 GB
   * - sign-off run
     - 8 to 11 min, largest process 3.2 GB

Power and IR drop at the gather stream
--------------------------------------

The power and IR figures above came from the testbench's first run, random operations of one lane with
no request into its queue at all. The specification takes the drop at the heavier of two loads, scan
shift and the indexed gather stream with every lane and queue busy. The project's scan shift estimate gives 4.0 mW
for the lane, so the stream is the heavier. The run ``test=workload`` was added at the head of the lane's
runs and gave it to the power check, counted over its steady window alone (``stream_start_ns`` to
``stream_end_ns``, 2,935 cycles).

- 96 indexed operations of 256 elements back to back, 8-byte elements with random indices over eight
  pages. The micro-TLB takes eight refills in the first operation and hits from then on.
- Indices, element results and their coalescer credits, queue transfers and slice credits all run at one
  a cycle. The queue requests are those that the coalescer and crossbar form from the same operations for
  the lane's bank, with end markers, and the queue output is checked against them.
- The slice holds its credits for the first 96 transfers, so the queue starts the window with a backlog
  and takes 82 merges. An empty queue takes none, because it chooses each new entry for issue at once.
- The run fails unless the window carries an element result, a queue transfer in and an entry out in
  every cycle (after the slice's first credits), with every credit back at the end.

Power rose by 0.7 mW, almost all of it in the logic. The register files count 22.7 mW against 22.6 mW
before, because their Liberty energy is charged on every clock edge whatever the traffic. The mean drop
over all cell pins rose by about 17%, but both peaks stayed where they were, at the index buffer and at the
register files' clock buffer beside it, whose current does not depend on the traffic. The drop stays
within the lane's 0.6% on both rails, so the grid was left as it is.

The whole sign-off ran three times on the unchanged final layout. The first run failed on ``record``
alone, since the power had moved by 2.7% and the run printed three new figures. The second renewed
``runs/signoff.csv`` with ``--record``, and the third, through ``make signoff-lane``, gave SIGNOFF PASS
(``runs/vagu_lane_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - first element run
     - gather stream
   * - power
     - 27.1 mW (logic 4.5, register files 22.6)
     - 27.9 mW (logic 5.1, register files 22.7)
   * - IR drop VDD (limit 0.6%)
     - 0.485%, 3.40 mV at the index buffer
     - 0.486%, 3.40 mV at the index buffer
   * - IR drop VSS (limit 0.6%)
     - 0.523%, 3.66 mV at ``clkbuf_macro1200``
     - 0.523%, 3.66 mV at ``clkbuf_macro1200``
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (``record`` renewed first)

At 1.25 times the stream the lane drops 0.65%, against its 0.75% part of the specification's 3%.

Failed or unchecked
-------------------

- The gather stream's queue requests come from the testbench's own reading of the coalescer and crossbar
  rules, not from the top's RTL. The merges stop once the first backlog is used up, because at one
  transfer a cycle each way the queue cannot build another.
- Nothing failed in the last run. It left out what the kit does not have (antenna rules, a hardened
  block inside the lane) and ran the deck on 36 of the die's 72 windows.
- The register files have a typical view only, so every path through them, their power and the IR drop
  near them are estimates.
- The lane's 140 ps of insertion leaves the top about 450 ps of the 590 ps budget. Skew and insertion over
  top and lane registers together were not measured here, nor was flat timing with the top.
- The ECO stage repaired nothing on the final layout. Its repair path ran only on a scratch copy.
- The views were not read back by the top in this run.
