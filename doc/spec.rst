Iridium-BTB specification
=========================

Iridium-BTB is the branch target buffer of our four-thread SMT core. It
takes two fetch lookups a cycle, returns a predicted target for each seven
cycles later, learns from branch-resolution updates, and shares its 8,192
entries among the four threads by way quotas that a hardware controller moves
at run time. It is built on ASAP7 at 1.0 GHz as the top level
``iridium_btb`` around four copies of one hardened partition, ``btb_bank``.
Each bank holds 128 sets of 16 ways in eight ``fakeram7_64x256`` macros, and
the top holds two ``fakeram7_256x34`` region tables, so the block contains 34
SRAM macros and about 102,000 cells.

What is seen at the ports and registers, cycle by cycle, is given in the
Iridium-BTB interface. This document explains how the design produces it, and
derives the floorplan, clocking and budgets. Targets are those of the block
implementation specification, section Targets.

Function and structure
----------------------

A fetch address selects a bank with ``addr[3:2]`` and a set with
``addr[10:4]``, so consecutive 4-byte fetch slots spread over the four banks.
A lookup reads all 16 ways of its set at once, compares tag, thread and valid
in every way, and picks the hit way. In isolation mode the hit must also lie
in the thread's current way mask. The bank returns the entry's type, low
target bits and region pointer, and the top reads the upper target bits from
a region table to build the 48-bit prediction.

Branch resolution sends updates. An update reads its set, edits one entry in
flops and writes the macro word back, because the macros have no write mask.
A miss allocates a victim chosen by pseudo-LRU among the ways of the thread's
current mask.

The quota controller at the top counts lookups, misses and useful updates per
thread and window, and moves one way at a time from a thread that can spare it
to the thread that misses most. Moving a way needs no flush.

===================================================  ===============  ==========  ================
unit                                                 level            plan        trial synthesis
===================================================  ===============  ==========  ================
request and read stage, 2,048 capture flops          ``btb_bank``     7,000       9,973
compare, parity and hit select                       ``btb_bank``     4,000       6,092
pseudo-LRU flops and victim choice                   ``btb_bank``     5,500       12,174
write-data registers, BIST collar, events            ``btb_bank``     7,000       4,779
fetch input, arbiter, spine, prediction output       ``iridium_btb``  4,000       1,978
region tables, recent-region filter, region writes   ``iridium_btb``  2,000       3,446
update queue and issue                               ``iridium_btb``  2,500       4,232
quota controller                                     ``iridium_btb``  3,000       6,993
AXI4-Lite interface and registers                    ``iridium_btb``  1,500       2,025
MBIST controller                                     ``iridium_btb``  1,000       610
===================================================  ===============  ==========  ================

The block implementation specification estimated 22,000 cells per partition
and 14,000 at the top, 102,000 in all. The trial-synthesis column counts each
unit in a synthesis that keeps the hierarchy (``make units-btb_bank`` and
``make units-iridium_btb``), so it includes ABC's buffers and misses the
optimization across unit boundaries, and reads about a quarter high. The
level figures come from the flattened synthesis that the flow uses, without
ABC's buffers, which placement removes first:

===============  ===========  ==================  ===================
level            estimate     flat synthesis      corrected estimate
===============  ===========  ==================  ===================
``btb_bank``     22,000       24,025              24,000
``iridium_btb``  14,000       17,078              17,000
block            102,000      113,178             113,000
===============  ===========  ==================  ===================

The partition is 9% over its estimate and the top 22% over, so the estimates
are corrected to 24,000 and 17,000 cells. The top's figure includes the
registers that placed timing called for (copies of the core reset, the
registered bank events and apply check, and the two-edge averages), about
590 cells more than before them. ``WAYS`` stays 16, the only value
that gives the 34 macros. The pseudo-LRU state is the largest difference: its
1,920 flops each take a synchronous reset and a write enable, and the set
read is a 128-to-1 multiplexer 15 bits wide. The quota
controller holds four sets of 14-bit window counts, averages and occupancy
counters, and the update queue holds eight full update payloads with their
slot and bank state. Both hold only the state that the quota and update
sections below ask for.

Entries and regions
-------------------

An entry is 64 bits. Valid (1), thread (2), type (2), region pointer (8),
useful (1) and parity (1) take 15 bits, which leaves 49 for the partial tag and
the low target bits. We split them as a 33-bit tag and a 16-bit low target.
The bit positions are in the Iridium-BTB interface, section Addresses and
entries.

