Benches, coverage and mutants
=============================

Both benches are self-checking against the reference model in ``model/vagu_model.sv`` and run in
Verilator, as the sign-off command runs them, and in the simulator (``make sim-benches``). The figures
below come from ``signoff run --only bench,coverage,mutants`` on each level, and the whole runs of release
run F gave the figures in the table and the same two top survivors (``vagu_release_signoff.txt``).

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
     - 97.0%
     - 29 of 30
     - 19 of 20
   * - ``vagu_lane``
     - 12 pass
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20

Figures of the top bench: ``stream_elements_per_cycle`` 8.000, ``issue_to_queue_cycles`` 12,
``mbist_cycles`` 3,095, and 8.000 elements a cycle for length-8 operations back to back.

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
  ``marker_armed[b]`` set while bank ``b`` still has a request and no credit. The mutant is proved
  equivalent to the RTL under the coalescer's handshake (below), so no test can kill it.

Crossbar marker proof
~~~~~~~~~~~~~~~~~~~~~

``make prove-crossbar-marker`` copies ``rtl/vagu_crossbar.v`` with line 159 changed, and stops unless
it finds that line exactly once. SymbiYosys with Yices then proves the copy equal to the RTL by
k-induction. The miter in ``tests/formal/crossbar_marker/`` drives both copies from the same inputs and
asserts in every step that ``merge_ready``, ``xbar_valid``, ``xbar_data`` and ``empty`` are equal. The
outputs alone are not inductive, so the miter also asserts an invariant that relates the two copies:

- every register other than ``marker_armed`` is equal in both, the clock gates' latches included;
- the original's ``marker_armed`` bits are a subset of the mutant's, and a bit set in the mutant alone
  belongs to a bank with a pending slot;
- after reset every pending slot has exactly one bank, and no slot is pending while ``group_valid`` is
  low.

Such a slot leaves only in a cycle where its bank has credit, and both copies clear ``marker_armed``
in that cycle. Until then the slot holds ``group_done`` low in both, and ``send`` is the same because
the original's ``bank_present | marker`` equals ``bank_present | marker_armed``.

The proof assumes:

- ``rst`` in the first cycle, and both copies starting from one power-up state, since reset leaves the
  slots, the group fields and the output data as they were;
- ``scan_en`` low;
- ``merge_valid`` only together with ``merge_ready``, which the coalescer's ``fire`` term gives;
- inputs that change only after a rising clock edge.

The coalescer assumption cannot be dropped. In a directed simulation of both copies (not kept), 128
requests to bank 0 with no credit returned, then a last group with a slot in bank 0, then a group
offered while ``merge_ready`` was low that moved the slot to bank 1, left ``merge_ready`` at 1 in the
RTL and at 0 in the mutant.

The clock gates stay in the miter, so the solver takes two steps per cycle and models their latches.
The library gate cell is replaced by a behavioural model (``icg.v``) because the kit's model is built
on a user-defined primitive that the formal tools cannot read. The model has the kit cell's function: a
latch open while the clock is low takes ``ENA | SE``, and the gated clock is the clock ANDed with the
latch.

The runs below are tasks of ``crossbar_marker.sby``. ``prove-crossbar-marker`` runs ``cover`` and
``proof``, and ``prove-crossbar-marker-bad`` runs ``bad`` on a copy with ``marker[b] = 1'b0`` (from
``tests/cases/crossbar_marker_cleared.txt``) and passes only on a failed output assertion with a trace.
``state`` and ``plain`` were run by hand (``sby -f -d build/formal/crossbar_marker/TASK
tests/formal/crossbar_marker/crossbar_marker.sby TASK``). Times are wall clock at ``nice -n 19`` on the
shared machine, with two solver processes for ``proof``, and give the range of two runs where there
were two.

.. list-table::
   :header-rows: 1

   * - task
     - asserted
     - depth (steps)
     - result
     - time
   * - ``proof``
     - outputs and the invariant
     - 4 (2 cycles)
     - base case and induction pass
     - 60 to 72 s (118 to 139 s CPU)
   * - ``cover``
     - none
     - 10
     - an end marker sent at step 3, a request at step 5
     - 4 s
   * - ``bad``
     - outputs and the invariant
     - 16, base case
     - fails at step 5 on ``output_valid``
     - 81 to 92 s
   * - ``state``
     - outputs and equal registers
     - 8, induction
     - fails on ``output_ready``
     - 6 s
   * - ``plain``
     - outputs
     - 8, induction
     - fails on ``output_ready`` and ``output_valid``
     - 5 s

In the ``bad`` trace a last group with requests in six slots, none of them in banks 0 and 4, is taken at
the first rising edge after reset. The RTL then sends end markers to banks 0 and 4 and the copy does not
(``xbar_valid`` 11111111 against 11101110). The ``state`` failure is the unreachable state that the
marker relation excludes: the mutant alone has ``marker_armed[1]`` set, bank 1 has no credit and no
pending slot, so only the mutant holds ``group_done`` low.

The credit counters and output registers are mapped to flops (``memory_map``) before the proof. Kept as
memories, the base case had not finished after 20 minutes.

Not checked
-----------

- Scan and ``test_mode`` in the benches (the shift simulation and the reset check cover them, see
  ``checks.mk``).
- The lane bench's queue traffic is formed by the bench's own reading of the coalescer and crossbar
  rules; the top bench checks the real units together.
