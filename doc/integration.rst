Iridium-BTB integration notes
=============================

Iridium-BTB is delivered as one hardened block, ``iridium_btb``, that contains
four placed copies of the hardened partition ``btb_bank``. The chip sees only
the top level. The partition views are delivered as well, because the top's
flat timing and the partition port budgets are derived from them. The port
behaviour is specified in the Iridium-BTB interface, and the design in the
Iridium-BTB specification.

Delivered views
---------------

Every view below is built by ``make views`` from a level's final database
into ``build/<level>/views``, and each is opened once in the tool that reads
it before the set is released. A manifest in the same folder gives each
file's size and SHA-256, the commit and the database it was built from.

=================  ======================================  ======================================
view               ``iridium_btb``                         ``btb_bank``
=================  ======================================  ======================================
GDS                routed block, partitions included       routed partition
LEF                abstract, supply pins on M9             abstract used by the top, supplies on M6
Liberty            SS, TT and FF                           SS, TT and FF
netlist            Verilog, partitions as instances        Verilog
LVS netlist        with supplies, taps and fill            with supplies, taps and fill
SPEF               SS, TT and FF, top level                SS, TT and FF
SDC                modes func, mbist and shift, by corner  modes func, mbist and shift, by corner
=================  ======================================  ======================================

The SRAMs have no layout in the kit and are empty cells in both GDS files,
to be replaced by the memory supplier's layout. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same parasitics. Each SDC
is the one that sign-off reads in its mode and corner. The port budgets count
from the register nearest the mean clock arrival, and that register differs
between corners. Each file states its units (ps and fF) with ``set_units``.
The Liberty models come from the constraints of the flow's repair mode
without driving cells, so that the arcs hold the block alone.

The SRAM macros have typical-only timing views, so every Liberty corner
derates them by 10%, and figures that rest on them are estimates. Insertion
delay, port timing, power and the IR figures of the routed block are to be
completed from the sign-off runs.

Clock and resets
----------------

``clk`` is the only clock, 1.0 GHz in functional and MBIST use and 100 MHz
in scan shift. It must enter at the south-west corner of the block, from the
core's clock spine. The block's own tree takes up to 595 ps of insertion
with at most 100 ps of skew across both levels. The measured insertion at
the port registers, which the chip needs to balance its fetch and
branch-resolution registers against the block, is to be completed.

The AXI4-Lite bus runs at 500 MHz, divided from ``clk`` outside the block.
The divider must also drive ``aclken`` high in exactly the ``clk`` cycle that
ends on each bus clock edge, because the block's AXI4-Lite registers load
only then and the ``axi_*`` paths are timed as two-cycle paths on that
assumption. A wrong phase breaks every bus transfer without showing up in
timing.

``rst_n`` and ``axi_aresetn`` are active low and timed as ordinary
synchronous inputs of ``clk``, so the chip must assert and deassert both on
``clk`` edges within their input budgets (Iridium-BTB specification, section
Port budgets). Either can be used alone. After ``rst_n`` the
block zeroes its SRAMs, and the ready outputs rise 260 cycles after the
first edge that samples ``rst_n`` high.

Pins
----

=========================================================  ====================
ports                                                      edge
=========================================================  ====================
``clk``, ``rst_n``                                         south-west corner
``lkpN_*``, ``predN_*`` (fetch)                            north
``upd_*`` (branch resolution)                              east
``axi_*``, ``axi_aresetn``, ``aclken``                     south
``scan_*``, ``test_mode``, ``mbist_*``                     south
=========================================================  ====================

Pin coordinates and layers come from the top's LEF and are to be completed
when the top is placed.

Power
-----

The block's supply pins are on M9, where the chip's bump array feeds the
top's M8 and M9 mesh. The static drop limit is 2% per rail from the bump
sites to every cell and macro, split as 1.0% at the top and 1.0% inside each
partition, so the drop in the chip's package and bumps is outside it. The
analysis takes 2.0 mW per ``fakeram7_64x256`` and 1.0 mW per
``fakeram7_256x34`` macro, and standard-cell power from the sustained
workload. The measured drop and power are to be completed.

Scan
----

There are eight scan chains, shifted with ``scan_en`` and ``test_mode`` high
at 100 MHz, with 4 ns input and output budgets. Chain i runs from
``scan_in[i]`` through the top's segment i and then chain i of ``u_bank0``,
``u_bank1``, ``u_bank2`` and ``u_bank3`` to ``scan_out[i]``. Each partition
chain ends in a lockup latch. The scan flops have inverting outputs, so a
chain with an odd number of flops returns its data inverted. Chain lengths
and the scan description for the chip's pattern generation are to be
completed after scan insertion.

``test_mode`` opens every clock gate. It must be low in functional use.

MBIST
-----

The chip's test controller runs the memory test as follows:

#. Raise ``mbist_en``. The block stops accepting lookups and updates, and
   finishes those already accepted.
#. Raise ``mbist_start``. The march waits until the block has been idle for
   eight cycles, so it can be raised together with ``mbist_en``.
#. Wait for ``mbist_done``, 2,565 cycles after the march starts.
   ``mbist_fail`` shows whether any macro failed, and ``MBIST_FAIL`` and
   ``MBIST_STATUS`` over AXI4-Lite say which.
#. Drop ``mbist_start`` and then ``mbist_en``. The block resets its core,
   zeroes its SRAMs and raises its ready outputs 260 cycles later.

The result registers keep their values until the next march or
``axi_aresetn``. Dropping ``mbist_en`` early abandons the march without
results, and the block still restarts empty.

What the block expects of fetch
-------------------------------

Fetch offers lookups on ``lkpN_valid`` and must hold the request until
``lkpN_ready`` is high. Ready can be low for a cycle when both ports want one
bank, and for longer during reset, the zeroing sweep and MBIST. The
prediction comes back on ``predN_*`` with ``predN_valid`` high for exactly
one cycle, in request order for each port, and fetch must take it in that
cycle because there is no backpressure. Fetch samples it at E7, seven
cycles after acceptance when there was no contention, and its input path
from the pin has 450 ps. Only ``predN_hit`` says whether the target can be
used, because a hit whose region word is faulty keeps its target with
``predN_hit`` low.

What the block expects of branch resolution
-------------------------------------------

Branch resolution sends each resolved branch on ``upd_*`` with a valid and
ready handshake. ``upd_ready`` comes from a register and falls when the
eight-entry queue is full. ``upd_correct`` must be high only when the branch
was predicted by a hit with the target now resolved, because it sets the
entry's useful bit and counts toward the thread's quota. An update reaches
the tables some cycles after acceptance, and neither fetch nor branch
resolution may depend on when a lookup first sees it. Updates to one bank are
applied in the order they were accepted.

Register programming
--------------------

Base masks, floors, window length, k and threshold are staged and take
effect only when ``CTRL.apply`` is written. A set that fails the check leaves
everything unchanged and sets ``STATUS.apply_error``, so software should read
``STATUS`` after an apply. The defaults give each thread four ways with a
floor of one, quota control off and isolation off.
