Release 1.2
===========

Release 1.2 mends five RTL defects, each found with an input that the interface specification allows,
gives chip integration a limit for the phase error between the ``clk`` and ``aclk`` pins, and lays both
levels out again. The layout keeps layout H's spare cells. Every test below was run on the RTL as it stood
and failed, and passes on the mended RTL.

RTL defects and their tests
---------------------------

.. list-table::
   :header-rows: 1

   * - defect and cause
     - test, and its result before the mend
     - mend
   * - End markers cost a cycle at each bank that takes a last request and then a marker. The bank slice
       let a marker at its head leave only in a cycle without a last entry, so that one end pulse went out
       at a time.
     - Top bench ``stream``: nine more streams of length-8 operations of 1 to 7 lines, and banks
       alternating between request and marker. Before: 7.123, 6.479, 6.462 and 7.112 elements a cycle
       for 1, 3, 5 and 7 lines, 5.333 and 38 cycles to the queue in the alternating stream.
     - The marker leaves in the same cycle. Its end pulse, the second end of that cycle, waits in one flop
       a slice and goes out on ``bank_end`` the next cycle. Every stream: 8.000 elements a cycle, 12
       cycles (commits "Measure the stream run ..." and "Let an end marker leave its bank slice ...").
   * - After memory BIST a sync sent before the run ended the new barrier, and a stale translation could be
       installed. The refill arbiter's sync counts were cleared by BIST's datapath reset.
     - Top bench ``mbist``: steps of two and of one BIST run with syncs held by the second-level TLB
       model. Before: ``refill request vpn b8445bf02 tag 0 while a sync is not acknowledged``, and the
       later load went to the stale line.
     - One flag marks the sync outstanding, cleared by ``rst_n`` alone. A sync left over from before a run
       serves the barrier after it, and no second one is sent, so at most one is ever outstanding.
   * - MBIST_START, the diagnosis select and the instruction register changed on the rising ``tck`` edge
       that leaves Update-DR and Update-IR, not on the falling edge in those states.
     - Top bench ``mbist``: ``tck`` stopped low after the falling edge in Update-DR. Before: ``op_ready
       not 0 after 300 cycles``.
     - The three registers load on the falling edge. ``op_ready`` then falls 4 cycles after that edge in
       the top bench and 5 in the SVF replay.
   * - The BIST engine read address p and wrote address p-1 in the same cycle, so r0(p) sampled the word
       before w1(p-1) acted, and idempotent coupling faults between neighbouring words passed.
     - Coupling faults in the register-file models (``+couplingN=MACRO:FROM:WORD:KIND``). Top bench
       ``mbist_faults``, before: ``MBIST_STATUS fail bits 006008, expected 04600a``. Lane bench, before:
       ``lane BIST done 111 fail 000, expected 111 and 111``.
     - Each address takes a read cycle and then a write cycle. The run takes 3,095 cycles in the top bench
       (1,571 before), under the 50,000-cycle limit.
   * - ``axi_rst_n`` alone changed the bank hash under running operations, because the datapath copied
       the AXI4-Lite CTRL register, which that reset clears, in every cycle.
     - Top bench ``resets``: store A held at its mode-1 bank, ``axi_rst_n`` low for 12 cycles, store B to
       the same bytes in the first cycle after. Before: ``bank 2: no request expected, seen line
       37263c6a40``.
     - The datapath loads CTRL while ``rst_n`` is asserted and at each CTRL write, and keeps it across an
       AXI reset.

The top bench keeps its twelve runs, the most that the sign-off command takes, so the new cases joined
existing runs. The lane bench gained one run, with a coupling fault in each of its three macros.

Phase error between clk and aclk
--------------------------------

