Spare cells, layout H
=====================

Release 1.1 had no spare cell, so any change of function after tape-out needed new base layers. Layout H
adds clusters of spare gates and flops to both levels for a later change in metal only. The RTL, the
testbench, the model, the constraints, the outline and every target are those of release 1.1. The
specification's Spare cells section describes the cells, their ties and how a change uses them.

What ran
--------

- Both levels from synthesis to GDS with the new ``spares`` stage (8 threads), on 2026-12-22.
- Run H: a whole sign-off run of each level with ``--record``, which wrote ``runs/signoff.csv``. The lane
  ran from 19:24 UTC, the top from 20:11 UTC.
- ``make measure`` parts on layout H: ``measure-spares`` (with ``measure-spares-bad``), ``measure-hold``,
  ``measure-floorplan``; ``make scan-shift-top scan-shift-lane`` on the final netlists.
- DRC seeds beyond the command's own draw, each ``signoff run ... --only drc --seed N`` with its own
  ``--out``; ``scripts/drc_windows.py`` read which windows each run checked.

Changes and attempts
--------------------

**Stage.** ``spares`` runs after detailed placement at both levels (``flow/common/spares.tcl``,
``flow/vagu_lane/spares.tcl``, ``flow/vagu/spares.tcl``). It picks cluster sites among the placed
function cells, creates each cluster with its own tie cells, and legalizes only the spares, with every
placed cell locked. Gates, ties and tie nets are ``dont_touch``; the flops are left free for the tree
builder. The stage's timing check lets spare flops' clock pins, and only those, go unclocked
(``make check-constrained-bad`` shows a function flop clocked from a spare tie net refused).

**Lane setup.** The lane's worst setup lay far above its 10 ps and 5 ps repair margins, so no repair
reached it and its slack followed the tree's legalization and the hold repair. Flow figures at SS after
detailed routing:

.. list-table::
   :header-rows: 1

   * - lane layout
     - setup
     - hold FF
     - function cells
   * - release 1.1, no spares (rebuilt from ``056770b``)
     - +103.2 ps
     - +9.2 ps
     - 13,622
   * - spares inserted before legalization
     - +62.7 ps
     - +9.3 ps
     - 
   * - spares legalized alone, no function cell moved (the tree stage already differed: +30.0 ps after
       repair against +78.6 ps)
     - +40.5 ps
     - +8.1 ps
     - 
   * - and setup repair margins of 120 ps at the tree stage and 110 ps on the global routes (layout H)
     - +131.8 ps
     - +8.3 ps
     - 13,728

The worst path moved each time (``u_queue.pending``, then ``u_op_fifo.head_select``), which shows the
chaos of repairs that have nothing to aim at. The new margins make repair hold the figure, for 106
function cells more than release 1.1.

**Top sites.** Sites chosen from tiles of 60 um with a fix-up at the worst point gave 43 to 47 clusters,
many in the plain channels and at the die's edge. Sites are now chosen greedily, each covering most of the
points still beyond 46 um, never in a plain channel: 35 clusters. With the points taken only from rows that
held logic after placement, the route stage's repeaters in channel rows then empty left a point 49.87 um
from its nearest cluster on the final DEF (limit 50). The sites now cover every row: 36 clusters, 47.1 um.

**Top hold.** After detailed routing one scan end (``g_slice[2].u_vrf_slice.out_data[34]`` SI) had +1.3 ps
at FF, and the ECO, which started on misses only, left it. The ECO now starts on any end under the 5 ps
margin of the tree and route stages: one hold cell, hold +5.2 ps, setup unchanged (+32.6 ps, flow).

Results
-------

Release 1.1's figures are those of release run 1.1 (README); layout H's are of run H and of the project's
scripts on run H's sign-off files (flat timing, clock, IR, hold cells, floorplan) or its final DEFs
(spares). Placed cells leave out fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - layout H
   * - top placed cells: function, spares (ties among them)
     - 77,535, none
     - 75,937, 612 (72)
   * - lane placed cells: function, spares (ties among them)
     - 13,622, none
     - 13,728, 153 (18)
   * - top and eight lanes placed
     - 186,511
     - 187,597
   * - spare clusters; largest distance to a logic row (limit)
     - none
     - top 36, 47.1 um (50); lane 9, 19.4 um (25)
   * - cell area, top; lane
     - 11,291 um2; 2,607 um2
     - 11,340 um2; 2,645 um2
   * - power, total; lane
     - 245.70 mW; 27.86 mW
     - 246.01 mW; 27.87 mW
   * - setup SS, hold FF at sign-off, top
     - +14.9 ps, +4.8 ps
     - +32.9 ps, +4.9 ps
   * - setup SS, hold FF at sign-off, lane
     - +121.3 ps, +8.8 ps
     - +137.3 ps, +8.3 ps
   * - flat setup SS, hold FF, every mode
     - +28.6 ps, +3.3 ps
     - +30.8 ps, +4.9 ps (func; all four modes at SS and FF, from run H's sign-off netlists and parasitics)
   * - clock insertion, skew over all ``clk`` flops
     - 533.0 ps, 34.0 ps
     - 508.1 ps, 54.2 ps
   * - IR at 1.25 times the heavier load, both levels
     - 2.48%
     - 2.29% (top 1.31% at 1.0x, lane 0.52%)
   * - SLVT share, top; lane
     - 16.1%; 4.5%
     - 14.5%; 3.6%
   * - lane utilization: floorplan, placed and filled
     - 54.0%, 58.6%
     - 54.0%, 59.2%
   * - hold cells, top (SI); lane (SI)
     - 1,415 (44); 1,120 (187)
     - 1,125 (40); 1,134 (215)
   * - chains; lockup latches
     - 64 of 789 to 791 flops; 394
     - 64 of 789 to 791 flops; 405, one at every change of clock group as in 1.1
   * - scan shift on the final netlists; BIST replay
     - pass; 24 of 24, 1,572 cycles
     - pass (``make scan-shift-top scan-shift-lane``); 24 of 24, 1,572 cycles (``make bist-netlist``)
   * - die, channels
     - 472.12 x 236.25 um, 11.970 um
     - unchanged

Run H's top run ended SIGNOFF FAIL on ``gatesim`` alone (28 checks passed; see below), after 4 h 48 min
beside the DRC seeds, the flat timing sessions and the BIST replay; its ``--record`` wrote the top's 17
figures into ``runs/signoff.csv`` (excerpt in ``vagu_spares_signoff.txt``). Every timing target holds:
sign-off and flat setup and hold of both levels are above release 1.1's, or within 0.5 ps of it (lane hold
+8.3 against +8.8 ps). Skew over all ``clk`` flops rose from 34.0 to 54.2 ps (limit 100 ps) while the
insertion fell from 533.0 to 508.1 ps.

