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
`@FIGURES_COMMIT@`; each names the run that produced it (runs/runs.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
@TARGET_ROWS@

## What is closed and what is open

@STATUS@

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