The paths between the two clocks (the ``clk`` copies of CTRL, the flush toggle and its AXI-reset guard,
and the AXI4-Lite read data from the ``clk`` counters and status) were timed with the two pins' edges
coincident, and hold repair left about 5 ps on them. Every top mode now adds 20 ps of phase error, either
way, to the setup and hold uncertainty between the two clocks, so that layout repairs these paths for it
and sign-off times them. ``make measure-flat-timing`` reports the error that the layout allows, 20 ps plus
the worst slack of the paths that each direction of error takes from.

On release 1.2's layout the allowed error is 40.2 ps with ``aclk`` late and 45.5 ps with it early, both
at FF in the functional mode (the other modes give the same or more). The first flat sessions wrote the
crossing slack through a unit conversion that scaled it by 10^12; ``scripts/measure_flat.tcl`` now writes
the timer's slack as it is, and the sessions were run again.

Layout
------

The first lane layout stopped in detailed routing after five rounds with 514 violations, 489 of them on
M4 at x = 74.3 um between the supply wires and the queue halves' pins. The March C- engine had taken 5 um2
off the lane, the core, sized from each netlist at 54%, came out 0.162 um narrower, and the queue halves,
flush with the east edge, moved from x = 74.422 to 74.260 um. The same flow on release 1.1's netlist routed
clean. The lane now keeps the frozen core of 80.622 x 72.630 um while the netlist stays within 54% +/- 3%
(53.89%), and it routes with no violation.

The top's routed database read -3.9 ps of setup on the ``tlb_rsp_valid`` enable of the refill arbiter's
response register, and the ECO, which repaired to zero, left +1.7 ps. The ECO now keeps 10 ps of setup as
well as its 5 ps of hold: the final database read +13.4 ps and +6.0 ps in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup SS, hold FF at sign-off
     - +167.6 ps, +5.1 ps
     - +12.2 ps, +5.1 ps
   * - flat, every mode
     - 
     - setup +23.5 ps (func SS), hold +1.2 ps (func FF)
   * - cells synthesized
     - 11,251
     - 35,343
   * - cell area
     - 2,614 um2
     - 11,297 um2
   * - power on the workload
     - 27.80 mW
     - 245.38 mW
   * - routed wire
     - 83,765 um
     - 917,164 um
   * - BIST replay on the final netlists
     - 
     - 24 of 24 macros, ``op_ready`` low 5 cycles after the falling ``tck`` edge, high again after 3,096

Sign-off
--------

- Lane: a whole run with ``--record`` (SIGNOFF PASS, which wrote its rows of ``runs/signoff.csv``), then
  ``make signoff-lane`` with ``--release``: SIGNOFF PASS, 29 checks, record 17 of 17 within 2%.
- Top: a run of the figure checks with ``--record`` (size, bench, placement, routing, power, parasitics,
  corners, slack, clocks, electrical, sdc, exceptions, constrained, goals) passed every check it ran and
  wrote the top's rows (205 min). The release and record flags cannot be given to one run. The top's whole
  release run (``make signoff-top``) then gave SIGNOFF PASS: 30 checks, gatesim 24 of 24 with the
  synthesized netlist, record 19 of 19 within 2%, setup +12.2 ps and hold +5.1 ps, IR 1.33% on VDD and
  1.07% on VSS, 245.4 mW, in 261 minutes (``vagu_release12_signoff.txt``).
