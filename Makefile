include tools/tools.mk
# settings of the drivers stage, which it alone reads
include flow/drivers.mk

BUILD = build/flow
FLOW_CONFIG = flow/config.mk
SIGNOFF_CONFIG = signoff/grodno.toml
SDC_DIR = constraints
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/grodno/base
RTL ?= $(wildcard rtl/*.sv)
CONSTRAINTS = $(wildcard $(SDC_DIR)/*.sdc)
FINAL = $(BUILD)/final
# settings and scripts of the stages; a speed grade adds its own
FLOW_SETTINGS = flow/config.mk
ROUTE_SETTINGS = flow/route.mk
PLACE_SCRIPTS = flow/scan_stitch.tcl
CTS_SCRIPTS = flow/clock_tree.tcl tools/post_cts.tcl
FLOORPLAN_INPUTS = $(FLOW_SETTINGS) flow/pin_order.csv flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
                   flow/keepout.tcl flow/spares.tcl flow/pdn.tcl flow/tapcell.tcl flow/scan_replace.tcl flow/scan_cells.tcl flow/tracks.tcl

.PHONY: all synth floorplan global_place detailed_place placed placed_timing classes check_floorplan check_grid early ci clean FORCE \
        cts global_route detailed_route eco limits drivers final gds signoff signoff_base picture handoff
.DELETE_ON_ERROR:

all: placed

synth: $(BUILD)/synth/grodno.v
floorplan: $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
detailed_place: $(RESULTS)/3_place.odb
placed: $(BUILD)/placed.def
cts: $(RESULTS)/4_cts.odb
global_route: $(RESULTS)/5_1_grt.odb
detailed_route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_2_eco_timing.odb
limits: $(RESULTS)/5_2_limits.odb
drivers: $(RESULTS)/5_2_eco.odb
final: $(FINAL)/grodno.def
gds: $(FINAL)/grodno.gds

# a stage reruns only when the content of its inputs changes
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/synth/grodno.v $(CONSTRAINTS) $(FLOORPLAN_INPUTS)))
$(eval $(call stamp,global_place,$(RESULTS)/2_floorplan.odb $(FLOW_SETTINGS) $(PLACE_SCRIPTS)))
$(eval $(call stamp,detailed_place,$(RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS)))
$(eval $(call stamp,placed,$(RESULTS)/3_place.odb))
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(ROUTE_SETTINGS) $(CTS_SCRIPTS)))
$(eval $(call stamp,global_route,$(RESULTS)/4_cts.odb $(ROUTE_SETTINGS) flow/global_route.tcl))
$(eval $(call stamp,detailed_route,$(RESULTS)/5_1_grt.odb $(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.odb $(CONSTRAINTS) $(ROUTE_ECO) $(ROUTE_SETTINGS)))
$(eval $(call stamp,limits,$(RESULTS)/5_2_eco_timing.odb $(CONSTRAINTS) flow/eco_limits.tcl flow/loadless.tcl $(ROUTE_SETTINGS) \
  $(CLOCK_ECO)))
$(eval $(call stamp,drivers,$(RESULTS)/5_2_limits.odb $(CONSTRAINTS) flow/eco_drivers.tcl flow/drivers.mk))
$(eval $(call stamp,final,$(RESULTS)/5_2_eco.odb $(ROUTE_SETTINGS) flow/fill_cells.tcl $(FINAL_REPORT)))
$(eval $(call stamp,gds,$(FINAL)/grodno.def flow/finish_gds.sh flow/activ_fill.py flow/metal_fill.py))

$(BUILD)/synth/grodno.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(SDC_DIR)/func.sdc $(THREADS) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(ORFS) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(BUILD)/stamps/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(BUILD)/stamps/detailed_place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/placed.def: $(BUILD)/stamps/placed.sha
	DEF_FROM=$(RESULTS)/3_place.odb DEF_TO=$@ $(WRITE_DEF)

# the floorplan with the scan flops in, whose utilization is the target's
$(BUILD)/floorplan.def: $(RESULTS)/2_floorplan.odb
	DEF_FROM=$< DEF_TO=$@ $(WRITE_DEF)

# own trunk and taps, trees below them, then repair at both corners
$(RESULTS)/4_cts.odb: $(BUILD)/stamps/cts.sha
	$(ORFS) do-4_1_cts do-4_cts

# global route with timing repair at both corners and antenna repair
$(RESULTS)/5_1_grt.odb: $(BUILD)/stamps/global_route.sha
	$(ORFS) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(BUILD)/stamps/detailed_route.sha
	$(ORFS) do-5_2_route

# last timing fixes on the routed database: func, then shift for the hold of scan and tester paths, then func
# again for what the shift round cost
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_ECO)
$(RESULTS)/5_2_eco_timing.odb: $(BUILD)/stamps/eco.sha
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_func ECO_FROM=5_2_route.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/func_flow.sdc ECO_TO=5_2_eco_func.odb \
	  ECO_LIMITS=1
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_shift ECO_FROM=5_2_eco_func.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/shift.sdc ECO_TO=5_2_eco_shift.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_timing ECO_FROM=5_2_eco_shift.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/func_flow.sdc ECO_TO=5_2_eco_timing.odb

# every slew, capacitance and fanout violation left, in each mode at both corners; fails while one is left. A
# level may add a step on the clock tree's drivers (CLOCK_ECO).
CLOCK_ECO ?=
LIMITS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_limits.tcl
$(RESULTS)/5_2_limits.odb: $(BUILD)/stamps/limits.sha
	$(LIMITS_RUN) RUN_LOG_NAME_STEM=5_2_limits_func ECO_FROM=5_2_eco_timing.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/func_flow.sdc \
	  ECO_TO=5_2_limits_func.odb
	$(LIMITS_RUN) RUN_LOG_NAME_STEM=5_2_limits_shift ECO_FROM=5_2_limits_func.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/shift.sdc \
	  ECO_TO=5_2_limits_shift.odb
	$(LIMITS_RUN) RUN_LOG_NAME_STEM=5_2_limits_bist ECO_FROM=5_2_limits_shift.odb ECO_SDC=$(CURDIR)/$(SDC_DIR)/bist.sdc \
	  ECO_TO=$(if $(CLOCK_ECO),5_2_limits_bist.odb,5_2_limits.odb)
	$(if $(CLOCK_ECO),$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_2_clock_slew ECO_FROM=5_2_limits_bist.odb \
	  ECO_SDC=$(CURDIR)/$(SDC_DIR)/func_flow.sdc ECO_TO=5_2_limits.odb)

# weak drivers of long wires on the worst paths into the macros sized up or buffered, where the metal fill costs most
$(RESULTS)/5_2_eco.odb: $(BUILD)/stamps/drivers.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_drivers.tcl RUN_LOG_NAME_STEM=5_2_drivers ECO_FROM=5_2_limits.odb \
	  ECO_SDC=$(CURDIR)/$(SDC_DIR)/func_flow.sdc ECO_TO=5_2_eco.odb

# fill cells, then the netlist, DEF and an extracted timing report
$(FINAL)/grodno.def: $(BUILD)/stamps/final.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fill_cells.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(FINAL_REPORT) RUN_LOG_NAME_STEM=6_report
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.v $(FINAL)/grodno.v
	cp $(RESULTS)/6_final.def $@

# merged GDS, then seal ring, metal fill and Activ and GatPoly fill in the top cell
$(FINAL)/grodno.gds: $(BUILD)/stamps/gds.sha
	$(ORFS) do-gds
	flow/finish_gds.sh $(RESULTS)/6_final.gds $@ $(FINAL)

check_floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk --pin-order flow/pin_order.csv

check_grid: $(BUILD)/placed.def
	CHECK_DB=$(RESULTS)/3_place.odb $(CHECK_GRID)

# constraints and taps of the placed design, before routing
early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early -j $(THREADS)

# landing checks: sources and bench, the flow through placement with its own checks, early sign-off

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/placed.def $(FINAL)

# both levels rebuilt from the sources; the release run of each and then its own checks, the two levels side by
# side (about two and a half hours)
signoff: $(FINAL)/grodno.gds $(BUILD)/floorplan.def grade128
	scripts/signoff_all.sh $(THREADS)

# the whole sign-off of the base alone, with the extra DRC rules, and its own checks
SIGNOFF_FLAGS ?=
signoff_base: $(FINAL)/grodno.gds
	status=0; signoff run signoff/grodno.toml -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own_checks CHECK_DEF=$(FINAL)/grodno.def CHECK_SPEF=build/signoff/full/parasitics/typ_1p20V_25C.spef \
	  CHECK_GDS=$(FINAL)/grodno.gds \
	  CHECK_SOURCE="final netlist" CHECK_WORK=build/checks/final || status=1; exit $$status

# picture of the final layout for the run records
picture: $(FINAL)/grodno.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=runs/grodno_layout.png \
	  openroad -no_init -threads $(THREADS) -exit scripts/layout_picture.tcl

# worst paths by class and for each macro at the slow corner in func and bist, on a stage's database with the
# router's extraction
CLASSES_STAGE ?= 5_2_route
CLASSES_DIR = $(BUILD)/classes/$(CLASSES_STAGE)
classes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tools/write_parasitics.tcl RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE) \
	  PARASITICS_FROM=$(CLASSES_STAGE).odb PARASITICS_OUT=$(CURDIR)/$(CLASSES_DIR)/design
	for mode in func bist; do \
	  CLASSES_CORNER=slow_1p08V_125C CLASSES_NETLIST=$(CLASSES_DIR)/design.v CLASSES_MODE=$$mode CLASSES_SDC_DIR=$(SDC_DIR) \
	    CLASSES_SPEF=$(CLASSES_DIR)/design.spef CLASSES_OUT=$(CLASSES_DIR)/slow_$$mode.txt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/timing_classes.tcl > $(CLASSES_DIR)/slow_$$mode.log 2>&1 \
	    || { tail -5 $(CLASSES_DIR)/slow_$$mode.log; exit 1; }; \
	done
	cat $(CLASSES_DIR)/slow_func.txt

# placed timing at the slow corner, one report for each mode
placed_timing: $(BUILD)/placed.def
	for mode in func bist shift; do \
	  MODE=$$mode PLACED_DEF=$(BUILD)/placed.def PLACED_SDC_DIR=$(SDC_DIR) openroad -no_init -threads $(THREADS) -exit flow/placed_timing.tcl \
	    > $(BUILD)/placed_timing_$$mode.rpt 2>&1 || exit 1; \
	done

include ci.mk
include checks.mk

include handoff.mk
include records.mk
include grade128.mk
