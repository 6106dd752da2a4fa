Iridium-BTB design review
=========================

The plan was reviewed against the block implementation specification by
working concrete cases through it, and every fault below was shown with its
failing case. The specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An update reads set 5 of a bank's half 0, and a lookup to set 9 of the
       same half follows in the next slot. The lookup reloads the capture
       flops before the update merges, so set 9's entries are written into
       set 5 with good parity.
     - high
     - At E4 the update copies its four words into four write-data registers,
       one per quarter, and merges there. The capture flops are free for the
       next read.
     - bench run hazards, bench run random
   * - R2
     - With isolation on, a lent way makes a thread's branch miss, so the next
       update allocates a second copy in the thread's own ways. After a
       rollback both copies match and the one-hot select ORs two targets.
       Clearing isolation does the same.
     - high
     - Updates match in every way whatever the masks. In isolation mode a
       match outside the mask is invalidated instead of duplicated. An
       assertion checks that the hit select is one-hot.
     - bench run isolation
   * - R3
     - Updates had no slot budget. With both ports busy and updates issued in
       order, the block either fell below 1.5 lookups a cycle or refused part
       of the update load. Region writes block both table copies as well.
     - high
     - The workload is stated (0.25 updates a cycle, one in ten writing a
       region). Lookups take priority, updates issue out of order across
       banks, unchanged writes release their slot, and a filter of recent
       regions avoids most region writes.
     - bench run workload (``lookups_per_kcycle`` at least 1,500), bench run
       hazards
   * - R4
     - The plan counted six cycles from E0 to E6 and kept a spare stage, but
       fetch samples at E7, so the spare stage would have made the latency
       eight.
     - medium
     - Latency is counted from acceptance to fetch's sampling edge, exactly
       seven. There is no spare stage, and a closure register must replace a
       stage.
     - bench run latency (``lookup_latency_cycles`` at most 7), in RTL and
       netlist simulation
   * - R5
     - ``mbist_start`` arrives with an update in flight. Its write collides
       with the march at the BIST mux, lookups compare against march data,
       and afterwards the occupancy counters no longer match the zeroed
       tables.
     - medium
     - Ports close while ``mbist_en`` is high, the march starts only on an
       idle block, and leaving MBIST resets the core as ``rst_n`` does except
       the result registers.
     - bench run mbist_exit, bench run mbist (``mbist_cycles`` at most 4,000)
   * - R6
     - Masks and floors sat under ``axi_aresetn`` and the step record under
       ``rst_n``. An ``axi_aresetn`` between a step and its rollback returns a
       way to its owner, and the rollback then gives it to the recipient too,
       so two threads own one way.
     - medium
     - The quota controller owns the current masks and the step record under
       ``rst_n``. Any change of the configuration cancels a pending rollback.
       Floors are at least one and sum to at most 16.
     - bench runs quota and resets, with the mask assertion in every run
   * - R7
     - In mode shift the clock gates' test enable is held at 1, and OpenSTA
       passes no clock through such a gate. The flow never saw the gated
       flops in shift, so their scan-input hold at the fast corner went
       unrepaired.
     - medium
     - The flow's repair constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off modes set them by case analysis.
     - signoff run --only timing, mode shift at the fast corner
   * - R8
     - The top had power only on M7 to M9. The region tables and the top's
       cells in the bands, spine and strips had no supply path, and the top's
       IR share left them out.
     - medium
     - The top has its own rails and M5 and M6 straps in every band and
       strip, M5 straps over the region tables, and M7 straps into the M8 and
       M9 mesh. Its 1.0% share covers its own cells and tables.
     - top flow through global placement (unconnected supply), signoff checks
       grid, macros and ir at the top
   * - R9
     - The region word's valid bit and parity reached flops only at the output
       registers, so a flipped upper target bit gave a hit with a wrong target
       and was never counted. An entry written before its region word
       predicted upper bits of zero.
     - low
     - ``predN_hit`` is gated after the E6 registers by the region word's
       valid bit and parity. The error is counted and the word repaired. A
       region is written before any entry that points to it.
     - bench run parity, signoff run --only timing (``pred*`` outputs in mode
       func at the slow corner)
   * - R10
     - The plan gave 64 Ki entries, but 4 banks x 128 sets x 16 ways is
       8,192. Counters sized from the wrong figure would be 17 bits instead
       of 14.
     - low
     - 8,192 entries, and occupancy counters from 0 to 8,192 in 14 bits.
     - bench run fill