The split follows from the region table. With 16 low target bits a region is
64 KiB, and its upper 32 target bits, a valid bit and parity make exactly the
34-bit word of ``fakeram7_256x34``. The table's 256 words give the 8-bit
pointer. A wider low target would take tag bits and raise aliasing, and a
narrower one would make regions smaller and more numerous than 256 words can
hold. The tag is what remains. The 37 address bits above the set index are
folded into 33 by XORing ``addr[47:44]`` onto the top four tag bits, so every
address bit still affects the tag.

Both parities are even over the whole word, so the all-zero word is an
invalid entry with good parity. That is what the zeroing sweep, the march and
every invalidation leave behind.

Sizing
~~~~~~

A macro word (256 bits) holds four ways of one set. A bank therefore has
``WAYS``/4 quarters, and its 128 sets need two halves of 64 words, which gives
``WAYS``/2 macros a bank and 2 x ``WAYS`` + 2 in the block. Only ``WAYS`` = 16
gives the 34 macros of the block implementation specification (12 would give
26 and 20 would give 42), so ``WAYS`` stays 16.

==================================  ======================================
quantity                            value
==================================  ======================================
entries                             4 banks x 128 sets x 16 ways = 8,192
entry bits                          8,192 x 64 = 32 macros x 64 x 256
bank macros                         4 quarters x 2 halves = 8 a bank
macros in the block                 4 x 8 + 2 region tables = 34
bits read by one lookup             4 macros x 256 = 1,024
pseudo-LRU state a bank             128 sets x 15 bits = 1,920 flops
occupancy counter                   0 to 8,192, so 14 bits
==================================  ======================================

Lookup pipeline
---------------

Edge E0 is the edge at which a lookup is accepted, and fetch samples the
prediction at E7. The lookup bound of seven cycles in the block
implementation specification is therefore used in full, and there is no
spare stage. A register added for timing closure must replace one of the
stages below, never add to them.

======  ==========================================  ==================================================
edge    loads                                       work in the cycle that ends at this edge
======  ==========================================  ==================================================
E0      top input register (north band)             port handshake
E1      partition request register                  bank select, port arbitration, spine wires down
E2      macro address register (inside the macro)   one BIST mux to the macro pins
E3      capture flops, one per ``rd_out`` bit       macro access
E4      partition response register                 half select, 16 compares with the mask, parity, hit select
E5      region table address register               spine wires up, bank-to-port steering
E6      region capture and prediction registers     region table access
E7      fetch's own register                        ``predN_hit`` gating and the wire to fetch
======  ==========================================  ==================================================

A lookup reads the four macros of one half (one per quarter). Each macro has
its own 256 capture flops, so every ``rd_out`` bit drives one flop and nothing
else. Each quarter's compares and a first one-hot select sit in the channel
beside its macros, so only four match flags and four candidate entries cross
to the central band for the final select. The other half's capture flops are clock gated.

The fields that do not go through the region table (hit, type, low target)
are delayed from E5 to E6 so that the whole prediction leaves from registers
at E6. ``predN_hit`` is the one output with logic after its flops. It is the
registered hit ANDed with the region word's valid bit and a 34-bit parity
check, so a region fault can still suppress the hit within the 450 ps output
budget.

Every bank has the same latency, so each port's predictions return in request
order. Contention only delays a lookup at its input register, before E1.

Updates
-------

An update enters an eight-entry queue at the top. The arbiter gives every
bank one access per slot, with the priorities of the Iridium-BTB interface,
section Arbitration. In short, lookups come first, the queue issues out of
order across banks but in order within a bank, and an update waiting 32 slots
becomes urgent and takes its bank ahead of lookups, so no update can starve
behind a stream of lookups to one bank.

