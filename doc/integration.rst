Iridium-BTB integration notes
=============================

Iridium-BTB is delivered to the core as one hardened block, ``iridium_btb``,
which holds four placed copies of the hardened partition ``btb_bank``, two
``fakeram7_256x34`` region tables and the top's own logic. The core sees only
the top level. Port behaviour is given in the Iridium-BTB interface and the
design in the Iridium-BTB specification.

Figures below come from run 64, which built both levels with ``make
signoff`` from a clean checkout of commit ``397fb2d``, and from its sign-off
runs S81 (partition) and S82 (top), unless they name an earlier run. Run 64's
layout inputs are run 62's (commit ``6c17da9``); its partition repeated run
62's figure for figure, and its top did not (runs/records.rst). Run and
sign-off numbers are those of the table of runs.

Outline and pins
----------------

The die is 429.624 x 418.230 um, and the standard-cell rows start
0.54 um inside each edge. Signal pins sit on the die edge, on M4 and M6 on the
east edge and on M5 and M7 on the north and south edges. The west edge has no
pins. The regions are fixed by the floorplan, and the pin placer chooses the
positions inside them, so the positions below can move between builds; run
64's are the same as run 62's. ``clk`` and ``rst_n`` are placed at fixed points and do not move.

======  ==============================================  =====  ==============  ======================
edge    ports                                           pins   layers          position (um)
======  ==============================================  =====  ==============  ======================
north   ``lkp0_*``, ``lkp1_*`` (fetch lookups)          104    M5 82, M7 22    x 189.04 to 286.67
north   ``pred0_*``, ``pred1_*`` (predictions)          104    M5 104          x 139.88 to 289.74
east    ``upd_*`` (branch resolution)                   103    M4 84, M6 19    y 328.24 to 410.22
south   ``clk``                                         1      M5              x 4.00
south   ``rst_n``                                       1      M5              x 7.98
south   ``axi_*``, ``axi_aresetn``, ``aclken``          100    M5 42, M7 58    x 20.08 to 273.32
south   ``scan_*``, ``test_mode``                       18     M5 16, M7 2     x 114.32 to 221.29
south   ``mbist_*``                                     4      M5 2, M7 2      x 208.02 to 226.76
======  ==============================================  =====  ==============  ======================

The 435 signal pins use the following shapes and pitches. The pitch is the
closest spacing between two pins on one layer, which is every second routing
track.

=====  ====================  ==============  ===========
layer  shape (um)            pitch (um)      edges
=====  ====================  ==============  ===========
M4     0.084 x 0.024         0.096           east
M5     0.024 x 0.084         0.096           north, south
M6     0.069 x 0.032         0.128           east
M7     0.032 x 0.069         0.128           north, south
=====  ====================  ==============  ===========

``clk`` and ``rst_n`` are 0.024 x 0.200 um on M5. The pin figures were read
from the final database of run 62, and run 64's final DEF gives the same
counts, layers and ranges.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in functional and MBIST use
and at 100 MHz in scan shift. Its pin is on the south edge, 4.0 um from the
south-west corner, and it drives one ``BUFx12f_ASAP7_75t_SL``, the first of
the block's own clock trunk. The pin's load is 2.85 fF at SS in the top's Liberty
view of run 64.

The port budgets count from the mean clock arrival at the block's
registers, so that mean is the insertion the core's tree balances the block
to. In other words, the core treats the ``clk`` pin as a clock sink with the
insertion of the table below. The figure differs by corner, so the balance
is checked at each corner the core signs off.

======  ====================  ======================
corner  mean arrival (ps)     top registers (ps)
======  ====================  ======================
SS      462.6                 439.0 to 485.7
TT      375.0                 not measured
FF      330.0                 not measured
======  ====================  ======================

The mean arrivals are from S82 and the range of the top's 3,106 registers
from the clock-tree check of run 64, on the same parasitics. The registers on
port paths lie within 14.0 ps of the mean at SS (S82), where sign-off allows
50 ps, and the clock slews pass sign-off's limit of 60 ps at TT (S82).