The outline, the lane's floorplan utilization and the channels are unchanged. The lane's sign-off setup is
16 ps better than release 1.1's, from the new repair margins; its hold is 0.5 ps lower. The top was
synthesized again against the lane's new timing view (35,646 cells against 35,751), and its placement
and chains followed: 405 lockup latches against 394, by the same rule.

Sign-off entries
----------------

No sign-off check needed an entry for the spares, and no entry was added or changed. In run H the lane's
``structure``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``clocks`` and ``placement`` passed with
its 153 spare and tie cells, and the top's ``structure``, ``equiv``, ``rtl``, ``crossings``, ``constrained``, ``clocks`` and
``placement`` with its 612. The existing ``[[allow]]``
entries name lockup latches, constant outputs and unread inputs by their names, none of which matches a
spare.

Gate simulation of the synthesized top
--------------------------------------

Run H's ``gatesim`` failed 11 of its 12 items on the top's synthesized netlist: every run hangs on the
watchdog, from every start, while every run of the final netlist passes. The synthesized netlist is new,
since the top is synthesized against the lane's slow view, which layout H changed. A trace of the ``axi``
run showed the hang: at the ``aclk`` edge where the bench drops ``s_axi_rready`` by a nonblocking
assignment, ``u_axi_regs.read_response_valid`` takes the new value, so ``s_axi_rvalid`` never falls and
the next read is never taken. That register's input cone is ``s_axi_rready``, its own state and the reset,
and the equivalence check proved the synthesized and final netlists equal. The same flattened netlist that
the command simulated passes that run in the project's simulator, and release 1.1's synthesized netlist
passes the command's gate simulation (run on a rebuilt copy). The item stands in ``signoff/pending`` with a
reason starting 'tool:'; ``make sim-synth-top`` runs all 12 bench runs on the synthesized netlist in the
simulator (four-state from X, seed 1; all pass in 30 s) and ``make sim-synth-top-bad`` shows it refusing a
damaged netlist. It does not repeat the command's three random starts and all-ones start.

DRC windows
-----------

The command cuts the lane's die into 72 windows (9 columns by 8 rows of 9.438 x 9.619 um, numbered here
from the south-west corner as (column, row)) and checks 36 of them a run. Which windows a seed draws was
read from the window files of runs stopped once those files stood (seeds 2 to 40), and the seeds whose
draws reach the windows not yet checked were then run in full, with ``-j 2`` or ``-j 3`` beside other
work. ``scripts/drc_windows.py`` gives the windows that each full run checked:

.. list-table::
   :header-rows: 1

   * - lane run
     - windows
     - new
     - judged violations
     - stock markers (not judged)
   * - run H (the record run's own draw)
     - 36
     - 36
     - 0
     - 22,465
   * - seed 1
     - 36
     - 14
     - 0
     - 22,069
   * - seed 8
     - 36
     - 7
     - 0
     - 22,237
   * - seed 11
     - 36
     - 4
     - 0
     - 21,674
   * - seed 9
     - 36
     - 2
     - 0
     - 22,683
   * - seed 2
     - 36
     - 1
     - 0
     - 23,262
   * - seed 4
     - 36
     - 1
     - 0
     - 22,501
   * - seed 10
     - 36
     - 1
     - 0
     - 22,422
   * - seed 34
     - 36
     - 1
     - 0
     - 22,578

Together they checked 67 of the 72 windows, with no judged violation. Unchecked: (0,5), (8,1), (8,2),
(8,5) and (8,6). The four in column 8 lie over the two queue register files on the east edge and (0,5)
over the index buffer on the west edge: the register files have no layout (black boxes), so those windows
hold only their pins' metal, the straps over them and row ends, and the command drew them rarely (column
8's windows in 4 of 40 seeds read). They stay unchecked; the issue's aim of all 72 windows is not met.

At the top (1,152 windows of 9.836 x 9.844 um), run H's own draw and seeds 1 and 2 (each with its own
``--out``, ``-j 4`` and ``-j 5``) each checked 231 windows of layout H's GDS with no judged violation
(222,128 and 225,737 markers in 16 rules that stock blocks break too, not judged). ``scripts/drc_windows.py``
placed them on 436 distinct windows (seed 1 added 126, seed 2 80); two of run H's files fell on one window,
which is counted once. The other 716 windows are unchecked.

Not done
--------

- Release 1.2: neither the release run (``make signoff`` from a clean clone into an empty build folder,
  ``--release`` at both levels) nor ``make handoff`` on layout H was run in this session.
- The stitching step between run F and layout G was not rebuilt alone (see ``vagu_hold.rst``).
