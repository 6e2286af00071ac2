Release run F
=============

Run F is ``make signoff`` from a clean clone of commit ``e466f95`` into an empty build folder, on
2026-12-21 from 18:16 UTC. It built both levels from the committed files (lane synthesis to views in
under a minute, the top from synthesis to GDS in about 4 minutes, 8 threads), ran the sign-off command
on each with the release bars (``--release``, nothing open, ten cores), and then the project's own
checks on the final netlists. Both levels passed, and the top's ``record`` check compared its figures
with ``runs/signoff.csv`` this time and passed. The command's output is in ``vagu_release_signoff.txt``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``vagu_lane``
     - ``vagu``
   * - verdict
     - SIGNOFF PASS, 29 checks, release
     - SIGNOFF PASS, 30 checks, release
   * - run time
     - 10 min
     - 2 h 40 min
   * - setup, SS
     - +121.3 ps
     - +42.7 ps (``tlb_rsp_valid`` into the TLB arbiter)
   * - hold, FF
     - +8.8 ps
     - +8.6 ps (``s_axi_araddr[11]`` into the AXI4-Lite registers)
   * - static drop, VDD and VSS
     - 0.49%, 0.52% (limit 0.6%)
     - 1.37% (9.6 mV), 1.23% (8.6 mV) (limit 1.8%)
   * - power on the workload, TT
     - 27.9 mW
     - 245.8 mW
   * - DRC
     - 36 of 72 windows, 0 violations
     - 231 of 1,152 windows, 0 violations
   * - cells
     - 11,274 synthesized, 13,622 placed
     - 35,751 synthesized, 84,425 placed
   * - record against ``runs/signoff.csv``
     - 17 of 17 within 2%
     - 19 of 19 within 2%

Layouts E and F
---------------

The top's layout of run F is not the one of run E, which the earlier records give. Its synthesized
netlist differs: the top's synthesis reads the lane's slow timing view when that file exists, and in run
E's build the top had been synthesized 32 seconds before the lane's views were written, against the lane's
RTL ports alone. The view was not among the synthesis stage's hashed inputs, so nothing redid the
synthesis once it appeared. ``make signoff`` builds the lane's views first, so run F synthesized the top
against them, as the first build of this layout had done (run D in ``vagu_route.rst``: flow setup +37.1 ps,
hold +8.7 ps). The Makefile now hashes the lane's slow view into the top's synthesis inputs (commit "Hash
the lane's slow view into the top's synthesis inputs"), and a top synthesized without it is done again once
it appears. Resynthesized so, run F's netlist came out byte for byte the same, and no later stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - run F
   * - synthesized cells (sign-off size figure)
     - 35,757
     - 35,751
   * - placed cells, top
     - 85,669
     - 84,425
   * - hold buffers, clock buffers, port buffers
     - 9,301, 1,570, 395
     - 9,137, 1,543, 398
   * - SLVT share, top
     - 12.3%
     - 11.5%
   * - flow's routed setup, hold
     - +33.9, +8.1 ps
     - +37.1, +8.7 ps
   * - sign-off setup SS, hold FF
     - +36.5, +6.9 ps
     - +42.7, +8.6 ps
   * - drop VDD, VSS
     - 1.68%, 1.29%
     - 1.37%, 1.23%
   * - power
     - 246.4 mW
     - 245.8 mW
   * - wire
     - 941.7 mm
     - 935.5 mm

The lane's layout is the same in both (equal DEF, netlist, LEF and Liberty views). Every figure of the
documents now names run F.

Own checks
----------

``make signoff`` ran ``make measure`` and the scan, reset and BIST checks on the final netlists after the
sign-off runs, and ended with status 0 after 3 h 19 min (21:35 UTC). At ``e466f95`` the netlist BIST
still ran the bench's own TAP sequence (``mbist`` passed in 1,549 cycles, ``mbist_faults`` gave fail
bits ``006008``). The hand-off, the chain description, the BIST test program and the comparisons came
later, at commits that change no design input, on a copy of run F's build folder. Make found every stage of both
levels up to date there, and the top's synthesis, redone for its new hashed input, wrote the same netlist.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, flat, SS (``make measure-clock``)
     - insertion 521.0 ps (limit 590), skew 46.4 ps over every ``clk`` flop (limit 100)
   * - flat timing, every mode (``make measure-flat-timing``)
     - worst setup +43.9 ps (func, SS), worst hold +6.7 ps (func, FF)
   * - static drop at 1.25 times the heavier load (``make measure-ir``)
     - top 1.71%, lane 0.65%, both levels 2.37% (limit 3%); the gather stream is the heavier load
   * - SLVT share, utilization, channels, placed cells (``make measure-floorplan``)
     - SLVT top 11.5%, lane 4.5%; lane utilization 54.0%; widest channel 11.970 um; 193,401 cells placed
   * - scan shift, all chains, against the chain description
     - 64 top chains of 789 to 791 flops (0.25%), 8 lane chains of 551 to 552, every flop at its predicted
       bit; the traded-flop case fails on exactly its two flops
   * - chain report
     - 64 chains, 67 lockup latches; lane 8 chains
   * - reset check, four states
     - no control output unknown after reset, RTL and final netlists of both levels
   * - BIST test program replayed through the TAP (``make bist-netlist``)
     - 24 of 24 macros pass, 1,572 ``clk`` cycles from the start's Update-DR to ``op_ready``; the stuck-bit
       run fails on status bit 32 and diagnosis address 5 of macro 8, as the generator predicts
   * - top timing model against the full top (``make check-model-top``)
     - 6,684 port checks within 2 ps looser and 25 ps tighter; worst 1.2 ps looser (``vrf_data[375]``
       hold), 10.4 ps tighter (``tlb_rsp_valid`` setup)
   * - written SDC against the project's (``make check-handoff-sdc``)
     - 16 level, mode and corner sets, every port within 0.0000 ps
   * - crossbar marker mutant (``make prove-crossbar-marker``)
     - proved equal to the RTL by k-induction in about two minutes

