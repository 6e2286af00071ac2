Top from placement to a routed GDS
==================================

The top ``vagu`` went from its first placement to a routed, filled database and a GDS with the eight
lanes merged in. The lanes stood as the lane's own final views (abstract, netlist, parasitics, slow,
typical and fast timing models, GDS) from its routed database, whose own sign-off run had passed. The
sign-off command first ran in whole on the layout before port buffers were added, and again on later
layouts, after the reset bypass fix (C1 in the design review), the channel fix and the new supply grid
(section Sign-off). Each RTL change ran synthesis and every later stage again. The figures below are of
the final layout as ``make`` rebuilt it into an empty build folder (both levels, synthesis to GDS), on
which the whole sign-off run E passed (SIGNOFF PASS).

What ran
--------

- Synthesis (4 threads), then floorplan, power grid, scan swap, placement, scan stitching, detailed
  placement, clock tree with timing repair, global and detailed routing with fill, and the ECO stage on
  the routed database (8 threads, pinned). Each stage reruns from its inputs' content.
- The GDS merge of the top's DEF with the kit's cells and the lane's GDS (KLayout).
- Flat timing of the top and all eight lanes as one netlist, with each level's parasitics, at the slow and
  fast corners (``make flat-top``).
- The scan shift simulation through all 64 chains, the chain report and the reset check, on the top's
  routed netlist with the lane's final netlist.
- Memory BIST through the TAP on both levels' final netlists (``make bist-netlist``).
- The early sign-off run on the synthesized netlist and on the placed DEF, and five whole sign-off runs,
  the last of which (E) passed.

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
472.12 x 236.25 um, 2.00:1, and is now held at that outline, declared at RTL freeze: the floorplan stops
if the strips need more. After the reset bypass fix they needed 472.07 um, and the east strip takes the
rest (54.20 um).

