Top from placement to a routed GDS
==================================

We took the top ``vagu`` from its first placement to a routed, filled database and a GDS with the eight
lanes merged in. The sign-off command ran once in whole, on the layout just before port buffers were
added (section Sign-off). The lanes stood as the lane's own final views
(abstract, netlist, parasitics, slow, typical and fast timing models, GDS) from its routed database, whose
own sign-off run had passed. The top's RTL changed twice during these runs, and synthesis and every later
stage ran again each time.

What ran
--------

- Synthesis (4 threads), then floorplan, power grid, scan swap, placement, scan stitching, detailed
  placement, clock tree with timing repair, global and detailed routing with fill, and the ECO stage on
  the routed database (8 threads, pinned). Each stage reruns from its inputs' content.
- The GDS merge of the top's DEF with the kit's cells and the lane's GDS (KLayout).
- Flat timing of the top and all eight lanes as one netlist, with each level's parasitics, at the slow and
  fast corners (``make flat-top``).
- The scan shift simulation through all 64 chains and the chain report, on the stitched top netlist and
  the lane's stitched netlist.
- The early sign-off run on the synthesized netlist and on the placed DEF, and one whole sign-off run.

Floorplan
---------

Each strip is now as wide as the larger of two needs: the wires that cross it at its busiest cut (the
counts of the specification, at 27 wires per um) and the cells of its units at 55% over the strip's length.
The floorplan script finds each unit's cells by query, from its registers' names through their input
cones, and counts each flop as its scan twin and 20% more for repair and the tree.

.. list-table::
   :header-rows: 1

   * - strip
     - units
     - cells
     - area (um2)
     - by wires (um)
     - by cells (um)
     - width (um)
   * - west
     - sequencer, register-file slices
     - 8,165
     - 1,949
     - 9.8
     - 15.0
     - 42.23
   * - east
     - bank slices
     - 10,665
     - 3,491
     - 13.2
     - 26.9
     - 54.11
   * - north
     - TLB arbiter, AXI4-Lite registers
     - 2,131
     - 467
     - 22.6
     - 2.3
     - 22.68
   * - south
     - TAP, memory BIST control
     - 747
     - 153
     - 15.6
     - 0.7
     - 15.66

The lanes (84.94 x 76.95 um) and the spine set the height. The east and west strips share what the width
lacks of 2:1, which leaves the bank and register-file buses room to turn their corners. The die is
472.12 x 236.25 um, 2.00:1.

The first route of this floorplan, with the plan's 36 um spine and 10 um channels, overflowed at the
spine's centre (x 200 to 240 um), where the coalescer and crossbar meet every lane's request and crossbar
wires, and in the channel above it. The spine is now 44 um and the channels 12 um, the limit for plain
channels, and placement is routability driven as well as timing driven.

Regions
-------

The bank slices (east strip), the TLB arbiter and AXI4-Lite registers (north strip) and the TAP and memory
BIST control (south strip) are held to their strips by regions during the first global placement. Each
region holds a whole unit, its registers and their input cones. The sequencer and the register-file slices
stay free, because fencing them into the west strip stretched their paths to the east lanes.

.. list-table:: Setup at placement, slow corner, before the tree
   :header-rows: 1

   * - regions
     - WNS (ps)
     - TNS (ps)
   * - east, north and south
     - -241
     - -9,936
   * - north and south only
     - -378
     - -18,217
   * - all four strips
     - -493
     - -15,248

With its whole cone fenced, the TLB arbiter's worst path in the north strip had 55 ps to spare, so the cost
of 120 ps found when only its registers were held there does not return.

The regions also kept out every buffer that timing-driven placement added, since new cells join no region.
4,033 of them crowded the mouth of the spine at the east strip, and the global route failed there:

::

   [WARNING GRT-1285] 3966 nets must cross the edge of the area from (396.7, 16.0) to (417.2, 136.8) um,
   but at these settings the router counts 3682 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The regions now hold only the first global placement. They are then dissolved, and an incremental
placement goes on with every cell free. The units stay in their strips (all 6,608 named bank slice cells),
and 1,285 placement buffers stand at the mouth.

Pins
----

The first detailed route left 18 violations, all shorts and spacing faults between top and bottom edge
pins on M5 and the via stacks that join the M7 straps to the edge rows, and extraction refused the layout
(RCX-0577). Pins on those edges now stand on M5 between the straps, within their regions but no longer as
ordered groups.

Scan
----

