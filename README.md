# Iridium-BTB

Iridium-BTB is the thread-partitioned branch target buffer of a four-thread SMT
core. It takes two fetch lookups a cycle and returns a 48-bit predicted target
for each seven cycles later, learns from branch-resolution updates, and shares
its 8,192 entries among the four threads by way quotas that a hardware
controller moves at run time. It is built on ASAP7 at 1.0 GHz as the top level
`iridium_btb` around four copies of the hardened partition `btb_bank`, with 34
SRAM macros (32 `fakeram7_64x256` in the banks, two `fakeram7_256x34` region
tables at the top).

<img src="runs/img/iridium_btb_eco_reroute_run67.png" alt="top level of run 67: four partitions around the spine, two region tables in the north band" width="360">

Release 1.0 is commit `397fb2d`, built by run 64. The figures of this README
come from runs 66 and 67, unless a row names an earlier run. Run 66 is
`make signoff` on a clean clone of commit `d2bee1b` with an empty build
folder: it built both levels from the RTL to GDS, signed them, ran the
project's own checks and wrote the hand-off views in 6 hours 4 minutes.
Commit `d2bee1b` presents the prediction that is due in the cycle after the
edge that samples `rst_n` low (or the MBIST exit edge), which the top used
to mask one edge early. It also times `mbist_en`'s paths at 1 GHz in func
against their 400 ps budget, and makes flat timing compare unrounded slacks.
Run 67 is `make signoff SIGNOFF_LEVELS=iridium_btb
SIGNOFF_RECORD=iridium_btb` at commit `61b2234`, on run 66's build folder.
Commit `dd05ee7` adds a last ECO step at the top
(`flow/stage/eco_reroute.tcl`), which routes the long nets of failing paths
and the nets near the slew limit again on M5 to M7. Make redid only that
step and the top's final stage, since no other stage's inputs had changed
content, so the rest of run 67's layout is run 66's. The partition's
sign-off was not run again. The commits after `61b2234` change records,
documents and `signoff/pending`, and add `scripts/image_nets.tcl`, which
draws the picture of the rerouted nets; no stage reads them.
Several items are open, listed below and in `signoff/pending`.