An issued update reads its set in slot s exactly as a lookup does. It then
works as follows (E numbers on the update's own timeline):

#. At E4 the bank chooses the hit way or the victim. The four words of the
   half are copied from the capture flops into the bank's four write-data
   registers, one 256-bit register per quarter. The capture flops are free for
   the next read from then on.
#. At E5 the target quarter's register takes the new entry.
#. At E6 that macro word is written through its BIST mux.

The arbiter issues nothing to the bank in slot s+4, so the macro pins are free
for the write in the cycle after edge s+4. When the bank finds at E4 that the
new word equals the old one (a correct prediction whose useful bit is already
set, for example), it raises ``rsp_write_skip`` and the top releases slot s+4
for a lookup.

A bank has at most one update or repair between its read and its write, so a
read-modify-write never starts from stale data. Lookups may use the bank in
the three slots between, and they see the old entries. We keep a separate set
of write-data registers instead of merging in the capture flops, because a
lookup in the slot after the update's read reloads the capture flops at E4 and
would otherwise corrupt the merge.

Matching for an update ignores the masks, so a set never holds two valid
entries of one thread and tag, and the hit select stays one-hot. In isolation
mode a match outside the thread's mask is invalidated rather than kept, and
the branch's next update allocates inside the mask.

Recent-region filter
~~~~~~~~~~~~~~~~~~~~

Most updates reuse a region that was written recently, so the top keeps an
eight-slot filter of recent pairs of upper target bits and region pointer. A
hit in the filter gives the pointer at once. A miss takes the next pointer
from the region allocator and writes the new region word into both table
copies in a slot that blocks lookups on both ports. The region is written at
least one edge before any entry that points to it. A region repair writes the
all-zero word and drops its index from the filter in the same slot, so the
next update to that region allocates it again. A new allocation at the index
of a pending repair cancels the repair.

Throughput budget
~~~~~~~~~~~~~~~~~

The sustained workload offers a lookup on both ports every cycle from four
threads, and 0.25 updates a cycle, of which at most one in ten writes a
region. The block must deliver 1.5 lookups a cycle. A first-order budget with
addresses spread evenly over the banks:

==================================================  ==================
effect                                              lookups a cycle
==================================================  ==================
offered                                             2.00
both ports on one bank (probability 1/4)            -0.25
bank reserved for a write (0.25 / 4 of slots)       -0.11
region writes block both ports (0.025 of slots)     -0.04
expected                                            about 1.60
==================================================  ==================

The margin of about 0.1 lookups a cycle is taken by urgent updates, repairs
and uneven bank use. Released write slots give some of it back. The bench run
workload measures the real figure.

Quota control and isolation
---------------------------

The controller follows the windowed scheme of the reference article on
dynamic QoS resource management for chip multiprocessors, sections Hardware
Performance Monitoring and Global Resource Manager. Performance is monitored
per window, an exponentially weighted average predicts the next window, and
the manager moves resources from a user that does not need them and moves
them back when the move hurts. Our resource is ways, our users are the four
threads, and all four are peers rather than priority classes.

A window is a fixed number of cycles (``WINDOW``), so a thread's miss count in
a window is its miss rate scaled by a constant. We compare counts directly
and need no divider. The weight is W = 2^k - 1 as in the article's section
Hardware Performance Monitor Implementation, so the division by W + 1 is a
shift, and W x M is ``(M << k) - M``, so no multiplier is needed either. The
article's long-run average is taken from the start of the run, which needs a
divider, and we replace it by a slow average with a fixed weight of 1/8.

=====  ==================================  ==========================
value  meaning                             update at a window end
=====  ==================================  ==========================
M      misses in the window                counted
P      predicted misses                    (W x M + P) / (W + 1)
A      long-run misses                     (7 x A + M) / 8
U      useful updates in the window        counted
Q      predicted useful updates            (W x U + Q) / (W + 1)
=====  ==================================  ==========================

At a window end the recipient is the thread with the highest P. A donor is a
thread whose P is below its own A (it is missing less than usual) and below
the recipient's P, and which holds more ways than its floor. Among donors we
take the one with the lowest Q, because it gains least from its entries. The
donor's highest-numbered way moves to the recipient. At the next window end
the step is rolled back when the donor's misses rose by more than
``THRESHOLD`` over its misses in the window before the step. No new step is
taken at a window end that decides a rollback. Tie rules and edge timing are
in the Iridium-BTB interface, section Quota control and isolation.

A mask never falls below its floor. Software writes base masks, floors,
window length, k and threshold into staged registers and sets ``CTRL.apply``.
The apply checks the staged set as a whole (masks disjoint and covering all
16 ways, floors at least 1 with a sum of at most 16, every mask at least its
floor) and takes it in one edge, or sets ``STATUS.apply_error`` and changes
nothing. A successful apply also resets the current masks to the new base
masks, cancels a pending rollback and restarts the window. ``axi_aresetn``
applies the defaults by the same path, so the current masks and the step
record can never disagree with the active configuration. The current masks
and the step record live in the quota controller under ``rst_n``. An
assertion checks every cycle that the four current masks are disjoint, cover
all ways and respect the floors.

Without isolation, an entry keeps hitting for its owner after its way has
moved, until an update replaces it. With isolation, hits are confined to the
thread's current mask. Masks and the isolate bit are registered again in
every bank, so a change governs accesses whose read issues in the slot after
it.

Resets and MBIST
----------------

``rst_n`` resets the core (banks, queue, arbiter, filter, region allocator,
quota controller, MBIST controller and counters). ``axi_aresetn`` resets the
AXI4-Lite interface, the configuration registers and the MBIST result
registers. Both are synchronous and active low, because ASAP7's scan flops
have no asynchronous reset. Each works alone, and the other side keeps
running through it.

SRAM contents are unknown at power-up, so after ``rst_n`` the core writes
zero into every word of all 34 macros before the ready outputs rise. The
region tables set the length (256 words), and the bank macros finish after
64. Until the sweep ends the lookup and update ports accept nothing, while
the AXI4-Lite port keeps working.

While ``mbist_en`` is high the ports are closed. Lookups already accepted
finish and queued updates drain, and the march starts only after the block
has been idle for eight edges. The controller runs March C- on all 34 macros
in parallel and broadcasts registered commands to the partitions, whose
capture flops are compared against the expected value with a sticky fail bit
per macro. When ``mbist_en`` falls the core is reset as by ``rst_n``, except
the result registers, and the zeroing sweep runs again. This happens at every
exit, whether or not a march ran to the end, so the block never restarts with
stale entries, march patterns or occupancy counts that disagree with the
tables. Exact cycle counts are in the Iridium-BTB interface, section Resets,
sweep and MBIST.

=====================================  ======================================
quantity                               value
=====================================  ======================================
March C- operations per word           10
bank macros (64 words)                 640 cycles
region tables (256 words)              2,560 cycles
march start to ``mbist_done``          2,565 cycles
limit                                  4,000 cycles
zeroing sweep, reset to ready          260 cycles
=====================================  ======================================

Each macro input has exactly one BIST mux between it and its functional
launch flop, placed at the macro pins, and every ``rd_out`` bit drives only
its capture flop.

Floorplan
---------

Utilization is counted as OpenROAD reports it, standard cells and taps
(without fill) plus macros over the core area. Partitions are sized for 52%
at the routed database.

Partition
~~~~~~~~~

The eight macros (33.25 x 46.8 um) sit in two rows, half 0 along the north
edge and half 1 along the south edge, with quarter q in column q. In each row
they form two facing pairs (``MY`` then ``R0``), so every macro's pin edge
faces one of two vertical channels. A channel holds the capture flops, BIST
muxes, compares and write-data registers of the two quarters beside it. The
central band between the rows holds the hit select, the pseudo-LRU flops, and
the request and response registers, with the signal pins on the east edge at
the band's height.

=====================================  =================================================
dimension                              derivation
=====================================  =================================================
width                                  4 x 33.25 + 2 x 28 (channels) = 189, plus about 7 for edge keep-outs, about 196 um
height                                 2 x 46.8 + 60 (band) = 153.6, plus about 8 for edge keep-outs, about 162 um
core area                              196 x 162 = 31,752 um2
macro area                             8 x 33.25 x 46.8 = 12,449 um2 (39%)
cell area at 52%                       0.52 x 31,752 - 12,449 = about 4,060 um2
=====================================  =================================================

The 52% target leaves about 4,060 um2 for standard cells and taps, about
0.17 um2 a cell at 23,500 cells. Trial synthesis checks that figure, and the
outline changes with it. Much of the free area lies in the channels, where the
1,024 read bits must be routed into their compares.

The partition has 217 signal pins (the partition ports of the Iridium-BTB
interface, counted bit by bit). They share the 60 um band on the east edge
on the horizontal layers M4 and M6, about 109 a layer. A pitch of 0.48 um on
M4 (ten 48 nm tracks) needs 52 um, and 0.512 um on M6 (eight 64 nm tracks)
needs 55 um, so both fit the band.

Top
~~~

The partitions form a 2x2 array, the west ones ``R0`` and the east ones
``MY``, so all four sets of pins face the vertical spine. The north band
holds the fetch input and output registers, the arbiter, the two region
tables (upright, one on each side of the spine, 100 um from it) and the update
queue at its east end. The band's logic lies between the tables, so that
neither table stands between that logic and the spine. The south band holds the AXI4-Lite interface, the registers, the
quota controller, the MBIST controller and the scan ports.

=====================================  =================================================
dimension                              derivation
=====================================  =================================================
width                                  12 (west strip) + 196 + 12 (spine) + 196 + 12 (east strip) = 428 um
height                                 20 (south band) + 162 + 12 (channel) + 162 + 46 (north band) = 402 um
aspect                                 428 / 402 = 1.06, within 1.0 to 1.3
north band                             42 um region tables upright, plus 2 um each side = 46 um
channels and strips                    12 um, the limit of the block implementation specification
=====================================  =================================================

Requests and responses take 111 wires a partition, so about 450 run down the
spine above the northern partitions' pins. The 12 um spine gives about 770
vertical tracks on M3, M5 and M7 before its power straps, and about 540 after
the global router's adjustments. The top routes to M7 and the partitions only
to M6, so M7 over the partitions is also free for the top. Each partition's
request select stands in the north band with its inputs, so that only the
selected request goes down the spine. Placed in the spine, the selects and
their inputs needed 885 tracks just below the band (run 34).

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop limit of 2% per rail is shared between the levels because
their drops add: 0.6% inside a partition (from its M6 power pins) and 1.4% at
the top (from the bumps to the partitions' pins, the top's cells and the
region tables). At the nominal 0.7 V the shares are 4.2 mV and 9.8 mV. Macro
power is taken as 2.0 mW per ``fakeram7_64x256`` and 1.0 mW per
``fakeram7_256x34``, which gives 16 mW of macro power a partition and 66 mW
through the top's grid. Standard-cell power comes from the bench run
workload's activity.

The split was 1.0% and 1.0% until RTL freeze. A partition's drop is set by its
own current over about 200 um of M5 and M6 straps, and the routed partition
read 0.43% from its pins (S32). The top's mesh carries all four partitions'
current and the region tables' to the same bumps, so it takes the larger
share. The routed top read 2.11% on VDD and 2.04% on VSS before the grid was
changed (S36), at the two mirrored partitions.

Partitions have rails on M1 and M2, straps on M5 and M6 and power pins on M6.
The top has its own rails and M5 and M6 straps in the bands, spine and strips,
M5 straps over the region tables' M4 supply pins, and M7 straps down to the
partitions' M6 pins, fed from an M8 and M9 mesh on the die's bump array.

Clock tree
~~~~~~~~~~

``clk`` enters at the south-west corner, runs along the south band to the
spine and up it. Each partition's ``clk`` pin is on its spine edge at the
band's height. The top tree balances the partitions' internal insertion
against the top's own flops.

The top's trunk is its own: nine buffers, 42 to 52 um apart, from the clock
pin along the south band and up the spine to the middle of the east-west
channel, and from there two mirrored branches of four buffers, one up and
one down the spine. Each branch drives its two partitions' ``clk`` pins from
a tap buffer beside them, and ends in its band, where the tree builder makes
the band's register tree under the branch's last buffer. Both branches have
the same length and the same cells, so the north and south partitions are
clocked alike at every corner. Delay buffers ahead of each band's tree put
the band's registers at the partitions' clock pins plus the partition's
shortest insertion, as its timing view gives it (161.6 ps at SS in a range
to 219.5 ps, run 56), which is that of the collars' enable registers. These
capture the request from the bands in the cycle that binds the block, while
the partitions' outputs into the top's registers have room: balanced to the
middle of the range, the north band launched the request 98 ps after the
collars captured it (flat timing -41.2 ps, run 57), and the partitions'
outputs kept +77 ps of setup at SS (run 56). The tree builder's own H-tree over the two thin bands had put its
branch points inside the partitions, and clocked the top's registers 603 to
886 ps at SS on global-route parasitics (run 39).
The two region tables are clocked at most 10 ps ahead of the top's
registers' mean, by a delay buffer ahead of a table's clock buffer. Their
read paths have about 700 ps to spare, and with the bands balanced to the
partitions' shortest insertion a table clocked 18 ps ahead was the earliest
sink of the block, 101.3 ps before the partitions' latest against 100 ps of
skew across both levels (run 59). Run 62 reads 98.5 ps.

=========================================  ==============
item                                       budget
=========================================  ==============
top trunk, corner to the farthest sinks    about 300 ps
inside a partition                         about 250 ps
margin                                     about 45 ps
insertion limit (300 + 250 + 45)           595 ps
skew limit across both levels              100 ps
=========================================  ==============

The farthest top sinks are the fetch registers in the north band, about
210 um east and 380 um north of the corner, and the trunk passes the clock
pins of ``u_bank3`` and ``u_bank1`` on its way up the spine. Because port
budgets are referenced to ``clk`` at its pin, the insertion of the north-band
port registers counts against them. For ``predN_hit`` we have 1,000 - 450 - 30 =
520 ps for insertion, clock-to-output, the parity tree and the wire, so about
220 ps remains after a 300 ps trunk. On the input side the same insertion
must be covered by hold delay on the fetch and update inputs, whose minimum
input delay is 0.

Clocks and modes
----------------

``clk`` is the only clock at both levels. The AXI4-Lite bus runs at 500 MHz,
divided outside the block and synchronous to ``clk``, so there is no
asynchronous crossing. The block receives the bus phase as ``aclken``, high
in the ``clk`` cycle that ends on a bus clock edge, and every AXI4-Lite
register loads only when it is high. AXI4-Lite inputs therefore change and
are captured only two ``clk`` cycles apart, and the paths from and to the
``axi_*`` ports are constrained as two-cycle paths (setup at the second edge,
hold at the launch edge). Testbench assertions check that inputs change and
outputs update only at bus edges. ``aclken`` itself is a one-cycle path.

======  ===========  ===================================================
mode    ``clk``      case analysis
======  ===========  ===================================================
func    1.0 ns       ``scan_en`` 0, ``test_mode`` 0
mbist   1.0 ns       ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 1
shift   10 ns        ``scan_en`` 1, ``test_mode`` 1
======  ===========  ===================================================

``mbist_en`` is free in func. It rises and falls at ``clk`` edges to enter
and leave MBIST, and the core reads it within the cycle (the core reset's
next state, the ready and the march control), so func times its paths at
1.0 ns against its 400 ps input budget, setup at SS and hold at SS and FF.

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV
and a further 10% on the macros, whose timing views are typical only. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

In func and mbist, setup is not checked on the scan paths: from
``scan_in`` and to ``scan_out`` in the partition; at the top, through the
partitions' ``scan_in`` pins, from the ``scan_in`` ports and into the SI
pins of the top's own scan flops. No path reaches the top's ``scan_out``
ports in these modes, since ``u_bank3`` drives them through a gate with
``scan_en``. ``scan_en`` is 0 there by case
analysis, and an ``SDFHx*`` flop with SE at 0 takes D alone, so nothing that
reaches an SI pin is captured in those modes. Sign-off's rtl check is the
proof: it proves the final netlist, with ``scan_en`` held at 0, equal to
the RTL, which has no scan path, register by register. The paths keep their hold
checks, and shift times them at 10 ns. Without this exception the half-cycle
path from a partition's lockup latch to the next partition's first flop
would be timed at 1 GHz, where it carries no data.

Port budgets
------------

The top's port budgets are external delays against ``clk``.

=========================================  ===========  ===========  ================
ports                                      input        output       mode
=========================================  ===========  ===========  ================
``lkpN_*`` (fetch lookup)                  400 ps       450 ps       func, mbist
``predN_*`` (prediction)                                450 ps       func, mbist
``upd_*`` (update)                         550 ps       450 ps       func, mbist
``axi_*`` (AXI4-Lite)                      900 ps       900 ps       func, mbist, two cycles
``aclken``, ``rst_n``, ``mbist_*``         400 ps       450 ps       func, mbist
``scan_in``, ``scan_out``                  4 ns         4 ns         shift
=========================================  ===========  ===========  ================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets split the slack of each path that crosses its
boundary between the two levels. The partition's side is what its routed
layout meets, read by ``flow/btb_bank/allowance.tcl`` in functional mode: the
latest input delay and output delay that it meets at the slow corner, and the
earliest input delay that it holds at the fast corner, each counted from the
mean clock arrival at its registers as the budgets are. The top's side is its
latest arrival at the pin (inputs), what it needs after the pin (outputs,
the period less the earliest required time there) and its earliest arrival
at the fast corner, read with ideal clocks on its placement, the worst of
the four partitions. A budget lies halfway between the two, and the
partition keeps at least 20 ps. ``make budgets`` writes them and reports the
top's margin on each group, and ``make budgets-update`` writes one setup and
one hold budget per pin into the partition's SDC. Outputs that no register of
the top reads (``rsp_valid`` and ``rsp_port``, which only the top's assertions
use) keep the first budgets, 600 ps. ``make check-budgets`` compares the
budgets with the final top's timing at each pin.

Until run 43 a budget was the top's own figure alone, and the partition's
request inputs were left 80 to 180 ps of the cycle, which they missed by
58.7 ps (S32). With ideal clocks the top times a partition's inputs from its
earliest clock sink, the SRAMs, which lead, while the budgets count from the
mean register arrival, 52 ps later at SS, and the partition's timing model
reads a little faster than its own sign-off. Together its setup arcs allowed
64 to 99 ps more than the routed partition (run 36, 73 request pins). The
top therefore repairs its paths into the partitions with 120 ps more setup
uncertainty at their clock pins before the tree and 40 ps after it.

An input budget is the arrival at the input of the ``BUFx4_ASAP7_75t_R``
that the partition's constraints put in front of every input, and the
partition's sign-off adds that cell's delay into the port's load (40 ps at
SS on ``req_valid``, 1 to 5 ps on most inputs). The top's arrival at the pin
already holds its own driver, so ``make check-budgets`` compares an input at
the pin, with the budget plus the driving cell's delay as the partition
reads it. The driving cell's slew is listed and not compared. On the spine's
nets the top's slew is larger (156 ps at SS on ``req_valid`` against 79 ps),
which flat timing counts and the budgets do not.