Across both levels, with each level's extracted parasitics at SS, the latest
sink is clocked 532.2 ps after the pin and the skew over every register and
SRAM clock of the block is 93.2 ps (clock-tree check of run 64). The limits
are 595 ps and 100 ps. The region tables' clocks lie at 458.2 to 496.8 ps,
inside the registers' range.

The AXI4-Lite bus runs at 500 MHz, divided from ``clk`` outside the block.
The divider must drive ``aclken`` high in exactly the ``clk`` cycle that ends
on each bus clock edge, because the block's AXI4-Lite registers load only
then and the ``axi_*`` paths are timed as two-cycle paths on that
assumption. A wrong phase breaks every bus transfer and does not show in
timing.

Port budgets
------------

Each budget is the external part of the cycle, on the core's side of the
pin. The committed constraints set it against the block's register clock
with ``at_mean_arrival`` from the sign-off's SDC library, which references
every budget to the register whose clock arrival is nearest the mean at each
corner (in run 64's views, ``u_region_filter.stage_word[45]`` at SS and
``u_region_filter.fill[0]`` at FF). A core register
clocked at that mean therefore sees the budgets as written. Every minimum
delay is 0 ps, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 5 fF.

=========================================================  ==========  ==========  =======================
ports                                                      input       output      modes
=========================================================  ==========  ==========  =======================
``lkpN_valid``, ``lkpN_addr``, ``lkpN_thread``             400 ps                  func, mbist
``lkpN_ready``                                                         450 ps      func, mbist
``predN_*``                                                            450 ps      func, mbist
``upd_*`` inputs                                           550 ps                  func, mbist
``upd_ready``                                                          450 ps      func, mbist
``axi_*`` and ``axi_aresetn``                              900 ps      900 ps      func, mbist, two cycles
``aclken``, ``rst_n``, ``mbist_en``, ``mbist_start``       400 ps                  func, mbist
``mbist_done``, ``mbist_fail``                                         450 ps      func, mbist
``scan_in``, ``scan_out``                                  4 ns        4 ns        shift
=========================================================  ==========  ==========  =======================

At the ports S82 reads a setup slack of 8.6 ps on ``lkp0_ready`` at SS, the
top's worst path, and a hold slack of 8.6 ps at FF on ``lkp0_addr[6]`` into
the arbiter. Flat timing across both levels counts the budgets from the same
register as the top's views, and meets every port path in every mode and
corner (run 64: +8.6 ps at SS on ``lkp0_ready``, hold +8.6 ps at FF).

Fetch and branch resolution
---------------------------

Fetch offers lookups on ``lkpN_valid`` and holds each request until
``lkpN_ready`` is high. Ready is low while the port's lookup waits for its
bank (interface, section Arbitration), for which there is no fixed bound,
and during reset, the zeroing sweep and MBIST. The prediction comes back on ``predN_*``
with ``predN_valid`` high for exactly one cycle, in request order for each
port. There is no backpressure, so fetch must take it in that cycle. Without
contention fetch samples it at E7, seven cycles after acceptance. Only
``predN_hit`` says whether the target can be used, because a hit whose
region word is faulty keeps its target with ``predN_hit`` low. A hit's
target is a prediction, which fetch checks at resolution: an entry
whose region index the allocator has since reused hits with the new
region's upper bits.

Branch resolution sends each resolved branch on ``upd_*`` with a valid and
ready handshake. ``upd_ready`` comes from a register and falls when the
eight-entry queue is full. ``upd_correct`` may be high only when the branch
was predicted by a hit with the target now resolved, because it sets the
entry's useful bit and counts toward the thread's quota. An update reaches
the tables some cycles after acceptance, and neither side may depend on when
a lookup first sees it. Updates to one bank are applied in acceptance order.

Base masks, floors, window length, k and threshold are staged and take
effect only when ``CTRL.apply`` is written. A set that fails the check
leaves everything unchanged and sets ``STATUS.apply_error``, so software
reads ``STATUS`` after an apply. The defaults give each thread four ways with
a floor of one, with quota control and isolation off.

