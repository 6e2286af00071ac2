First placement of the top
==========================

The top ``vagu`` went through synthesis, floorplan, power grid and placement for the first time.
The run was made to count the top's cells against the plan and to judge the width of the spine
(design review R11).

``make pictures-top`` remakes the placement pictures and the path excerpt from the newest placement. Those
in this folder now show the layout of ``vagu_route.rst`` (44 um spine, 12 um channels), not this first
one, whose figures stand in the text below.

What ran
--------

- Synthesis of the top with the eight lanes as black boxes, timed by the lane's Liberty (4 threads).
- Floorplan, power grid, global placement with electrical repair, and detailed placement (8 threads).
- Setup and hold at placement at the slow corner, with the SDC's 5% derates and 27 ps of setup
  uncertainty, on wires estimated from placement and ideal clocks.
- One global route of the placed top, for its congestion.
- The early sign-off run, on the synthesized netlist and on a placed layout.

The lanes stood as the lane's own first views: the abstract and the slow Liberty written from its
placed database, 84.94 x 76.95 um. Those views come before the lane's clock tree and routing, so
every figure here that crosses a lane's edge is an estimate. The lanes' register files have only a
typical model.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top cells after synthesis
     - 36,334, of them 15,076 registers
   * - plan and ceiling
     - 16,000 estimated, 32,000 as the locked ceiling
   * - top cell area after synthesis
     - 6,532 um2
   * - die
     - 399.82 x 220.05 um
   * - top cell area after placement, taps and repair buffers included
     - 8,043 um2, 23% of the die outside the lanes
   * - setup at placement (WNS, TNS)
     - -112.9 ps, -597 ps, at 19 endpoints
   * - worst setup slack across a lane's edge
     - +238.0 ps into a lane, +73.3 ps out of a lane
   * - hold at placement (WNS, TNS), before any hold repair
     - -20.4 ps, -1,931 ps
   * - global route overflow, first routes
     - 14,057 tracks on 9,866 gcell edges
   * - global route overflow, final
     - 0
   * - tightest area
     - 114% of what detailed routing can fill, at (276, 205) um; 0.4% of the die above 100%

The registers fall to the units as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - bank slices
     - 6,368
   * - coalescer
     - 3,336
   * - register-file slices
     - 1,656
   * - sequencer
     - 1,555
   * - crossbar
     - 1,236
   * - TLB arbiter
     - 447
   * - AXI4-Lite registers, TAP, memory BIST control, synchronizers and top registers
     - 478

Spine
-----

This record counts the nets whose global routes cross the spine from west to east, at the quarter points of
the die, against the spine's tracks on each horizontal layer.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks
     - nets at x = 100 um
     - nets at x = 200 um
     - nets at x = 300 um
   * - M2
     - 997
     - 338
     - 444
     - 349
   * - M4
     - 748
     - 379
     - 433
     - 360
   * - M6
     - 561
     - 232
     - 300
     - 227

At the centre M4 and M6 carry 733 nets over the 36 um of the spine, 20 a micron, against the 27 a
micron that R11 sized the spine for. The global route ended with no overflow.

The congestion picture (``vagu_place_congestion.png``) comes from OpenROAD's global router, run on
the same placement. It shows the most loaded places along the lanes' edges: the spine's south edge
east of the centre, and the north and south strips beside the lanes' outer edges, where the bank and
register-file buses and most bank slices stand.

Worst paths
-----------

The worst setup path starts at the port ``bank_ready[4]``. After its 455 ps budget it spends 160 ps
in the bank slice's issue logic, then 310 ps in the adders of the slice's occupancy counter
(``count``) and the buffers that repair put between them. The crossbar's bank bookkeeping
(``bank_multiple``, ``marker``, ``bank_present``) follows, on paths that start at the read pointers
of the coalescer's lane FIFOs.
Synthesis had estimated the top short by 164 ps with the lanes' arcs, so these paths are depth of
logic, not wire. Of the 19 failing endpoints, 13 are in the crossbar and 6 in the bank slices. The
excerpt is in ``vagu_place_paths.txt``.

Findings
--------

- The top has 2.3 times the 16,000 cells of the plan and stands 14% over the ceiling of 32,000.
  The bank slices with their eight-entry buffers and the coalescer's lane FIFOs hold most of the
  registers.
- The eight bank slices do not fit the 15 um east strip. Their 6,368 flops alone take 1,860 um2 of
  its 2,800 um2, before their read multiplexers. Placement put 1,514 of them in the east strip and
  the rest in the north and south strips beside each lane's bank pins. The sequencer, the TAP and
  the memory BIST control ended in the spine.
- On an earlier netlist of 35,106 cells, regions were tried that held the registers of the TLB arbiter
  and the AXI4-Lite registers in the north strip and those of the TAP and memory BIST control in
  the south strip. Setup fell from -85 ps to -204 ps and TNS doubled (-2,515 ps to -5,368 ps),
  because the logic of those units stayed with its sources in the spine. The regions were dropped.
  Holding the arbiter in the north strip, as R11 plans, needs its whole logic held there.

Early sign-off
--------------

- With ``signoff/vagu.toml`` as it stands, the early run on the synthesized netlist fails two
  checks. ``sdc`` finds no port budget entry for the scan ports, the TAP ports, the drivers of
  the clock and reset ports, or any port in shift mode. ``constrained`` finds 8,616 endpoints
  behind the lanes unconstrained, because the run times each lane by a stub without arcs while
  the lane has a LEF and a Liberty but no GDS yet.
- With entries for those ports added to a copy of the configuration and the lane as a stub of its
  ports, every early check passed (SIGNOFF PARTIAL) on an earlier netlist of 36,567 cells, and on
  its placed layout made with the project's own early abstract of the lane, taps included.

Not run
-------

- Scan at the top: no flop was swapped and no chain stitched.
- Clock tree, hold repair, routing, DRC and static IR drop.