The table gives, for each group, the range of the budgets in force, those of
the partition's SDC, split between the final layouts of run 64 (``make
budget-split``: halfway between the routed partition's allowance and the
final top's figure), and the final top's worst margin on them over the four
copies in run 67 (``make check-budgets``; the table of runs); a negative margin
is a budget that the final top breaks. ``make budget-table`` writes the
table from the SDC and that check's margins. Run 67's top breaks five: four
``rsp_region`` budgets at ``u_bank2`` and ``u_bank3``, by up to 55.5 ps, and
``req_set[2]`` at ``u_bank3`` by 1.2 ps, while flat timing meets those paths.

.. Generated by scripts/budget_table.py from the partition's SDC and the margins of make check-budgets. Do not edit.

====================================  ==========  ============  ===========  =======================
partition ports                       input (ps)  minimum (ps)  output (ps)  final top's margin (ps)
====================================  ==========  ============  ===========  =======================
``req_valid``                         690         50                         +37.5, hold +79.2
``req_op``                            650 to 675  40 to 55                   +34.8, hold +71.0
``req_port``                          715         70                         +80.8, hold +104.5
``req_set``                           715 to 765  35 to 50                   -1.2, hold +73.4
``req_tag``                           765 to 820  35 to 70                   +10.9, hold +49.6
``req_thread``                        825         70                         +49.8, hold +84.5
``req_wr_*`` (update payload)         685 to 765  65 to 90                   +33.1, hold +60.5
``rst_n``                             580         45                         +212.5, hold +69.1
``cfg_mask``, ``cfg_isolate``         580 to 690  30 to 75                   +172.9, hold +18.6
``bist_*`` commands                   535 to 605  15 to 45                   +161.6, hold +43.5
``rsp_*`` (steering, region address)                            585 to 815   -55.5
``repair_req``                                                  575          +283.2
``evt_*`` (quota events)                                        445 to 595   +176.9
``bist_fail``                                                   610 to 700   +24.7
``scan_in``, ``scan_out`` (shift)     4,000       0             4,000        not compared
``scan_in``, ``scan_out`` (others)    750         0             380          not compared
====================================  ==========  ============  ===========  =======================