After the floorplan 15,245 of the top's flops became scan flops. 131 stay out: the TAP's flops on ``tck``
and the reset synchronizer stages. After global placement the flops are cut by place into eight groups, one
for each lane (four columns, each split into a north and a south half), and each group into eight segments
west to east. A segment runs from its ``scan_in`` port to the flop nearest its lane's scan input, with its
74 ``aclk`` flops first, so that it changes clock at most once. A ``DLLx1_ASAP7_75t_R`` lockup latch, open
while its clock is low and clocked by the flop before it, stands at the end of each segment and at each of
the 3 changes from ``aclk`` to ``clk``: 67 latches.

::

   SCAN SHIFT PASS vagu: 64 chains of 789 to 791 flops, balance 0.25% (limit 5%), 791 to 797 inversions a
   chain (234 from inverters, the rest from flops' QN)
   NETLIST REPORT PASS vagu: 64 chains of 789 to 791 flops, balance 0.25%, SLVT 2.3% of 152483 cells

Layout times the functional clock with ``scan_en`` free (``constraints/vagu/layout.sdc``), so repair buffers
the enable's net and pads the shift paths' hold.

Clock
-----

The core clock's trunk is built by the script from 25 buffers (``BUFx12f_ASAP7_75t_SL``, one every 90 um):
from the entry at the south west corner north in the west strip to the spine's middle line, east to the
centre between lanes 1 and 2, then to two branch points and the four column taps. Each tap drives the
clock pins of its facing pair of lanes and a tap for the top's sinks of its column. ``aclk`` runs beside it
in the west strip and east in the north strip to its registers. The tree builder then builds below every
clock gate and for ``tck`` first, and below the taps after, where each gate is a sink with its tree behind
it. The trunk is kept from every repair.

Built in one pass, with the gates' nets and the taps together, the gated branches came late: the tree
builder reported the core clock's registers 408 ps apart, and hold repair then added 10,734 buffers and
still missed by 96 ps at the fast corner. Two passes brought that spread to 190 to 245 ps, and the
balance step after them holds each
column's lanes (pin arrival plus the lane's own insertion, from its timing view) and top sinks to the
latest of all, with buffers on the early side. ``aclk`` is held to the core clock registers of the AXI4-Lite
unit in the same way.

.. list-table:: Flat clock over top and lane registers (15,179 top and 35,336 lane clock pins)
   :header-rows: 1

   * - corner
     - top mean (ps)
     - lanes mean (ps)
     - insertion, latest (ps)
     - skew (ps)
   * - slow
     - 446.8
     - 441.8
     - 467.3
     - 31.6
   * - fast
     - 301.7
     - 296.6
     - 327.1
     - 36.2

The insertion is 17 ps over the 450 ps target and under the 590 ps limit, and the skew is inside the 60 ps
target. With a trunk buffer every 50 um the balance target, the latest column's mean arrival, was 514 to
544 ps; every 90 um it is 478 ps.

Results
-------

.. list-table:: Layout timing, both corners repaired together (ps)
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - tree, before repair
     - -78.0
     - -58.7
     - +149.3
     - -58.1
   * - tree, after repair
     - +27.6
     - +22.9
     - +191.2
     - +5.0
   * - global route, before repair
     - -65.0
     - +12.1
     - +189.0
     - -25.6
   * - global route, after repair
     - +39.1
     - +27.9
     - +191.1
     - +6.4
   * - routed, extracted
     - +42.9
     - +22.9
     - +224.1
     - +6.1
   * - flat, top and lanes
     - +34.2
     - +22.9
     - +215.2
     - +6.1

