VAGU design review
==================

Before design work the plan was reviewed by engineers who had no part in it, with only the requirements and
the plan in hand. Each finding below was shown with a failing case. A second review of the plan as fixed
found cases S1 to S6, and a review of the changed plan found T1 to T14. The queue's model check found
M1, M2 (the same case as P2), P1 and P3 before the queue RTL was written, the top testbench found
B1, and the top's first whole sign-off run found C1 after RTL freeze. The tests named are the runs of the
top testbench (``+test=`` workload, stream, conflicts, backtoback, faults, flush, resets, mbist, axi,
random) and of the lane testbench (elements, refill, queue, merges, race, bist).

.. csv-table::
   :header: id, failing case, severity, fix or reason for none, covered by
   :widths: 5, 34, 8, 30, 23

   R1, "A stride-64 B stream of 8-byte elements with 2-entry bank slices on a 4 to 5 cycle credit loop settles at 3 to 4 elements a cycle. The coalescer's lane FIFOs had the same fault.", high, "Every credit-fed buffer holds its loop plus one, counted flop by flop in the specification.", "``stream`` (at least 8.0 elements a cycle, bank ports held off and released mid-stream)"
   R2, "An 8-byte gather with indices 8, 0, 8 merges three elements into one byte map, and which element wants which bytes is lost.", high, "Requests carry a 32-element window and element map. The consumer derives offsets and applies stores in element order.", "``conflicts`` (duplicate indices, checked element by element against the model)"
   R3, "A request matches the head entry in its compare cycle and its merge write is lost or races the entry's read.", high, "The issue entry closes a cycle before its read, the merge write checks again and allocates if closed.", "queue model check, lane ``race`` (merge into the entry being issued at every distance)"
   R4, "A TLB miss in one lane freezes it while the sequencer keeps broadcasting, and groups are lost.", high, "Lane operation FIFO with credits, issue only when every lane has one.", "``backtoback`` (refill in one lane mid-stream)"
   R5, "An indexed element replayed after a miss re-reads an index slot the register file has refilled.", medium, "A miss freezes the pipeline with the element at the match stage. No index is read twice.", "``backtoback`` (first element misses with the index buffers full), lane ``refill``"
   R6, "TAP reset through a synchronizer never acts with TCK stopped, ``rst_n`` alone leaves BIST owning the macros, and a start with traffic pending issues March data.", high, "Asynchronous ``trst_n`` on the TAP, ownership set only when idle and cleared by done, ``rst_n`` and ``trst_n``, datapath reset on leaving BIST.", "``mbist`` (``trst_n`` low with TCK stopped, ``rst_n`` and ``trst_n`` during BIST, start refused), BIST on the final netlist"
   R7, "A refill in flight across ``rst_n`` or a flush installs a stale translation for a new miss.", medium, "Refill tag with lane and generation, mismatches dropped, ``tlb_rsp_ready`` high after reset, flush register.", "``flush`` (late responses after a flush and after ``rst_n``)"
   R8, "A faulted element vanishes with no report, and later stores still reach the banks.", high, "Completion port with cause and first faulting element. Later elements are dropped.", "``faults`` (misaligned, translation fault, fault in the last group, loads and stores)"
   R9, "``aclk`` as ``clk`` / 2 in shift is 20 ns against 10 ns, and cannot shift chains that mix both clocks.", high, "Clock generator passes the shift clock undivided on ``aclk``, shift constraints divide by one.", "shift-mode timing at sign-off, scan shift simulation through a mixed chain"
   R10, "The cell ceilings are twice the estimates, so the size check alone passes a lane at twice its estimate.", medium, "None. Estimates move by half with synthesis settings. Utilization and die area are measured instead.", "cell count of the first synthesis, utilization check"
   R11, "The spine's wire count left out the TLB buses and assumed 40 wires per um.", medium, "TLB arbiter in the north strip with refill wires on M7, spine sized at 27 wires per um. The first route overflowed at the spine's centre with 36 um, so the spine is 44 um.", "global-route overflow and congestion of the top runs (``runs/vagu_place.rst``, ``runs/vagu_route.rst``)"
   S1, "A core reuses a tag while the old operation's entry is still open, and a new store merges into it.", high, "Completion only after the last request is accepted at the bank port, with end markers through queues and slices. Tag reuse before completion is forbidden.", "``workload``, ``backtoback``"
   S2, "A one-bit generation aliases after a flush and a reset in a row, and a flush during a miss leaves the lane waiting forever.", high, "Sync barrier at reset release and flush, pending misses sent again after it.", "``flush`` (flush and reset with refills in flight), ``resets``"
   S3, "Younger operations reach memory after an older one faults.", high, "Fault stop cancels every younger accepted operation, ``op_ready`` low until all complete.", "``faults`` (fault with younger operations accepted)"
   S4, "Indexed bank requests do not say which bytes each element wants.", high, "The consumer holds indices by tag until completion, an interface rule.", "``conflicts``, checked by the bench's consumer model"
   S5, "An asynchronous reset edge reaches flops with synchronous reset.", medium, "Two plain stages after the asynchronous synchronizer stages.", "``resets`` (each reset alone mid-traffic), clock-domain crossing check at sign-off"
   S6, "A four-entry operation FIFO on a six-cycle credit loop cannot sustain short operations.", medium, "Eight entries (loop 6 plus one, rounded up).", "``stream`` (length-8 operations back to back at 8 elements a cycle)"
   T1, "A request matches an open entry at the compare, its merge credit leaves, and the re-check at the write turns it into an allocation. The crossbar holds one credit too many and the queue overflows.", high, "The merge credit and ``stat_merge`` leave from the write stage, after the re-check.", "queue model check, lane ``merges`` (credits counted against merges with the queue stalled), every lane run ends with the credit counts checked"
   T2, "A request in the write stage is not yet in the shadow table, so the next one of the same key allocates a second open entry, and a third merges into the older one, ahead of the second. Stores to the same bytes leave out of element order.", high, "A write-stage bypass compares the entry being written, and a request merges only into the newest open entry of its key.", "queue model check (M1, P1), lane ``queue`` and ``race`` (the order check refuses a merge past a newer entry of the same line)"
   T3, "A request marked last merges into an older entry of its line, that entry leaves first, ``bank_end`` pulses early and ``op_done`` comes before the operation's last request.", high, "A last request merges only into the newest entry and allocates otherwise, so its entry leaves after every other entry of its operation. This keeps the merge where it is safe instead of forbidding it.", "queue model check (M2), ``conflicts`` and ``workload`` (completion checked after every request of the operation reached its bank port)"
   T4, "After two resets, or a BIST run, a stray sync acknowledge arrives with tag ``0000``, matches lane 0 in generation 0 and installs a false translation.", high, "A response with ``tlb_rsp_sync`` set never matches a lane request. The arbiter keeps a sync-outstanding flag that only ``rst_n`` clears, so at most one sync is outstanding, also across BIST, the barrier ends at its acknowledge, and an acknowledge with none outstanding is dropped.", "``flush`` (two flushes and a reset with refills in flight), ``resets``, ``mbist`` (two full runs and two aborted ones, and a sync held across one and two runs)"
   T5, "West of the TLB arbiter the north strip carries 605 wires, 22.4 um of tracks at 27 wires per um, in 15 um. The south strip needs 15.5 um.", high, "Fixed. The floorplan derives each strip from its wires and cells, which gives a 22.68 um north strip and a 15.66 um south strip (the specification, section Floorplan).", "global route and detailed route of the top, 0 router violations (``runs/vagu_route.rst``)"
   T6, "The lane and top port budgets leave clock insertion out, so a port register late on its tree eats the other side's share.", medium, "Every budget counts from the mean clock arrival at the port registers, and the lane budgets are derived again on that basis.", "port budgets and skew at port registers, sign-off of both levels"
   T7, "A completion FIFO of 16 on a 22-cycle loop limits length-8 operations to 5.8 elements a cycle.", medium, "32 entries.", "``stream`` (length-8 operations back to back at 8 elements a cycle)"
   T8, "An operation taken in the cycle the BIST start is decided is not yet visible as busy, and BIST takes the macros under it.", medium, "``bist_request`` holds ``op_ready``, ``vrf_ready`` and ``tlb_rsp_ready`` low for 6 cycles before the idle decision.", "``mbist`` (an operation offered during the start)"
   T9, "A flush while a response sits in the arbiter's output register leaves the stale translation installed in the lane after its flush.", medium, "The lanes' flush is one register behind the response path, and a flush wins over an install in the same cycle.", "``flush`` (flush pulse meets a miss being answered), lane ``refill`` (flush while answers arrive)"
   T10, "One end flag per bank cannot hold two operations' ends, so back-to-back operations hang.", medium, "One 6-bit end counter per bank.", "``stream`` and ``backtoback`` (short operations back to back)"
   T11, "The group descriptor FIFO has no depth and no flow control.", medium, "16 entries with credits, on a loop of at most 10.", "``stream``, ``backtoback``"
   T12, "An end marker leaves its bank slice while an older request of the operation still waits at a held bank port, and the operation completes early.", medium, "A marker leaves only after every older entry has been accepted.", "``stream`` (bank ports held off and released mid-stream), ``conflicts`` (bank ports held)"
   T13, "``trst_n`` resets the start toggle, the ``clk`` side sees a change and starts BIST on its own.", low, "The start is a level register set at Update-DR. The ``clk`` side acts on a rising edge only, and ``trst_n`` can only clear it.", "``mbist`` (``trst_n`` during BIST, then a full run)"
   T14, "A port accepts transfers for two edges after ``rst_n`` falls, before the logic behind it is in reset.", low, "The interface states each port's last transfer and reopening edge; every ready output closes one edge ahead of the logic behind it.", "``resets`` (``rst_n`` alone in mid-traffic), ``flush``"
   M1, "Three requests of one line and tag with a gap between the first two: the second allocates behind the first, and the third merges into the first, passing the second.", high, "A request merges only into the newest open entry of its line and tag.", "queue model check, lane ``queue`` (random same-line sequences against the order check). The directed case is not yet in the lane testbench."
   M2/P2, "R(A) allocates E0, R(B) allocates E1, and a last R(A) merges into E0. E0 leaves with last before E1 and the operation completes early.", high, "A last request merges only into the newest entry and otherwise allocates.", "queue model check, ``conflicts`` (completion after every request). The directed lane case (R(A), R(B), three idle cycles, last R(A), three entries with last on the third) is not yet in the lane testbench."
   P1, "Three requests of one key in consecutive cycles with bank credits held: the second misses the first, which is still in the write stage, and allocates, and the third merges into the first.", high, "Write-stage bypass compared with the input register, ahead of the shadow entries (D1).", "queue model check, lane ``race`` and ``queue``. The directed case (N requests back to back give one entry and N-1 ``stat_merge`` pulses) is not yet in the lane testbench."
   P3, "On an empty queue R1 and R2 of one key arrive in consecutive cycles. R1 is written and chosen for issue together, R2 matches it through the bypass, and R2's merge would write the entry in the cycle it is read.", high, "The re-check refuses the merge and R2 allocates entry 1. Two entries leave, five and seven cycles after R1 enters, with no merge.", "queue model check, lane ``counterexamples`` (two requests of one key back to back on an empty queue, each element once)"
   B1, "``tlb_rsp_ready`` stayed high at edge 4, where the refill arbiter resets, so a response offered then was taken and lost. In the simulator every top run failed on it at power-up, from unknown values.", medium, "The arbiter's ready register takes the same port hold as the operation and index ports and closes at edge 3.", "``resets``, ``flush``, every top run in the simulator (``runs/function.rst``)"
   C1, "Synthesis wrote each reset synchronizer's ``test_mode`` multiplexer in consensus form, whose third term joins the pin's reset to the output with ``test_mode`` low. In functional mode ``rst_n``, ``axi_rst_n`` and ``trst_n`` reached about 300 registers past their synchronizers.", medium, "The bypass is an inverter and an AND-OR from the library, which synthesis keeps, so that case analysis on ``test_mode`` cuts the pin.", "clock-domain crossing check of the top's sign-off run, every top run in the simulator"
