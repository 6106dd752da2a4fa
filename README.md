# Iridium-BTB

Iridium-BTB is the thread-partitioned branch target buffer of a four-thread SMT
core. It takes two fetch lookups a cycle and returns a 48-bit predicted target
for each seven cycles later, learns from branch-resolution updates, and shares
its 8,192 entries among the four threads by way quotas that a hardware
controller moves at run time. It is built on ASAP7 at 1.0 GHz as the top level
`iridium_btb` around four copies of the hardened partition `btb_bank`, with 34
SRAM macros (32 `fakeram7_64x256` in the banks, two `fakeram7_256x34` region
tables at the top).

<img src="runs/img/iridium_btb_eco_run42.png" alt="top level after its ECO, run 42" width="480">

The design is **not signed off**. The figures below come from commit
`6a6c486` and the commits before it; each names the run that produced it
(runs/runs.rst). The picture is the routed top of run 42 after its ECO, with
its fill, on the routed partition of run 36: the four partitions around the
spine, the two region tables in the north band, and the fetch, arbiter and
request logic between them; the quota, bus and MBIST logic in the south band.
RTL freeze is declared at commit `fecb196`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | partition: -58.7 ps at sign-off on the request inputs (57 endpoints); top on its views: -12.2 ps at sign-off after routing and its ECO repair (3 endpoints), lkp1_ready -1.3 ps; flat, both levels extracted: -69.4 ps in func and mbist | S32, S33, flat timing of S33 |
| hold at SS, TT and FF, 8 ps | no violation | partition passes at sign-off (+8.1 ps at FF); top passes in every mode and corner (+1.5 ps at FF); flat passes but for one endpoint in shift at FF (-0.3 ps, an update input into the region filter) | S32, S33, flat timing of S33 |
| port budgets | fetch 400/450 ps, update 550 ps, AXI4-Lite 900 ps two cycles, scan 4 ns | top SDC as specified; partition budgets one per pin, setup and hold, from the top's timing | 30 |
| lookup to prediction | at most 7 cycles | 7 on every port and bank | S27 |
| throughput, sustained workload | 1.5 lookups a cycle | 1.614 | S27 |
| MBIST march over 34 macros | at most 4,000 cycles, pass/fail per macro | 2,566 cycles; planted faults found in their bits, also on the routed netlists | S27, own MBIST simulation |
| insertion delay, skew | 595 ps, 100 ps across both levels | 551.6 ps and 84.8 ps on both levels' extracted parasitics at SS (registers and SRAM clock pins) | 42, clock tree of S33 |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of cells | partition 0.2% and 7.3%; top 1.4% and 16.6% | 36, 42 |
| partition utilization | 52% | 50.9% routed, without fill | 36, S26 |
| top channels | at most 12 um | spine 11.80, east-west 11.75, strips 11.80 and 11.82 um from the die edge | 42 |
| static IR drop | 2% per rail (1.0% partition, 1.0% top) | partition 0.43%; top 2.11% on VDD and 2.04% on VSS, at the east partitions | S32, S36 |
| scan | 8 chains per partition and 8 top segments, within 10% | partition 8 x 697-698, top segments 8 x 388-389; shift simulation on the ECO netlists passes through all eight block chains (3,176 to 3,181 flops) | 36, 42 |
| read data and BIST muxes | read data drives only its capture flop; at most one BIST mux per macro input | both pass at both levels on the routed databases | 36, 42 |
| cells | 24,000 per partition, 17,000 top (corrected from 22,000 and 14,000) | 24,076 and 17,067 logic cells after synthesis | S26, S27 |
| mutants | 26 of 30, 14 of 20 control | top's own bench alone 30 of 30, 19 of 20; partition passes at sign-off | S33, S32 |
| coverage | 90% of lines and branches | top 100% of lines and 99.7% of branches (393 of 394) with the directed bench, 99.2% of branches (391 of 394) by its own bench alone, which binds at a release; partition 100% and 100% | S27, S36, S38, S32 |
| sign-off | SIGNOFF PASS at both levels | partition OPEN: 25 checks pass, routing and drc (one M4 spacing) and slack open; top (S33, every check run): 21 checks pass, among them bench, gatesim 24 of 24, coverage, mutants, lvs, structure, crossings, power, electrical, sdc and exceptions; slack (setup), ir, routing (one M6 short) and levels (the partition is OPEN) open; equiv, rtl, drc and clocks failed only on pending rows that nothing failed under any more, and equiv, rtl and clocks pass alone with those rows gone (S35); record had no row yet. The full run again with `--record` and those rows removed (S36): SIGNOFF OPEN, 25 checks pass; open: slack, ir, routing, levels | S32, S33, S35, S36 |

