Hold cells at the top
=====================

Release run F's top held 84,425 placed cells against 35,751 synthesized, and 9,137 of them were hold
cells, against 1,120 in each lane. We traced them to their cause, changed the top's scan stitching and
its hold repair, and rebuilt the top from the scan stitching stage on. The RTL, the testbench, the
constraints, the repair margins (setup 10 ps and hold 5 ps at the clock tree stage) and the lane are
unchanged. The new layout is layout G, and its whole sign-off run with ``--record`` is run G.

What ran
--------

- ``make measure-hold`` (``scripts/measure_hold.py``) on run F's final netlists and on each new layout.
  It follows every hold cell through further hold cells to the cells that it delays, and counts it as SI
  when every end is a scan flop's SI pin, as D when every end is a D pin, and as other otherwise (output
  ports, lockup latches, inverters and buffers ahead of a pin, logic). On a stage's DEF it gives the
  same count for the clock tree stage.
- For each hop of each chain, at the clock tree stage before repair: the hold slack at the SI pin, and
  whether the two flops share a leaf net of the tree, a clock group (a clock gate, or the column tap of an
  ungated flop) or only the trunk. A second script gave each register's clock arrival at the clock tree
  stage and at global route, at both corners.
- Timing reports of the worst hold paths at global route before repair, with the clock paths expanded.
- Each layout from the scan stitching stage to the routed and filled database (8 threads, about three
  minutes), then ``signoff run --only slack,electrical`` on the last one, and the whole run G.

Cause
-----

The top's stitching cut each lane's region into eight segments and ordered each segment from the flop
farthest from the lane's scan input to the nearest. Neighbours on a chain therefore lay on rings around
that pin, 5.2 um apart on average with 509 hops over 20 um, and 10,957 of the 15,245 hops joined flops
whose clocks share no more than the trunk above the column taps (different clock gates, or different
taps). With 5% OCV on some 250 ps of tree below the common point at FF, such a hop loses about 25 ps of
hold before any skew. At the clock tree stage of run F, 229 SI pins missed hold before repair, 205 of them
on such hops, and 569 stood under the 5 ps margin:

.. list-table::
   :header-rows: 1

   * - SI hop, clock tree stage before repair
     - run F hops
     - under 0 ps
     - under 5 ps
     - layout G hops
     - under 0 ps
     - under 5 ps
   * - same leaf net
     - 2,680
     - 0
     - 0
     - 11,387
     - 0
     - 0
   * - same clock group, other leaf
     - 1,437
     - 1
     - 5
     - 3,436
     - 4
     - 8
   * - across clock groups, no latch
     - 10,957
     - 205
     - 569
     - 11
     - 6
     - 7
   * - from a lockup latch
     - 3
     - 3
     - 3
     - 295
     - 0
     - 0
   * - from a scan input port
     - 168
     - 20
     - 21
     - 116
     - 9
     - 10

After global routing the route stage's repair found many more SI ends within the margin, and in run F
it added 3,228 SI hold cells to the 1,602 of the clock tree stage.

The other hold cells sit on port paths. Every port budget counts from the clock arrival at one reference
register (the one nearest the mean arrival), so an input port's register shares only the trunk with that
register when the two hang from different column taps. At global route of the first new layout the
worst such path was ``op_data[0]`` into ``u_sequencer.broadcast_data[0]``: the reference register in
column 3 was reached at 301.5 ps early, the sequencer register in column 0 at 393.6 ps late, and the path
missed hold by 30.7 ps. Column 0's tree, which reaches the whole west strip, also comes 15 to 20 ps later
on global routes than on the placement estimate by which it was balanced. These paths are set by the
constraints and the tree, not by the chains.

Fix
---

- Stitching by clock group (``flow/vagu/scan_stitch.tcl``). Each lane's region of top flops runs clock
  group by clock group, west to east by the groups' mean x, and within a group in bands of rows 5 um high,
  alternately east and west. The region is then cut into its eight segments of 238 or 239 flops, and each
  segment runs towards the end nearer its lane input. A lockup latch takes every change of group. The
  column rule that the tree builder uses for ungated flops moved to ``settings.tcl``, so that stitching and
  the tree share it. Layout G has 394 lockup latches (67 in run F) and 3.2 um hops within a group, 168 of
  them over 20 um.
