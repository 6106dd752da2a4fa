# Physical design flow, included by the root Makefile.
# Stages per level: synth, floorplan, scan, power, gplace, place, then cts,
# route and final (not written yet). Each stage writes build/<level>/<stage>.odb.
# CI stops at gplace, which checks constraints, macros and supplies.

FLOW_DIR ?= flow
BUILD ?= build
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_THREADS ?= 4

DESIGN_JSON_btb_bank ?= designs/btb_bank.json
DESIGN_JSON_iridium_btb ?= design.json
SDC_btb_bank ?= constraints/btb_bank.sdc
SDC_iridium_btb ?= constraints/iridium_btb.sdc

# the partition's views that the top is placed on
ABSTRACT_STAGE ?= place
BLOCK_VIEWS := $(BUILD)/btb_bank/abstract

FLOW_LIBRARY := $(wildcard $(FLOW_DIR)/lib/*.tcl)

# A stage depends on the contents of its scripts, settings, RTL and SDC: each
# input has a checksum stamp that changes only when the file does.
sums = $(addprefix $(BUILD)/$(1)/stamps/,$(addsuffix .sum,$(2)))
.PHONY: FORCE
FORCE:

# run one stage script: level, script, log name
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

define level_rules
$(1)_RTL = $$(shell jq -r '.files[]' $$(DESIGN_JSON_$(1)) 2>/dev/null)
$(1)_SETUP = $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_LIBRARY)

$(BUILD)/$(1)/stamps/%.sum: % FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@

$(BUILD)/$(1)/synth.v: $$(call sums,$(1),$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/$(1)/setup.tcl $$(DESIGN_JSON_$(1)) $$($(1)_RTL))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) DESIGN_JSON=$$(DESIGN_JSON_$(1)) FLOW_HOME=$(FLOW_HOME) \
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "synth $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt; \
	echo "$(1) synth: $$$$(( $$$$(date +%s) - start )) s"

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v $$(call sums,$(1),$(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/$(1)/pins.tcl $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1)/floorplan.tcl,floorplan)

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/floorplan.odb $$(call sums,$(1),$(FLOW_DIR)/scan/swap.tcl $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/scan/swap.tcl,scan)

$(BUILD)/$(1)/power.odb: $(BUILD)/$(1)/scan.odb $$(call sums,$(1),$(FLOW_DIR)/$(1)/power.tcl $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1)/power.tcl,power)

$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/power.odb $$(call sums,$(1),$(FLOW_DIR)/$(1)/gplace.tcl $(FLOW_DIR)/$(1)/pins.tcl $(FLOW_DIR)/scan/stitch.tcl $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1)/gplace.tcl,gplace)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/gplace.odb $$(call sums,$(1),$(FLOW_DIR)/$(1)/place.tcl $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1)/place.tcl,place)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $(FLOW_DIR)/lib/image.tcl
	@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=place QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui $(FLOW_DIR)/lib/image.tcl < /dev/null > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) power-$(1) gplace-$(1) place-$(1) image-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
power-$(1): $(BUILD)/$(1)/power.odb
gplace-$(1): $(BUILD)/$(1)/gplace.odb
place-$(1): $(BUILD)/$(1)/place.odb
image-$(1): $(BUILD)/$(1)/place.png

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) ODB=$(BUILD)/$(1)/place.odb FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call level_rules,btb_bank))
$(eval $(call level_rules,iridium_btb))

# the top reads the partition's abstract
$(BUILD)/iridium_btb/floorplan.odb: $(BLOCK_VIEWS)/btb_bank.lef

# the top's band regions
$(BUILD)/iridium_btb/gplace.odb $(BUILD)/iridium_btb/place.odb: $(call sums,iridium_btb,$(FLOW_DIR)/iridium_btb/bands.tcl)

# Each timing view is written in a session of its own: with several corners
# loaded, the fast view gets the slow clock-to-output. The views' SDC has no
# driving cell, which write_timing_model would add into every arc.
$(BLOCK_VIEWS)/btb_bank.lef: $(BUILD)/btb_bank/$(ABSTRACT_STAGE).odb $(call sums,btb_bank,$(FLOW_DIR)/btb_bank/abstract.tcl $(btb_bank_SETUP))
	@mkdir -p $(BLOCK_VIEWS)
	grep -v 'set_driving_cell' $(SDC_btb_bank) > $(BLOCK_VIEWS)/btb_bank_views.sdc
	@for corner in SS FF TT LEF; do \
	  DESIGN=btb_bank BUILD_DIR=$(BUILD)/btb_bank SDC=$(BLOCK_VIEWS)/btb_bank_views.sdc ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  VIEW=$$corner BLOCK_VIEWS=$(BLOCK_VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/btb_bank/abstract.tcl \
	    > $(BUILD)/btb_bank/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/btb_bank/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: abstract-btb_bank
abstract-btb_bank: $(BLOCK_VIEWS)/btb_bank.lef
