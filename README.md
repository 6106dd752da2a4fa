# Iridium-BTB

Iridium-BTB is the thread-partitioned branch target buffer of a four-thread SMT
core. It takes two fetch lookups a cycle and returns a 48-bit predicted target
for each seven cycles later, learns from branch-resolution updates, and shares
its 8,192 entries among the four threads by way quotas that a hardware
controller moves at run time. It is built on ASAP7 at 1.0 GHz as the top level
`iridium_btb` around four copies of the hardened partition `btb_bank`, with 34
SRAM macros (32 `fakeram7_64x256` in the banks, two `fakeram7_256x34` region
tables at the top).

<img src="runs/img/iridium_btb_place_run32.png" alt="placed top level, run 32" width="480">

The design is **not signed off**. The figures below come from commit
`05cbf0b` and the commits before it; each names the run that produced it
(runs/runs.rst). The picture is the top level of run 32, placed on the
routed partition: the four partitions around the spine, the region tables
and fetch logic above them, the quota, bus and MBIST logic in the south band.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty; placed within -50 ps | partition placed with the budgets derived from the top: -27.5 ps, TNS -0.5 ns; with port buffers -42.9 ps | 31, 33 |
| | | top placed: -9.8 ps, TNS -0.1 ns; on the routed partition -7.9 ps | 30, 32 |
| | | routed partition at sign-off: setup -69.0 ps in func and mbist (request inputs, 53 endpoints) | S17 |
| | | top after its clock tree: -33.9 ps | 34 |
| hold at SS and FF, 8 ps | no violation | routed partition: passes at sign-off; top after its clock tree: -42.0 ps at FF (`mbist_en` input) | S17, 34 |
| port budgets | fetch 400/450 ps, update 550 ps, AXI4-Lite 900 ps two cycles, scan 4 ns | top SDC as specified; partition budgets one per pin, setup and hold, from the top's timing | 30 |
| lookup to prediction | at most 7 cycles | 7 on every port and bank | S16 |
| throughput, sustained workload | 1.5 lookups a cycle | 1.614 | S16 |
| MBIST march over 34 macros | at most 4,000 cycles, pass/fail per macro | 2,566 cycles; planted faults found in their bits | S16 |
| insertion delay, skew | 595 ps, 100 ps across both levels | partition alone routed: 208 to 246 ps at the registers, SRAMs 204 to 209 ps; top tree: 513 to 588 ps at its registers, partition clock pins balanced by the partition's clock tree path; not yet measured across levels on extracted parasitics | 28, 34 |
| hold buffers, SLVT share | under 10% of cell area, at most 32% of cells | partition 0.1% and 6.8%; top 1.2% and 11.3% | 28, 34 |
| partition utilization | 52% | 50.7% routed, without fill | 28 |
| top channels | at most 12 um | spine 11.80, east-west 11.75, strips 11.80 and 11.82 um from the die edge | 15 |
| static IR drop | 2% per rail (1.0% partition, 1.0% top) | partition passes sign-off's ir check; top not measured | S17 |
| scan | 8 chains per partition and 8 top segments, within 10% | partition 8 x 697-698; shift simulation through every chain passes on the routed partition | 28 |
| read data and BIST muxes | read data drives only its capture flop; one BIST mux per macro input | partition routed: both pass; the region tables' address, ce and we fail the one-mux rule | 28, 15 |
| cells | 24,000 per partition, 17,000 top (corrected from 22,000 and 14,000) | 24,025 and 17,078 after synthesis, without ABC's buffers | 7, 15 |
| mutants | 26 of 30, 14 of 20 control | the top's own bench alone: 30 of 30, 19 of 20; partition 30 of 30 at sign-off | S16, S17 |
| coverage | 90% of lines and branches | partition passes at sign-off; top 100% and 99.7% | S17, S11 |
| sign-off | SIGNOFF PASS at both levels | partition: 25 checks pass (drc, lvs, ir, gatesim 24 of 24 among them), slack and electrical (port buffers) open; top not run | S20 |

## What is closed and what is open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model; the full RTL at both levels with `WAYS` = 16;
the self-checking testbench, whose twelve runs pass against the model on
every output every cycle and alone catch 30 of 30 mutants; constraints for
the three modes at both levels, with the partition's setup and hold budgets
read from the top's placed timing; synthesis with the cell estimates
corrected; both levels placed within -50 ps at the slow corner; the
partition through detailed routing (no DRC markers) and GDS, and its first
full sign-off run; the top's clock tree on the routed partition; the
project's own scripts for scan shift, MBIST and four-state reset simulation
of the netlists, structure, clock tree and flat timing, each shown failing
on a bad input; `make signoff`, which builds both levels to GDS and runs the
sign-off and those scripts; CI on a clean clone.

Open, each with its figure in `signoff/pending`:

- the routed partition misses setup by 69.0 ps on the request inputs in
  func and mbist; it was built with older budgets and without port
  buffers, both of which the flow now has (run 33, not yet routed);
- the top's global route did not remove its overflow, which sits where the
  spine meets the north band, inside the north partitions' blockages
  (run 34); so the top has no detailed route, GDS, sign-off, flat timing on
  extracted parasitics or insertion and skew across levels yet, and its
  clock tree stage left hold at -42.0 ps;
- the region tables' address, ce and we pass the port steering before their
  BIST mux, against the one-mux rule;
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
| `make test` | the test command: function sign-off at both levels, the partition's flow through global placement, early sign-off at both levels, and the floorplan and scan target check (CI runs it through `.ci/run`) |
| `make place-btb_bank` | synthesis, floorplan, scan, power grid and placement of the partition |
| `make cts-btb_bank`, `groute-btb_bank`, `route-btb_bank`, `final-btb_bank` | clock tree, global route, detailed route and hand-off views (netlist, DEF, SPEF, GDS) of the partition |
| `make abstract-btb_bank` | the partition's LEF and one Liberty per corner, each corner in its own session (`ABSTRACT_STAGE` = place, cts or route) |
| `make place-iridium_btb`, `cts-iridium_btb`, ..., `final-iridium_btb` | the top level on the partition's abstract, from the routed partition by default (`ABSTRACT_STAGE`) |
| `make budgets`, `make budgets-update` | the partition's port budgets from the top's placement, and their copy into the partition's SDC |
| `make units-btb_bank`, `make units-iridium_btb` | cell count of each unit, from a synthesis that keeps the hierarchy |
| `make scan-sim`, `mbist-sim`, `reset-sim` | scan shift through every chain, the MBIST march and the four-state reset check on the netlists (`SIM_STAGE` picks the database) |
| `make check-structure-<level>`, `clock-tree`, `flat-sta` | read capture, BIST muxes, hold buffers, SLVT share, utilization, channels and chains; insertion and skew across levels; flat timing in every mode and corner |
| `make signoff` | both levels from the checkout to GDS, the sign-off command at each level, and the project's own checks on the routed databases |
| `make lint` | Verilator lint of the RTL |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
