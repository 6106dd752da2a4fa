# Physical design flow, included by the root Makefile.
# Stages per level: synth, floorplan, scan, power, gplace, place, cts, groute,
# route, eco and final. Each stage writes build/<level>/<stage>.odb; final writes
# the hand-off views under build/<level>/final. CI stops at gplace, which
# checks constraints, macros and supplies.

FLOW_DIR ?= flow
BUILD ?= build
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_THREADS ?= 4

DESIGN_JSON_btb_bank ?= designs/btb_bank.json
DESIGN_JSON_iridium_btb ?= design.json
SDC_btb_bank ?= constraints/btb_bank.sdc
SDC_iridium_btb ?= constraints/iridium_btb.sdc

# The database that final reads: the ECO stage's at the partition, and at the
# top the last ECO step's, which routes long nets on failing paths and nets
# near the slew limit again on the upper layers (eco_reroute.tcl)
FINAL_FROM_btb_bank ?= eco
FINAL_FROM_iridium_btb ?= eco_reroute

# Congested gcells that global routing may leave to the detailed router. The
# top's spine kept 54 overflow after 50 iterations (run 39), all on the
# spine's vertical layers.
GROUTE_CONGESTED_LIMIT_btb_bank ?= 0
GROUTE_CONGESTED_LIMIT_iridium_btb ?= 200

# Router markers that a level's route may leave to sign-off, and rounds of the
# route stage's marker repair. The top's route (run 41) ends its 64 passes on
# one M6 short, where req_tag[65] runs 15 nm into u_bank1's edge; a repair
# round under an obstruction ran 30 minutes and still left one short there.
ROUTE_MARKER_LIMIT_btb_bank ?= 0
ROUTE_MARKER_LIMIT_iridium_btb ?= 1
ROUTE_REPAIR_ROUNDS_btb_bank ?= 2
ROUTE_REPAIR_ROUNDS_iridium_btb ?= 0

# A second ECO step on the routed database, after the Vt swaps: hold buffers,
# setup sizing and clock leaf sizing, placed and routed incrementally. The
# top's hold at FF read -1.3 ps in the swaps' session and -13.4 ps at sign-off
# (run 41), on the update inputs. At the partition it repairs hold on a scan
# path and the slews of one buffer's 111 loads (run 44). The Vt swaps then
# run once more on the repaired database (log eco_again), on a fresh
# extraction of its new wires.
ECO_REPAIR_btb_bank ?= $(FLOW_DIR)/stage/eco_repair.tcl
ECO_REPAIR_iridium_btb ?= $(FLOW_DIR)/stage/eco_repair.tcl

# The partition's views. The top is laid out up to its route on the early
# views, from the partition's clock tree stage (EARLY_STAGE), so that its
# layout runs beside the partition's route; its ECO steps, final stage and
# sign-off read the views of the partition's ECO'd layout (ABSTRACT_STAGE),
# with its netlist and GDS. The two LEF files must agree, since the top's
# database holds the early one (checked before the top's ECO stage).
ABSTRACT_STAGE ?= eco
EARLY_STAGE ?= cts
BLOCK_VIEWS := $(BUILD)/btb_bank/abstract
EARLY_VIEWS := $(BUILD)/btb_bank/early
BLOCK_LIBS = $(foreach corner,SS FF TT,$(1)/btb_bank_$(corner).lib)

# the views that a top stage reads: the early ones up to its route
LAYOUT_STAGES := floorplan scan power gplace place cts groute route
stage_views = $(if $(filter iridium_btb,$(1)),$(if $(filter $(LAYOUT_STAGES),$(2)),$(EARLY_VIEWS),$(BLOCK_VIEWS)),$(BLOCK_VIEWS))

