Benches, coverage and mutants
=============================

Both benches are self-checking against the reference model in ``model/vagu_model.sv`` and run in
Verilator, as the sign-off command runs them, and in the simulator (``make sim-benches``). The figures
below come from ``signoff run --only bench,coverage,mutants`` on each level.

First runs
----------

The first complete runs of the top bench failed in ``resets`` and ``flush``. The interface then said
that ports close at the 2nd rising edge after ``rst_n`` falls, which the reset synchronizer (two
asynchronous and two plain stages, a fix of the second review) cannot give. The edges were counted from
the RTL's structure and stated them per port in the interface: ready outputs take their last transfer at
edge 3, the logic behind them resets at edge 4, and every port reopens at edge 10. The bench checks those
edges exactly and fails one edge either way.

With that rule in place the bench still failed: ``tlb_rsp_ready`` stayed high at edge 4, the edge at
which the refill arbiter resets, so a response offered then was taken and lost. In the simulator every
top run failed on it at power-up, since it starts from unknown values. The arbiter's ready register now
takes the same port hold as the operation and index ports, and every run passes.

The lane's ``counterexamples`` run failed on the Murphi case P3: two requests of one key into an empty
queue left 5 and 7 cycles after the first entered, where the plan said 5 and 6. The 6 came from the
queue's unit test, not from its design: the issue choice is formed from the compare result, so a merge
that the write-stage re-check refuses allocates one cycle later than a plain allocation. The Murphi
pipeline model has the same choice. The plan and the bench now say 5 and 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``vagu``
     - 12 pass
     - 99.5%
     - 96.8%
     - 29 of 30
     - 19 of 20
   * - ``vagu_lane``
     - 11 pass
     - 100%
     - 100%
     - 30 of 30
     - 20 of 20

Figures of the top bench: ``stream_elements_per_cycle`` 8.000, ``issue_to_queue_cycles`` 12,
``mbist_cycles`` 1,549, and 8.000 elements a cycle for length-8 operations back to back.

Mutants
-------

The first draw at the top left six survivors and the lane one. Each got a test: no macro reads as
passed after a BIST abort, no new miss when pages that fit the micro-TLB are touched again, faults in
both queue halves of one lane, a read response held by ``rready``, and a pop meeting a dropped operation
in the lane's operation FIFO. Two top survivors remain, and no input that reaches them was found:

- ``vagu_queue.v`` line 102, a map bit stuck at 1 in the end-marker test of lane 3's queue. It makes
  end markers mergeable. A marker's key is line 0 of its own tag, and line 0 hashes to bank 0 in both
  hash modes, so lane 3's queue never holds a request that could match it.
- ``vagu_crossbar.v`` line 159, ``!bank_present[b]`` stuck at 1 in the marker logic. It keeps
  ``marker_armed[b]`` set while bank ``b`` still has a request and no credit. A slot is cleared only in a
  cycle where its bank has credit, and ``marker_armed`` clears in that cycle in both versions, so no
  output differs. A bounded equivalence check of the crossbar alone agreed for 6 cycles; induction did
  not finish in 10 minutes, so this is not proved.

Not checked
-----------

- Scan and ``test_mode`` in the benches (the shift simulation and the reset check cover them, see
  ``checks.mk``).
- The lane bench's queue traffic is formed by the bench's own reading of the coalescer and crossbar
  rules; the top bench checks the real units together.