DRC coverage
------------

The deck runs on a sample of 10 um windows, 231 of the top's 1,152 in each run. After run F, two more
draws ran on run F's top GDS side by side (``--only drc --seed 1`` and ``--seed 2``, 37 minutes each on 5
cores). Windows were told apart by their clipped content, which is the same for one window in every draw
of one layout.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - judged violations
     - stock markers
   * - run F
     - 231
     - 231
     - 0
     - 221,374 in 16 rules
   * - seed 1
     - 231
     - 122
     - 0
     - 221,857 in 15 rules
   * - seed 2
     - 231
     - 81
     - 0
     - 225,875 in 16 rules

The three draws covered 434 distinct windows of 1,152 (38%), and the deck judged no marker in any of them.
The draws overlap more than independent ones would (about 100 windows in common between any two), so
more seeds add fewer new windows each. Every marker lies in rules that stock blocks break too: the via
enclosure rules V2.M3 to V7.M8 (AUX.2), M1.S.2, LIG.S.4-5, M4.S.3 to M4.S.5, M5.S.5, GATE.S.1,
LIG.LISD.S.7, LIG.SDT.S.8, V0.S.1 and V1.S.4. The same two seeds first ran by mistake on run E's GDS: with
run E's own draw they covered 427 windows, also with no judged violation. The remaining 718 windows of run
F's top were not checked.

What failed or went unchecked
-----------------------------

- Nothing failed in run F or in the checks after it.
- DRC is a sample, as above.
- The register files have only a typical timing model, so every path through them and the IR figures near
  them are estimates.
- The top's VDD drop leaves 0.43 points of its 1.8% share, and hold at FF has 8.6 ps at the top's own
  sign-off and +6.7 ps flat, from the input ``vrf_data[357]`` into a VRF slice.
- The top's timing model was compared at SS and FF, not at TT.
