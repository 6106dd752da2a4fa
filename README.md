# Iridium-BTB

Iridium-BTB is the thread-partitioned branch target buffer of a four-thread SMT
core. It takes two fetch lookups a cycle and returns a 48-bit predicted target
for each seven cycles later, learns from branch-resolution updates, and shares
its 8,192 entries among the four threads by way quotas that a hardware
controller moves at run time. It is built on ASAP7 at 1.0 GHz as the top level
`iridium_btb` around four copies of the hardened partition `btb_bank`, with 34
SRAM macros (32 `fakeram7_64x256` in the banks, two `fakeram7_256x34` region
tables at the top).

![placed partition](runs/img/btb_bank_place_small.png)

The design is **not signed off**. The figures below come from commit
`765b6e3`; each names the run that produced it (runs/runs.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | partition placed: worst slack +16.9 ps, TNS 0 | run 5 |
| | | top placed: see the run table (not yet within -50 ps) | run 6 |
| hold at SS and FF, 8 ps | no hold violation | not measured (no clock tree yet) | -- |
| port budgets | fetch 400/450 ps, update 550 ps, AXI4-Lite 900 ps two cycles, scan 4 ns | in the SDC; early sign-off passes at both levels | S6 |
| lookup to prediction | at most 7 cycles | 7 on every port and bank | S2 |
| throughput, sustained workload | 1.5 lookups a cycle | 1.630 | S2 |
| MBIST march over 34 macros | at most 4,000 cycles, pass/fail per macro | 2,565 cycles; planted fault found in its bit | S2 |
| insertion delay, skew | 595 ps, 100 ps across both levels | not measured (no clock tree yet) | -- |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of cells | not measured / see run 5 record | -- |
| partition utilization | 52% | 50% placed, about 52% estimated after clock tree and repair | run 5 |
| top channels | at most 12 um | 11.8 um | run 6 |
| static IR drop | 2% per rail (1.0% partition, 1.0% top) | not measured | -- |
| scan | 8 chains per partition and 8 top segments, within 10% | partition 8 x 696-697 flops, top 8 x 343-344 | run 5, 6 |
| cells | 22,000 per partition, 14,000 top | about 23,900 and 13,990 after synthesis | run 1, 2 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30 (18 of 20), partition 30 of 30 (20 of 20), with the directed benches | S7, S8 |

## What is closed and what is open

Closed: the specification, interface,
design review and integration notes in `doc/`; the reference model; the full
RTL at both levels with `WAYS` = 16; the self-checking testbench, whose twelve
runs pass against the model on every output every cycle; constraints for the
three modes at both levels; synthesis, floorplan, scan and placement of the
partition within its timing target, and of the top with its timing open;
early sign-off at both levels; CI on a clean clone (run S9).

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- four surviving mutants at the top have no test yet (runs S7 record), and
  the design's own bench alone catches 73% and 80%, below what a release
  needs;
- the top's placed timing (run 6 and later rows of the run table);
- clock trees, routing, GDS, the full sign-off run, flat timing, coverage,
  power and IR drop, and the project's own scripts for scan shift, MBIST on
  the netlist, four-state reset, insertion and skew, hold-buffer and SLVT
  shares: none of these has been run yet;
- the cell estimates of the specification are not corrected yet (the
  partition is about 9% over its estimate).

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
SIGNOFF PASS signs the design off. The flow needs OpenROAD, Yosys with
`read_slang`, Verilator 5, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and `jq`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: function sign-off at both levels, the partition's flow through global placement, early sign-off at both levels, and the floorplan and scan target check (CI runs it through `.ci/run`) |
| `make place-btb_bank` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make abstract-btb_bank` | the partition's LEF and one Liberty per corner, each corner in its own session |
| `make place-iridium_btb` | the top level on the partition's abstract |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