Power
-----

The block has one supply pair. Its pins are vertical M9 stripes over the
whole height of the die, and the core's bump array connects to them from
above. The block's grid is complete below M9, so the core connects to
nothing else. Pins and grid are as read from run 62's final database; run
64 was built by the same flow, and its grid was not read again.

=====  =====  ======  ======  =====================================  ================
net    layer  shapes  width   x of the centres                       y
=====  =====  ======  ======  =====================================  ================
VDD    M9     21      1.6 um  6.90 to 424.70 um, every 20.89 um      0.53 to 417.70 um
VSS    M9     21      1.6 um  4.90 to 422.70 um, every 20.89 um      0.53 to 417.70 um
=====  =====  ======  ======  =====================================  ================

Below the pins the top has rails on M1 and M2, straps on M5 and M6 every
5.4 um in the bands, spine and strips, M5 straps over the region tables' M4
supply pins, M7 straps every 10.445 um down to the partitions' M6 pins, M8
rows every 10.8 um and M9 columns every 20.89 um. The M7 straps and M9
columns are placed on the partitions' axes, so that they land alike on the
mirrored and unmirrored copies. Each partition has its own rails on M1 and
M2, straps on M5 and M6, and 32 supply pin shapes per net on M6 (S32).

The static drop limit is 2% per rail, measured from the M9 pins with each
pin held at the supply along its whole length. The drop in the core's grid,
bumps and package is outside it. Inside the block the limit is shared
between the levels, because their drops add.

=====================================  ==========  ==============  ===============  =======  ===============
level                                  power       current, 0.7 V  drop, VDD / VSS  share    run
=====================================  ==========  ==============  ===============  =======  ===============
``btb_bank``, each copy                48.4 mW     about 69 mA     0.35% / 0.38%    0.6%     S81, run 64
``iridium_btb``, partitions included   210.7 mW    about 301 mA    0.65% / 0.71%    1.4%     S82, run 64
=====================================  ==========  ==============  ===============  =======  ===============

Power is the workload bench run's activity at TT. The analysis takes 2.0 mW
per ``fakeram7_64x256`` and 1.0 mW per ``fakeram7_256x34``, so the power and
drop figures are estimates.

Keep-outs and routing layers
----------------------------

The top routes signals on M2 to M7, and the partitions route up to M6. M1
and M2 carry the cell rails, M5 to M7 carry supply straps, and M8 and M9
carry the supply mesh. The block therefore uses every layer from M1 to M9
over its whole outline, and the core routes no wire across it. Each signal
pin is reached from outside the outline on the pin's own layer.

Resets
------

Both resets are synchronous and active low, because ASAP7's scan flops have
no asynchronous reset. ``rst_n`` is sampled at every ``clk`` edge and
``axi_aresetn`` only at bus edges (``aclken`` high), and both are timed as
ordinary inputs within their budgets. Each works alone, and the other side
keeps running through it. At power-up both must be applied, since neither
covers the other's state and the SRAM contents are unknown until the
zeroing sweep after ``rst_n``.

``rst_n`` resets the core: the banks, the update queue, the arbiter, the
recent-region filter, the region allocator, the quota controller, the MBIST
controller and the counters under them. One edge e that samples it low is
enough. ``lkpN_ready`` and ``upd_ready`` are low from the cycle after e, and
the core takes its reset state at edge e+1, when lookups and updates in
flight are lost without a prediction. From R, the first edge that samples
``rst_n`` high again, the block writes zero into every word of all 34
macros, and ``lkpN_ready`` and ``upd_ready`` rise in the cycle after edge
R+260. A lookup or update offered in the first cycle after the reset is held
by ready low until then. ``STATUS.core_ready`` is set when the sweep ends
and reads 0 from the cycle after an edge that samples ``rst_n`` low or
``mbist_en`` high.
The AXI4-Lite port works throughout, although a read in the cycle after e+1
may still return a core value from before the reset.
The reset check on the ECO netlists of run 64 shows the ports opening in the
cycle after R+260, with no control output unknown in 287 edges.