Outlines: the partition is 197.10 x 173.34 um (34,165 um2, core 33,766
um2), the top 429.62 x 425.79 um (182,928 um2).

## What is closed and what is open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model; the full RTL at both levels with `WAYS` = 16,
frozen at `fecb196`; the self-checking testbench, whose runs pass against the
model on every output every cycle and alone catch 30 of 30 mutants;
constraints for the three modes at both levels, with the partition's setup
and hold budgets read from the top's placed timing; synthesis with the cell
estimates corrected; both levels through detailed routing, ECO and GDS, the
top on its own clock trunk (insertion and skew across both levels within the
limits) and with a second ECO step that repairs hold, setup and clock slew on
the routed database; a full sign-off run of each level with every check
(S32 for the partition by `make signoff`; S33 and S36 for the top); the project's
own scripts for scan shift, MBIST and four-state reset simulation,
structure, clock tree and flat timing, each shown failing on a bad input and
run by `make signoff` on the routed databases; CI on a clean clone, with
coverage since RTL freeze.

Open, each with its figure in `signoff/pending`:

- the partition misses setup by 58.7 ps on the request inputs, whose
  budgets leave it 80 to 180 ps of the cycle on cells that are SLVT already;
  and one M4 spacing at a macro pin of the routed partition (routing and drc);
- the top misses setup by 12.2 ps at SS on three request paths into
  `u_bank3` and by 1.3 ps on `lkp1_ready`, where one buffer drives
  `u_bank3`'s `req_set` over 273 um of the spine (300 ps); flat timing on both levels'
  parasitics reads -69.4 ps setup in func and mbist (the same path across
  both levels' budgets) and -0.3 ps hold on one update input in shift at FF;
- the top's static drop is 2.1% against its 1.0%, highest at the east
  partitions;
- one M6 short at `u_bank1`'s edge, which the router left (routing);
- the top's levels check is open while the partition's run is OPEN;
- `make signoff` has run on the cached build (S32, and the top alone in
  S33); a rebuild of both levels from a clean checkout in one run, about
  five hours of layout before the sign-off, has not been made;
- the top's drc ran the deck on 370 of the die's 1,849 windows, the sample
  that the command draws; the other windows were not checked.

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
`$FLOW_HOME/platforms/asap7`, and `jq`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: function sign-off with coverage at both levels, the partition's flow through global placement, early sign-off at both levels, and the floorplan and scan target check (CI runs it through `.ci/run`) |
| `make place-btb_bank` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make cts-btb_bank`, `groute-btb_bank`, `route-btb_bank`, `final-btb_bank` | clock tree, global route, detailed route and hand-off views (netlist, DEF, SPEF, GDS) of the partition |
| `make eco-<level>` | threshold-voltage swaps on the routed database for the last setup, hold and slew misses; at the top a second step (`flow/stage/eco_repair.tcl`) then sizes clock leaves, adds hold buffers and sizes setup paths, placed and routed incrementally; the final stage reads its database at both levels |
| `make abstract-btb_bank` | the partition's LEF and one Liberty per corner, each corner in its own session (`ABSTRACT_STAGE` = place, cts, route or eco) |
| `make place-iridium_btb`, `cts-iridium_btb`, ..., `final-iridium_btb` | the top level on the partition's abstract, from the routed partition by default (`ABSTRACT_STAGE`) |
| `make views` | hand-off views of both levels from their final databases (GDS, LEF, Liberty, SPEF and SDC per corner, netlists for timing and LVS) with a manifest, each opened once in OpenROAD or KLayout; `make views-bad` shows the check failing on a truncated LEF and an unknown cell |
| `make budgets`, `make budgets-update` | the partition's port budgets from the top's placement, and their copy into the partition's SDC |
| `make check-budgets`, `make budget-table` | the partition's budgets against the final top at every pin of the four copies (`BUDGET_CHECK_SDC` picks the partition's SDC, `check-budgets-bad` runs it on a tight one); the specification's budget table from the budget report |
| `make units-btb_bank`, `make units-iridium_btb` | cell count of each unit, from a synthesis that keeps the hierarchy |
| `make scan-sim`, `mbist-sim`, `reset-sim` | scan shift through every chain, the MBIST march and the four-state reset check on the netlists (`SIM_STAGE` picks the database) |
| `make check-structure-<level>`, `clock-tree`, `flat-sta` | read capture, BIST muxes, hold buffers, SLVT share, utilization, channels and chains; insertion and skew across levels; flat timing in every mode and corner |
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level, and the project's own checks on the routed databases; `SIGNOFF_LEVELS=iridium_btb` runs the top's sign-off alone, `SIGNOFF_THREADS` sets its cores |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