The request arrives late because it leaves the arbiter without a register
and crosses the spine. The spine's request nets carry repeaters planned at
placement, a BUFx12f every 80 um or less, which took the placed arrival at
``u_bank3`` from 903 to about 800 ps (run 43). Up to run 47 the top also read
``repair_req`` in its slot decision and ``evt_parity_error`` in the
``ENTRY_ERRORS`` adder in the cycle they arrived, and those paths did not fit
one cycle across both levels (top margins of -33.6 and -30.8 ps at run 47's
placement). The top now registers both before it reads them, so each is a
path from a partition's register to a register of the top, and the table's
figures for them date from before that change.

Scan and clock gating
---------------------

Scan is full. Every flop is a scan flop (``SDFHx*``) except the lockup
latches. Each partition has eight chains and the top eight segments, and the
chains at each level are within 10% of each other in length. Block chain i
runs from ``scan_in[i]`` through the top's segment i, then chain i of
``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``, to ``scan_out[i]``.

Each partition chain ends in a ``DLLx1`` lockup latch at the partition's
``scan_out`` pin. The partitions and the top segments sit at different points
of the clock tree, and the latch holds the last bit for half a cycle so that
shift hold between levels does not depend on that skew.

The path from a latch to the next partition's first scan flop has half a
cycle, from the falling edge at which the latch opens. Its setup is signed
off in shift at 10 ns (section Clocks and modes). The flow's repair view
times it at the core clock, with the partition's scan budgets outside shift
dividing the half cycle as follows, and the flow places each latch beside
its ``scan_out`` pin and starts each chain at the end flop nearer the
pins.