A second reading of the plan, with the fixes above in place, found four more
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lookups always win a bank slot over the queue. A fetch stream that
       keeps hitting one bank holds off an update to that bank for as long as
       it lasts, and the full queue then stops all updates.
     - medium
     - An update that has waited 32 slots becomes urgent and takes its bank
       ahead of lookups.
     - bench run hazards
   * - S2
     - Base masks and floors were written one register at a time. Between two
       writes the new masks could overlap or break a floor, and no step could
       take them into the current masks safely.
     - medium
     - Masks, floors and quota parameters are staged, and the apply bit checks
       them together before they take effect in one edge. ``axi_aresetn``
       applies the defaults by the same path.
     - bench runs quota and resets
   * - S3
     - After a region word was repaired to invalid, the filter still held its
       pointer, so new entries were given a region that no longer existed and
       never hit.
     - medium
     - The filter drops the index in the slot of the repair's write. A new
       allocation at the index of a pending repair cancels that repair.
     - bench run parity
   * - S4
     - Dropping ``mbist_en`` without a completed march left old entries, or
       march words of all ones (which have good parity and the valid bit set)
       that could hit, while the occupancy counters had been reset to 0.
     - medium
     - The zeroing sweep runs at every MBIST exit, and the ports stay closed
       until it ends.
     - bench run mbist_exit

After RTL freeze the top was changed to register the partitions'
``repair_req`` and ``evt_parity_error`` before reading them, because those
paths ran from a partition's register through the top's slot decision or
error counter, and on into another partition, in one cycle. Cycle cases
worked through the changed RTL found three more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A lookup read in slot s meets a parity error, and ``rst_n`` is low for
       the one edge s+2 (or ``mbist_en`` falls there). The bank stores the
       repair at s+4 and its own reset, two edges behind the top's, clears
       it at s+5. The top's reset has ended by then, so its registered copy
       loads the request at s+5 and issues a repair to a bank that has none
       pending, and the bank's assertion ``repair_only_when_requested``
       fails.
     - medium
     - The top's copy is held clear for two edges after ``core_rst``, until
       the partitions' reset has ended.
     - directed run entry_errors (``rst_n`` low for one edge around the
       report)
   * - T2
     - The reference model still issued a repair in slot s+5 and counted
       ``ENTRY_ERRORS`` at s+4. No run placed an access in the slots that
       moved, so every run of both benches passed against the changed RTL.
     - medium
     - The model plans repairs from its own registered copy of the pending
       repair and counts entry errors one edge later. Directed runs place a
       lookup in each slot around the repair, read ``ENTRY_ERRORS`` after
       each edge from s+3 to s+6, and put a second error one to three slots
       behind the first.
     - directed runs repair_once, repair_second and entry_errors
   * - T3
     - The specification's budget section still said the top reads the event
       outputs in the cycle they arrive, and the budgets of ``repair_req``
       and ``evt_parity_error`` in the partition's constraints were split for
       the unregistered paths.
     - low
     - The budget section describes the registered paths. The budgets are
       split again by ``make budgets`` on a placement of the changed top.
     - make check-budgets on the final top, signoff run --only timing at both
       levels

The top was changed again after run 52's global route read -60.5 ps from the
prediction's copy of the core reset (``north_rst``, in the north band)
through its fan-out tree, the spine and the read multiplexer into
``axi_rdata``: the error counts' read mask moved from the prediction block to
the top, beside the register block, where it takes the south band's
``core_rst``. Both copies are loaded from the same next state
(``~rst_n`` or the MBIST exit one edge before), so the read values are equal
in every cycle from the first edge on; one case was worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T4
     - If the mask's reset copy differed from the counters' own by an edge, a
       read of ``ENTRY_ERRORS`` or ``REGION_ERRORS`` in the cycle after
       ``rst_n`` is sampled low, or after the MBIST exit, would return the
       count that the counter clears at that edge. The bench does not check
       a read in that cycle (interface, section Resets, sweep and MBIST), so
       no run would fail on it.
     - low
     - None needed: ``north_rst`` and ``core_rst`` take the same next state
       and equal each other from the first edge on. The bench's reads at
       every other edge, and the directed run entry_errors around a one-edge
       reset, pass on the changed RTL.
     - bench, directed run entry_errors; the unchecked cycle stays a listed
       weakness