- Further DRC draws: the lane with seeds 1 and 2 (with the runs' own draw, 55 of its 72 windows) and the
  top with seed 1 (with the release run's draw, at least 345 of its 1,152 windows) passed.
- The project's checks on the final netlists: ``scan-shift-lane``, ``scan-shift-top`` (64 chains of 788
  to 790 flops), ``netlist-report-lane`` (after spare flops were counted apart: it had failed on the 18
  spare flops, off the chains by design), ``netlist-report-top``, ``xcheck-lane``, ``xcheck-top``,
  ``bist-netlist``, ``make handoff`` (39 files, ``vagu_release12_manifest.tsv``), ``check-handoff-sdc`` and
  ``prove-crossbar-marker`` passed. ``check-model-top`` failed: the top's model gives ``vrf_valid[0]``
  a setup 25.41 ps tighter than the full top at SS, over its 25.0 ps tolerance (pessimistic, listed in
  ``signoff/pending``). Every ``make measure`` part passed after the release runs: flat timing setup
  +23.5 ps (SS) and hold +1.2 ps (FF) in every mode; clock insertion 494.5 ps and skew 45.9 ps at SS; IR
  2.31% over both levels at 1.25 times the heavier load; SLVT 5.0% in the lane and 15.8% at the top, lane
  utilization 53.9%, widest channel 11.970 um; hold cells 1,150 at the top and 997 a lane; spares 555 in
  37 clusters at the top (46.9 um at most from logic) and 135 in 9 in the lane (18.9 um). An earlier set of
  flat sessions on this layout, before the release runs, had read +21.2 and +3.0 ps; its inputs were not
  kept, and the difference was not traced.
- The top's gate simulation of the synthesized netlist, pending on layout H, passes on this netlist, and
  its row was removed.

Rebuild, further BIST replays and the model probe
-------------------------------------------------

Both levels were built again from an empty build folder at commit ``9693bdd`` (``make gds-lane
views-lane``, then ``make gds-top``: the top's floorplan takes the lane's abstract from a separate
invocation, as ``make signoff`` runs them). The lane's netlist, abstract and three Liberty views and the
top's final netlist have the SHA-256 that ``vagu_release12_manifest.tsv`` gives; the GDS files have the
manifest's sizes and other SHA-256, as their headers hold the time of writing. On these netlists:

- ``make bist-netlist``: pass, 24 of 24 macros, ``op_ready`` low 5 cycles after the falling ``tck`` edge
  and high again after 3,096.
- ``make bist-netlist-bad``: refused, on ``MBIST_STATUS`` bit 32 and ``MBIST_DIAG`` bits 5 and 7 of macro
  8, the mismatches that the generator predicts; 23 of 24 macros pass.
- ``make bist-svf-bad``: refused, on ``MBIST_STATUS`` bit 37 alone.
- ``make bist-svf-rtl``: pass, 24 of 24 macros, 5 and 3,096 cycles.
- ``make measure-spares``: 37 clusters, 555 spares and 74 tie cells at the top (46.9 um), 9 clusters, 135
  spares and 18 tie cells in the lane (18.9 um); ``make spares-pictures`` wrote the specification's two
  figures from these DEFs.
- ``make check-model-top``: fails as in the release runs, on ``vrf_valid[0]`` setup at SS alone (25.41 ps
  tighter); the top's models and SPEF have the manifest's SHA-256.
- ``make probe-model-top``, each on the slow corner unless named:

  .. list-table::
     :header-rows: 1

     * - port, cells with the timer's delay
       - timer, rising / falling (ps)
       - model less timer, rising / falling (ps)
     * - ``vrf_valid[0]``
       - 31.29 / 18.98
       - 25.13 / 23.53
     * - ``vrf_valid[0]``, ``hold65162``
       - 35.58 / 36.13
       - 0.02 / 0.07
     * - ``vrf_valid[0]`` at FF
       - -51.92 / -56.36
       - 10.71 / 10.65
     * - ``vrf_valid[0]`` at FF, ``hold65162``
       - -49.95 / -51.00
       - 0.03 / 0.05
     * - ``vrf_valid[3]``
       - -124.52 / -125.38
       - 0.00 / 0.00
     * - ``vrf_valid[1]``
       - -32.26 / -31.93
       - 15.94 / 8.44
     * - ``vrf_valid[7]``
       - -43.39 / -51.06
       - 4.96 / 5.30

  With ``PROBE_CELLS=hold99999`` it stopped with ``PROBE FAIL`` (not on the port's path). Scratch sessions
  of the same view, not kept, ruled out the router's own timing settings (with them off the model's
  tables were the same) and the derates (without them the model still exceeded the timer by about 24 ps
  at ``vrf_valid[0]``).
