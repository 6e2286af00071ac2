First placement of the lane
===========================

The lane ``vagu_lane`` went from its RTL through synthesis, floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement, at the full 909 ps clock. The run was made to size the
lane's outline from its first synthesis and to find the RTL paths that are too long for the clock.

What ran
--------

- Synthesis at the slow corner with RVT, LVT and SLVT cells, every RTL register kept (4 threads).
- Floorplan sized at 54% from the synthesized cells (flops counted as their scan twins) and the three
  macros, power grid, scan swap, timing-driven global placement, stitching of 8 chains, electrical repair
  and detailed placement (8 threads).
- Setup at placement at the slow corner under the functional SDC (5% derates, 27 ps setup uncertainty),
  on wires estimated from placement and ideal clocks.
- The floorplan check, the equivalence check of the stitched netlist against the RTL with scan_en held
  low, and the early sign-off run on the stitched layout in all four modes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 11,277, of them 4,414 registers (plan 20,000)
   * - cell area after synthesis
     - 2,027 um2 without the macros
   * - SLVT share
     - 3.3% after synthesis, 2.6% after placement (limit 28%)
   * - core and die
     - 80.62 x 72.63 um and 84.94 x 76.95 um
   * - utilization after placement
     - 55.3% (target 54%)
   * - scan chains
     - 8 chains of 551 to 552 flops
   * - setup at placement (WNS, TNS)
     - +53.1 ps, 0 ps
   * - equivalence, stitched netlist against RTL
     - equivalent
   * - early sign-off (sdc, constrained, exceptions, taps)
     - passed

The core height is set by the two queue halves, which stand one above the other on the east edge:
two macros of 33.6 um with their keep-outs need 72.6 um, where 54% alone would give 68.4 um. The width
then follows from the area, so the lane is 85 um wide rather than the 95 um of the plan.

Worst paths
-----------

No path misses the clock. The closest are:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - slack (ps)
   * - ``u_utlb.entry[1].large_page``
     - ``req_data[39]``
     - 10
     - +53.1
   * - ``u_agen.partial_sum[9]``
     - ``u_agen.address[23]``
     - 21
     - +73.2
   * - ``u_queue.input_data[52]``
     - ``u_queue.write_target[2]``
     - 13
     - +95.1

Not checked
-----------

- Hold, the clock tree, routing and the fast corner: the run stops at detailed placement.
- The register files have a typical view only, so their paths rest on that view with a 10% derate.