==============================================  =======
part of the half cycle                          ps
==============================================  =======
latch and wire to ``scan_out``                  90
top wire to the next partition's ``scan_in``    150
``scan_in`` to the first flop, with its setup   220
clock uncertainty                               30
margin                                          10
==============================================  =======

So ``scan_out`` has an output delay of 380 ps (1,000 ps less 500, 90 and
30) and ``scan_in`` an input delay of 750 ps (500, 90, 150 and the margin).

``SDFHx*`` flops have an inverting output (``QN``), so every flop in a chain
inverts the shifted data, and the latch does not. A bit leaves chain i
inverted when the chain holds an odd number of flops, and the scan shift
simulation expects that.

Clock gates are ``ICGx*_ASAP7_75t_R`` behind the ``btb_clock_gate`` wrapper,
with their test enable on ``test_mode``, so every gate is open during scan.
We use few, wide gates (the capture flops of the unused half, the
write-data registers, the pseudo-LRU rows) placed with their sinks. The
flow's own repair constraints leave ``scan_en`` and ``test_mode`` unset,
because OpenSTA passes no clock edge through a gate whose test enable is held
at 1 and would leave shift hold on gated flops unrepaired. The sign-off modes
hold them by case analysis.

Verification
------------

The self-checking testbench at the top level is written from the Iridium-BTB
interface and compares every prediction, register read and handshake with a
reference model. Its runs are listed below. Three of them print a figure
that the sign-off command compares with its goal.

