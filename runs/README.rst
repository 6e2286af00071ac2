Runs
====

One row for each run that decided something, oldest first. Setup and hold are the worst slack at the
slow corner (setup) and the fast corner (hold, from the clock tree on), with 5% OCV and 27 ps of setup
uncertainty. Before the clock tree, hold is read with ideal clocks at the slow corner. Overflow is the
global router's, DRC the router's checker and the kit's deck. Area is the standard-cell area of the level
without its macros or lanes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 16 TLB entries
     - lane
     - synthesis
     - +13.6
     - 0
     - 
     - 
     - 
     - 2,577 (10,089 cells)
     - size set ``TLB_ENTRIES`` to 24 (commit "Size the micro-TLB at 24 entries")
   * - first placement
     - lane
     - detailed placement
     - +53.1
     - 0
     - -7.1
     - 
     - 
     - 2,027 after synthesis (11,277 cells)
     - ``vagu_lane_place.rst``
   * - first placement
     - top
     - detailed placement, global route
     - -112.9
     - -597
     - -20.4
     - 0
     - 
     - 8,043
     - ``vagu_place.rst``
   * - routed, sign-off
     - lane
     - GDS, whole sign-off run, SIGNOFF PASS
     - +121.3
     - 0
     - +8.8
     - 0
     - 0
     - 2,607
     - ``vagu_lane_route.rst``, ``vagu_lane_signoff.txt``
   * - gather workload for power
     - lane
     - whole sign-off run, SIGNOFF PASS
     - +121.3
     - 0
     - +8.8
     - 0
     - 0
     - 2,607
     - ``vagu_lane_route.rst`` (IR 0.49% and 0.52% at 27.9 mW)
   * - routed
     - top
     - routed, extracted, GDS
     - +37.7
     - 0
     - +1.2
     - 48 tracks, none short
     - 0 (router)
     - 11,903
     - ``vagu_route.rst``
   * - flat, top and lanes
     - both
     - timing of the netlists of the layout before port buffers
     - +43.4
     - 0
     - +7.2
     - 
     - 
     - 
     - ``vagu_route.rst``, ``make measure``
   * - routed, reset bypass fix C1 and channels of 11.97 um
     - top
     - GDS, whole sign-off run C stopped after 1 h 41 min
     - +48.5
     - 0
     - +2.8
     - 110 tracks, none short
     - 0 (router)
     - 
     - ``vagu_route.rst``, ``vagu_signoff.txt`` (capture and shift -77.4 ps at SS on ``rst_n``)
   * - routed, ``test_mode`` free in layout
     - top
     - GDS, partial sign-off runs
     - +54.3
     - 0
     - +4.8
     - 108 tracks, none short
     - 0 (router)
     - 
     - ``vagu_route.rst``, ``vagu_signoff.txt`` (sign-off slack +52.4 and +4.8)
   * - flat, top and lanes, final layout
     - both
     - timing of the final netlists with sign-off parasitics
     - +47.9
     - 0
     - +3.7
     - 
     - 
     - 
     - ``vagu_route.rst``, ``make measure``
   * - routed, new M8 and M9 mesh
     - top
     - GDS, partial sign-off runs of power, ir and DRC
     - +21.7
     - 0
     - +5.1
     - 
     - DRC pass (231 windows)
     - 
     - ``vagu_route.rst`` (IR 1.63% VDD, 1.97% VSS)
   * - routed, final supply grid
     - top
     - GDS, whole sign-off run D (stopped after 4 h without a verdict), partial run of power and ir
     - +37.1
     - 0
     - +8.7
     - 115 tracks, none short
     - 0 (router), DRC pass (run D)
     - 
     - ``vagu_route.rst``, ``vagu_signoff.txt`` (sign-off slack +42.7 and +8.6, IR VDD 1.37%, VSS 1.23%)
   * - flat, top and lanes, final layout
     - both
     - timing of the final netlists with the flow's parasitics
     - +40.2
     - 0
     - +8.4
     - 
     - 
     - 
     - ``vagu_route.rst``, ``make measure``
   * - lane and top rebuilt by ``make`` into an empty build folder
     - lane
     - GDS, whole sign-off run, SIGNOFF PASS, record within 2%
     - +121.3
     - 0
     - +8.8
     - 0
     - 0
     - 
     - ``vagu_lane_signoff.txt``
   * - final layout, rebuilt, run E
     - top
     - GDS, whole sign-off run E, SIGNOFF PASS
     - +36.5
     - 0
     - +6.9
     - 207 tracks, none where a layer has no track
     - 0 (router), DRC pass (run E)
     - 11,887
     - ``vagu_route.rst``, ``vagu_signoff.txt`` (IR VDD 1.68%, VSS 1.29%; flow's routed setup +33.9, hold +8.1)
   * - flat, top and lanes, run E's layout
     - both
     - timing of run E's and the lane's sign-off netlists and parasitics
     - +31.9
     - 0
     - +6.8
     - 
     - 
     - 
     - ``vagu_route.rst``, ``make measure``
   * - release run F, ``make signoff`` from a clean clone of ``e466f95``
     - lane
     - GDS, whole sign-off run with ``--release``, SIGNOFF PASS, record within 2%
     - +121.3
     - 0
     - +8.8
     - 0
     - 0
     - 2,607
     - ``vagu_release.rst``, ``vagu_release_signoff.txt``
   * - release run F
     - top
     - GDS, whole sign-off run with ``--release``, SIGNOFF PASS, record within 2%
     - +42.7
     - 0
     - +8.6
     - 115 tracks, none short
     - 0 (router), DRC pass (run F and seeds 1 and 2, 434 windows)
     - 11,806
     - ``vagu_release.rst``, ``vagu_release_signoff.txt`` (IR VDD 1.37%, VSS 1.23%; flow's routed setup +37.1, hold +8.7)
   * - flat, top and lanes, release run F
     - both
     - timing of run F's sign-off netlists and parasitics
     - +43.9
     - 0
     - +6.7
     - 
     - 
     - 
     - ``vagu_release.rst``, ``make measure``
   * - layout G, scan stitched by clock group, hold buffers of the kit, run G
     - top
     - GDS, whole sign-off run with ``--record``, SIGNOFF PASS
     - +14.9
     - 0
     - +4.8
     - none (congestion total 99)
     - 0 (router), DRC pass (231 windows)
     - 11,291
     - ``vagu_hold.rst`` (1,415 hold cells against 9,137; writes ``signoff.csv``)
   * - release run 1.1, ``make signoff`` from a clean clone of ``df56ba6``
     - both
     - GDS, whole sign-off runs with ``--release``, SIGNOFF PASS, record 19 of 19
     - +14.9
     - 0
     - +4.8
     - none
     - 0 (router), DRC pass (231 windows)
     - 11,291
     - ``vagu_hold.rst``, ``vagu_release11_signoff.txt`` (flat +28.6 and +3.3 ps; IR 2.48% at 1.25x)
   * - layout H, spare cells, lane setup margins 120 and 110 ps, run H (``--record``)
     - lane
     - GDS, whole sign-off run with ``--record``, SIGNOFF PASS
     - +137.3
     - 0
     - +8.3
     - none
     - 0 (router), DRC pass (run H and seeds 1, 2, 4, 8, 9, 10, 11, 34: 67 of 72 windows)
     - 2,645
     - ``vagu_spares.rst`` (9 clusters, 135 spares; flow's routed setup +131.8, hold +8.3)
   * - layout H, spare cells, top ECO mends hold under its margin, run H (``--record``)
     - top
     - GDS, whole sign-off run with ``--record``, SIGNOFF FAIL on ``gatesim`` of the synthesized netlist alone (pending, tool:)
     - +32.9
     - 0
     - +4.9
     - none
     - 0 (router), DRC pass (run H and seeds 1 and 2: 436 of 1,152 windows)
     - 11,340
     - ``vagu_spares.rst``, ``vagu_spares_signoff.txt`` (36 clusters, 540 spares; flat +30.8 and +4.9 ps; IR 2.29% at 1.25x)
   * - release 1.2, first lane layout (core sized from the netlist)
     - lane
     - detailed route, stopped after five rounds
     - 
     - 
     - 
     - none
     - 514 (router), 489 on M4 at the queue halves' pins
     - 2,614
     - ``vagu_release12.rst`` (frozen core kept from then on)
   * - release 1.2, ``--record`` then ``--release``
     - lane
     - GDS, whole sign-off runs, SIGNOFF PASS (release, record 17 of 17)
     - +167.6
     - 0
     - +5.1
     - none
     - 0 (router), DRC pass (the runs' draw and seeds 1 and 2: 55 of 72 windows)
     - 2,614
     - ``vagu_release12.rst``
   * - release 1.2, figure checks with ``--record``, then ``--release``
     - top
     - GDS, figure checks passed; release run SIGNOFF PASS (30 checks, record 19 of 19)
     - +12.2
     - 0
     - +5.1
     - none
     - 0 (router), DRC pass (release run and seed 1: at least 345 of 1,152 windows)
     - 11,297
     - ``vagu_release12.rst``, ``vagu_release12_signoff.txt`` (flat +23.5 and +1.2 ps; phase error 40.2 late, 45.5 early; IR 2.31% at 1.25x)
   * - layout I, port buffers, run I (``--record``), then ``levels``, ``power`` and ``ir`` (``--record``)
     - top
     - GDS, whole run SIGNOFF FAIL on ``levels`` alone (no lane run in the build), which passed after the lane's run
     - +47.6
     - 0
     - +3.7
     - 117 tracks, none where a layer has no track
     - 0 (router), DRC pass (run I's draw of 231 windows)
     - 11,295
     - ``vagu_ports.rst``, ``vagu_ports_signoff.txt`` (model check passes; flat +49.8 and +3.1 ps; IR 2.20% at 1.25x)

The benches, coverage and mutants of both levels are recorded in ``function.rst``.

``signoff.csv`` holds the main figures that the command's ``record`` check compares with. The lane's rows are
release 1.2's. The top's are layout I's, from run I and the power figure of the run after it (release 1.2's
before, run H's before those, run G's for release 1.1, run E's until release 1.0). The release runs of 1.2
compared their figures with release 1.2's rows and stayed within 2%.