FLOW_LIBRARY := $(wildcard $(FLOW_DIR)/lib/*.tcl)

# A stage depends on the contents of its scripts, settings, RTL and SDC: each
# input has a checksum stamp that changes only when the file does.
sums = $(addprefix $(BUILD)/$(1)/stamps/,$(addsuffix .sum,$(2)))
.PHONY: FORCE
FORCE:

# run one stage script: level, script, log name, and for the ECO script the
# stage whose database it starts from (route when empty)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(call stage_views,$(1),$(3)) FINAL_FROM=$(FINAL_FROM_$(1)) ECO_FROM=$(4) \
	GROUTE_CONGESTED_LIMIT=$(GROUTE_CONGESTED_LIMIT_$(1)) \
	ROUTE_MARKER_LIMIT=$(ROUTE_MARKER_LIMIT_$(1)) ROUTE_REPAIR_ROUNDS=$(ROUTE_REPAIR_ROUNDS_$(1)) \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/runtime.txt; \
	echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

# The ECO repair step, tried again while its route stops on a new pin
# without an access point (DRT-1231): each attempt routes the nets of the
# pins that the earlier ones recorded (build/<level>/eco/access_pins.txt).
ECO_ATTEMPTS ?= 3
define run_eco_repair
	@for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  pins=$$(cat $(BUILD)/$(1)/eco/access_pins.txt 2>/dev/null | wc -l); \
	  $(MAKE) --no-print-directory eco-repair-once-$(1) ECO_REPAIR_SCRIPT=$(2) && exit 0; \
	  now=$$(cat $(BUILD)/$(1)/eco/access_pins.txt 2>/dev/null | wc -l); \
	  [ "$$now" -gt "$$pins" ] || exit 1; \
	  echo "$(1) eco_repair: attempt $$attempt stopped on a pin without an access point; again"; \
	  cp $(BUILD)/$(1)/logs/eco_repair.log $(BUILD)/$(1)/logs/eco_repair_$$attempt.log; \
	done; exit 1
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

# cell count of each unit, from a synthesis that keeps the hierarchy
$(BUILD)/$(1)/units/reports/synth_units.rpt: $$(call sums,$(1),$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/$(1)/setup.tcl $$(DESIGN_JSON_$(1)) $$($(1)_RTL))
	@mkdir -p $(BUILD)/$(1)/units/reports
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1)/units DESIGN_JSON=$$(DESIGN_JSON_$(1)) FLOW_HOME=$(FLOW_HOME) SYNTH_UNITS=1 \
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(BUILD)/$(1)/units/synth_units.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/units/synth_units.log; exit 1; }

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

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $$(call sums,$(1),$(FLOW_DIR)/$(1)/cts.tcl $(FLOW_DIR)/clock/rams.tcl $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1)/cts.tcl,cts)

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/cts.odb $$(call sums,$(1),$(FLOW_DIR)/stage/groute.tcl $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/stage/groute.tcl,groute)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/groute.odb $$(call sums,$(1),$(FLOW_DIR)/stage/route.tcl $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/stage/route.tcl,route)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.odb $$(call sums,$(1),$(FLOW_DIR)/stage/eco.tcl $$(ECO_REPAIR_$(1)) $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/stage/eco.tcl,eco)
	$$(if $$(ECO_REPAIR_$(1)),$$(call run_eco_repair,$(1),$$(ECO_REPAIR_$(1))))
	$$(if $$(ECO_REPAIR_$(1)),$$(call run_stage,$(1),$(FLOW_DIR)/stage/eco.tcl,eco_again,eco))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/$(FINAL_FROM_$(1)).odb $$(call sums,$(1),$(FLOW_DIR)/stage/final.tcl $(FLOW_DIR)/lib/stream.py $$(SDC_$(1)) $$($(1)_SETUP))
	$$(call run_stage,$(1),$(FLOW_DIR)/stage/final.tcl,final)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $(FLOW_DIR)/lib/image.tcl
	@DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=place QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui $(FLOW_DIR)/lib/image.tcl < /dev/null > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }

# one attempt of the ECO repair step, for run_eco_repair
.PHONY: eco-repair-once-$(1)
eco-repair-once-$(1):
	$$(call run_stage,$(1),$$(ECO_REPAIR_SCRIPT),eco_repair)

.PHONY: synth-$(1) units-$(1) floorplan-$(1) scan-$(1) power-$(1) gplace-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1)
.PHONY: image-$(1) check-floorplan-$(1) clean-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
units-$(1): $(BUILD)/$(1)/units/reports/synth_units.rpt
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
power-$(1): $(BUILD)/$(1)/power.odb
gplace-$(1): $(BUILD)/$(1)/gplace.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
groute-$(1): $(BUILD)/$(1)/groute.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final/$(1).gds
image-$(1): $(BUILD)/$(1)/place.png

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) ODB=$(BUILD)/$(1)/place.odb FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call level_rules,btb_bank))
$(eval $(call level_rules,iridium_btb))

# The top reads the partition's early views up to its route, and the final
# ones from its ECO stage on, each by content.
$(BUILD)/iridium_btb/floorplan.odb: $(call sums,iridium_btb,$(EARLY_VIEWS)/btb_bank.lef $(call BLOCK_LIBS,$(EARLY_VIEWS)) $(FLOW_DIR)/iridium_btb/blockages.tcl)
$(BUILD)/iridium_btb/eco.odb: $(call sums,iridium_btb,$(BLOCK_VIEWS)/btb_bank.lef $(call BLOCK_LIBS,$(BLOCK_VIEWS))) | check-block-lef
$(BUILD)/iridium_btb/final/iridium_btb.gds: $(call sums,iridium_btb,$(BLOCK_VIEWS)/btb_bank.gds $(BLOCK_VIEWS)/btb_bank.v)

# the top's last ECO step, on the ECO stage's database
$(BUILD)/iridium_btb/eco_reroute.odb: $(BUILD)/iridium_btb/eco.odb $(call sums,iridium_btb,$(FLOW_DIR)/stage/eco_reroute.tcl $(SDC_iridium_btb) $(iridium_btb_SETUP) $(BLOCK_VIEWS)/btb_bank.lef $(call BLOCK_LIBS,$(BLOCK_VIEWS)))
	$(call run_stage,iridium_btb,$(FLOW_DIR)/stage/eco_reroute.tcl,eco_reroute)

.PHONY: eco_reroute-iridium_btb
eco_reroute-iridium_btb: $(BUILD)/iridium_btb/eco_reroute.odb

# The top's database holds the partition's early LEF: the final one must be
# the same file (outline, pins and obstruction), which sign-off's macro check
# also compares. The obstruction is the whole outline on each occupied layer
# (write_block_lef), since the box of the shapes grows by the fill cells at
# the partition's edge (run 47: 96 nm at the north edge).
# The check is an order-only prerequisite of the ECO stage: it runs each
# time make looks at eco.odb, and fails the build, but being phony it would
# otherwise make eco.odb out of date at every make that reads it, and each
# of make signoff's own checks started the ECO stage again (run 56).
.PHONY: check-block-lef
check-block-lef: $(EARLY_VIEWS)/btb_bank.lef $(BLOCK_VIEWS)/btb_bank.lef scripts/check_block_lef.sh
	scripts/check_block_lef.sh $(EARLY_VIEWS)/btb_bank.lef $(BLOCK_VIEWS)/btb_bank.lef

# the top's band regions
$(BUILD)/iridium_btb/gplace.odb $(BUILD)/iridium_btb/place.odb $(BUILD)/iridium_btb/cts.odb $(BUILD)/iridium_btb/groute.odb: $(call sums,iridium_btb,$(FLOW_DIR)/iridium_btb/bands.tcl)

# the top's spine repeaters
$(BUILD)/iridium_btb/place.odb: $(call sums,iridium_btb,$(FLOW_DIR)/iridium_btb/repeaters.tcl)

# the top's clock trunk
$(BUILD)/iridium_btb/cts.odb: $(call sums,iridium_btb,$(FLOW_DIR)/clock/trunk.tcl)

# Each timing view is written in a session of its own: with several corners
# loaded, the fast view gets the slow clock-to-output. The views' SDC has no
# driving cell, which write_timing_model would add into every arc.
# abstract_rules: views folder, stage, log prefix
define abstract_rules
$(1)/btb_bank.lef: $(BUILD)/btb_bank/$(2).odb $(call sums,btb_bank,$(FLOW_DIR)/btb_bank/abstract.tcl $(FLOW_DIR)/lib/stream.py $(btb_bank_SETUP))
	@mkdir -p $(1)
	grep -v 'set_driving_cell' $(SDC_btb_bank) > $(1)/btb_bank_views.sdc
	@for corner in SS FF TT LEF; do \
	  DESIGN=btb_bank BUILD_DIR=$(BUILD)/btb_bank SDC=$(1)/btb_bank_views.sdc ABSTRACT_STAGE=$(2) \
	  VIEW=$$$$corner BLOCK_VIEWS=$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/btb_bank/abstract.tcl \
	    > $(BUILD)/btb_bank/logs/$(3)_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/btb_bank/logs/$(3)_$$$$corner.log; exit 1; }; \
	done

# the other files of the same sessions
$(call BLOCK_LIBS,$(1)) $(if $(filter route eco,$(2)),$(1)/btb_bank.gds $(1)/btb_bank.v): $(1)/btb_bank.lef ;
endef
$(eval $(call abstract_rules,$(BLOCK_VIEWS),$(ABSTRACT_STAGE),abstract))
$(eval $(call abstract_rules,$(EARLY_VIEWS),$(EARLY_STAGE),early))

.PHONY: abstract-btb_bank early-btb_bank
abstract-btb_bank: $(BLOCK_VIEWS)/btb_bank.lef
early-btb_bank: $(EARLY_VIEWS)/btb_bank.lef

# the partition's port allowances, one corner a session
ALLOWANCES := $(BUILD)/btb_bank/reports/allowance_SS.tsv $(BUILD)/btb_bank/reports/allowance_FF.tsv
$(BUILD)/btb_bank/reports/allowance_%.tsv: $(BUILD)/btb_bank/final/btb_bank.gds $(FLOW_DIR)/btb_bank/allowance.tcl
	DESIGN=btb_bank BUILD_DIR=$(BUILD)/btb_bank SDC=$(SDC_btb_bank) FLOW_CORNERS=$* \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/btb_bank/allowance.tcl > $(BUILD)/btb_bank/logs/allowance_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/btb_bank/logs/allowance_$*.log; exit 1; }

# partition port budgets from both levels' timing
$(BUILD)/iridium_btb/reports/budgets.rpt: $(BUILD)/iridium_btb/place.odb $(FLOW_DIR)/iridium_btb/budgets.tcl $(ALLOWANCES)
	DESIGN=iridium_btb BUILD_DIR=$(BUILD)/iridium_btb SDC=$(SDC_iridium_btb) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) BUDGET_STAGE=place FLOW_CORNERS="SS FF" \
	ALLOWANCE_SS=$(word 1,$(ALLOWANCES)) ALLOWANCE_FF=$(word 2,$(ALLOWANCES)) \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/iridium_btb/budgets.tcl > $(BUILD)/iridium_btb/logs/budgets.log 2>&1 \
	  || { tail -20 $(BUILD)/iridium_btb/logs/budgets.log; exit 1; }

.PHONY: budgets
budgets: $(BUILD)/iridium_btb/reports/budgets.rpt

# Copy budgets into the partition's SDC, between its generated-section markers.
define copy_budgets
	awk -v generated=$(1) \
	  '/^# begin generated budgets/ {print; while ((getline line < generated) > 0) print line; skip = 1; next} \
	   /^# end generated budgets/ {skip = 0} !skip' $(SDC_btb_bank) > $(SDC_btb_bank).new
	grep -q '^# end generated budgets' $(SDC_btb_bank).new
	mv $(SDC_btb_bank).new $(SDC_btb_bank)
endef
.PHONY: budgets-update
budgets-update: $(BUILD)/iridium_btb/reports/budgets.rpt
	$(call copy_budgets,$(BUILD)/iridium_btb/reports/btb_bank_budgets.sdc)