- No lockup latch behind a synchronizer's first stage. The first layout with the new stitching failed the
  sign-off crossing check: ``u_mbist_ctrl.g_select_sync[2].u_select_sync.stage1`` ended its group's run
  and fed a lockup latch besides its second stage. Such a flop now takes the group of the flop after it,
  so the latch comes before it, and no segment ends on one.
- Hold repair with the kit's hold buffers (``repair_hold`` in ``settings.tcl``). The ``HB*xp67`` cells give
  about twice the delay of ``BUFx4`` on the same footprint, and hold repair alone may use them. Ends that
  already meet the 5 ps margin get no padding beyond it. The margins themselves are unchanged: the clock
  tree stage ends at +5.7 ps at FF.
- The ECO stage runs electrical repair only on a slew, capacitance or fanout miss. On the layout before G
  the route stage left one hold miss of 7.8 ps, and the ECO's electrical repair, with nothing to mend, put
  three buffers on a lane-to-coalescer wire and took setup from +11.2 to -0.6 ps. Without it the ECO
  added 7 hold buffers and setup stayed at +11.2 ps. On layout G the ECO mends a hold miss of 1.1 ps.

Two ideas did not move anything and were dropped. ``repair_clock_tree`` on the global routes changed 14
clock cells and left the hold misses as they were (6,255 hold cells against 6,246). A clock wire estimate
from M4 in place of M5 at the tree stage gave the same layout to the last cell, because the router prices
clock wires by their layers.

Before and after
----------------