``axi_aresetn`` resets the AXI4-Lite interface, the configuration registers
and the MBIST result registers. At every bus edge n that samples it low the
configuration registers take their defaults, and at edge n+1 the quota
controller applies them as an apply would. A transfer offered at an edge
that samples it low is discarded, and a transfer offered at a bus edge that
samples it high is taken as usual. Lookups and updates go on through it.

The bench's resets run covers each reset alone, in mid-traffic, and an
access in the first cycle after each (bench 15 of 15 in S82).

MBIST
-----

The chip's test controller runs the memory test over the ``mbist_*`` pins and
reads the result over AXI4-Lite.

#. Raise ``mbist_en``. ``lkpN_ready`` and ``upd_ready`` fall from the cycle
   after the first edge that samples it high. Lookups already accepted
   finish, and queued updates and pending repairs drain.
#. Raise ``mbist_start``. The march starts at the first edge S that samples
   it high once the block has been idle for eight edges, so it can be
   raised together with ``mbist_en``. The result registers are cleared at S.
#. Wait for ``mbist_done``, which rises in the cycle after edge S+2,565
   together with ``mbist_fail`` when any macro failed.
#. Read ``MBIST_STATUS`` and ``MBIST_FAIL``. They keep their values until the
   next march start or ``axi_aresetn``, so they may be read before or after
   the next step.
#. Drop ``mbist_start`` and ``mbist_en``. At F, the first edge that samples
   ``mbist_en`` low, ``mbist_done`` and ``mbist_fail`` fall. At F+1 the core
   is reset as by ``rst_n``, the result registers excepted, and the zeroing
   sweep runs. The ports open in the cycle after edge F+260.

Only one march runs in each period of ``mbist_en`` high. Dropping
``mbist_en`` before ``mbist_done`` abandons the march without results, and
the block still restarts empty.

=======  ================  ========================================================
offset   register          fields
=======  ================  ========================================================
0x08     ``STATUS``        1 core_ready, set when the zeroing sweep ends
0x40     ``MBIST_FAIL``    bank b macro (h, q) failed at bit 8b + 4h + q
0x44     ``MBIST_STATUS``  0 done, 1 fail, 2 region table 0 failed, 3 region table 1 failed
=======  ================  ========================================================

On the ECO netlists of run 64 the march on good macros reads ``mbist_done``
2,566 edges after its start edge, with ``MBIST_FAIL`` 0x00000000 and
``MBIST_STATUS`` 0x00000001. A stuck bit planted in
``u_bank1.u_ram_h1_q2`` reads ``MBIST_FAIL`` 0x00004000 and ``MBIST_STATUS``
0x00000003. The bench measures 2,566 cycles against a limit of 4,000
(S82).

Scan
----

Scan is full, with eight chains. Chain i runs from ``scan_in[i]`` through
the top's segment i and then chain i of ``u_bank0``, ``u_bank1``, ``u_bank2``
and ``u_bank3`` to ``scan_out[i]``. Every flop is an ``SDFHx*`` scan flop,
whose output inverts, so a chain with an odd number of flops returns its
data inverted. Lengths below are from the scan shift simulation on the ECO
netlists of both levels of run 64.

=====  ===========  ==============  =====  ===============
chain  top segment  each partition  total  ``scan_out``
=====  ===========  ==============  =====  ===============
0      388          697             3,176  as shifted in
1      388          698             3,180  as shifted in
2      388          697             3,176  as shifted in
3      389          698             3,181  inverted
4      388          697             3,176  as shifted in
5      388          698             3,180  as shifted in
6      388          698             3,180  as shifted in
7      389          698             3,181  inverted
=====  ===========  ==============  =====  ===============

