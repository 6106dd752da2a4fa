First synthesis (runs 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were synthesized at the slow corner with RVT, LVT and SLVT cells
and flops mapped to ``DFFHQN`` for the later scan swap. The partition came to
28,017 cells, of which 4,101 are ABC's fan-out buffers that placement removes
first, so about 23,900 standard cells with 5,572 flops and 8 clock gates. The
top came to 17,994 cells with its four partitions and two macros, about 13,990
standard cells. Against the specification's estimates (22,000 and 14,000) the
partition is 9% over and the top on target; the plan's own breakdown (23,500
per partition) matches. The quota controller alone is 6,252 cells against the
plan's 3,000, and the update queue 4,035 against 2,500; both hold only the
state the specification asks for. ``WAYS`` stays 16. The estimates in the
specification are not corrected yet.

Partition placement 1 (run 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   worst slack max -87.3
   Startpoint: scan_lockup_2 (negative level-sensitive latch clocked by clk)
   Endpoint: scan_out[2] (output port clocked by clk)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_lru.state[103]$_SDFFE_PN0P_          -74.6

Three causes, none in the function: the lockup latches open on the falling
edge, so ``scan_out`` cannot meet a 450 ps output budget at 1 GHz; ``scan_en``
reaches 5,572 scan-enable pins with a 400 ps budget; and the registered reset
from the top fans out to all 1,920 pseudo-LRU flops. The flow's repair view now
times ``scan_en``, ``test_mode`` and ``scan_out`` as the shift mode does, the
partition registers its reset once more before the fan-out, and the top holds
``scan_out`` low outside shift. What remained was register to register at the
E4 compare (-53 ps).

Top placement 1 (run 4)
~~~~~~~~~~~~~~~~~~~~~~~

::

   worst slack max -890.9
   Startpoint: upd_thread[1] (input port clocked by clk)
   Endpoint: u_quota.g_thread[0].u_thread.predicted_useful[15]$_SDFFE_PP0P_

The useful count was taken straight from the update port into the quota
controller's averaging arithmetic in the south band. The picture
(``img/iridium_btb_place_run4.png``) shows the top's logic packed into the
spine and the east-west channel: the quota controller sat between the
partitions instead of in the south band, which the later runs guide. The prediction and
update counts are now registered in the north band before the quota
controller; the interface document moved the count edges accordingly.

Partition placement 2 (run 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture: ``img/btb_bank_place_small.png``. With the reset register and the
repair view's scan budgets, global
placement read -41.6 ps and placement with repair +16.9 ps, TNS 0, at 50%
utilization. The worst path is the half select (``fresh`` flop) through the
16-way tag compare and parity to ``u_match.rsp_region`` and
``u_match.evt_victim_valid`` (17 to 18 ps slack).

Top global placement 2 (run 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   worst slack max -519.0
   Startpoint: scan_en (input port clocked by clk)      Endpoint: u_bank1
   Startpoint: u_mbist.exit_q$_DFF_P_                   Endpoint: u_update_queue.room   -502.0
   Startpoint: u_region_filter.held$_SDFF_PP0_          Endpoint: u_quota...predicted_useful[14]  -498.6

``scan_en`` into the partitions is a shift-only path and now has no setup
check in the repair view. The update count still crossed the die in one
cycle from the update input register; it now passes a register in the north
band. The core reset from the MBIST controller in the south band to the
queue in the north band is a high fan-out net that global placement does not
buffer; it is judged after repair.

Partition placement 3 (run 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same RTL and scripts as run 5, rebuilt from an empty build folder on a
new machine, with the flow's corner report added. Synthesis gave 26,405 cells
(24,025 without ABC's buffers). Global placement took 381 s and placement
133 s at eight threads::

   vt share: 1334 of 29465 cells SLVT (4.5%, at most 32%)
   Design area 17001 um^2 50% utilization.
   corner SS: setup WNS 17.8 ps, TNS 0.000 ns; hold WNS -6.6 ps, TNS -0.391 ns
   corner FF: setup WNS 163.6 ps, TNS 0.000 ns; hold WNS -6.5 ps, TNS -0.385 ns

Hold is read with ideal clocks and is not judged before the clock tree.

Top placement 3 (run 8, stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the abstract of run 7, global placement read -5,268 ps and electrical
repair brought it to -2,052 ps (TNS -1,416 ns over 1,852 endpoints). Setup
repair had not finished its first pass after 25 minutes, and the run was
stopped. Every one of the worst 30 paths started at the core reset::

   rst_q$_DFF_P_/QN              112.9
   wire15309 .. wire15307        400.2   (to the sequencer in the south band)
   _18170_/Y (NAND2x1)           608.9   core_rst = !rst_q || exit_q
   wire15109 .. fanout_buffer_319  1028.0  (back up the spine)
   ...
   u_bank2/req_valid (btb_bank)  2571.1

``core_rst`` was formed in the MBIST controller in the south band and used
without a register in the arbiter's slot decision and in both port readies in
the north band, so the reset crossed the die twice in one cycle. With the
reset paths set aside, the next classes were the bank events into the
occupancy counters (-644 ps, the arbiter's issue history across the die and a
14-bit add in one cycle), the apply check into the quota's window counters
(-634 ps, a 16-bit population count per thread), the donor choice (-678 ps,
three chained 16-bit compares behind a four-way multiplexer), the useful
average (three chained 17-bit adders) and the queue heads into the bank
requests (-678 ps).

The fixes are in the RTL: the north units take copies of ``core_rst`` and
``core_ready`` loaded from the same next state as the sequencer's registers
(``north_rst``, ``north_ready``), so nothing observable changes; the apply
check is registered, which is exact because the staged settings never change
at the edge that writes CTRL; the bank events are registered at the quota's
end of the spine and counted once more before the occupancy sums, so the
occupancy counters now change at edge s+6 (interface, counters and events);
the donor comparisons are made side by side; and the update queue keeps its
head flags per bank. The bench passed 15 of 15 with the model moved to s+6.

Top placement 4 (run 9)
~~~~~~~~~~~~~~~~~~~~~~~

With those changes and a buffer at every port, global placement read
-2,624 ps before repair, electrical repair -816 ps, and setup repair ended
at -525.5 ps (TNS -56.8 ns) in 7 minutes::

   -525.5  u_table1.word[1]              pred1_hit
   -249.9  u_arbiter.held_bank[1]        u_bank3/req_op[1]
   -211.9  u_prediction.pred_valid[1]    pred1_valid
   -189.9  u_quota...predicted_misses    u_quota.recipient[0]
   -184.5  rst_n                         u_arbiter.held_set[2]
   -182.4  u_regs.k[0]                   u_quota...predicted_useful[15]

Three causes were left. The fetch and prediction pins were spread along the
whole north edge, so a prediction register stood up to 600 ps of wire from
its pin. The wires from the arbiter to the partitions' request pins were not
buffered (1,237 ps of slew at ``u_bank3/req_op[1]``), because the abstract's
pins carry no slew limit. The quota's averages, recipient choice and the raw
``rst_n`` into the arbiter's lookup fields were logic depth. Run 10 gathers
the fetch pins above the spine and the update pins at the north end of the
east edge, limits repaired wires to 200 um, folds the averages over two
edges with the recipient and donor chosen together at WE+3 (so masks still
change at WE+4), and loads the arbiter's lookup fields without the reset.

Top placement 5 (run 10)
~~~~~~~~~~~~~~~~~~~~~~~~

With the fetch pins above the spine, the wire limit and the two-edge
averages, placement read -536.5 ps, but TNS fell from -56.8 to -30.6 ns::

   -536.5  u_table0.word[4]              pred0_hit
   -223.6  u_prediction.pred_valid[1]    pred1_valid
   -150.4  north_rst                     u_bank1/req_*
   -148.1  u_update_queue.head_select    u_bank3/req_*
   -140.8  rst_n                         u_prediction.entry_hit[0]

The prediction pins now stood beside the region tables, yet the worst path
still ran ``word`` through the parity tree to a NOR2 that drove 234 ps of
wire, and back to the pin. The gates that form ``predN_hit`` and
``predN_valid`` also feed the quota's count registers in the south band, so
they belonged to neither band and settled down the spine. Run 11 puts the
fan-in cones of the north output ports into the north band, and measures the
west and east strips from the die's edge (they were 12.34 and 12.36 um there,
11.8 um from the core's edge).

Top placement 6 (run 11)
~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt stopped in the floorplan stage, because its script was
being edited while the run read it. Run again unchanged, placement read::

   corner SS: setup WNS -87.8 ps, TNS -5.188 ns; hold WNS 30.1 ps, TNS 0.000 ns
   corner FF: setup WNS 97.8 ps, TNS 0.000 ns; hold WNS 7.0 ps, TNS 0.000 ns

   -87.8  upd_valid                      u_update_queue.room
   -87.3  u_update_queue.head_select     u_bank2/req_op
   -55.7  rst_n                          u_table1.keep
   -51.2  rst_n                          u_prediction.entry_errors[6]

The prediction paths were gone from the list. The update accept, which comes
late from the east port, went through the queue's count adder into ``room``;
it now only selects between two limits. The request paths end at the
partition's request pins, whose setup in the abstract is 224 ps for
``req_valid`` and 294 ps for ``req_op``; the partition's budgets decide the
split. The raw ``rst_n`` from the south-west corner reaches the prediction
registers in the north band about 50 ps late; the RTL clears them from the
raw input at the reset edge itself, as the reference model expects.

Partition clock tree and global route (runs 12 and 13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture: ``img/btb_bank_groute_run13.png``. The SRAM clock pins are taken off
the clock net before the tree is built with LVT buffers and the M5 wire RC,
and each SRAM then gets its own BUFx12f beside its pin, fed two levels above
the nearest leaf of the ungated tree. Hung straight on a tree net, an SRAM
clock had 233 ps of slew (its limit is 227 ps) and came 85 ps after the
flops' mean; with its own buffer it lands at 209 to 244 ps, level with the
flops. The SDC is read again with the tree built, so the port budgets count
from its mean arrival, and setup and hold are repaired at both corners::

   cts     before repair  SS setup -19.1 ps, hold -59.2 ps; FF hold -41.1 ps
   cts     after repair   SS setup +17.0 ps, hold +20.4 ps; FF hold +10.1 ps
   groute  before repair  SS setup -38.6 ps; FF hold -13.7 ps
   groute  after repair   SS setup +1.8 ps,  hold +30.4 ps; FF hold +10.2 ps
   hold buffers: 706, 51.5 um2 of 4591.4 um2 (1.1%, under 10%)

Global routing ended with no overflow after six extra iterations (29.5% of
the resources, 601 mm of wire). The insertion delay at SS reads 221 to 259 ps
at the registers with placement parasitics (38.5 ps of skew), and the latest
register 287 ps with global-route parasitics, above the partition's planned
share of about 250 ps; the own clock script on extracted parasitics has not
run yet. The worst setup path after global routing is ``req_op[0]`` into the
repair set register through an input hold buffer (70 ps at SS).

Top placement 7 (run 14)
~~~~~~~~~~~~~~~~~~~~~~~~

With the region tables' capture flops on ``rd_out`` alone and the room
limit chosen by the late accept, placement read -132.9 ps (TNS -6.2 ns), on
the request path from the queue's urgent flags to ``u_bank2/req_op``. Its
figures are not comparable with runs 8 to 11, because of the fault below.

Top placement 8, the placed abstract corrected (run 15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture: ``img/iridium_btb_place_run15.png``. Reading the partition budgets
from run 14 gave outputs that needed more than the whole cycle after their
pin. The cause was in the placed abstract: ``write_timing_model`` gave the
partition's ``clk`` pin the unbuffered clock net's delay as a clock tree path
(745 ps at SS, 1,800 fF of pin capacitance), while its arcs count from an
ideal clock. With ideal clocks at the top, OpenSTA took the 745 ps off every
partition output::

   u_bank2/clk (btb_bank)           0.0
   u_bank2/rsp_hit (btb_bank)    -477.8   (arc 258 ps less the tree path)

So runs 8 to 14 timed every path that starts at a partition output about
745 ps early. The placed view now drops the two clock tree path groups, and
the abstract script fails unless it finds exactly two. On run 14's layout the
corrected view read -284.9 ps; placed again on it::

   corner SS: setup WNS -170.8 ps, TNS -8.815 ns; hold WNS 29.8 ps
   corner FF: setup WNS 63.8 ps, TNS 0.000 ns; hold WNS 6.8 ps

   -170.8  u_arbiter.held_bank[2]        u_bank2/req_op
   -128.3  u_bank2/rsp_write_skip        lkp1_ready
    -79.4  rst_n                         u_table0.keep
    -77.3  u_bank3/evt_parity_error      u_prediction.entry_errors[9]

The worst paths now cross the partition boundary: the request, which leaves
the arbiter without a register, against 224 to 294 ps of the partition's own
logic behind ``req_valid`` and ``req_op``; and the write-skip response, read
in the same cycle for ``lkpN_ready`` with its 450 ps output budget.

Partition budgets from the top (run 16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make budgets`` read one budget per partition pin from run 15 and
``make budgets-update`` wrote them into the partition's SDC (specification,
Partition port budgets). Timed against them, without placing again, the
placed partition reads::

   corner SS: setup WNS -243.3 ps, TNS -7.679 ns
   -243.3  req_op            u_collar_h1_q0 (macro address register)
   -163.2  u_request         repair_req
   -133.4  u_match           rsp_write_skip
   -114.8  req_tag           u_request

The two levels together need up to about 240 ps more than the period on the
request and response interfaces. Neither level has been placed again with
these budgets; the split is open.

Partition detailed route (run 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first detailed route of run 13 ran 98 minutes on four threads and was
stopped in its third pass with 3,327 violations (15,853 after the first
pass, 3,327 after the second), mostly M2 end-of-line keep-out, spacing and
shorts, and 122 M1 spacing markers. Started again on six threads beside the
top's runs, it had reached 15,853 violations after its first pass and 11,929
at 40% of the second when this record was written, and it ends with the
session. The router converges, but a full pass takes 40 to 45 minutes at
this load; the next route should start on a quiet machine with eight
threads, and the global-route layer adjustments are the first thing to try
against the M2 markers.

Top placement 9, slew limit at the partition pins (runs 18 and 19)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 15's worst path ended in 323 ps of wire and 976 ps of slew at
``u_bank2/req_op[1]``: the abstract's pins carry no slew limit, and setup
repair had taken out the buffers that the wire-length limit had given. The
top's placement now sets a slew limit of 250 ps of its own and keeps
buffers during setup repair. Placed again from run 15's global placement::

   corner SS: setup WNS -78.6 ps, TNS -5.200 ns; hold WNS 29.8 ps
   corner FF: setup WNS 108.4 ps, TNS 0.000 ns; hold WNS 6.8 ps
   vt share: 1959 of 22188 cells SLVT (8.8%, at most 32%)

   -78.6  u_bank2/rsp_write_skip         lkp0_ready
   -52.7  u_update_queue.head_select     u_bank3/req_*
   -52.2  rst_n                          u_table1.keep

The budgets were read again from this placement (run 19). Against them the
placed partition reads -101.4 ps (TNS -3.6 ns), on ``req_set`` into the macro
address registers, ``rsp_write_skip`` and ``req_op``. Both levels now miss
by about 80 to 100 ps on the same interfaces: the write skip that the top
reads for ``lkpN_ready`` in the cycle it leaves the partition, and the
request that the partition decodes before its address registers.

Both levels placed with the derived budgets (runs 20 and 21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was placed again with the budgets of run 19 in its SDC (in the
build of the clean clone of run S15, commit 16c2d53), and the top placed on
that partition's abstract::

   partition  corner SS: setup WNS -50.8 ps, TNS -1.014 ns
              corner FF: setup WNS -10.6 ps, TNS -0.012 ns
              vt share: 1393 of 29337 cells SLVT (4.7%, at most 32%)
              -50.8  req_valid    u_request.repair_set[1]

   top        corner SS: setup WNS -58.3 ps, TNS -3.298 ns; hold WNS 29.8 ps
              corner FF: setup WNS 93.2 ps, TNS 0.000 ns; hold WNS 6.9 ps
              vt share: 1793 of 22066 cells SLVT (8.1%, at most 32%)
              -58.3  u_bank1 (lockup latch, falling edge)   u_bank2/scan_in
              -58.1  rst_n                                  u_table0.keep

With its budgets in force, the partition shortened its own request and
response paths by about 50 ps, and the top's write-skip and request paths
passed. The top's worst path is now the scan path from one partition's
lockup latch into the next partition's first scan flop, which the flow's
repair view times at the core clock as a half-cycle path; in the shift mode
it has 5 ns. Next is the raw ``rst_n`` into the north band (-58.1 ps).
Neither level is within -50 ps yet, each by under 9 ps.

Scan path between partitions, reset and repair set (runs 22 to 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 21's two worst paths had clear causes. The scan path from one
partition's lockup latch to the next partition's first flop has half a
cycle, and the latch stood beside the chain's last flop, anywhere in the
partition, so that the partition's clock-to-``scan_out`` arc read 231 ps.
The latch now goes beside its ``scan_out`` pin after timing-driven
placement, each chain starts at whichever end flop is nearer the pins, and
the partition's scan budgets outside shift split the half cycle
(specification, Scan and clock gating). The raw ``rst_n`` from the
south-west pin reached north-band registers that clear at the reset edge.
They now clear an edge later from the north copy of ``core_rst``, which
masks their reads in the cycle between, so every output is as before. In
the partition, the repair set and way registers lost their enable from the
request inputs::

   run 20  partition  -50.8  req_valid -> u_request.repair_set[1]
   run 22  partition  -38.8  req_valid -> u_request.repair_way[3]

The partition's clock tree (run 23) then read -71.5 ps and left hold at
-38.9 ps, because its input budgets had a minimum delay of 0. The request
inputs arrive 800 to 950 ps into the cycle, so the hold buffers that the
early side wanted took slack the late side did not have (RSZ-0064). Two
fixes followed: the repair set and way are staged one edge after the store
(the late inputs now reach a single flag), and ``make budgets`` also reads
the top's earliest arrival at each partition input at the fast corner, less
30 ps for the top's tree, as the input's ``-min`` budget (60 to 195 ps).
Global routing of run 23 with 0.50 on M2, 0.35 on M3 and 0.15 above passed
with no overflow (M2 at 28.7%, M3 at 45.7%). The run was stopped there.

Its SRAM clocks, hung two tree levels above the nearest leaf, arrived at
116 ps against 219 to 252 ps at the flops, which is more than the 100 ps
skew allowed across levels. Two slow buffers now stand ahead of each SRAM
clock buffer.

The top placed on run 22's partition (run 24) read -106.2 ps, on the error
counters, which still cleared from the raw ``rst_n`` and had been placed in
the north band. They follow the same scheme now. With ``rst_n`` paths set
aside, the worst were ``lkp0_ready`` (-49.7 ps) and the request fields into
``u_bank3`` and ``u_bank2`` (-12 to -17 ps), whose select started at the
reset copy's flop and its fan-out. The fields and op are now chosen without
``core_rst``, which is high only when nothing issues.

Request and ready paths across the boundary (runs 25 to 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the budgets of run 24 the partition placed at -74.0 ps (run 25), on
``rsp_write_skip``, whose 875 ps output budget came from the top reading it
for ``lkpN_ready`` in the same cycle, and on ``req_set`` into the macro
address registers (835 to 900 ps in). Its clock tree (run 26) needed 38 hold
buffers with the new hold budgets, and global routing (run 27) passed with
no overflow; both left setup at about -100 ps on the same paths. The SRAM
clocks, each on one buffer two levels above the nearest leaf, came at 210
to 245 ps against a register mean of 239 ps, so no delay buffer was added.

At the top, three changes went at those paths. A lookup that issues into a
released write slot no longer makes its port ready in that cycle, so
``lkpN_ready`` no longer waits for the partitions' write skip (1,614 lookups
per 1,000 cycles, from 1,630). The request's op and fields are chosen
without ``core_rst``. The error counters clear as the prediction registers
do. Run 29 then showed that synthesis had merged ``north_ready``, no longer
distinct without ``rst_n`` in its input, with the sequencer's ready register,
and placed it in the south band. With ``rst_n`` back in its input::

   run 24  top  -106.2 ps  TNS -3.894 ns   rst_n -> error counters
   run 29  top   -95.3 ps  TNS -0.309 ns   merged ready -> upd_ready
   run 30  top    -9.8 ps  TNS -0.116 ns   queue head -> lkp0_ready

Run 30's budgets for the partition are 818 to 862 ps on ``req_set`` (835 to
900 before), 852 to 924 ps on ``req_tag`` and at most 749 ps on the
response outputs (875 before).

First routed partition and its sign-off (runs 28 and S17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture: ``img/btb_bank_place_run31.png`` (the partition placed with the
budgets of run 30). The partition of runs 25 to 27 (budgets of run 24)
routed in 66 minutes on eight threads, with the global-route adjustments of
run 23. The router converged where run 17 had not::

   pass        0      1      2      3     4    5    6
   markers  12,927  2,061  1,654   59     2    2    0

Its final report, in the flow's view with the SDC of run 30::

   corner SS: setup WNS -60.2 ps, TNS -1.109 ns; hold WNS 3.2 ps
   corner FF: setup WNS 7.2 ps; hold WNS -0.3 ps
   register clock at SS: insertion 208.2 to 246.1 ps, mean 227.8 (SRAMs 204 to 209 ps)
   utilization without fill 50.7%; SLVT 6.8%; hold buffers 0.1% of cell area; 0 DRC markers

The worst paths there were the lockup latches to ``scan_out``. The latch
opens at the falling edge on a clock 30 ps later than the mean, and the
DLLx1 takes 91 ps, so the 90 ps given to it was short. In func and mbist
these paths carry no data and now have no setup check (specification,
Clocks and modes).

The full sign-off run on this layout (S17) passed 24 checks, among them
drc, lvs, grid, ir, power, routing, clocks, crossings, equiv, coverage and
mutants, and failed four::

   slack       setup -69.0 ps at SS in func and mbist, 53 endpoints, 1.4 ns (req_set, req_tag)
   electrical  port_buffers: 150 ports meet logic with no buffer between
   gatesim     every run stopped at the first edge on an assertion reading the power-up state
   record      runs/signoff.csv holds no row for the partition

The request inputs are the paths that the two levels still share out
(section Partition port budgets of the specification); the partition was
built with the budgets of run 24 and judged with those of run 30. The port
buffers are in the flow now, and run 33 placed the partition with them at
-42.9 ps. The RTL assertions and the bench's prediction count now start once
the reset has acted, and the macro models find their fault targets under the
names that the sign-off's flattened netlist gives them
(``\u_u_ram_h0_q2.u_macro``). With both, the gate-level runs pass 24 of 24
on the synthesis and final netlists (S18). The recorded full run on the
same layout (S20) then passed 25 checks, with slack and the port buffers
open in ``signoff/pending``; its figures are in ``runs/signoff.csv`` (power
48.3 mW, hold slack +3.3 ps, setup slack -69.0 ps). The project's own checks on this layout pass: the
structure check (read capture, one BIST mux at 2,112 SRAM inputs, hold
buffers, SLVT, utilization 50.7%, eight chains of 697 to 698 flops), the
scan shift through all eight chains and the four-state reset check.

Top on the routed partition (runs 32 and 34)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture: ``img/iridium_btb_place_run32.png``. The top was built again from
its floorplan on the routed partition's views (run 28): LEF, GDS, netlist and
one Liberty per corner, each written in its own session from an SDC without a
driving cell. The views' clock pin carries the partition's own insertion as a
clock tree path (158 to 219 ps at SS), which the tree builder balanced
against the top's registers::

   run 32  placement    setup -7.9 ps, TNS -0.078 ns
   run 34  clock tree   setup -33.9 ps, TNS -0.279 ns; hold -12.0 ps (SS), -42.0 ps (FF)
           top registers 513 to 588 ps at SS (mean 545); partition clk pins 326 ps;
           region table clocks 503 and 506 ps; SLVT 11.3%; hold buffers 1.2% of cell area

The hold miss is the ``mbist_en`` input into its register, which hold repair
left (RSZ-0064). Global routing then ran its overflow iterations for 75
minutes and had reached 34 of 50 when it was stopped. A separate global route
of the same database with five congestion iterations and congestion allowed
shows why::

   layer  usage   overflow
   M2     13.6%   14,857
   M3     16.6%   31,028
   M4      8.3%    4,629
   M5     11.3%    5,278
   M6      5.7%    1,585
   M7      8.0%    1,551

The layers are lightly used overall, yet the overflow sits in gcells of no
capacity around x 170 to 230 um and y 310 to 370 um, where the spine meets
the north band, inside the blockages of the two north partitions. The
partitions' abstract blocks M1 to M6 over their whole area, so everything
between the north band and the spine must pass the 12 um spine on M3 and
M5, or go up to M7. How the partitions' obstructions are cut and how the
north band's connections reach the spine is the next thing to look at.

Top global route: the spine's head (runs 35, 37 and 38)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A count of run 34's placed nets found what filled the spine's north end.
The four partitions' request selects (``OA222x2``, ``OA22x2``, ``OA21x2``,
``AND3x1`` and their buffers) were free cells, since they drive partition
pins only, and timing-driven placement had put them in the spine just below
the band, next to their inputs. Nets crossing a horizontal line near the
spine::

   y (um)   150   250   300   340   360   375
   nets     425   425   527   790   885  1,018

The spine offers about 540 vertical tracks on M3, M5 and M7 after the
routing adjustments. The gates that drive a partition's input pins now join
a band with their fan-in cones (``req_*`` the north band, ``cfg_*`` and
``bist_*`` the south band), and the top holds back 0.40 of M2 and 0.25 of M3
in global routing instead of the partition's 0.50 and 0.35. Each trial was
judged by a global route with five congestion iterations and congestion
allowed, on the same routed partition views of run 28::

   run  region tables        overflow  where
   34   2 um off the spine     58,928  spine head, in the north partitions' blockages
   35   2 um off the spine      3,642  spine head and the column between the tables
   37   20 um off the spine     2,467  across the east table (horizontal, capacity 7)
   38   100 um off the spine      575  the spine at y 280 to 370, one net over u_bank0

With the selects in the band, 765 nets ran from the band's logic east of the
east table to the spine and the fetch pins. The table blocks M1 to M4, so
they had only M6 over it. With the tables 100 um either side of the spine,
the band's logic lies between them. Run 35's full global route was stopped
at 28 of 50 extra iterations once run 37 had started.

The band assignment also moved the clock tree. The top's registers now
spread over more of the north band, and the tree's insertion spread grew::

   run  top registers at SS    spread   setup after the tree   hold (FF)
   34   513 to 588 ps            75 ps   -33.9 ps               -42.0 ps
   35   493 to 695 ps           202 ps   -80.9 ps               -47.1 ps
   37   497 to 621 ps           124 ps   -41.0 ps                +8.1 ps
   38   528 to 691 ps           163 ps   -94.8 ps                +5.2 ps

The late registers sit in the east half of both bands. Their paths pass a
fourth-level tree buffer, then two buffers that ``-repair_clock_nets`` put on
a long wire (63 and 167 ps), then a leaf buffer of 20 sinks (147 ps): the
tree builder's branch points fall inside the partitions, and legalizing
moved its buffers up to 180 um. In run 35 the SRAM clock delay buffers could
not be legalized (DPL-0036), since a cell outside the band's group may not
stand in the band; they now join their head buffer's group.

Partition rebuilt with port buffers (run 36)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was built again from synthesis, with a buffer at every port
and the budgets of run 30. Its synthesis differs from run 33's in ABC's
mapping only (26,482 against 26,433 cells), since the RTL changed in
simulation-only code::

   stage         setup (SS)   TNS        hold (FF)
   placement     -54.5 ps     -0.72 ns
   clock tree    -68.6 ps     -2.23 ns   +10.2 ps
   global route  -54.6 ps     -1.83 ns    +8.8 ps
   route         -51.0 ps     -1.67 ns    +8.1 ps

Detailed routing left no markers after 75 minutes on 8 threads. Utilization
is 50.9% without fill, SLVT 6.8%, hold buffers 0.2% of cell area, and the
registers are clocked 213 to 253 ps at SS. The worst path is still the
request input: ``req_set[6]`` arrives 820 ps after the mean clock, and six
SLVT cells to a collar's ``ce_q`` take 144 ps where 93 ps remain.

ECO on the routed database (run 36)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resizer cannot work on this database. With the stored guides and
``global_route -start_incremental`` it stops on a net whose guide reaches
one of its two pins (RSZ-0074), also after a fresh global route; without a
parasitic estimate, or on placement estimates, ``repair_timing`` crashes
(signal 11). The ECO stage therefore swaps threshold voltages, which keeps
every footprint and pin, so no cell moves and no wire changes: cells on
setup-failing paths at SS go to SLVT, and cells on hold-failing paths at FF
go one flavour slower where the setup slack through them stays positive.
On run 36's routed partition, with its extracted parasitics, the stage took
three minutes::

   before   setup -51.0 ps, TNS -1.673 ns (SS); hold +8.1 ps (FF)
   swaps    138 cells to SLVT in the first round, none in the second
   after    setup -51.0 ps, TNS -1.470 ns (SS); hold +8.1 ps (FF)

The worst paths are the request inputs, whose cells are SLVT already. The
stage also swaps the drivers of pins over their slew limit to SLVT, which
cleared the four slews of S22 with one swap (``place10903``). Its first
database, written in the session that had extracted the layout, failed
sign-off's gds/wires on four M2 shapes of the database that the GDS lacked,
since extraction drops the router's patches. The stage now writes the swaps
as a script and applies them to the routed database in a session of its own.
With that, the partition's final stage reads the ECO database, and a
recorded partial sign-off (S24) passes lvs, equiv, structure, placement and
electrical; slack stays at -58.7 ps (57 endpoints). The stage has not run on
the top, which has no detailed route yet.

Netlist simulations (run 39)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's Icarus runs of the MBIST march and the four-state reset check
stopped at their start with a segmentation fault of ``vvp`` (exit 139, in
``of_LOAD_DAR_STR``). The fault package's ``plain_path``, added for the
gate-level sign-off, built a string from single characters by concatenation,
which Icarus does not survive. Built with ``$sformatf`` instead, both pass on
the partition's ECO netlist with the top's clock tree netlist: the march
ends 2,566 edges after its start and finds a planted stuck bit in
``u_bank1.u_ram_h1_q2`` (``MBIST_FAIL`` 0x00004000), and no control output is
unknown in 287 edges after reset. The scan shift passes through every chain:
the partition's eight chains of 697 to 698 flops, and the eight block chains
of 3,176 to 3,181 flops (a top segment of 388 or 389, then chain i of each
partition) in 35 minutes. The design's bench passes 15 of 15 with the
change.

Top on the routed partition of run 36 (run 39)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from its synthesis on run 36's views, with the request
selects in the north band and the region tables 100 um off the spine::

   stage          setup (SS)   TNS          hold (FF)   tree at SS
   placement      -9.3 ps      -0.15 ns
   clock tree     -40.8 ps     -3.93 ns     -38.8 ps    527 to 697 ps, spread 170 ps
   global route   -861.1 ps    -411.38 ns   -414.2 ps   before repair

Global routing took 33 minutes for its 50 extra iterations and ended with
54 overflow (M5 44, M7 5, M3 3, M4 2), all on the spine's vertical layers,
so it stopped on GRT-0116. The top may now leave up to 200 congested gcells
to the detailed router, and the stage was run again. On the global route's
parasitics, though, the top's timing collapses. A separate global route of
the same database (five congestion iterations) shows the clock tree at 603
to 886 ps at SS, spread 282 ps, and the worst hold path at FF is
``mbist_done`` against the mean clock::

   clkbuf_4_13__f_clk_regs  BUFx12f    26.8 ps   2 loads, 69.4 fF
   wire14839                BUFx16f   177.3 ps  13 leaf buffers, 49.1 fF
   clkbuf_leaf_61_clk_regs  BUFx8      93.0 ps  20 registers

The tree builder lays an H-tree over the die, whose sinks lie in two thin
bands 380 um apart and in the spine. Its fourth-level branch points fall
inside the partitions, and the wires from there to the leaf buffers are
long. A second tree on run 39's placement with buffers every 60 um
along the H-tree's branches and its levels balanced
(``-distance_between_buffers 60 -balance_levels``, run 40) clocked the
registers 514 to 678 ps at SS, a spread of 164 ps against 170, and read
-177.3 ps before repair against run 39's -180.6 ps: the H-tree's shape, not
its buffering, sets the spread. The top's registers need a tree
shaped to the bands: a trunk up the spine and a buffered branch along each
band, with the leaf clusters hung on those branches. Until then the top's detailed route would start from a
tree that misses both the insertion and the skew limit. The repair of the
second global route was still running when this record was written, and
the top has no detailed route.

The structure check on the clock tree database passes every target,
bist-mux included: the region tables' 88 inputs each have their BIST mux at
the pins (depth of the BIST cells 2), hold buffers are 4.8% of cell area,
SLVT 14.4%, channels 11.75 to 11.82 um, and the eight segments hold 388 to
389 flops.


The stimulus of the directed benches was folded into five of the twelve
runs of the design's own bench. With it alone, at commit 6d724c3, the top
catches 30 of 30 mutants (one more proved equivalent) and 19 of 20 in
control logic; the runs take 3.9 s together. The one survivor holds
``req_valid`` at 1 in a bank's repair issue. Since the request op is now
chosen without ``core_rst``, that differs only in the cycle while the
top's core reset is high, which the bank's own reset follows, but the
proof did not finish within its minute.

Testbench compile time (runs S1 and S2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off bench run took 885 s, 14 minutes of it in the C++
compiler: Verilator inlines every task into its calling process, and all
twelve tests sat in one process, a single coroutine of 100,816 lines. One
process per test brought the compile to about 1.5 minutes; the twelve runs
take under 2 s together. The same run found three bench faults (region-write
ratio of the workload, a lookup stream left running after ``disable fork``,
an address reused during the sweep), fixed in the bench.

Directed tests, coverage and netlist simulations (runs S11 and S13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five survivors got directed tests written from the interface document: the
useful-bit sequence on all 16 ways of a set in every bank, a second parity
error while a repair is pending, a recipient with more than 8,192 predicted
misses (a 33,000-cycle window with k = 0, 2.2 s), a step kept over a window
end while quota control is off, and a donor chosen by predicted useful
counts. The model clamped the occupancy counters at 14 bits instead of 8,192,
which two new checks showed; it was brought to the interface document. With
them::

   iridium_btb  mutants  30 of 30 caught (1 others proved equivalent); control 20 of 20
   iridium_btb  coverage lines 100 %, 915 of 915; branches 99.734 %, 375 of 376
   btb_bank     mutants  30 of 30; control 20 of 20; lines 232 of 232, branches 81 of 81

The uncovered branch is the useful count saturating at 65,535, which needs
more than 80,000 cycles of updates. The top's own bench alone catches 76.7%
(control 70.0%). ``tests/cases/directed_mutants_bad.sh`` plants nine faults
in a copy of the RTL and shows each targeted run failing.

The project's netlist simulations ran in Icarus on the placed netlists of
run 7 and run 10, with cell models built from the kit's Liberty at run time.
Scan shift returns a random pattern through all eight chains at both levels
(partition 696 to 697 flops, top segments 388 to 389, block chains 3,172 to
3,177); the MBIST march finishes in 2,565 cycles and finds a planted stuck
bit in its macro's fail bit; no control output is unknown after reset. The
top's scan run takes about 35 minutes. Each script fails on its bad input
(a cut chain, a fail bit tied low, a flop that holds X).

Mutants (runs S3 and S4)
~~~~~~~~~~~~~~~~~~~~~~~~

22 of 30 mutants were caught at the top and 24 of 30 at the partition (26
needed). The survivors sit in the parity repair, the pseudo-LRU read and
touch logic, the useful-bit hysteresis, the BIST fail bit, the quota
controller's victim counts and its donor comparison. Two directed benches
were written for them (``btb_directed_tb``, ``btb_bank_tb``); five survivors
planted by hand in copies of the RTL were caught by them. The donor
comparison survivor needs a thread with more than 8,192 misses in a window
and has no test yet.

Early sign-off (runs S5 and S6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets were missing from its configuration, and the
top's update budget named ``upd_ready``, an output. With both fixed and a
typical view added to the partition's abstract, ``--early`` passes every
judged check at both levels.

Function sign-off with the directed benches (runs S7 and S8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before these runs the reference model was brought to the revised count,
reset and repair edges, and 2,000 random seeds were run against the design.
Sixteen failed, all on the quota window, which the RTL restarted one edge
before the core reset; after the fix the sixteen and seeds 1 to 60 pass.
With the directed benches the mutant check passes at both levels::

   iridium_btb  mutants  28 of 30 caught (1 others proved equivalent); control 18 of 20
   btb_bank     mutants  30 of 30 caught; control 20 of 20

The design's own bench alone catches 73% (top) and 80% (partition); the
directed benches do not count at a release. Four top-level survivors remain
without a test: the useful-bit keep in ``btb_bank_match`` on bank 3, the
donor comparison at more than 8,192 misses a window in ``btb_quota``, the
second parity error while a repair is pending in ``btb_bank_request`` on
bank 3, and the step record's recipient in ``btb_quota``.

Top clock trunk (run 41)
~~~~~~~~~~~~~~~~~~~~~~~~

The top now builds its own trunk before the tree builder runs
(``flow/clock/trunk.tcl``): nine BUFx12f buffers 42 to 52 um apart from the
clock pin along the south band and up the spine to the middle of the
east-west channel, then two mirrored branches of four buffers up and down
the spine. A tap buffer beside each pair of partition clock pins feeds them;
the branch's last buffer is the root of its band's register tree, which the
tree builder makes with ``-clk_nets``. Delay buffers ahead of each band root
then move the band's registers to the partitions' clock pins plus the middle
of the partition's own insertion in its SS view (157 to 224 ps)::

   trunk round 0, branch north: partition pins 314.4 ps, registers' mean 482.4 ps, target 504.9 ps
   trunk round 0, branch south: partition pins 314.5 ps, registers' mean 458.3 ps, target 504.9 ps
   trunk round 3, branch south: partition pins 314.5 ps, registers' mean 501.1 ps, target 504.9 ps
   clock trunk: 5 delay buffers in 3 rounds
   register clock clk at SS: 3111 pins, insertion 463.5 to 520.9 ps, mean 474.4, spread 57.4
   corner SS: setup WNS -5.3 ps, TNS -0.015 ns; hold WNS 40.4 ps, TNS 0.000 ns
   corner FF: setup WNS 128.5 ps, TNS 0.000 ns; hold WNS 9.9 ps, TNS 0.000 ns

Each trunk stage takes about 20 ps of cell and 7 ps of wire at SS on the
M5 estimate. Inverters in place of the buffers gained 18 ps over the eleven
stages to the partition pins on that estimate and lost 65 ps on the
platform's clock wire estimate, so the buffers stay. Against run 39 the
registers' spread fell from 170 to 57 ps, and 487 hold buffers (1.0% of
cell area) replace 2,405.

On the global route's parasitics (50 iterations, 7 congested gcells at the
spine's north end) the top reads -72.5 ps at SS after repair and +10.1 ps
hold at FF. The north band's registers come 541 to 612 ps (late arrival,
with derates) and the south band's 522 to 543 ps, the partition pins 330 to
338 ps: the north band's tree grows more on routed wires than the south
band's, and its west end by the first region table is latest. The worst
paths run from north-band request registers to the south-east partition's
``req_set`` and ``req_tag`` pins (-71.0 ps).

The first detailed route ended after 64 passes (88 minutes on 8 threads)
with one M6 short, where ``req_tag[65]`` ran 15 nm into ``u_bank1``'s edge at
(220.70, 367.74) um, and the route stage's check stopped it without a
database. The stage now reroutes the nets of any markers left, under an
obstruction over each marker, and keeps a failed database as
``route_failed.odb``.

With no repair round the route stage takes the first route as it is, one
marker left to sign-off (``ROUTE_MARKER_LIMIT`` 1 at the top): a repair
round under an obstruction had rerouted ``req_tag[65]`` for 30 minutes and
still ended on one M6 short. The ECO stage then swapped 806 cells to SLVT
and 12 to slower flavours on the extracted parasitics::

   corner SS: setup WNS -80.8 ps, TNS -3.256 ns; hold WNS 15.1 ps, TNS 0.000 ns   (routed)
   corner FF: setup WNS 145.5 ps, TNS 0.000 ns; hold WNS -7.0 ps, TNS -0.028 ns
   corner SS: setup WNS -44.3 ps, TNS -0.136 ns; hold WNS 23.5 ps, TNS 0.000 ns   (after the ECO)
   corner FF: setup WNS 145.5 ps, TNS 0.000 ns; hold WNS -1.3 ps, TNS -0.002 ns
   vt share: 3807 of 22925 cells SLVT (16.6%, at most 32%)

The final stage, which reads its SPEF back per corner, reads -12.0 ps of
hold at FF where the ECO's own session read -1.3 ps.

The first GDS of the top mirrored ``u_bank1`` and ``u_bank3`` about their
left edges, onto the west partitions: KLayout reads a relative LEF path from
the DEF's folder, found no partition LEF, and placed a dummy macro of no
width. ``flow/lib/stream.py`` now makes every LEF path absolute; the
partition's own GDS, whose LEF paths were all absolute, is unchanged.

Insertion and skew across both levels, ``make clock-tree`` on the ECO
databases with the final SPEF at SS::

   top registers       3111         --         --      469.4      552.2
   top SRAMs              2         --         --      472.1      514.0
   u_bank0             5597      321.6       46.2      474.3      551.3
   u_bank1             5597      321.8       46.3      474.5      551.5
   u_bank2             5597      314.1       45.4      466.9      543.7
   u_bank3             5597      314.0       45.4      466.8      543.6
   PASS insertion  552.2 ps, at most 595
   PASS skew       85.4 ps, at most 100

Flat timing, ``make flat-sta`` on both levels' final netlists and SPEF (TT
on the SS SPEF, the same RC)::

   mode   corner   setup ps     TNS ps    hold ps     TNS ps  unannotated unchecked
   func   SS        -89.7    -1323.9       15.4        0.0          0+0         0  FAIL
   mbist  SS        -89.7    -1323.9       15.4        0.0          0+0         0  FAIL
   shift  SS        649.9        0.0       15.1        0.0          0+0         0  PASS
   func   TT        103.6        0.0        7.3        0.0          0+0         0  PASS
   mbist  TT        103.6        0.0        7.3        0.0          0+0         0  PASS
   shift  TT        739.9        0.0       -2.8      -10.5          0+0         0  FAIL
   func   FF        156.2        0.0      -10.2     -221.3          0+0         0  FAIL
   mbist  FF        156.2        0.0      -10.2     -221.3          0+0         0  FAIL
   shift  FF        791.4        0.0      -15.0     -516.1          0+0         0  FAIL

The flat setup miss runs from the update queue's head select in the north
band down the spine into ``u_bank3``'s collar address and request registers,
the path that each level misses alone on its own side of the budget. The flat
hold misses at FF are the update inputs into the region filter, timed from
the registers' mean arrival over both levels' registers; the north band's
registers are clocked about 66 ps after that mean at FF.

Own checks on the routed databases: structure passes at both levels (read
capture, BIST muxes, hold buffers, SLVT share, utilization, channels and
chains); the MBIST march passes on the ECO netlists (5,978 edges, a planted
stuck bit found in its fail bit) and so does the four-state reset check
(287 edges, no control output unknown); and scan shift returns its pattern through the partition's eight chains (697
to 698 flops) and through the eight block chains (3,176 to 3,181 flops).
A first flat run read a SPEF that the final stage was writing again (the
GDS fix) and stopped on a syntax error in one session; the figures above are
from the run after it.

Sign-off of the top (S28, on the first GDS) and again for what that GDS
failed (S29). S28 had reported these when the session ended::

   PASS lock, size, design, bench (15 of 15), gatesim (24 of 24), crossings,
        coverage, mutants, grid, placement, power, electrical (19 of 19),
        parasitics, corners, macros, sdc, constrained
   N/A  antenna
   FAIL structure   2 constant outputs and 10 unread inputs not listed
   FAIL equiv       u_bank0's 8 scan_in pins differ from the synthesised netlist
   FAIL rtl         67 of 3109 registers not matched; the same 8 scan_in pins
   FAIL lvs         u_bank1 and u_bank3 not at their places in the GDS
   FAIL slack       setup -44.3 ps at SS (6 endpoints), lkp1_ready -5.7 ps;
                    hold -13.4 ps at FF (62 endpoints), -2.2 ps at TT
   FAIL ir          2.107% on VDD, 2.035% on VSS (at most 1%)
   FAIL clocks      clock slew 60.7 ps at TT at 7 of 3,111 clock pins (at most 60)

The byte offsets of the addresses and bit 0 of the AXI4-Lite responses are
now listed under ``[[allow]]`` with the interface document's reason, and
``u_bank0``'s ``scan_in`` pins under ``[[inserted]]``. S29 then passes
structure (7 of 7) and lvs (7 of 7) on the corrected GDS. The top's drc,
routing, exceptions, levels and record checks, and S29's equiv
and drc, had not reported when the session ended.
