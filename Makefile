include tools/tools.mk

BUILD = build/flow
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/grodno/base
RTL ?= $(wildcard rtl/*.sv)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = flow/config.mk flow/pin_order.csv flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
                   flow/keepout.tcl flow/pdn.tcl flow/tapcell.tcl flow/scan_replace.tcl flow/scan_cells.tcl

.PHONY: all synth floorplan global_place detailed_place placed placed_timing check_floorplan check_grid early ci clean FORCE
.DELETE_ON_ERROR:

all: placed

synth: $(BUILD)/synth/grodno.v
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
detailed_place: $(RESULTS)/3_place.odb
placed: $(BUILD)/placed.def

# a stage reruns only when the content of its inputs changes
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/synth/grodno.v $(CONSTRAINTS) $(FLOORPLAN_INPUTS)))
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl))
$(eval $(call stamp,detailed_place,$(RESULTS)/3_3_place_gp.odb))
$(eval $(call stamp,placed,$(RESULTS)/3_place.odb))

$(BUILD)/synth/grodno.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(THREADS) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(ORFS) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(BUILD)/stamps/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(BUILD)/stamps/detailed_place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/placed.def: $(BUILD)/stamps/placed.sha
	DEF_FROM=$(RESULTS)/3_place.odb DEF_TO=$@ $(WRITE_DEF)

check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk --pin-order flow/pin_order.csv

check_grid: $(BUILD)/placed.def
	CHECK_DB=$(RESULTS)/3_place.odb $(CHECK_GRID)

# constraints and taps of the placed design, before routing
early: $(BUILD)/placed.def
	signoff run signoff/grodno.toml --early $(BUILD)/placed.def --out $(BUILD)/early -j $(THREADS)

# landing checks: sources and bench, the flow through placement with its own checks, early sign-off
ci:
	signoff run signoff/grodno.toml --only lock,design,bench -j $(THREADS)
	$(MAKE) placed check_floorplan check_grid early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/placed.def

# placed timing at the slow corner, one report for each mode
placed_timing: $(BUILD)/placed.def
	for mode in func bist shift; do \
	  MODE=$$mode PLACED_DEF=$(BUILD)/placed.def openroad -no_init -threads $(THREADS) -exit flow/placed_timing.tcl \
	    > $(BUILD)/placed_timing_$$mode.rpt 2>&1 || exit 1; \
	done
