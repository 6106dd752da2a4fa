# Iridium-BTB: simulation, flow and sign-off entry points
SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all test lint sim signoff-early clean

all: place-iridium_btb

include flow/flow.mk

# Verilator lint of the RTL, with the kit cells' behavioural models
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module iridium_btb \
	  tb/cells/ICGx1_ASAP7_75t_R.sv tb/btb_fault_pkg.sv tb/models/*.sv $(shell jq -r '.files[]' design.json)

# Sign-off groups that need only the sources, at both levels
signoff-function:
	$(SIGNOFF) run signoff/btb_bank.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/iridium_btb.toml --only lock,design,bench,mutants

# Constraints and taps before routing, at both levels
signoff-early: $(BUILD)/btb_bank/place.odb $(BUILD)/iridium_btb/synth.v
	$(SIGNOFF) run signoff/btb_bank.toml --early $(BUILD)/btb_bank/place.odb
	$(SIGNOFF) run signoff/iridium_btb.toml --early $(BUILD)/iridium_btb/synth.v

# The test command of the README, run by CI
test:
	scripts/ci_test.sh

clean:
	rm -rf $(BUILD)/*
