Port buffers at the top
=======================

Release 1.2's top model gave ``vrf_valid[0]`` a setup 25.41 ps tighter than the full top at SS, over the
25 ps bound of ``make check-model-top``. We traced it to an output that logic inside the top also reads,
changed the top's port buffers at the detail placement stage, and rebuilt the top from that stage on. The
RTL, the constraints, the repair margins and the lane are unchanged. The new layout is layout I (commit
``c6fb463``), and its whole sign-off run with ``--record`` is run I.

What ran
--------

- ``make probe-model-top`` on release 1.2's top, rebuilt from an empty build folder with the hashes of its
  hand-off manifest: the model's first setup entry at a port beside the timer's own figure in one session,
  with the delay of named cells assigned (``PROBE_CELLS``) or with loads set at outputs once the model is
  written (``PROBE_LOADS``, new in commit ``ed602e2``). A load named on an input made it stop with PROBE FAIL.
- A layout tool session on the final database that lists every output port whose net also has a load
  inside, with its driver and loads.
- The top from the detail placement stage to the routed and filled database (8 threads, about two
  minutes) for each of three port buffer rules, then on layout I ``make check-model-top``,
  ``check-model-top-bad``, ``signoff run --only slack,electrical``, the project's checks on the final
  netlist, and the whole run I.

Cause
-----

The model writer times every input check with each output at its capacitance limit, since a Liberty model
cannot tie an input's check to the load on another pin. On release 1.2's top, ``vrf_ready[0]`` was driven
by a buffer that also fed the NAND gate where ``vrf_valid[0]`` enters, so that gate's output slew, and the
hold buffer ``hold65162`` behind it, followed the load outside the block. The model's load axis at
``vrf_ready[0]`` ends at 92.16 fF, 3.38 fF of which is the pin's own (3.55 fF at FF). With the rest set on
the port, the timer gives the model's figure:

.. list-table::
   :header-rows: 1

   * - ``vrf_valid[0]`` setup, release 1.2
     - SS rise (ps)
     - SS fall (ps)
     - FF rise (ps)
     - FF fall (ps)
   * - timer, 4 fF at every output (the constraints)
     - 31.29
     - 18.98
     - -51.92
     - -56.36
   * - timer, ``vrf_ready[0]`` at 88.78 fF (SS) or 88.61 fF (FF)
     - 56.42
     - 42.50
     - -41.21
     - -45.71
   * - model, first entry
     - 56.42
     - 42.51
     - -41.21
     - -45.71

The earlier probe had fixed the hold buffer's delay and closed the gap too, because that delay carried the
slew. 44 of the top's outputs shared their net with logic inside in this way. The detail placement stage
buffered an output only where a gate drove it, and with ``insert_buffer -net``, which puts the buffer
after the driver and moves every load behind it.

Fix and attempts
----------------

- Attempt 1: outputs read inside also get a buffer with ``-net``. The buffer then drove the pin and the
  logic together, and after routing 54 outputs shared their net. Not kept.
- Attempt 2: those outputs get a buffer with ``-load_pins`` on the port, which drives the pin alone, and
  their port-side nets are dont_touch. No output was read inside, and ``vrf_valid`` agreed within 0.3 ps,
  but the comparison failed on ``vrf_data[38]`` hold, 2.12 ps looser at SS and 2.29 ps at FF against the
  2 ps bound. That input had no buffer of its own because its first cell was a buffer, and the hold repair
  had hung a hold buffer on the port net 32 um from the pin.
- Attempt 3, layout I: every input with loads gets a buffer of its own, outputs as in attempt 2, and every
  port buffer and its port-side net are dont_touch. 854 port buffers against 370.

The tool places the new buffers, and they do not sit at their pins: ``vrf_data[491]`` has its buffer
51.8 um away and ``op_data[19]`` 34.9 um, and these two ports give the largest looser figures of the
comparison (1.7 and 1.8 ps). Placing the buffers at the pins was not tried.

Sign-off
--------

- Top, run I: the whole run with ``--record`` passed 28 checks and failed ``levels`` alone (``vagu_lane: no
  run of its own has judged this GDS``), because this build folder held no run of the lane. It wrote the
  top's rows of ``signoff.csv``, and its ``power`` counted no lane power (23.3 mW for the top alone).
- Lane: ``make signoff-lane`` without ``--release`` on the unchanged lane (its netlist, views and GDS have
  release 1.2's hashes): SIGNOFF PASS, 29 checks, record 17 of 17.
- Top: ``signoff run --only levels,power,ir --record`` then passed all three, with each lane at the 27.8 mW
  of its own run, and renewed the power figure (245.7 mW). IR 1.24% on VDD and 1.16% on VSS.
- ``signoff run --only slack,electrical`` before run I gave the same slack, 84 of 84 items.
- No ``make signoff`` run and no ``--release`` run were made on layout I.

The project's checks on layout I's final netlists passed: ``scan-shift-top`` (64 chains of 788 to 790
flops), ``netlist-report-top``, ``xcheck-top``, ``bist-netlist`` (24 of 24 macros, 3,096 cycles),
``check-handoff-sdc``, ``check-model-top`` and ``check-model-top-bad`` (refused on ``op_done_valid``
alone), and every ``make measure`` part, with ``measure-ir`` read from the second top run. The lane's own
checks were not run again. ``make handoff`` was not run, so no manifest of layout I exists.

Commit ``ef8d40d`` changed only the comment above the port buffers. Make redid the detail placement stage,
whose database came out with the same content, so no later stage ran again.

Results
-------

.. list-table::
   :header-rows: 1

   * - top
     - release 1.2
     - layout I
   * - port buffers
     - 370
     - 854
   * - outputs whose net has a load inside
     - 44
     - 0
   * - ``check-model-top``
     - fails, 25.41 ps tighter (``vrf_valid[0]`` setup, SS)
     - passes, 6,684 checks, at most 1.8 ps looser (``op_data[19]`` hold, FF) and 14.3 ps tighter (``tdi``
       hold, SS)
   * - sign-off setup (SS) and hold (FF)
     - +12.2 ps, +5.1 ps
     - +47.6 ps, +3.7 ps
   * - flat setup (SS) and hold (FF), every mode
     - +23.5 ps, +1.2 ps
     - +49.8 ps, +3.1 ps
   * - phase error allowed between ``clk`` and ``aclk``, late and early
     - 40.2 ps, 45.5 ps
     - 34.6 ps, 40.8 ps
   * - clock insertion and skew, top and lanes (SS)
     - 494.5 ps, 45.9 ps
     - 502.3 ps, 43.9 ps
   * - hold cells
     - 1,150
     - 1,033
   * - placed cells, top and eight lanes
     - 184,845
     - 184,649
   * - cell area
     - 11,297 um2
     - 11,295 um2
   * - routed wire
     - 917,164 um
     - 917,843 um
   * - power on the workload, lanes included
     - 245.4 mW
     - 245.7 mW
   * - IR, both levels at 1.25 times
     - 2.31%
     - 2.20%
   * - SLVT share
     - 15.8%
     - 15.1%
   * - spares
     - 555 in 37 clusters, 46.9 um
     - 510 in 34 clusters, 46.7 um

Hold at the top's own sign-off is thinner (3.7 ps against 5.1 ps) and was not traced. The figures of
layout I come from run I, the second top run and ``make measure`` on their files, those of release 1.2
from its run record.
