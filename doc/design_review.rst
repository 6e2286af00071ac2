VAGU design review
==================

Before design work the plan was reviewed by engineers who had no part in it, with only the requirements and
the plan in hand. Each finding below was shown with a failing case. A second review of the plan as fixed
found cases S1 to S6. The runs named are those of the top testbench (workload, stream, conflicts and merges,
back-to-back, faults and TLB, resets, mbist, axi) and of the lane testbench for the queue.

.. csv-table::
   :header: id, failing case, severity, fix or reason for none, covered by
   :widths: 5, 34, 8, 30, 23

   R1, "A stride-64 B stream of 8-byte elements with 2-entry bank slices on a 4 to 5 cycle credit loop settles at 3 to 4 elements a cycle. The coalescer's lane FIFOs had the same fault.", high, "Every credit-fed buffer holds its loop plus one, counted flop by flop in the specification.", "stream (at least 8.0 elements a cycle, bank port held off and released mid-stream)"
   R2, "An 8-byte gather with indices 8, 0, 8 merges three elements into one byte map, and which element wants which bytes is lost.", high, "Requests carry a 32-element window and element map. The consumer derives offsets and applies stores in element order.", "conflicts and merges (duplicate indices, checked element by element against the model)"
   R3, "A request matches the head entry in its compare cycle and its merge write is lost or races the entry's read.", high, "The issue entry closes a cycle before its read, the merge write checks again and allocates if closed.", "queue model check, lane run merging into the issuing entry"
   R4, "A TLB miss in one lane freezes it while the sequencer keeps broadcasting, and groups are lost.", high, "Lane operation FIFO with credits, issue only when every lane has one.", "back-to-back, faults and TLB (miss in one lane mid-stream)"
   R5, "An indexed element replayed after a miss re-reads an index slot the register file has refilled.", medium, "A miss freezes the pipeline with the element at the match stage. No index is read twice.", "faults and TLB (miss on the first element with the index buffer full)"
   R6, "TAP reset through a synchronizer never acts with TCK stopped, ``rst_n`` alone leaves BIST owning the macros, and a start with traffic pending issues March data.", high, "Asynchronous ``trst_n`` on the TAP, ownership set only when idle and cleared by done, ``rst_n`` and ``trst_n``, datapath reset on leaving BIST.", "mbist, resets (``trst_n`` low with TCK stopped, ``rst_n`` during BIST, start refused), BIST on the final netlist"
   R7, "A refill in flight across ``rst_n`` or a flush installs a stale translation for a new miss.", medium, "Refill tag with lane and generation, mismatches dropped, ``tlb_rsp_ready`` high after reset, flush register.", "resets, faults and TLB (late response after reset and after flush)"
   R8, "A faulted element vanishes with no report, and later stores still reach the banks.", high, "Completion port with cause and first faulting element. Later elements are dropped.", "faults and TLB (misaligned, translation fault, fault in the last group, loads and stores)"
   R9, "``aclk`` as ``clk`` / 2 in shift is 20 ns against 10 ns, and cannot shift chains that mix both clocks.", high, "Clock generator passes the shift clock undivided on ``aclk``, shift constraints divide by one.", "shift-mode timing at sign-off, scan shift simulation through a mixed chain"
   R10, "The cell ceilings are twice the estimates, so the size check alone passes a lane at twice its estimate.", medium, "None. Estimates move by half with synthesis settings. Utilization and die area are measured instead.", "cell count of the first synthesis, utilization check"
   R11, "The spine's wire count left out the TLB buses and assumed 40 wires per um.", medium, "TLB arbiter in the north strip with refill wires on M7, spine 36 um at 27 wires per um.", "global-route overflow and congestion of the first full top run"
   S1, "A core reuses a tag while the old operation's entry is still open, and a new store merges into it.", high, "Completion only after the last request is accepted at the bank port, with end markers through queues and slices. Tag reuse before completion is forbidden.", "workload, back-to-back"
   S2, "A one-bit generation aliases after a flush and a reset in a row, and a flush during a miss leaves the lane waiting forever.", high, "Sync barrier at reset release and flush, pending misses sent again after it.", "faults and TLB, resets (flush and reset with refills in flight)"
   S3, "Younger operations reach memory after an older one faults.", high, "Fault stop cancels every younger accepted operation, ``op_ready`` low until all complete.", "faults and TLB (fault with younger stores queued)"
   S4, "Indexed bank requests do not say which bytes each element wants.", high, "The consumer holds indices by tag until completion, an interface rule.", "conflicts and merges, checked by the bench's consumer model"
   S5, "An asynchronous reset edge reaches flops with synchronous reset.", medium, "Two plain stages after the asynchronous synchronizer stages.", "resets (each reset alone mid-traffic), clock-domain crossing check at sign-off"
   S6, "A four-entry operation FIFO on a six-cycle credit loop cannot sustain short operations.", medium, "Eight entries (loop 6 plus one, rounded up).", "back-to-back (length-8 operations at 8 elements a cycle)"