Each partition chain ends in a ``DLLx1`` lockup latch beside its
``scan_out`` pin, so every block chain holds four latches and the top
segments none. The latches do not invert. The last one, in ``u_bank3``,
drives ``scan_out[i]`` through a gate with ``scan_en``, so ``scan_out`` is
low whenever ``scan_en`` is low. In shift it changes after the falling edge
of ``clk``, and shift timing passes at every corner (S82).

Shift runs with ``scan_en`` and ``test_mode`` high and ``clk`` at 10 ns.
``test_mode`` opens every clock gate and must be low in functional use.
Both pins are constants in every sign-off mode, so their own switching is
not timed. They must change only between patterns and settle before the
next ``clk`` edge, and the time they take to reach all their loads is not
yet measured. Capture with ``scan_en`` low and ``test_mode`` high is not one
of the sign-off modes, so its timing is not checked. No scan description for
the chip's pattern generation is delivered yet.

Hand-off views
--------------

``make views`` builds each level's hand-off views from its final database
into ``build/<level>/views``, after ``make final-btb_bank`` and ``make
final-iridium_btb`` (the top on the partition's abstract). The partition's
set is delivered as well, because the top's flat timing and the partition
port budgets are derived from it. Each view is opened once in the tool that
reads it, and a view that does not open stops the target (``make views-bad``
shows it on a truncated LEF and a netlist with an unknown cell). A manifest
in the same folder gives each file's size and SHA-256, the commit and the
database it was built from.

===========  ===============================================================  ============================
view         contents                                                         corners or modes
===========  ===============================================================  ============================
GDS          routed block with the partitions' and cells' layouts
LEF          abstract with pins, supplies on M9 (top) or M6; the whole
             outline is the obstruction on each occupied layer
Liberty      timing model of the block, each corner in a session of its own   SS, TT, FF
netlist      Verilog, partitions as instances, without taps and fill
LVS netlist  Verilog with supplies, taps and fill
SPEF         extracted parasitics, the sign-off's extraction                  SS, TT, FF
SDC          constraints as signed off, units set with ``set_units``          func, mbist, shift by corner
manifest     the files of the set with sizes and checksums
===========  ===============================================================  ============================

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C and FF at 0.77 V
and 0 C. ASAP7 has one set of extraction rules, so every corner's SPEF holds
the same RC. The kit has no GDS for the SRAM macros, which stay empty cells
in the GDS, to be replaced by the memory supplier's layout. The SDC comes one
per mode and corner because the register that the port budgets count from,
the one nearest the mean clock arrival, differs between corners. The Liberty
models come from the repair mode's constraints without driving cells, so
that the arcs hold the block alone. The SRAMs' timing views are typical only,
so every corner derates them by 10%, and timing that rests on them is an
estimate.

On the final databases of run 64 the set took 21 minutes and came to 20
files and 351 MB for the partition and 20 files and 535 MB for the top. Every
view opened, and both GDS bounding boxes equal the die.

What is not signed off
----------------------

The partition is signed off: run 64 built both levels with ``make signoff``
from a clean checkout of commit ``397fb2d``, and the partition's sign-off
says SIGNOFF PASS (S81), also with the release bars (S83). The top is not.
Its sign-off on run 64 (S82) passes 27 checks, setup (+8.6 ps at SS), hold
(+8.6 ps at FF), slew, static drop and the clock checks among them, and
leaves drc open: the sign-off command reads the partitions' SRAMs at the top
without their LEF pins, and the 7,362 M4.W.3 markers lie on those SRAMs'
supply pins (``make check-drc-nested``: all 7,362 inside the partitions'
SRAMs). Under the release bars, where a pending row holds no item open, the
top's sign-off says SIGNOFF FAIL on that item alone (S84). This hand-off is
release 1.0, commit ``397fb2d``. The Iridium-BTB readme, section What is
closed and what is open, gives the current status.

Flat timing across both levels is met in every mode and corner (run 64). The
partition's budgets are broken at 11 pins by run 64's top, by up to 37.0 ps
(``make check-budgets``). They bind the partition's own layout, not the core,
and flat timing meets the paths through those pins.
