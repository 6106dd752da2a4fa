Iridium-BTB interface
=====================

Iridium-BTB is seen from outside through two fetch lookup ports, two
prediction outputs, one update port from branch resolution, a 32-bit
AXI4-Lite register port, the MBIST handshake and the scan ports. Every port
is sampled or launched on the rising edge of ``clk``. This document gives
what is seen at those ports and registers, cycle by cycle, so that a
testbench or a reference model can be written from it alone. The partition
ports of ``btb_bank`` are given at the end for the integration of the top.

Edges are counted as in the specification. Edge E0 of a lookup is the rising
edge at which ``lkpN_valid`` and ``lkpN_ready`` are both high. "At edge n" means
the value a register takes at that edge, which is visible in the cycle that
follows it.

Addresses and entries
---------------------

A fetch or branch address is a 48-bit byte address. Bits 1 and 0 are ignored.

========================  ===========================================================
field                     address bits
========================  ===========================================================
bank                      ``addr[3:2]``
set (within the bank)     ``addr[10:4]``; bit 6 of the set is the half
partial tag (33 bits)     ``addr[43:11] ^ {addr[47:44], 29'b0}``
========================  ===========================================================

A target is split into its upper 32 bits (``target[47:16]``), kept in a
region table word, and its low 16 bits (``target[15:0]``), kept in the entry.

A BTB entry is 64 bits. Even parity means that the XOR of all 64 bits is 0,
so the all-zero word is a valid-parity, invalid entry.

========  ==========  ==================================================
bits      field       meaning
========  ==========  ==================================================
63        valid
62:61     thread      owning thread
60:59     type        branch type, passed through to ``predN_type``
58:51     region      region table index of the upper target bits
50        useful      set when the last update of a hit was correct
49:17     tag         partial tag
16:1      target      ``target[15:0]``
0         parity      even parity over the word
========  ==========  ==================================================

A region table word is 34 bits: bit 33 valid, bits 32:1 ``target[47:16]``,
bit 0 even parity over the word.

Macro words hold four ways of one set. In a bank, macro ``(h, q)`` holds ways
4q to 4q+3 of sets 64h to 64h+63, at word ``set[5:0]``, with way 4q+i at bits
64i+63 to 64i.

Top-level ports
---------------

All inputs are sampled at rising edges of ``clk``. All outputs come from
registers, except ``lkpN_ready`` and ``upd_ready`` (decoded from registers in the
same cycle, never from an input) and ``predN_hit`` (a registered hit gated by the
registered region word's valid bit and parity).

=====================  =====  =====  ===============================================
port                   dir    width  function
=====================  =====  =====  ===============================================
``clk``                in     1      core clock, 1.0 GHz
``rst_n``              in     1      core reset, synchronous, active low
``lkpN_valid``         in     1      lookup request on port N (N = 0, 1)
``lkpN_ready``         out    1      port N accepts a request at the next edge
``lkpN_addr``          in     48     fetch address
``lkpN_thread``        in     2      requesting thread
``predN_valid``        out    1      prediction for the port's oldest lookup
``predN_hit``          out    1      an entry hit, with a valid region word of good parity
``predN_type``         out    2      entry type; 0 when no entry hit (see Lookup)
``predN_target``       out    48     predicted target; 0 when no entry hit
``upd_valid``          in     1      update from branch resolution
``upd_ready``          out    1      the update queue accepts at the next edge
``upd_addr``           in     48     branch address
``upd_thread``         in     2      thread of the branch
``upd_type``           in     2      branch type
``upd_target``         in     48     resolved target
``upd_correct``        in     1      the branch was predicted by a hit with this target
``aclken``             in     1      high in the ``clk`` cycle that ends on a bus clock edge
``axi_aresetn``        in     1      AXI4-Lite and configuration reset, sampled at bus edges, active low
``axi_awvalid``        in     1
``axi_awready``        out    1
``axi_awaddr``         in     8      byte address; bits 1:0 ignored
``axi_wvalid``         in     1
``axi_wready``         out    1
``axi_wdata``          in     32
``axi_wstrb``          in     4
``axi_bvalid``         out    1
``axi_bready``         in     1
``axi_bresp``          out    2      0 OKAY, 2 SLVERR (unmapped address)
``axi_arvalid``        in     1
``axi_arready``        out    1
``axi_araddr``         in     8
``axi_rvalid``         out    1
``axi_rready``         in     1
``axi_rdata``          out    32
``axi_rresp``          out    2
``mbist_en``           in     1      MBIST mode; ports close while high
``mbist_start``        in     1      starts the march once the block is idle
``mbist_done``         out    1      the march has finished
``mbist_fail``         out    1      some macro failed the last march
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      clock gates open, scan test
``scan_in``            in     8      chain inputs
``scan_out``           out    8      chain outputs
=====================  =====  =====  ===============================================

Lookup
------

A request is accepted at an edge at which ``lkpN_valid`` and ``lkpN_ready`` are
high. Its prediction is presented on ``predN_*`` with ``predN_valid`` high in
exactly one cycle, and each port's predictions come in request order. Without
contention the prediction is driven in the cycle after edge E6 and sampled by
fetch at E7. A request that waits for its bank (see Arbitration) is delayed by
the number of cycles it waited.

While ``predN_valid`` is low, ``predN_hit``, ``predN_type`` and ``predN_target``
are 0. The prediction is computed as follows. The lookup reads the 16 ways of its
set. A way matches when it is valid, its thread equals the request's thread,
and its tag equals the request's tag. In isolation mode the way must also be
in the thread's current mask. When the matching way has a parity error the
lookup is a miss, ``ENTRY_ERRORS`` counts it, and the bank sets its repair
request (see Repairs). Otherwise a matching way is a hit: ``predN_type`` is the
entry's type and ``predN_target`` is ``{region word bits 32:1, entry target}``.
``predN_hit`` is high when the entry hit and its region word is valid with good
parity. A hit whose region word is invalid or has a parity error drives the
target and type as read, with ``predN_hit`` low; ``REGION_ERRORS`` counts it,
and a parity error (not a plain invalid word) sets the top's region repair
request. When nothing matched, or the match had a parity error or lay outside the
mask in isolation mode, ``predN_type`` and ``predN_target`` are 0.

A lookup hit touches the way in the set's pseudo-LRU state. A lookup that is
a miss changes no state apart from the counters.

Update
------

An update is accepted at an edge at which ``upd_valid`` and ``upd_ready`` are high
(edge U). In the cycle after U the recent-region filter is searched for
``upd_target[47:16]``. At edge U+1 the update enters the eight-entry queue, with
its region pointer:

* When the filter holds the upper bits, the update takes that entry's pointer.
* Otherwise the next pointer of the region allocator (a counter over 0 to 255,
  which starts at 0 after each core reset and steps after each allocation) is
  taken, the filter records the pair in its next slot (eight slots, filled in
  turn), and a region write of ``{1, upd_target[47:16], parity}`` to that index
  in both tables is requested.

After 256 further allocations the allocator reuses an index, and an entry that
still points at it hits with the new word's upper bits until an update
rewrites it.

Updates are counted per thread as they enter the queue: ``upd_correct`` high
adds one to the thread's useful count for the quota window at edge U+2.

An issued update reads its set and, four slots later, writes one macro word.
In the read's E3 to E4 cycle the bank decides what to write:

1. A way matches when it is valid with the update's thread and tag, in any
   way and whatever the masks and the parity.
2. On a match in isolation mode outside the thread's current mask, that way is
   written as the all-zero word. This removes an entry of the thread (victim
   event).
3. On any other match (the hit way), the entry is rewritten. When
   ``upd_correct`` is high the useful bit is set and the other fields are kept.
   When ``upd_correct`` is low and the useful bit is set, only the useful bit
   is cleared. When both are low, type, target and region take the update's
   values. Valid, thread and tag are kept. The hit way is touched in the
   pseudo-LRU state.
4. With no match, a victim is chosen among the ways of the thread's current
   mask: the lowest-numbered invalid way in the mask, or else the pseudo-LRU
   way within the mask. It is written as a new entry (valid, the thread, the
   tag, type, target, region, useful 0, parity) and touched. This is an
   allocation event for the thread, and a victim event for the victim's owner
   when the victim was valid.

When the word to be written equals the word read, the write is skipped and
the bank's reserved write slot is released (``rsp_write_skip``).

The pseudo-LRU state of a set is a 15-bit tree. Node 0 is the root, node n has
children 2n+1 (lower ways) and 2n+2 (upper ways), and nodes 7 to 14 choose
between ways 2(n-7) and 2(n-7)+1. Touching way w sets every node on its path
to point away from w (1 when w lies under the lower child, 0 when under the
upper child). The victim search starts at the root and follows each node's
bit (0 to the lower child, 1 to the upper child), except that it takes the
other child when the chosen subtree holds no way of the mask. The state is 0
after reset.

Arbitration
-----------

A bank takes one access per slot. Slot s is the cycle that ends at edge s, at
which the partition's request registers load. The top decides every slot in
this order:

1. A region write holds slot s on both ports: no lookup issues in it, on
   either port. The new-region request of edge U+1 takes slot U+2; a region
   repair takes the first slot with no new-region request. The table write
   happens at edge s+4. The filter drops a repaired index at edge s. A new
   region allocated at the index of a pending region repair cancels that
   repair.
2. A bank whose in-flight update or repair read was issued in slot s-4, and
   whose write was not released, is reserved: nothing issues to it.
3. An urgent queue entry (one that has waited 32 slots or more since it
   entered the queue) issues to its bank when the bank is not reserved and has
   no update or repair in flight. Only the oldest entry of each bank is
   considered.
4. Each port's waiting lookup issues to its bank when the bank is still free.
   When both ports want the same bank, the request that has waited more slots
   wins. On equal waits port 0 wins if the tie bit is 0 and port 1 if it is 1.
   The tie bit flips only when it decides an issue, not when the bank is
   reserved or taken by an urgent update, and it is 0 after a core reset.
5. Each bank that is still free and has no update or repair in flight takes the
   oldest queue entry for that bank, or else, if the bank's ``repair_req`` was
   high in the slot before (the top registers it before reading it), a repair.

An update or repair is in flight from its read slot s through slot s+4.
Updates to one bank therefore issue in the order they were accepted, and so do
updates to one set.

A lookup's wait count starts at 0 at its acceptance edge and steps at every
slot in which it does not issue, saturating at 7. An update's age starts at 0
when it enters the queue at edge U+1 and steps at every edge, saturating at 32.

``lkpN_ready`` is high when the core is ready and port N's input register is
empty or its lookup issues in the current slot to a bank that no update
reserved four slots earlier. A lookup that issues into a released write slot
frees the register one cycle later, so the port takes no new lookup in that
cycle. ``upd_ready`` is a register: it
is high in the cycle after edge n when the core is ready and, after edge n,
the queue and the update input register hold at most seven updates together.

Counters and events follow the slots. For an access read in slot s, the
allocation and victim events change the occupancy counters at edge s+6,
because they are registered twice on their way to the quota controller, and a
lookup's parity error counts in ``ENTRY_ERRORS`` at edge s+5, because the top
registers the partitions' ``evt_parity_error`` before it counts it. A region error
counts in ``REGION_ERRORS``, and a region repair is recorded, at the edge that
samples the prediction.

Repairs
-------

A lookup read in slot s that meets a parity error on its matching way reports
it at edge s+3. The bank then stores the set and way at edge s+4, unless a
repair is pending there and does not issue in that slot, and ``repair_req``
rises at the same edge. The top registers ``repair_req`` at the next edge,
s+5, and reads only that copy, so the repair can issue in slot s+6 at the
earliest. ``repair_req`` falls at the edge that issues the repair; its copy
at the top still reads high in the next slot, in which the repair's own
read keeps the bank in flight, so a repair never issues twice. A repair issues like
an update. Its read checks the stored way again; when it
still has a parity error the way is written as the all-zero word (a victim
event for the thread in its bits, when its valid bit is set), and otherwise
the write is released.

A region word with a parity error found by a prediction is stored as the
top's region repair (if none is pending). Its region write puts the all-zero
word into both tables at the stored index, and in the same cycle the index is
removed from the recent-region filter, so the next update to that region
writes it again.

Quota control and isolation
---------------------------

Each thread owns the ways of its current mask. The four current masks are
always disjoint, together cover all 16 ways, and give each thread at least its
floor. After ``rst_n`` they equal the active base masks. Software writes base
masks and floors into staged registers and then sets ``CTRL.apply``. The
apply checks the staged values together: masks disjoint and covering all
ways, each floor at least 1, their sum at most 16, each mask holding at
least its floor, and a staged ``WINDOW`` of at least 16 cycles. On success, at the same edge, the active base masks, floors,
window length, k and threshold take the staged values, the current masks take
the new base masks, a pending rollback is cancelled and the window restarts.
On failure nothing changes and ``STATUS.apply_error`` is set; a successful
apply clears it. Restarting the window clears its counts, and the
predictions and updates counted at the apply's own edge are dropped with
them. An apply keeps P, A and Q. While ``axi_aresetn`` is low every cycle
applies the default values. The active values (base masks, floors,
``WINDOW``, k and threshold) change only by an apply or by ``axi_aresetn``.
``rst_n`` keeps them, and an apply that acts while the core is in reset
still takes effect.

The quota controller counts, per thread and window, lookups (every
prediction), misses (every prediction with ``predN_hit`` low) and useful
updates. At the end of each window of ``WINDOW`` cycles it updates, per thread
and with integers truncated:

* predicted misses ``P = (W x M + P) / (W + 1)``, W = 2^k - 1, M the window's
  misses (with k = 0, P and Q keep their values);
* long-run misses ``A = (7 x A + M) / 8``;
* predicted useful updates ``Q = (W x U + Q) / (W + 1)``.

When quota control is enabled (``CTRL.quota_enable``) it then decides one of:

* If a step is pending from the previous window end, it is rolled back when
  the donor's misses in this window exceed its misses in the window before
  the step by more than ``THRESHOLD``: the way returns to the donor. Either
  way the record is cleared, and no new step is taken at this window end.
* Otherwise the recipient is the thread with the highest P (the lowest number
  on a tie). A donor candidate is any other thread with P below its own A and
  below the recipient's P, holding more ways than its floor. The donor is the
  candidate with the lowest Q (the lowest number on a tie). The donor's
  highest-numbered way moves to the recipient, and the step is recorded.

In isolation mode (``CTRL.isolate``) a lookup hits only within its thread's
current mask, and an update that matches outside the mask invalidates that
entry. Without isolation, old entries keep hitting after their way has moved,
until an update replaces them.

The window counter restarts at 0 at each apply and core reset and steps at
every edge. The edge at which it would reach ``WINDOW`` is the window end WE,
and it restarts there. A window counts the predictions and updates counted at
edges after the previous window end up to and including WE. Counts saturate at
65,535. A step or rollback decided at WE changes the current masks,
``QUOTA_STEPS`` and ``STATUS.step_pending`` at edge WE+4. An apply that acts
at WE, or after WE up to WE+4, drops that window end's decision, and a
dropped step or rollback is not counted.

The current masks and the isolate bit are registered in the quota controller
(or CTRL) and again in each bank, so a change at edge n governs lookups and
updates whose read was issued in slot n+1 or later. The predictions are
registered once more before they are counted, so a prediction sampled by
fetch at edge n counts at edge n+1, and useful counts are taken at edge U+2.

Occupancy counters
------------------

``OCCUPANCYt`` counts the valid entries of thread t, 0 to 8,192, from the
banks' allocation and victim events. After a core reset and after MBIST all
entries are invalid and the counters are 0.

Resets, sweep and MBIST
-----------------------

Both resets are synchronous. A transfer offered at an edge that samples its
port's reset low is discarded, and the ready outputs are low from the cycle
after that edge.

``rst_n`` low resets the core (banks, queue, arbiter, filter, region allocator,
quota controller, MBIST controller and the counters under it). The top
registers ``rst_n`` once, so for an edge e that samples it low, ``lkpN_ready`` and
``upd_ready`` are low in the cycle after e, and the core takes its reset state
at edge e+1: every output that the core drives is at its reset value (0) in
the cycle after e+1, and lookups and updates in flight are lost without a
prediction. A parity error reported before e+1 is neither counted nor
repaired, since the count, the top's copy of ``repair_req`` and the banks'
stored repairs are all cleared. Let R be the first edge that samples ``rst_n`` high again. The block
then writes 0 into every word of all 34 macros (256 cycles, set by the region
tables), and ``lkpN_ready`` and ``upd_ready`` rise in the cycle after edge R+260.
A lookup or update offered in the first cycle after the reset is therefore not
accepted until then. The AXI4-Lite port and everything under ``axi_aresetn``
keep working through ``rst_n``, although a read in the cycle after e+1 may still
return a core value from before the reset. Such a read of ``ENTRY_ERRORS`` or
``REGION_ERRORS`` returns 0 on the design, and the testbench does not check
its value.

``axi_aresetn`` belongs to the bus clock, so it changes only at bus edges
and is sampled only there, like every AXI4-Lite input. It resets the AXI4-Lite
interface, the configuration registers and the MBIST result registers. At
every bus edge n that samples it low the configuration registers take their
defaults, and at edge n+1 the quota controller applies them as an apply would.
Lookups and updates go on.

``mbist_en`` high closes ``lkpN_ready`` and ``upd_ready`` (low from the cycle
after the first edge that samples it high). Lookups already accepted finish,
and queued updates and pending repairs issue until none is left. An idle
counter counts the edges at which ``mbist_en`` is high and the lookup input
registers, the update input register and the queue are empty, no update or
repair is in flight and no region write is pending; it saturates at 8 and
restarts from 0 at any other edge. The march starts at edge S, the first edge
that samples ``mbist_start`` high while the counter already reads 8. At S the
MBIST result registers are cleared. The march runs March C- (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) on all 34 macros at once, with all-0
and all-1 words, one operation a cycle: 640 cycles for the bank macros and
2,560 for the region tables. ``mbist_done`` rises in the cycle after edge
S+2,565, together with ``mbist_fail`` when any macro failed and the result
registers ``MBIST_FAIL`` and ``MBIST_STATUS``. A march whose edge S+2,565
samples ``mbist_en`` low is stopped: it writes no results and ``mbist_done``
does not rise. ``mbist_done`` and ``mbist_fail``
stay high until the first edge that samples ``mbist_en`` low, or the core
reset at e+1. The result
registers keep their values until the next march start or ``axi_aresetn``.
One march at most runs in each period of ``mbist_en`` high or until a core
reset, which ends a running march; ``mbist_start`` is ignored after the first
start until ``mbist_en`` falls or a core reset.

Let F be the first edge that samples ``mbist_en`` low after it was high.
``mbist_done`` and ``mbist_fail`` fall at F. At edge F+1 the core takes its
reset state, except the MBIST result registers, as after an edge e = F that
sampled ``rst_n`` low, and the zeroing sweep runs with R = F, so the ports open
in the cycle after edge F+260. This happens whether or not a march was run or finished, so the block
always restarts empty. A march stopped by ``mbist_en`` falling writes no
results.

AXI4-Lite
---------

Every AXI4-Lite register loads only at edges with ``aclken`` high (bus edges),
so inputs are sampled and outputs change only at those edges, two ``clk``
cycles apart. The result registers ``MBIST_FAIL`` and ``MBIST_STATUS`` are
the exception: they are cleared at S and written at S+2,565 whatever
``aclken`` holds. With B a bus edge and B+ the next one:

* Write. At B, when ``axi_bvalid``, ``axi_awready`` and ``axi_wready`` are low and
  ``axi_awvalid`` and ``axi_wvalid`` are both high, ``axi_awready`` and
  ``axi_wready`` rise. At B+ both handshakes complete, the register is written,
  both ready outputs fall, and ``axi_bvalid`` rises with ``axi_bresp``. It falls at
  the first bus edge that samples ``axi_bready`` high.
* Read. At B, when ``axi_rvalid`` and ``axi_arready`` are low and ``axi_arvalid``
  is high, ``axi_arready`` rises. At B+ the handshake completes, ``axi_arready``
  falls, and ``axi_rvalid`` rises with ``axi_rdata`` and ``axi_rresp``, the
  register's value just before B+. It falls at the first bus edge that samples
  ``axi_rready`` high.

A write of 1 to ``CTRL.apply`` at edge n acts at edge n+1, on the staged
registers as they are after n. Every other field takes effect at the write.

Register map. RW registers apply ``axi_wstrb``; a write to an RO register is
ignored with OKAY; an address outside the map gives SLVERR and reads 0.

=======  =====================  ====  =========================================================
offset   name                   type  fields (reset value)
=======  =====================  ====  =========================================================
0x00     ID                     RO    0x4254_0100
0x04     CTRL                   RW    0 isolate (0), 1 quota_enable (0), 2 apply (write 1; reads 0)
0x08     STATUS                 RO    0 apply_error, 1 core_ready (see below), 2 step_pending
0x0C     BASE_MASK01            RW    15:0 thread 0 (0x000F), 31:16 thread 1 (0x00F0), staged
0x10     BASE_MASK23            RW    15:0 thread 2 (0x0F00), 31:16 thread 3 (0xF000), staged
0x14     FLOORS                 RW    4:0, 12:8, 20:16, 28:24 for threads 0 to 3 (1 each), staged
0x18     WINDOW                 RW    23:0 window length in cycles, at least 16 (100,000), staged
0x1C     QUOTA_PARAM            RW    1:0 k (2), 31:16 threshold (64), staged
0x20     CUR_MASK01             RO    current masks of threads 0 and 1
0x24     CUR_MASK23             RO    current masks of threads 2 and 3
0x28     OCCUPANCY0             RO    13:0
0x2C     OCCUPANCY1             RO    13:0
0x30     OCCUPANCY2             RO    13:0
0x34     OCCUPANCY3             RO    13:0
0x38     ENTRY_ERRORS           RO    15:0 saturating, cleared by core reset
0x3C     REGION_ERRORS          RO    15:0 saturating, cleared by core reset
0x40     MBIST_FAIL             RO    bank b macro (h, q) at bit 8b + 4h + q
0x44     MBIST_STATUS           RO    0 done, 1 fail, 2 region table 0 failed, 3 region table 1 failed
0x48     QUOTA_STEPS            RO    15:0 steps taken, 31:16 rollbacks, each saturating at 65,535, cleared by core reset
=======  =====================  ====  =========================================================

Bits that the map does not list read 0 and ignore writes.
``STATUS.core_ready`` is 1 while the core is ready, the condition that
``lkpN_ready`` and ``upd_ready`` need. It is set when the zeroing sweep ends
and reads 0 from the cycle after an edge that samples ``rst_n`` low or
``mbist_en`` high.

Where requests meet
-------------------

Both ports on one bank in one slot
   One issues (Arbitration, step 4); the other waits in its input register
   with ``lkpN_ready`` low.

A lookup and an update on one set
   The lookup sees the entries as they were before the update's write when its
   read comes in or before the update's write slot, and the new entries after.

Two updates to one set or one bank
   Issued in acceptance order; the second reads after the first has written.

A lookup hit and an allocation on one set's pseudo-LRU state
   Both act in their read's E3 to E4 cycle, one bank access per slot, so they
   act in slot order.

A region write and a read of that word
   A lookup whose region read is at the write edge or later gets the new word.

A quota step or rollback with updates in flight
   Updates act on the masks registered in the bank when their read issued.

Isolation switched mid-traffic
   As quota changes: by the value at the bank when the read issued.

Each reset alone, and an access in the first cycle after it
   See Resets, sweep and MBIST.

MBIST entry and exit
   See Resets, sweep and MBIST.

Partition ports
---------------

``btb_bank`` registers every input at its pins and drives every output from a
register. The request inputs come from the top's arbiter without a register,
late in the cycle, and load the partition's request registers at edge E1 = s.
For a lookup, ``rsp_*`` are registered at E4 = s+3. For an update or repair, the
decision, ``rsp_write_skip`` and the events are registered at s+3, the target
quarter's write-data register takes the new entry at s+4, and the macro is
written at edge s+5. Its inputs are driven in the cycle after edge s+4, in
place of the access that slot s+4 would bring, which the top leaves empty
unless the write was released. ``cfg_mask``, ``cfg_isolate`` and
the ``bist_*`` commands are registered at the pins like the request.

=======================  =====  =====  ================================================
port                     dir    width  function
=======================  =====  =====  ================================================
``clk``                  in     1
``rst_n``                in     1      core reset, registered at the top
``req_valid``            in     1      an access in this slot (edge E1)
``req_op``               in     2      0 lookup, 1 update, 2 repair
``req_port``             in     1      fetch port of a lookup
``req_set``              in     7
``req_tag``              in     33
``req_thread``           in     2
``req_wr_type``          in     2      update payload
``req_wr_target``        in     16
``req_wr_region``        in     8
``req_wr_correct``       in     1
``rsp_valid``            out    1      lookup response at E4
``rsp_port``             out    1
``rsp_hit``              out    1      entry hit (before the region check)
``rsp_type``             out    2
``rsp_target_low``       out    16
``rsp_region``           out    8
``rsp_write_skip``       out    1      at E4 of an update or repair: write released
``repair_req``           out    1      a repair is pending
``evt_valid``            out    1      allocation event, at E4
``evt_thread``           out    2
``evt_victim_valid``     out    1      a valid entry was removed, at E4
``evt_victim_thread``    out    2
``evt_parity_error``     out    1      a lookup met a parity error, at E4
``cfg_mask``             in     64     current mask of thread t at bits 16t+15:16t
``cfg_isolate``          in     1
``bist_en``              in     1      macro inputs from the BIST path
``bist_ce``              in     1
``bist_we``              in     1
``bist_addr``            in     6
``bist_wdata``           in     1      written to every bit
``bist_check``           in     1      compare this read
``bist_expect``          in     1      expected value of every bit
``bist_clear``           in     1      clear the fail bits
``bist_fail``            out    8      sticky, macro (h, q) at bit 4h + q
``scan_en``              in     1
``test_mode``            in     1
``scan_in``              in     8
``scan_out``             out    8
=======================  =====  =====  ================================================

A BIST command registered at edge n reaches the macro pins in the following
cycle, so the macro acts at edge n+1, and a read's data is in the capture
flops at edge n+2. ``bist_check`` and ``bist_expect`` are taken with the read
command and compared when the data is captured, so a fail bit is set at edge
n+3.
