Top from placement to a routed GDS
==================================

We took the top ``vagu`` from its first placement to a routed, filled database and a GDS with the eight
lanes merged in, and ran the sign-off command on it once. The lanes stood as the lane's own final views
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
     - 442.8
     - 443.1
     - 470.9
     - 44.4
   * - fast
     - 300.5
     - 297.5
     - 327.7
     - 39.8

The insertion is 21 ps over the 450 ps target and under the 590 ps limit, and the skew is inside the 60 ps
target. With a trunk buffer every 50 um the balance target, the latest column's mean arrival, was 514 to
544 ps; every 90 um it is 470 ps.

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
     - -65.8
     - -86.3
     - +154.2
     - -65.9
   * - tree, after repair
     - +51.0
     - +20.9
     - +208.2
     - +4.9
   * - global route, before repair
     - -94.7
     - +13.6
     - +191.3
     - -24.0
   * - global route, after repair
     - +18.1
     - +28.4
     - +188.0
     - +6.6
   * - routed, extracted
     - +37.7
     - +28.1
     - +227.4
     - +1.2
   * - flat, top and lanes
     - +43.4
     - +26.2
     - +223.2
     - +7.2

Every TNS after repair is 0; before repair hold TNS was -45,433 ps at the slow corner. The ECO stage found nothing to mend: no setup or hold miss and no slew, capacitance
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
     - 86,009, of them 9,997 hold buffers, 1,657 clock buffers, 12.2% SLVT; 11,903 um2
   * - global route overflow
     - 48 tracks on 48 gcell edges after the last pass, none short of tracks; tightest area 97%
   * - detailed route violations
     - 0 (router's checker), wire 949 mm on M2 to M7
   * - scan chains
     - 64, 789 to 791 flops, 67 lockup latches
   * - run time, synthesis to GDS
     - about 6 minutes (placement 54 s, tree 72 s, routing 53 s), peak 3.2 GB

SIGNOFF_SECTION
