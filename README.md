# Iridium-BTB

Iridium-BTB is the thread-partitioned branch target buffer of a four-thread SMT
core. It takes two fetch lookups a cycle and returns a 48-bit predicted target
for each seven cycles later, learns from branch-resolution updates, and shares
its 8,192 entries among the four threads by way quotas that a hardware
controller moves at run time. It is built on ASAP7 at 1.0 GHz as the top level
`iridium_btb` around four copies of the hardened partition `btb_bank`, with 34
SRAM macros (32 `fakeram7_64x256` in the banks, two `fakeram7_256x34` region
tables at the top).

![placed top level, run 15](runs/img/iridium_btb_place_run15.png)

The design is **not signed off**. The figures below come from commit
`16c2d53` and the commits before it; each names the run that produced it
(runs/runs.rst). The picture is the placed top level of run 15: the four
partitions around the spine, the region tables and fetch logic above it, the
quota, bus and MBIST logic in the south band.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | partition: +17.0 ps after the clock tree, +1.8 ps after global routing (first budgets) | 12, 13 |
| | | partition placed with the budgets derived from the top: -50.8 ps, TNS -1.0 ns | 20 |
| | | top placed on that partition: -58.3 ps, TNS -3.3 ns (not within -50 ps) | 21 |
| hold at SS and FF, 8 ps | no violation | partition after global routing: +30.4 ps (SS), +10.2 ps (FF); top: no clock tree yet | 13 |
| port budgets | fetch 400/450 ps, update 550 ps, AXI4-Lite 900 ps two cycles, scan 4 ns | top SDC as specified; partition budgets one per pin from the top's timing | 18, 19, 20 |
| lookup to prediction | at most 7 cycles | 7 on every port and bank | S10 |
| throughput, sustained workload | 1.5 lookups a cycle | 1.630 | S10 |
| MBIST march over 34 macros | at most 4,000 cycles, pass/fail per macro | 2,566 cycles; planted fault found in its bit | S10 |
| insertion delay, skew | 595 ps, 100 ps across both levels | partition alone: 221 to 259 ps, 38.5 ps of skew (placement parasitics); across levels not measured | 12 |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of cells | partition 1.1% and 6.5%; top SLVT 8.1% | 13, 21 |
| partition utilization | 52% | 51% after global routing | 13 |
| top channels | at most 12 um | spine 11.80, east-west 11.75, strips 11.80 and 11.82 um from the die edge | 15 |
| static IR drop | 2% per rail (1.0% partition, 1.0% top) | not measured | -- |
| scan | 8 chains per partition and 8 top segments, within 10% | partition 8 x 696-697, top 8 x 388-389; shift simulation through every chain passes on the placed netlists | 15, S13 |
| read data and BIST muxes | read data drives only its capture flop; one BIST mux per macro input | read capture passes at both levels; the region tables' address, ce and we fail the one-mux rule | 15 |
| cells | 24,000 per partition, 17,000 top (corrected from 22,000 and 14,000) | 24,025 and 17,078 after synthesis, without ABC's buffers | 7, 15 |
| mutants | 26 of 30, 14 of 20 control | top and partition 30 of 30 (20 of 20) with the directed benches; the top's own bench alone 76.7% | S11 |
| coverage | 90% of lines and branches | top 100% and 99.7%, partition 100% and 100% | S11 |

## What is closed and what is open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model; the full RTL at both levels with `WAYS` = 16;
the self-checking testbench, whose twelve runs pass against the model on
every output every cycle, and the directed benches; constraints for the
three modes at both levels, with the partition's port budgets read from the
top's placed timing; synthesis with the cell estimates corrected; the
partition through clock tree and global routing with timing met at both
corners; the project's own scripts for scan shift, MBIST and four-state
reset simulation of the netlists, structure, clock tree and flat timing,
each shown failing on a bad input; early sign-off at both levels; CI on a
clean clone, 9 of 9 steps in 20 minutes (run S15).

Open, each with its figure in `signoff/pending`:

- neither level's placed timing is within -50 ps yet: with the budgets
  derived from the top, the partition reads -50.8 ps (run 20) and the top
  on it -58.3 ps (run 21), on the scan path between partitions, which the
  flow times at the core clock, and the raw `rst_n` into the north band;
- the region tables' address, ce and we pass the port steering before their
  BIST mux, against the one-mux rule;
- the top's own bench alone catches 76.7% of the top's mutants, below what a
  release needs;
- detailed routing, GDS, the full sign-off run in every mode, flat timing on
  extracted parasitics, insertion and skew across both levels, power and IR
  drop have not been measured on a routed database; the partition's first
  detailed route (run 17) had not converged when this commit was made;
- flat timing of the placed views times the scan path between partitions in
  func mode (-477.3 ps);
- RTL freeze is not declared.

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
| `runs/` | table of runs, run records, layout pictures and report excerpts |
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
| `make test` | the test command: function sign-off at both levels, the partition's flow through global placement, early sign-off at both levels, and the floorplan and scan target check (CI runs it through `.ci/run`) |
| `make place-btb_bank` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make cts-btb_bank`, `groute-btb_bank`, `route-btb_bank`, `final-btb_bank` | clock tree, global route, detailed route and hand-off views (netlist, DEF, SPEF, GDS) of the partition |
| `make abstract-btb_bank` | the partition's LEF and one Liberty per corner, each corner in its own session (`ABSTRACT_STAGE` = place, cts or route) |
| `make place-iridium_btb` | the top level on the partition's abstract |
| `make budgets`, `make budgets-update` | the partition's port budgets from the top's placement, and their copy into the partition's SDC |
| `make units-btb_bank`, `make units-iridium_btb` | cell count of each unit, from a synthesis that keeps the hierarchy |
| `make scan-sim`, `mbist-sim`, `reset-sim` | scan shift through every chain, the MBIST march and the four-state reset check on the netlists (`SIM_STAGE` picks the database) |
| `make check-structure-<level>`, `clock-tree`, `flat-sta` | read capture, BIST muxes, hold buffers, SLVT share, utilization, channels and chains; insertion and skew across levels; flat timing in every mode and corner |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