Every TNS after repair is 0; before repair hold TNS was -29,024 ps at the slow corner and -38,304 ps at the fast one. The ECO stage found nothing to mend: no setup or hold miss and no slew, capacitance
or fanout violation, so the routed database is the final one.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 472.12 x 236.25 um (2.00:1)
   * - strips west, east, north, south; spine; channels
     - 42.23, 54.11, 22.68, 15.66 um; 44 um; 12 um
   * - top cells after synthesis
     - 36,364 (15,376 registers)
   * - top cells routed (taps and fillers left out)
     - 84,258, of them 9,051 hold buffers, 1,644 clock buffers and 399 port buffers, 12.8% SLVT; 11,776 um2
   * - global route overflow
     - 21 tracks on 21 gcell edges after the last pass, none short of tracks; tightest area 96%
   * - detailed route violations
     - 0 (router's checker), wire 949 mm on M2 to M7
   * - scan chains
     - 64, 789 to 791 flops, 67 lockup latches
   * - run time, synthesis to GDS
     - about 6 minutes (placement 54 s, tree 72 s, routing 53 s), peak 3.2 GB

Sign-off
--------

The early run passed (SIGNOFF PARTIAL, every early check) on the synthesized netlist and on the placed DEF,
with the port entries added to ``signoff/vagu.toml``: the scan ports at 0.273 ns in the at-speed modes and
3.0 ns in shift, the TAP ports at 10 ns, a driver for the clocks and resets, and the functional budgets
repeated for shift. The lane's own whole run had passed before the top's, on the GDS that the top merges.

One whole run then went over the routed GDS as it stood before the port buffers. The slack figures below are the worst of the run's timing
reports (extracted parasitics, one mode and corner a session).

.. list-table:: Worst slack in the sign-off run's reports (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - +38.3
     - +27.8
     - +162.2
     - +16.5
     - +220.5
     - +6.2
   * - shift
     - +176.8
     - +27.8
     - +394.9
     - +16.5
     - +515.9
     - +5.7
   * - capture
     - +38.3
     - +27.8
     - +162.2
     - +16.5
     - +220.5
     - +6.2
   * - bist
     - +38.3
     - +27.8
     - +162.2
     - +16.5
     - +220.5
     - +6.2

The run's checks, in the order they ended (the excerpt is in ``vagu_signoff.txt``). clocks, ir, routing,
sdc, constrained, exceptions, levels, goals, faults and record had not reported when this record was
written, so the run has no verdict here:

- passed: lock, size, design, bench, coverage, placement, gatesim, mutants, lvs, drc (231 of 1,152
  windows, no rule beyond those stock blocks break), power, grid, macros, parasitics, slack (84 of 84),
  corners.
- failed: structure, equiv, rtl, crossings and electrical, each described below.
- not applicable: rebuilt, frozen, antenna (the kit has no antenna rules).

``electrical`` failed on 67 ports that met logic with no buffer between (``op_valid``, ``s_axi_araddr``
and others). Detailed placement now puts a ``BUFx2_ASAP7_75t_R`` on every port that reaches a gate, a flop
or a lane pin directly (399 ports), as the lane's flow does, and the top was laid out again from there.
The figures of section Results are from that new layout, and the slack table above from the one before
it. The run's last checks were still going when the new database and GDS replaced the old ones, so they
may have read either. The new layout has not been through a whole run.

What failed or went unchecked
-----------------------------

- ``structure`` failed on the 67 lockup latches, the 208 reserved bank request bits that are driven 0 and
  46 unread inputs (reserved operation bits, AXI4-Lite protection, write data and strobes outside byte 0).
  They are now listed under ``[[allow]]``, and ``--only structure`` passed (7 of 7).
- ``equiv`` and ``rtl`` failed because each lane's scan inputs now come from a lockup latch, not from the
  top's ``scan_in`` port, so the 64 lane inputs differed. The lanes read nothing from them while
  ``scan_en`` is low, and ``[[inserted]]`` now holds them at 0: ``--only equiv`` passed (6 of 6) and
  ``--only rtl,structure`` passed (6 of 6 and 7 of 7).
- ``crossings`` fails in func, capture and bist. Entries for the two-flop synchronizers between ``tck`` and
  ``clk`` and for the reset synchronizers pass, but 380 crossings stay unlisted in func and bist and 453 in
  capture: raw resets reaching registers behind their synchronizers, ``trst_n`` at the TAP's flops, and the
  BIST status words entering the TAP's shift registers. Their schemes belong to the design and are left
  open in ``signoff/pending``.
- The last global route pass left 21 tracks of overflow on 21 gcell edges, none of them short of a track,
  and detailed routing closed without a violation. The spine's centre stays the tightest place (96%).
- The top holds 84,258 cells after routing, against 36,364 after synthesis. Most of the growth is
  placement buffers on the long lane and strip wires and 9,051 hold buffers. The size check counts the
  synthesized netlist's logic cells and passed.
- ``design.json`` changed after the last synthesis (bench entries only, the same RTL files). Synthesis ran
  again on its new hash and wrote the same netlist, so the floorplan's hash held and the layout stands.
- A comment in ``flow/vagu/settings.tcl`` was corrected after the last layout run. Its hash now differs,
  so the next ``make`` lays the top out again from its floorplan.
