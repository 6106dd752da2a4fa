# Iridium-BTB: simulation, flow and sign-off entry points
SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all test lint sim signoff-early scan-sim mbist-sim reset-sim netlist-sims-bad check-pin-tracks clean

all: place-iridium_btb

include flow/flow.mk
include flow/views.mk

# Verilator lint of the RTL, with the kit cells' behavioural models
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module iridium_btb \
	  tb/cells/ICGx1_ASAP7_75t_R.sv tb/btb_fault_pkg.sv tb/models/*.sv $(shell jq -r '.files[]' design.json)

# Sign-off groups that need only the sources, at both levels
signoff-function:
	$(SIGNOFF) run signoff/btb_bank.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/iridium_btb.toml --only lock,design,bench,mutants,coverage

# Constraints and taps before routing, at both levels
signoff-early: $(BUILD)/btb_bank/place.odb $(BUILD)/iridium_btb/synth.v
	$(SIGNOFF) run signoff/btb_bank.toml --early $(BUILD)/btb_bank/place.odb
	$(SIGNOFF) run signoff/iridium_btb.toml --early $(BUILD)/iridium_btb/synth.v

# Netlist simulations in Icarus: scan shift through every chain, the MBIST march, and the
# four-state reset check. They read the placed databases until routed ones exist.
# SIM_TOP_STAGE names the top's stage where its last ECO step comes after the
# partition's (FINAL_FROM_iridium_btb in flow/flow.mk).
SIM_STAGE ?= place
SIM_TOP_STAGE ?= $(SIM_STAGE)
SIM_PARTITION = $(BUILD)/btb_bank/$(SIM_STAGE).odb
SIM_TOP = $(BUILD)/iridium_btb/$(SIM_TOP_STAGE).odb

scan-sim: $(SIM_PARTITION) $(SIM_TOP)
	SIM_DIR=$(BUILD)/sims scripts/scan_shift.sh $(SIM_PARTITION) $(SIM_TOP)

mbist-sim: $(SIM_PARTITION) $(SIM_TOP)
	SIM_DIR=$(BUILD)/sims scripts/mbist_netlist.sh $(SIM_PARTITION) $(SIM_TOP)

reset-sim: $(SIM_PARTITION) $(SIM_TOP)
	SIM_DIR=$(BUILD)/sims scripts/reset_xcheck.sh $(SIM_PARTITION) $(SIM_TOP)

# each of the three must fail on its broken netlist
netlist-sims-bad: $(BUILD)/btb_bank/place.odb $(BUILD)/iridium_btb/place.odb
	BUILD=$(BUILD) tests/cases/scan_shift_bad.sh
	BUILD=$(BUILD) tests/cases/reset_xcheck_bad.sh
	BUILD=$(BUILD) tests/cases/mbist_netlist_bad.sh

# supply shapes beside the tracks of the partition's SRAM pins, and the case it must fail on
check-pin-tracks: $(BUILD)/btb_bank/power.odb
	ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_pin_tracks.tcl
	BUILD=$(BUILD) tests/cases/check_pin_tracks_bad.sh

# the LEF check between the partition's early and final views must fail on a moved pin
block-lef-bad: $(BUILD)/btb_bank/early/btb_bank.lef
	BUILD=$(BUILD) tests/cases/block_lef_bad.sh

# the top's power stage must stop on partitions off its strap pitches
power-axes-bad: $(BUILD)/iridium_btb/scan.odb
	BUILD=$(BUILD) tests/cases/power_axes_bad.sh

# The test command of the README, run by CI
test:
	scripts/ci_test.sh

# Both levels from the checkout to GDS, the sign-off command at each level and the
# project's own checks on the routed databases
.PHONY: signoff
signoff:
	MAKE=$(MAKE) scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*

# The project's own structural and timing targets, beside sign-off
STA ?= sta
CHECK_THREADS ?= 2

# structure of a level's database, at a stage that writes build/<level>/<stage>.odb
STRUCTURE_STAGE ?= place
check-structure-%: $(BUILD)/%/$(STRUCTURE_STAGE).odb
	ODB=$< FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit scripts/check_structure.tcl

# insertion and skew across both levels; with CLOCK_TREE_TOP empty, the partition alone
CLOCK_TREE_BANK ?= $(BUILD)/btb_bank/cts.odb
CLOCK_TREE_TOP ?= $(BUILD)/iridium_btb/cts.odb
clock-tree:
	BANK_ODB=$(CLOCK_TREE_BANK) $(if $(CLOCK_TREE_TOP),TOP_ODB=$(CLOCK_TREE_TOP)) \
	$(if $(CLOCK_TREE_BANK_SPEF),BANK_SPEF=$(CLOCK_TREE_BANK_SPEF)) $(if $(CLOCK_TREE_TOP_SPEF),TOP_SPEF=$(CLOCK_TREE_TOP_SPEF)) \
	BLOCK_VIEWS=$(BLOCK_VIEWS) FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

# flat timing of the hand-off views, every mode at both corners
FLAT_TOP_NETLIST ?= $(BUILD)/iridium_btb/final/iridium_btb.v
FLAT_BANK_NETLIST ?= $(BUILD)/btb_bank/final/btb_bank.v
FLAT_TOP_SPEF ?= $(BUILD)/iridium_btb/final/iridium_btb_{corner}.spef
FLAT_BANK_SPEF ?= $(BUILD)/btb_bank/final/btb_bank_{corner}.spef
flat-sta:
	TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	TOP_SPEF='$(FLAT_TOP_SPEF)' BANK_SPEF='$(FLAT_BANK_SPEF)' LOG_DIR=$(BUILD)/checks/flat_sta \
	FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# must fail on a missing SPEF, an unannotated net, a 400 ps clock, constraints without
# the port budgets' reference register and a hold slack of -0.03 ps
flat-sta-bad:
	BUILD=$(BUILD) tests/cases/flat_sta_bad.sh

# the same on the placed databases, with estimated parasitics and ideal clocks
PLACED_VIEWS := $(BUILD)/checks/placed_views
flat-sta-placed: $(BUILD)/btb_bank/place.odb $(BUILD)/iridium_btb/place.odb
	@for level in btb_bank iridium_btb; do \
	  DESIGN=$$level ODB=$(BUILD)/$$level/place.odb OUT_DIR=$(PLACED_VIEWS) BUILD_DIR=$(PLACED_VIEWS) \
	  BLOCK_VIEWS=$(BLOCK_VIEWS) FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl > $(PLACED_VIEWS)_$$level.log 2>&1 \
	    || { tail -20 $(PLACED_VIEWS)_$$level.log; exit 1; }; \
	done
	TOP_NETLIST=$(PLACED_VIEWS)/iridium_btb.v BANK_NETLIST=$(PLACED_VIEWS)/btb_bank.v \
	TOP_SPEF=$(PLACED_VIEWS)/iridium_btb.spef BANK_SPEF=$(PLACED_VIEWS)/btb_bank.spef CLOCKS=ideal \
	LOG_DIR=$(BUILD)/checks/flat_sta_placed FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# the partition's port budgets against the final top, at every pin of the four copies
BUDGET_CHECK_SDC ?= $(SDC_btb_bank)
BUDGET_CHECK_MODE ?= flow
BUDGET_CHECK_DIR ?= $(BUILD)/checks/budgets
check-budgets:
	TOP_ODB=$(BUILD)/iridium_btb/final/iridium_btb.odb TOP_SPEF='$(BUILD)/iridium_btb/final/iridium_btb_{corner}.spef' \
	BANK_ODB=$(BUILD)/btb_bank/final/btb_bank.odb BANK_SPEF='$(BUILD)/btb_bank/final/btb_bank_{corner}.spef' \
	TOP_SDC=$(SDC_iridium_btb) BANK_SDC=$(BUDGET_CHECK_SDC) BUDGET_MODE=$(BUDGET_CHECK_MODE) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	OUT_DIR=$(BUDGET_CHECK_DIR) FLOW_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_budgets.tcl

# must fail on a partition SDC with one budget too tight
check-budgets-bad:
	BUILD=$(BUILD) MAKE=$(MAKE) tests/cases/check_budgets_bad.sh

# the budgets split again between the final layouts of both levels: the routed partition's
# allowances against the final top's margins (make check-budgets); writes split.sdc for the
# partition's generated section and split.rpt with the ports where no split meets both
budget-split: $(ALLOWANCES)
	python3 scripts/budget_split.py $(ALLOWANCES) $(BUDGET_CHECK_SDC) $(BUDGET_CHECK_DIR)/margins.tsv \
	  $(BUDGET_CHECK_DIR)/split.sdc $(BUDGET_CHECK_DIR)/split.rpt

# the split into the partition's SDC
budget-split-update:
	$(call copy_budgets,$(BUDGET_CHECK_DIR)/split.sdc)

# the specification's partition budget table, from the budgets in the partition's SDC and the
# final top's margins on them (make check-budgets)
budget-table:
	python3 scripts/budget_table.py $(BUDGET_CHECK_SDC) $(BUDGET_CHECK_DIR)/margins.tsv doc/spec.rst

# The top's drc markers that the sign-off command finds on the partitions' SRAM pins, which it
# reads without their LEF pins at the top (signoff/pending): every marker of the rule must lie
# inside an SRAM of a placed partition; and the case it must fail on
DRC_NESTED_RULES ?= M4.W.3
check-drc-nested:
	python3 scripts/check_drc_nested.py $(BUILD)/signoff/iridium_btb/drc/violations.txt \
	  $(BUILD)/iridium_btb/final/iridium_btb.def $(BUILD)/btb_bank/final/btb_bank.def btb_bank \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef fakeram7_64x256 $(DRC_NESTED_RULES)
	tests/cases/drc_nested_bad.sh

.PHONY: clock-tree flat-sta flat-sta-bad flat-sta-placed check-budgets check-budgets-bad budget-split budget-split-update budget-table check-drc-nested