Each step was judged at the clock tree stage and then routed (flow figures, slow corner setup and fast
corner hold, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells at the tree stage (SI, D, other)
     - hold WNS before repair, FF
     - hold cells routed (SI, D, other)
     - routed setup, hold
   * - run F
     - 4,181 (1,602, 878, 1,701)
     - -60.8 ps, TNS -35,131 ps
     - 9,137 (4,830, 1,137, 3,170)
     - +37.1, +8.7 ps
   * - stitching by clock group
     - 2,972 (51, 982, 1,939)
     - -45.8 ps, TNS -26,383 ps
     - 6,246 (151, 2,479, 3,616)
     - +8.1, +6.1 ps
   * - and hold buffers of the kit
     - 1,743 (38, 599, 1,106)
     - -45.8 ps
     - 4,810 (144, 2,389, 2,277)
     - +10.6, +9.1 ps
   * - and no padding beyond the margin, with the ECO change
     - 1,153 (23, 553, 577)
     - -45.8 ps
     - 2,612 (43, 1,336, 1,233)
     - +11.2, +6.0 ps
   * - and no latch behind a synchronizer's first stage (layout G)
     - 1,252 (28, 704, 520)
     - -43.4 ps, TNS -33,396 ps
     - 1,415 (44, 827, 544)
     - +14.1, +5.2 ps

Release run 1.1 (``make signoff`` from a clean clone of ``df56ba6`` into an empty build folder, on
2026-12-22 from 14:14 UTC) rebuilt layout G byte for byte in its flow figures (routed setup +14.1 ps, hold
+5.2 ps, 1,415 hold cells) and signed both levels off with ``--release``; the top's ``record`` check
compared its figures with those of run G and passed 19 of 19. Run F's figures are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run F)
     - release 1.1 (layout G, release run 1.1)
     - from
   * - top hold cells (SI, D, other)
     - 9,137 (4,830, 1,137, 3,170)
     - 1,415 (44, 827, 544)
     - ``make measure-hold``
   * - lane hold cells (SI, D, other)
     - 1,120 (187, 636, 297)
     - 1,120 (187, 636, 297), lane unchanged
     - ``make measure-hold``
   * - top placed cells; top and eight lanes
     - 84,425; 193,401
     - 77,535; 186,511
     - sign-off ``size``, ``make measure-floorplan``
   * - top cell area
     - 11,806 um2
     - 11,291 um2
     - sign-off ``placement``
   * - top's own power (total less the eight lanes); total
     - 23.0 mW; 245.85 mW
     - 22.9 mW; 245.70 mW (lanes 222.85 mW)
     - sign-off ``power``
   * - setup SS, hold FF at sign-off
     - +42.7 ps, +8.6 ps
     - +14.9 ps, +4.8 ps
     - sign-off ``slack``
   * - flat setup SS, hold FF, every mode
     - +43.9 ps, +6.7 ps
     - +28.6 ps, +3.3 ps (func fast, from the sign-off netlists and parasitics)
     - ``make measure-flat-timing``
   * - clock insertion, skew over all ``clk`` flops
     - 521.0 ps, 46.4 ps
     - 533.0 ps, 34.0 ps
     - ``make measure-clock``
   * - IR at 1.25 times the heavier load, both levels
     - 2.37%
     - 2.48% (top 1.46% at 1.0x)
     - sign-off ``ir``, ``make measure-ir``
   * - SLVT share of the top
     - 11.5%
     - 16.1%
     - ``make measure-floorplan``
   * - routed wire length of the top; global route overflow
     - 935,515 um (flow); none
     - 912,413 um; none (congestion total 99 against 115)
     - sign-off ``routing``, router
   * - lockup latches; chains
     - 67; 64 of 789 to 791 flops
     - 394; 64 of 789 to 791 flops, shift simulation passing on the final netlists
     - ``make scan-shift-top``
   * - sign-off run time of the top
     - 2 h 40 min
     - 2 h 5 min
     - command output

Routed setup fell from +37.1 to +11.2 ps. The worst paths are lane-to-coalescer wires and bank ports whose
budget counts from the reference register in another column, and several of the latter now carry hold
buffers. Hold at FF is thinner too (+4.8 ps at sign-off against +8.6 ps, +3.3 ps flat against +6.7 ps), since no end is padded past the
margin.

Where the setup went
--------------------

Run F's and layout G's top databases were rebuilt to the clock tree stage from commits ``4841822`` and
``056770b`` with the release 1.1 lane, and reproduced the recorded figures of that stage (hold WNS before
repair -60.8 and -43.4 ps, TNS -35,130.6 and -33,396.2 ps). ``scripts/clock_arrivals.tcl`` gave, for the
worst setup paths of layout G at SS and for the worst paths into the same endpoints in run F, the clock
arrival at the launching and capturing cell, and ``scripts/compare_arrivals.py`` compared them
(``runs/vagu_f_g_arrivals.txt``, 30 endpoints).

- The tree is later in G: the mean ``clk`` register arrival rose from 471.9 to 498.6 ps and the port
  budgets' reference register from 510.8 to 532.4 ps. Layout G's 394 lockup latches (67 in run F) are
  clock sinks too, and the routed top has 1,807 clock buffers against 1,543.
- Launch and capture moved together. Over the 30 worst endpoints the capture arrival rose by 22.5 ps and
  the launch arrival by 21.6 ps (medians), so the skew that each path sees changed by about 1 ps. The
  coalescer-to-crossbar paths launch 62 to 68 ps after their capture register in both layouts.
- The loss is in the data paths, 64.7 ps longer at the median, and slack fell by 61.5 ps. The worst
  port path shows how: ``tlb_rsp_valid`` into ``u_tlb_arbiter.response_ppn[10]`` carries hold cells in both
  layouts, five ``BUFx2`` (146 ps) in run F and ``HB4xp67`` with two ``HB1xp67`` (169 ps) in layout G, and
  the gates ahead of them are ``AND2x4``, ``INVx2`` and ``AO32x1`` in SLVT and LVT in run F but RVT in
  layout G (50 ps slower). Its slack is +87.3 ps in run F and +8.0 ps in layout G.

The tree stage repairs setup to 10 ps, then hold, then setup again down to 0 ps only. The hold cells that
go onto port paths therefore leave them wherever they fall above 0, and the repair that made the gates
ahead of them faster in run F did not happen in layout G. So the change of scan order did not move setup
through the clock: it added clock sinks, which delayed the tree by about 25 ps at launch and capture
alike, and it changed where the repairs went. These figures compare run F with layout G, which also holds
the later steps (the kit's hold buffers, no padding beyond the margin); the stitching step alone was not
rebuilt. Why the first setup repair left those gates in RVT in layout G was not traced further.

Not done
--------

- The port paths were not changed. Their hold cells (most of layout G's 1,371 D and other hold cells) follow from the
  budgets and the tree, and a tree that balanced the column taps on routed wires, or fewer levels below
  the taps, would cut them. Neither was tried.
- The lane was not rebuilt. Its 1,120 hold cells a lane are 187 on SI and 636 on D.
- DRC seeds 1 and 2 were not run on layout G's GDS. Run G's and release run 1.1's own draws (231 of 1,152
  windows each) found no judged violation; the other windows were not checked.
- Hold at FF is thinner than in release 1.0: +4.8 ps at the top's sign-off and +3.3 ps flat.