The lane columns start on the M5 track pitch (48 nm) of the lanes' edge pins. The first layouts rounded
each column up, which left three channels 12.018 um wide. Each column now starts at or below one channel
from the lane before it, and the channels are 11.970 um (``make measure-floorplan``).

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

   SCAN SHIFT PASS vagu: 64 chains of 789 to 791 flops, balance 0.25% (limit 5%), 794 to 835 inversions a
   chain (708 from inverters, the rest from flops' QN)
   NETLIST REPORT PASS vagu: 64 chains of 789 to 791 flops, balance 0.25%, SLVT 7.9% of 190974 cells

Both lines are from the top's routed netlist with the lane's final netlist, top and lane cells counted
together. Timing repair had put a ``CKINVDCx20_ASAP7_75t_L`` on one segment's way to its lane, where the
trace first stopped; it now follows clock inverters as inverters.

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

.. list-table:: Flat clock over top and lane registers (15,179 top and 35,312 lane clock pins)
   :header-rows: 1

   * - corner
     - top mean (ps)
     - lanes mean (ps)
     - insertion, latest (ps)
     - skew (ps)
   * - slow
     - 498.0
     - 496.2
     - 525.5
     - 52.8
   * - fast
     - 336.2
     - 331.5
     - 365.2
     - 45.1

These are from ``make measure-clock`` on the final layout (flat sessions of the netlists and parasitics of
both levels' sign-off runs, run E for the top). The insertion is 75.5 ps over the 450 ps target and under
the 590 ps limit, and the skew is inside the 60 ps target. The same layout before the rebuild, timed with
the flow's parasitics, read 511.3 ps and 39.7 ps; the layout before the supply grid was rebuilt read
485.6 ps and 31.6 ps, and one with a trunk buffer every 50 um had been 514 to 544 ps.

Supply grid
-----------

The first full layouts fed the lanes from M8 and M9 straps of 1.6 um, 50 um apart for each rail, through
M7 straps of 0.544 um every 10.8 um. With the plan's 81 bumps as sources, sign-off's ir check read 6.10%
drop on VDD (42.7 mV) and 4.95% on VSS at 1.0 times the workload, against the top's 1.8% share, the worst
points at the lanes' supply terminals. Its current files (``ir/VDD.current.csv``) show two things:

- M7, M8 and M9 have 0.401 ohm a square in sign-off, and the M7 straps carried each lane's current over
  up to 25 um to the next M8 strap of their rail.
- Sign-off draws a hardened block's current at the centre of each of its supply pins. A lane's M6 pins
  span its width, so all of its 27.9 mW enters along its middle line, through the few um of M6 from
  there to the nearest M7 strap of each rail.

Grid variants were first compared outside the flow: each built by the flow's tool from the floorplan,
then solved by OpenROAD's ``analyze_power_grid`` with the lanes at 27.86 mW and the bump points of
``signoff/vagu.bumps.toml`` as sources (scratch runs, not kept; the same setup on the first mesh's layout
gave 1.61% and 1.96%, where sign-off read 1.63% and 1.97%).

.. list-table:: Scratch IR analyses, lanes only, 1.0 times (VDD, VSS)
   :header-rows: 1

   * - grid
     - drop
   * - M8 and M9 mesh (2 um straps 1 um apart), M7 as before
     - 1.61%, 1.96%
   * - the mesh, M7 cuts on the rule's pitch (21 a lane-pin crossing, was 6)
     - 1.41%, 1.80%
   * - the mesh, M7 in pairs straddling each lane's middle
     - 1.41%, 1.27%
   * - the mesh, the pairs and the cuts (the grid now built)
     - 1.19%, 1.05%

The grid now built (``flow/vagu/pdn.tcl``, ``settings.tcl``):

- M9 north-south and M8 east-west carry alternating VDD and VSS straps of 2 um, the widest M9 that the
  rules allow, 1 um apart, a third of each layer for each rail. M8 to M9 cuts stand on twice the rule's
  pitch.
- Each bump is a 16 um pad fed on the M9 straps of its rail that lie wholly beneath it: 672 VDD and 840
  VSS feed points, written by ``signoff/bump_sources.py`` from the settings that the grid is built from,
  and checked against them by ``make ci``.
- M7 straps stand in VSS/VDD pairs 1.1 um apart, nine pairs to a lane column (10.768 um), one pair
  straddling each lane's middle, so that the pins' centres lie 0.55 um of M6 from a strap of each rail.
  The lanes' M6 pins take 21 cuts at each crossing.
- No M7 strap comes within 5 um of the east and west edges. The first layout with the pairs had one 0.04
  um from the east edge, and its via stacks hemmed in the east edge pins: the detailed route ended with
  435 violations on M4 and M6 there. One pair stands beside each edge, its outer strap 5 um in.

On the layout with the mesh and the old M7 straps, partial sign-off runs passed DRC (231 of 1,152
windows, 52 min) and read 1.63% on VDD and 1.97% on VSS (``--only power,ir``: power 245.7 mW). The
scratch analysis of the final layout, with its cells at the power of that run, read 1.20% and 1.09%.

Results
-------

.. list-table:: Layout timing of the final layout, both corners repaired together (ps)
   :header-rows: 1

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - tree, before repair
     - -89.5
     - -55.7
     - +140.2
     - -52.2
   * - tree, after repair
     - +35.3
     - +25.3
     - +197.6
     - +5.1
   * - global route, before repair
     - -59.9
     - +25.1
     - +190.5
     - -17.7
   * - global route, after repair
     - +24.4
     - +21.0
     - +188.3
     - +7.6
   * - routed, extracted
     - +33.9
     - +21.0
     - +212.1
     - +8.1
   * - sign-off run E (worst mode)
     - +36.5
     - +20.9
     - +212.8
     - +6.9
   * - flat, top and lanes (worst mode)
     - +31.9
     - +20.9
     - +212.8
     - +6.8

``make measure-flat-timing`` timed every mode flat at the slow and fast corners, with the netlists and
parasitics of both levels' sign-off runs, and compared each figure with the levels' own reports: worst
setup +31.9 ps (func, capture and bist, ``bank_ready[2]`` into a bank slice), 4.6 ps under the top's own
+36.5 ps, and worst hold +6.8 ps (shift, ``scan_in[39]`` into the memory BIST select synchronizer),
0.1 ps under the top's +6.9 ps. The flat worst paths all lie at the top; the lane's own figures (setup
+121.3 ps, hold +8.8 ps) stand above them, and the script does not split flat paths by level.

Layout times the functional mode with ``scan_en`` and ``test_mode`` free. Every TNS after repair is 0. The
ECO stage found nothing to mend: no setup or hold miss and no slew, capacitance or fanout violation, so the
routed database is the final one. Each relayout moved the placement a little, and the
flow's routed setup went from +54.3 ps (the layout before the grid work) to +21.7 ps (new M8 and M9 mesh)
and +37.1 ps (the final grid), with nothing else changed. The rebuild of the same commit on another
machine gave +33.9 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 472.12 x 236.25 um (2.00:1)
   * - strips west, east, north, south; spine; channels
     - 42.23, 54.20, 22.68, 15.66 um; 44 um; 11.97 um
   * - top cells after synthesis
     - 35,757 (15,376 registers; sign-off's size figure of run E)
   * - top cells routed (taps, fillers and the lanes left out)
     - 85,669 (``make measure-floorplan``; sign-off's placed_cells), of them 9,301 hold buffers, 1,570
       clock tree buffers and 395 port buffers (counted by instance name in the final DEF), 12.3% SLVT
   * - global route overflow
     - 207 tracks on 199 gcell edges in the last congestion report, at most 3 on one edge, none where a
       layer has no track; no area above 100% of what detailed routing can fill
   * - detailed route violations
     - 0 (router's checker), wire 941.7 mm on M2 to M7
   * - scan chains
     - 64, 789 to 791 flops, 67 lockup latches
   * - run time, floorplan to GDS
     - about 3 minutes from floorplan to GDS (8 threads), peak 3.2 GB at routing; the lane took under a
       minute from synthesis to its views

Sign-off
--------

The early run passed (SIGNOFF PARTIAL, every early check) on the synthesized netlist and on the placed DEF,
with the port entries added to ``signoff/vagu.toml``: the scan ports at 0.273 ns in the at-speed modes and
3.0 ns in shift, the TAP ports at 10 ns, a driver for the clocks and resets, and the functional budgets
repeated for shift. The lane's own whole run had passed before the top's, on the GDS that the top merges.

The command ran in whole five times on the top. The first four reached no verdict; the fifth, E, passed
(SIGNOFF PASS). The excerpts are in ``vagu_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - what it found
     - what followed
   * - A
     - before the port buffers
     - structure, equiv and rtl failed on listings, electrical on 67 unbuffered ports, crossings on 380
       unlisted crossings in func and bist and 453 in capture; slack, DRC, LVS, power, grid and macros
       passed; ended without a verdict when its process stopped
     - listings made, a buffer on every port, the reset bypass rebuilt (C1), crossing schemes written
   * - B
     - after C1 and the channel fix
     - every check up to crossings passed; crossings failed only on three pending rows that no longer
       failed, and the record check could not pass without ``--record``
     - stopped after 2 h 5 min, the rows removed, run again as C
   * - C
     - the same, ``-j 10 --record``
     - lock, size, design, structure, bench, coverage, equiv, rtl, gatesim, mutants, LVS, placement,
       crossings (13 of 13) and DRC passed; the timing reports of capture and shift at SS showed setup
       -77.4 ps on ``rst_n`` through the reset bypass to the statistics counters, against its 909 ps bound
     - stopped after 1 h 41 min, with grid, ir, power, macros, routing, the timing checks and record to
       come, because the layout it read was already superseded by the fix below
   * - D
     - final layout (new supply grid), ``-j 10 --record``
     - lock, design, size, structure, bench, coverage, equiv, rtl, gatesim, mutants, LVS, DRC (231 of
       1,152 windows), grid, placement, macros, parasitics, electrical (37 of 37), slack (84 of 84: setup
       +42.7 ps SS, hold +8.6 ps FF), corners (17 of 17), crossings (13 of 13) and power passed; the VDD
       drop read 1.37% (9.6 mV); the timing audits of the modes ran one after another, 27 to 32 minutes each
     - stopped after 4 h without a verdict, with the VSS drop, routing, clocks, sdc, constrained,
       exceptions, levels, goals, faults and record still to come, when its process ended
   * - E
     - final layout, rebuilt by ``make`` into an empty build folder, ``-j 10 --record``
     - SIGNOFF PASS, 29 checks passed in 2 h 56 min: slack 84 of 84 (setup +36.5 ps SS from
       ``bank_ready[2]`` into a bank slice, hold +6.9 ps FF from ``scan_in[39]`` into the memory BIST select
       synchronizer), DRC (231 of 1,152 windows, 0 violations), LVS, ir (VDD 1.68%, 11.8 mV; VSS 1.29%,
       9.0 mV, both at clock buffers of the top, in the west and east strips), power (246.4 mW, of it
       222.8 mW in the lanes), crossings 13 of 13, clocks 44 of 44, sdc 40 of 40, constrained 33 of 33,
       exceptions, routing, levels, goals; record not applicable, since ``--record`` wrote the figures
     - its 17 figures stand in ``runs/signoff.csv``; the lane's whole run, just before it on the same
       rebuild, passed again with its record within 2%

Layout had timed the functional mode with ``test_mode`` held at 0, so repair never saw the pin's reset
through the test bypass, which capture and shift time. ``constraints/vagu/layout.sdc`` now leaves
``test_mode`` free, and the top was laid out again from its floorplan. Its bypass paths had +145 ps in
the flow.

On that layout, the one before the supply grid was rebuilt, the command ran in parts, each with its own
output folder:

- ``--only slack,electrical``: slack passed (84 of 84 items), setup +52.4 ps at SS and hold +4.8 ps at
  FF in every mode, the reset bypass paths positive in capture and shift. electrical passed 37 of its 38
  items, and failed only on the row ``vagu:electrical:port_buffers``, still in ``signoff/pending`` for
  this run: every port now meets a buffer. The row has since been removed.
- ``--only structure,equiv,rtl,gatesim,lvs,crossings,placement``: all passed (7, 6, 6, 24, 7, 13 and 4
  items).
- ``--only grid,ir,power,routing,macros``: grid (7 of 7), macros (7 of 7), power (4 of 4, 245.6 mW with
  each lane at its own 27.86 mW) and routing (6 of 6) passed. ir failed at 121% drop: ``signoff/vagu.toml``
  had named no sources, so the command fed each supply at its block pins alone, 8 and 10 short edge pins
  on M8. ``[power]`` now names the 81 bumps of the plan as sources, where each bump column's M9 strap
  crosses its row's M8 strap. With them
  ir still failed: 6.10% drop on VDD (42.7 mV, at lane 5's supply terminal) and 4.95% on VSS (34.7 mV,
  at lane 3's), against the top's 1.8% share of the 3% budget. The worst points are where the lanes'
  current enters the top's grid.
- Outside the command, on the same layout: the scan shift through all 64 chains, the chain report, the
  reset check and memory BIST through the TAP on both levels' final netlists passed.

The supply grid was then rebuilt (section Supply grid) and the top laid out again, and run D started on
that final layout. Alongside it, on the same layout:

- ``--only power,ir``: power passed (4 of 4, 245.8 mW, of it 222.8 mW in the lanes), and ir passed: 1.37% on VDD (9.6 mV) and 1.23% on VSS (8.6 mV), both worst at clock buffers of the top, no longer at the lanes. ``make measure-ir`` on these figures, with ``MEASURE_TOP_SIGNOFF`` set to its output folder, read 1.71% for the top and 0.65% for the lane at 1.25 times the heavier load (the functional workload; shift is 0.144 of it), 2.37% together against 3%.
- Outside the command, on that layout before the rebuild: ``make measure-clock measure-floorplan`` (511.3
  ps and 39.7 ps, 11.5% SLVT at the top, 4.5% in the lane, channels 11.970 um), the scan shift through all 64 chains and the chain report
  (64 chains of 789 to 791 flops, 0.25%), the reset check (0 of 26 control bits unknown, on the RTL and
  on the final netlists), and memory BIST through the TAP on both levels' final netlists
  (``make bist-netlist``: build 556 s, mbist in 145 s, 1,549 cycles; mbist_faults in 71 s, fail bits
  006008, the three macros with stuck bits) all passed.

On the rebuilt final layout, after run E:

- ``make measure``: clock insertion 525.5 ps and skew 52.8 ps (section Clock), flat timing +31.9 ps setup
  and +6.8 ps hold (section Results), IR 2.10% for the top and 0.65% for the lane at 1.25 times the heavier
  load (the functional workload), 2.75% together against 3%, and 12.3% SLVT at the top, 4.5% in the lane,
  lane utilization 54.0%, channels 11.970 um. All passed.
- The scan shift through all 64 chains and the chain report on the top's final netlist with the lane's
  (64 chains of 789 to 791 flops, 0.25%), the lane's 8 chains (551 to 552, 0.18%), the reset check (0 of
  26 control bits unknown at the top, 0 of 14 in the lane, on the RTL and the final netlists) and memory
  BIST through the TAP on both levels' final netlists (mbist in 52 s, 1,549 cycles; mbist_faults in 29 s,
  fail bits 006008) passed.

What failed or went unchecked
-----------------------------

- The IR feed points assume a 16 um pad at each bump with cuts onto the M9 straps of its rail beneath it
  (``doc/integration.rst``). A single feed point a bump was not tried on this grid.
- The IR check draws each lane's current at the centres of its M6 supply pins, and the grid over the lanes
  is shaped for that: a strap pair over each lane's middle. The lanes' own drop (0.49% and 0.52%) is
  judged by their own run from their pins.
- The top's VDD drop of 1.68% leaves 0.12 points of its 1.8% share; at 1.25 times, 2.10% of the 2.25%
  that the top may take.
- The flow's global route ends with 207 tracks of overflow on 199 gcell edges, none where a layer has no
  track, and the detailed route with no violation.
- The top holds 85,669 cells after routing, against 35,757 after synthesis. Most of the growth is
  placement buffers on the long lane and strip wires and 9,301 hold buffers. The size check counts the
  synthesized netlist's logic cells and passed in run E.
- Hold at the fast corner is +6.9 ps at sign-off and +6.8 ps flat, from ``scan_in[39]`` into the memory
  BIST select synchronizer.
- The rebuild of the same commit moved the flow's routed setup from +37.1 to +33.9 ps and the top's SLVT
  share from 11.5% to 12.3%, and run E judged that rebuilt layout. The cause was found later and was not
  the machine: the top had been synthesized before the lane's timing view was written, and that view was
  not a hashed input of the top's synthesis (``vagu_release.rst``).
- DRC ran on 231 of the die's 1,152 windows, the sample that the command draws; the other windows were
  not checked.