===============  ==========================================================================
bench run        what it does
===============  ==========================================================================
workload         sustained two-port load from four threads with 0.25 updates a cycle, one in ten writing a region. Prints ``lookups_per_kcycle`` (goal at least 1,500) and gives the activity for power
latency          single lookups on an idle block on every port and bank. Prints ``lookup_latency_cycles`` (goal at most 7)
mbist            a march on good macros, then seven with a stuck-at bit in bank macros of all four banks and in a region table, each read back in ``MBIST_FAIL`` and ``MBIST_STATUS``. Prints ``mbist_cycles`` (goal at most 4,000)
resets           each reset alone, in mid-traffic, and an access in the first cycle after each
hazards          update then lookups and updates to the same bank and half in the following slots, starving updates behind lookups, the useful-bit rules on every way of every bank, and rewrites that change one field bit at a time
quota            short windows with forced steps and rollbacks, a step kept over a window end with quota control off, a donor chosen by useful updates, applies with good and bad staged values (a window under 16 cycles among them), ``axi_aresetn`` between a step and its rollback
isolation        lent ways with isolation on, updates of lent branches, rollback, then isolation cleared
parity           flipped bits in entries of every way and bank and in region words, repairs, an update of the bad way before its repair, a second error while a repair is pending, allocation at a pending repair's index, a region repair behind new regions
axi              every register, strobes, unmapped addresses, back-to-back transfers on bus edges
fill             victims in several banks at one edge, pseudo-LRU replacement rounds, then one thread owning all ways fills all 8,192 entries and reads its occupancy
mbist_exit       ``mbist_en`` raised with traffic in flight and dropped with and without a completed march
random           constrained random traffic on all ports compared with the model after every write
===============  ==========================================================================

Assertions run in every bench run: the one-hot hit select, disjoint and
covering masks at or above their floors, and AXI4-Lite signals that change
only at bus edges. The scan shift simulation runs through every chain, and a
four-state simulation checks that no control output is unknown after reset.

Status
------

RTL freeze is declared at commit ``fecb196``. Later RTL changes need a reason
from a report, a review or a failing test, and CI runs coverage from then
on. The cell estimates above are corrected from synthesis, and the
partition's port budgets split each path's slack between the routed
partition and the top's placement. The partition's core is 196.02 x 168.48
um (die 197.10 x 169.56 um, 33,420 um2), which its routed layout uses at
52.0% without fill (run 44); the top is 429.62 x 425.79 um on the earlier
partition (182,928 um2) and 429.62 x 418.23 um on this one. Both die areas
are held to ceilings of 34,200 and 183,000 um2.

Both levels have been routed, with ECO and GDS, and been through a sign-off
run with every check. The layout's status and its figures, with the runs
that gave them, are kept in the README and the run records.