The partition `btb_bank` is **signed off**: SIGNOFF PASS (S92, run 66, 27
checks pass; setup +15.6 ps at SS, hold +9.8 ps at FF), the same layout and
figures as run 65.
The top `iridium_btb` is at **SIGNOFF OPEN**, not signed off: its sign-off on
run 67 (S95) passes 28 checks, with setup met (+9.2 ps at SS), hold met
(+5.1 ps at FF), no pin over the slew limit, and static drop 0.65% on VDD
and 0.71% on VSS. drc is open under a pending row whose reason starts with
'tool:' (7,392 markers, all inside the partitions' SRAMs; `make
check-drc-nested` passes).
Run 64's release runs (S83, S84) are the last under `signoff run
--release`. Runs 65 to 67 were not run under it.
Flat timing across both levels is met in all nine sessions on run 67: setup
+9.028 ps at SS, hold +5.051 ps at FF (unrounded). `mbist_en`'s paths are
met at 1 GHz: setup +17.6 ps at SS in the flat func session, and hold within
the flat sessions' +5.051 ps. The clock skew across both levels is 87.6 ps
against 100 ps. 5 partition pin budgets are broken by the final top, by up
to 55.5 ps, after three built attempts, while flat timing meets the same
paths.
The picture is run 67's top (`runs/img/iridium_btb_eco_reroute_run67.png`): the
four partitions around the spine and the two region tables in the north
band. The 10 nets that its last ECO step routed again are in
`runs/img/iridium_btb_rerouted_run67.png`, and run 66's partition is
`runs/img/btb_bank_eco_run66.png`. RTL freeze was declared at commit
`fecb196`. After it, the top alone was changed: at `ea45656` and `02c67e0`,
to register the partitions' `repair_req` and `evt_parity_error` before
reading them (the design review, rows T1 to T3), at `dd3015b`, to
mask the error counts' reads beside the register block (row T4), and at
`d2bee1b`, to present the prediction due in the cycle after a reset edge.
The partition's RTL is unchanged.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | partition: met, +15.6 ps at SS in func and mbist, +58.1 ps at TT, +75.8 ps at FF; top: met, +9.2 ps at SS, +128.6 ps at TT, +174.2 ps at FF; flat, both levels extracted: met, +9.028 ps at SS, +128.616 ps at TT and +174.189 ps at FF in func and mbist | S92, S95, flat timing of run 67 |
| hold at SS, TT and FF, 8 ps | no violation | partition: +28.5, +18.2 and +9.8 ps at SS, TT and FF; top: +30.5, +20.9 and +5.1 ps; flat: +28.513, +18.243 and +5.051 ps, met in every session (unrounded) | S92, S95, flat timing of run 67 |
| port budgets | fetch 400/450 ps, update 550 ps, AXI4-Lite 900 ps two cycles, scan 4 ns | top SDC as specified, `mbist_en` timed at 1 GHz in func (flat, run 67: setup +17.6 ps at SS, hold within the sessions' +5.051 ps; run 66 in scratch sessions: hold +32.37 ps at SS and +15.5 ps at FF); S95: every port path met (slack 54 of 54); S93: port skew 15.5 ps against 50 ps; partition budgets one per pin, split on run 64's final layouts, inputs compared at the pin with the driving cell's delay; run 67's top breaks 5 of them (`rsp_region[0]` at `u_bank2` by 55.5 ps, `req_set[2]` at `u_bank3` by 1.2 ps, `make check-budgets`) | S95, S93, 66, 67 |
| lookup to prediction | at most 7 cycles | 7 on every port and bank | S27 |
| throughput, sustained workload | 1.5 lookups a cycle | 1.614 | S27 |
| MBIST march over 34 macros | at most 4,000 cycles, pass/fail per macro | 2,566 cycles; on run 67's ECO netlists good macros read MBIST_FAIL 0 and a planted stuck bit in `u_bank1.u_ram_h1_q2` reads MBIST_FAIL 0x00004000 | S95, own MBIST simulation of run 67 |
| insertion delay, skew | 595 ps, 100 ps across both levels | across both levels on run 67's extracted parasitics at SS: latest sink 540.0 ps, skew 87.6 ps; the top's mean arrival on run 66: 480.1, 390.4 and 344.5 ps at SS, TT and FF (S93) | clock tree of run 67, S93 |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of cells | partition 0.2% and 7.3% (run 66); top 0.9% and 16.7% (run 67) | 66, 67 |
| partition utilization | 52% | 52.0% routed, without fill, of a 33,025 um2 core | S81, 64 |
| die area | partition at most 34,200 um2, top at most 183,000 um2 | partition 197.10 x 169.56 um, 33,420 um2; top 429.624 x 418.230 um, 179,682 um2 (goals pass) | S81, S82 |
| top channels | at most 12 um | spine 11.80, east-west 11.88, strips 11.80 and 11.82 um from the die edge | 64 |
| static IR drop | 2% per rail: 0.6% partition, 1.4% top | partition 0.35% on VDD and 0.39% on VSS; top 0.65% on VDD and 0.71% on VSS | S92, S95 |
| scan | 8 chains per partition and 8 top segments, within 10% | partition 8 x 697-698, top segments 8 x 388-389; shift simulation on run 67's ECO netlists passes through all eight block chains | own scan simulation of run 67 |
| read data and BIST muxes | read data drives only its capture flop; at most one BIST mux per macro input | both pass at both levels on the routed databases | 64 |
| cells | 24,000 per partition, 17,000 top (corrected from 22,000 and 14,000) | 24,076 and 17,067 logic cells after synthesis | S26, S27 |
| mutants | 26 of 30, 14 of 20 control | top's own bench alone 30 of 30, 19 of 20 (survivor 93, listed in runs/records.rst); partition 30 of 30, 20 of 20 | S90, S92 |
| coverage | 90% of lines and branches | top 100% of lines (963 of 963) and 99.75% of branches (397 of 398) with the directed bench, 99.2% of branches by its own bench alone, which binds at a release; partition 100% and 100% | S90, S92 |
| sign-off | SIGNOFF PASS at both levels | partition (run 66, `make signoff` from a clean clone of `d2bee1b`): **SIGNOFF PASS**, 27 checks pass (S92); top (run 67): **SIGNOFF OPEN**, 28 checks pass, drc open under a 'tool:' row (S95); release 1.0 (run 64): partition PASS under `--release` (S83), top SIGNOFF FAIL on that drc item alone (S84) | S92, S95, S83, S84 |

## What is closed and what is open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model; the full RTL at both levels with `WAYS` = 16,
frozen at `fecb196` and changed after it at the top only (`02c67e0`,
`dd3015b`, `d2bee1b`); the
self-checking testbench, whose runs pass against the model on every output
every cycle and alone catch 30 of 30 mutants;
constraints for the three modes at both levels; synthesis with the cell
estimates corrected; both levels through detailed routing, ECO and GDS; the
project's own scripts for scan shift, MBIST and four-state reset simulation,
structure, clock tree, flat timing, hand-off views (`make views`), the
partition budgets against the final top (`make check-budgets`) and supply
shapes beside the SRAM pin tracks (`make check-pin-tracks`), each shown
failing on a bad input; CI on a clean clone, with coverage since RTL freeze.

Fixed in the flow since the last sign-off of each level, with the runs that
show each fix so far (runs/records.rst):

- the M4 spacing at an SRAM pin: the rail-to-strap stacks land on the M3
  and M4 tracks at both levels; the routed partition of run 44 has no
  marker and passes sign-off's routing and drc checks (S40);
- the partition's utilization, 52.0% on a core 14 rows lower (run 44);
- setup on the request cycle: repeaters planned on the spine at placement,
  the top's repair into the partitions with a margin for the two levels'
  views, and budgets that split each path's slack between the levels (runs
  43 to 45; the partition's request inputs went from -58.7 ps to -5.6 ps
  with the first split and pass with the second, +22.8 ps at SS in S40);
- the top's static drop: M7 straps and M9 columns on the partitions' axes
  and M8 rows twice as dense, 2.11% to 0.72% in OpenROAD's estimate, and
  0.65% on VDD and 0.71% on VSS measured by sign-off on run 52 (S53);
- the M6 marker at `u_bank1`'s edge: its cause is ASAP7's 72 nm spacing
  beside a wide shape, which a V6 pad on the M7 track 76 nm outside the
  partition's obstruction broke by 23 nm; the blockages beside the
  partitions now keep every track whose wire or pad would come nearer than
  that layer's spacing (86 track lines in run 54, 18 before); runs 55 to
  57 routed to 0 markers, and sign-off's routing check passes on run 57
  (S65);
- the partition's LEF: the top's database and sign-off's macro check compare
  the early LEF the top is laid out on with the final one, whose obstruction
  the fill cells grew by 96 nm (S55); both are now one file, with the
  whole outline as obstruction on each occupied layer (S65: macros 11 of 11);
- the top's exceptions: the false path to the `scan_out` ports matched no
  path (S56) and is taken out (S57: 3 of 3 pass);
- the flat hold miss in shift: the top's ECO repair keeps 10 ps of hold
  margin (run 57: flat hold +9.9 ps at FF, met in every session).

Closed since S40: the partition's slews (a 20% slew margin in the
electrical repair at placement and global route), its hold, and the ECO
repair's route on pins without an access point (runs 44 to 47). The
partition of run 48, built by `make signoff` from an empty build folder,
says SIGNOFF PASS (S49): setup +12.4 ps at SS, hold +9.9 ps at FF, IR 0.38%,
every electrical item within its limit. The top's paths from a partition's
`repair_req` and `evt_parity_error` register are now registered at the top
(design review rows T1 to T3, with three directed runs); the budget split on
run 48's placement leaves the top +298 and +192 ps on them, where run 47's
left -33.6 and -30.8 ps.

Closed on run 52 (runs 50 to 52, S53): the top's clock tree. Register
groups with roots of their own (the spine register and table 0's capture
registers), trunk buffers kept at their planned places, `rst_q` in the south
band and the scan links timed in shift alone took the register clocks from
515 to 648 ps (run 49) to 563 to 595 ps at global route. The routed top of
run 52 meets setup (+1.4 ps at SS) and hold (+5.1 ps at FF) in every mode and
corner at sign-off, and its static drop is 0.65% and 0.71% against 1.4%.

Closed in run 54 (`make signoff` on a clean clone of `0cac560` with an
empty build folder): the partition's rebuild. Its layout took 67 minutes on
7 threads and its sign-off 19 minutes on 6, and every figure equals run 48's
and S49's: record passes 17 of 17, and setup reads +12.382 ps at SS and
hold +9.921 ps at FF in both runs.

Closed in runs 56 and 57: the partition's rebuild from a clean checkout on
a new machine (S61, S62: every figure as runs 48 and 54); the clock of the
partition's early views, which now estimate the clock wires with the clock
layer's RC and read 162.3 to 217.7 ps at SS against 161.6 to 219.5 ps
routed (185.8 to 264.9 ps before), so that the top's registers are balanced
against the partitions' real clock (run 57: -4.2 ps at sign-off against
-45.0 ps); the top's ECO stage, which every `make` of the own checks started
again through a phony prerequisite (`09e92b1`); the top's detailed route,
0 markers in 9 passes and 28 minutes; the top's macros, levels, goals,
routing, lvs and equiv checks on run 57 (S65); the top's scan, MBIST and
reset simulations, structure and clock-tree checks and views on run 57.

Closed in run 59 (`make signoff` on a clean clone of `a8cca30`): the
rebuild of both levels from a clean checkout in one run, 2 hours 16 minutes
of wall-clock time with the sign-offs and own checks; the partition's
sign-off again (S68, S70: setup +13.6 ps, hold +9.95 ps); the top's setup
(+3.8 ps at SS), by balancing the bands to the partitions' shortest clock
tree path and by an ECO repair that leaves cells swapped to another Vt in
place (run 58 on run 57's layout: +0.2 ps at sign-off, S66); flat timing,
+3.6 ps at SS and met in every session; the top's static drop, 0.71% on VSS,
with the grid's halo above and below the partitions halved so that the
straps reach the first rows' rails, and a rail-feed check in every power
stage; the top's rtl check (3,120 of 3,120 registers), with synthesis that
recodes no register as a state machine.

Closed in run 62 (`make signoff` on a clean clone of `6c17da9`): the top's
slew, with an ECO repair that estimates the wires of the nets it makes (no
pin over the limit, S77); the clock skew across both levels, 98.5 ps against
100 ps, with the region tables' clocks at most 10 ps ahead of the top's
registers; a second round of Vt swaps after the ECO repair, which took the
top's flow view from -2.3 to +4.8 ps; the partition's sign-off again (S74,
S75: setup +12.1 ps, hold +9.7 ps).

Closed in run 64 (`make signoff` on a clean clone of `397fb2d`, a new
machine): flat timing across both levels, met in all nine sessions, now that
it counts the port budgets from the register that the top's sign-off and
views use (run 62's -0.6 ps came from the mean over both levels' registers,
73 ps later than the core is told to balance to; runs/records.rst); the
rebuild of both levels from a clean checkout in 3 hours 12 minutes, with
the partition repeating run 62 figure for figure (S81); release 1.0, at
`397fb2d`.

Closed in run 65 (`make signoff` on a clean clone of `9b75d2a`): the
inputs' budgets, now compared at the pin with the driving cell's delay that
the partition's sign-off adds (40 ps on `req_valid`); every input and
`bist_fail` budget is met by the final top.

Closed in run 66 (`make signoff` on a clean clone of `d2bee1b`): the
prediction due in the cycle after an edge that samples `rst_n` low, or after
the MBIST exit edge, is presented (the bench's resets and mbist_exit runs
check it, and fail on the old RTL, S89); `mbist_en`'s paths are timed at
1 GHz in func and met (flat: setup +21.25 ps at SS, hold +15.5 ps at FF);
flat timing compares unrounded slacks, and `make flat-sta-bad` fails on a
hold slack of -0.03 ps (on run 66's views it prints -0.030 ps at FF and fails, and its four older cases fail as before); the top's hold at FF, +4.238 ps
flat (run 65 read +0.02 ps at sign-off).

Closed in run 67 (the top's last ECO step, `dd05ee7`, on run 66's build):
the top's slew, with `wire12563/A` at 151.0 ps where run 66 read 387.6 ps
(S95: electrical 19 of 19); flat timing at SS, +9.028 ps where run 66 read
-32.846 ps, met in all nine sessions, with the four spine segments into
`u_bank3/req_set[2]` on M5 and M7 in place of M3 (run records, section "Run 67"). Run 67 did not rebuild the other stages from a clean checkout: make
found their inputs unchanged and kept run 66's databases. On run 67's views
`make flat-sta-bad` fails in each of its five cases, as it must (-0.030 ps
of hold at FF in the negative case).

Open (`signoff/pending` lists each with its figure):

- the top's drc: the M4.W.3 markers on the partitions' SRAM supply pins,
  which the sign-off command reads without the SRAMs' LEF pins at the top;
  the row's reason starts with 'tool:', signoff 1.6d was tried again in
  S95, and `make check-drc-nested` stands in and passes on run 67 (7,392
  markers, all inside the partitions' SRAMs). The top
  is therefore at SIGNOFF OPEN, not PASS;
- the partition's budgets: run 67's top breaks 5 of them, by up to 55.5 ps
  (`rsp_region[0]` at `u_bank2`), and `req_set[2]` at `u_bank3` by 1.2 ps
  (41.8 ps in run 66); flat timing meets all five paths. Run 65's top broke
  5 other `rsp_region` budgets from the same partition.
  Three built attempts: the splits of runs 43 and 48 on placements and the
  split of run 64's final layouts (runs 65 to 67). The driving cell's slew
  is not compared with the top's, which is larger at 640 input pins;
- run 67's layout is run 66's with the last ECO step; the new step has not
  yet run in a build from a clean checkout, and it has no bad case of its
  own (the run records, section "Run 67", list its weaknesses);
- the top's layout does not repeat between builds from the same inputs: run
  64 placed 32,752 cells where run 62 placed 32,744, and its route took 17
  passes and 3,673 s against 41 and 6,432 s; the partition repeats exactly
  (runs 65 and 66). The cause is not known;
- the scan stitch splits each column's registers by count, so each chain
  with registers in both bands has a link across the die; those links are
  timed in shift at 10 ns only;
- a read of `ENTRY_ERRORS` or `REGION_ERRORS` in the cycle after a core
  reset's first edge returns 0 on the design, which the testbench does not
  check; control mutant 93 survives (reasoned undetectable, not proved);
- sign-off's drc runs the deck on the windows that it samples, not the whole
  die.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `iridium_btb.sv` is the top, `btb_bank.sv` the partition |
| `model/` | reference model used by the testbench as its scoreboard |
| `tb/` | self-checking top-level testbench, macro models, fault controls |
| `constraints/` | SDC per level; the mode comes from `SIGNOFF_MODE` (sign-off) or `BTB_SDC_MODE` (flow) |
| `flow/` | Tcl flow on OpenROAD and Yosys, driven by make (`flow/flow.mk`) |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures and report excerpts; `signoff.csv` is written by `signoff run --record` |
| `scripts/` | the project's own checks and the CI test script |
| `tests/cases/` | inputs that the project's checks are shown failing on |

## Tools

The machine's `signoff` command (version 1.6d) is the project's sign-off; only
SIGNOFF PASS signs the design off. The flow needs OpenROAD (with OpenSTA as
`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog for the netlist
simulations, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, and `jq`. Where the command cannot serve the
design, the item stays open in `signoff/pending` with a reason starting
'tool:', and a small check of the project's own stands in: at the top, its
drc run reads the partitions' SRAMs without their LEF pins, so the M4.W.3
markers on their supply pins stay open, and `make check-drc-nested` checks
that every such marker lies on a partition SRAM.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: function sign-off with coverage at both levels, the partition's flow through global placement, early sign-off at both levels, the floorplan and scan target check, and the supply shapes beside the SRAM pin tracks (CI runs it through `.ci/run`) |
| `make place-btb_bank` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make cts-btb_bank`, `groute-btb_bank`, `route-btb_bank`, `final-btb_bank` | clock tree, global route, detailed route and hand-off views (netlist, DEF, SPEF, GDS) of the partition |
| `make eco-<level>` | threshold-voltage swaps on the routed database for the last setup, hold and slew misses; then a second step (`flow/stage/eco_repair.tcl`) sizes clock leaves, adds hold buffers and sizes setup paths, placed and routed incrementally, and the Vt swaps run once more on its database after a fresh extraction; the partition's final stage reads its database |
| `make eco_reroute-iridium_btb` | the top's last ECO step (`flow/stage/eco_reroute.tcl`): nets with a pin over 272 ps of slew, and nets over 40 um on paths below the setup margin at SS, routed again on M5 to M7 with every cell in place; the top's final stage reads its database |
| `make abstract-btb_bank` | the partition's LEF and one Liberty per corner, each corner in its own session (`ABSTRACT_STAGE` = place, cts, route or eco) |
| `make place-iridium_btb`, `cts-iridium_btb`, ..., `final-iridium_btb` | the top level on the partition's abstract, from the routed partition by default (`ABSTRACT_STAGE`) |
| `make views` | hand-off views of both levels from their final databases (GDS, LEF, Liberty, SPEF and SDC per corner, netlists for timing and LVS) with a manifest, each opened once in OpenROAD or KLayout; `make views-bad` shows the check failing on a truncated LEF and an unknown cell |
| `make budgets`, `make budgets-update` | the partition's port budgets, each path's slack split between the routed partition's allowances (`flow/btb_bank/allowance.tcl`) and the top's placement, and their copy into the partition's SDC |
| `make check-pin-tracks`, `make power-axes-bad` | supply shapes beside the tracks of the partition's SRAM pins, with its bad case; the top's power stage stopping on partitions off its strap pitches (the rail-feed check of every power stage has its bad case in `tests/cases/rail_feeds_bad.sh`) |
| `make check-drc-nested` | the top's M4.W.3 drc markers against the partitions' SRAM outlines, which must hold every one (it stands in for the pending 'tool:' row), and its bad case |
| `make check-budgets`, `make budget-split`, `make budget-table` | the partition's budgets against the final top at every pin of the four copies (`BUDGET_CHECK_SDC` picks the partition's SDC, `check-budgets-bad` runs it on a tight one); `make budget-split` splits the budgets again between the final layouts of both levels and lists the pins where no split meets both; `make budget-table` writes the specification's budget table from the partition's SDC and the check's margins |
| `make units-btb_bank`, `make units-iridium_btb` | cell count of each unit, from a synthesis that keeps the hierarchy |
| `make scan-sim`, `mbist-sim`, `reset-sim` | scan shift through every chain, the MBIST march and the four-state reset check on the netlists (`SIM_STAGE` picks the database, `SIM_TOP_STAGE` the top's if it differs) |
| `make check-structure-<level>`, `clock-tree`, `flat-sta` | read capture, BIST muxes, hold buffers, SLVT share, utilization, channels and chains; insertion and skew across levels; flat timing in every mode and corner, with the port budgets counted from the register that the top's sign-off picks (`make flat-sta-bad` shows it failing on four bad inputs) |
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level (the partition's beside the top's layout), and the project's own checks on the routed databases; `SIGNOFF_LEVELS=iridium_btb` runs the top's sign-off alone; `PARTITION_THREADS` (7), `FLOW_THREADS` (8, the top), `SIGNOFF_THREADS` (6, the partition) and `TOP_SIGNOFF_THREADS` (10) pin the cores; `SIGNOFF_RECORD=iridium_btb` (or `btb_bank`) writes that level's figures to `runs/signoff.csv` instead of comparing them, after a change that moves them |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
