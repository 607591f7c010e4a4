# the 128 MHz speed grade: the sources laid out again by the base's stages, in a folder of its own, with settings,
# constraints and scripts that the base's stages never read
GRADE = build/grade128
GRADE_RTL = $(RTL)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) FLOW_CONFIG=flow/grade128.mk SDC_DIR=constraints/grade128 \
  FLOW_SETTINGS="flow/config.mk flow/grade128.mk" ROUTE_SETTINGS="flow/route.mk flow/grade128.mk" \
  PLACE_SCRIPTS="$(GRADE_PLACE_SCRIPTS)" CTS_SCRIPTS="$(GRADE_CTS_SCRIPTS)" CLOCK_ECO=flow/grade128_clock_slew.tcl RTL="$(GRADE_RTL)" SIGNOFF_CONFIG=signoff/grodno128.toml
GRADE_PLACE_SCRIPTS = flow/scan_stitch.tcl flow/grade128_capture.tcl
GRADE_CTS_SCRIPTS = flow/clock_tree.tcl tools/post_cts.tcl flow/grade128_lead.tcl

.PHONY: grade128 grade128_classes grade128_floorplan grade128_grid grade128_handoff grade128_equivalence grade128_early grade128_design grade128_synth grade128_placed grade128_cts grade128_grt grade128_final

grade128_design: $(GRADE)/design.json

$(GRADE)/design.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py --source $< --out $@ --period-ns 7.8125 --sdc constraints/grade128/func.sdc \
	  --config flow/grade128.mk

grade128_synth:
	$(GRADE_MAKE) synth

grade128_placed:
	$(GRADE_MAKE) placed

# equivalence of the grade's netlist after global placement with its RTL, and its early sign-off
grade128_equivalence:
	$(GRADE_MAKE) equivalence

grade128_early: $(GRADE)/design.json
	$(GRADE_MAKE) early

# outline, pads and grid of the grade's placed design, as the base's
grade128_floorplan:
	$(GRADE_MAKE) check_floorplan

grade128_grid:
	$(GRADE_MAKE) check_grid

grade128_cts:
	$(GRADE_MAKE) cts

grade128_grt:
	$(GRADE_MAKE) global_route

grade128_final:
	$(GRADE_MAKE) final

grade128: $(GRADE)/design.json
	$(GRADE_MAKE) gds $(GRADE)/floorplan.def

# worst paths by class and for each macro at the slow corner, on a stage's database with the router's extraction
# (CLASSES_STAGE: 4_cts, 5_1_grt, 5_2_route, 5_2_eco, ...)
grade128_classes:
	$(GRADE_MAKE) classes

# hand-off views of the grade in build/handoff_grade128, with the parasitics of a sign-off run of its layout
GRADE128_HANDOFF_RUN ?= build/signoff/grade128
grade128_handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_grade128 HANDOFF_DEF=$(GRADE)/final/grodno.def \
	  HANDOFF_GDS=$(GRADE)/final/grodno.gds HANDOFF_REFERENCE=$(GRADE)/final/grodno.v \
	  HANDOFF_WHOLE_RUN=$(GRADE128_HANDOFF_RUN) HANDOFF_CONFIG=signoff/grodno128.toml \
	  HANDOFF_SIGNOFF_DEF=$(GRADE)/final/grodno.def HANDOFF_SIGNOFF_GDS=$(GRADE)/final/grodno.gds \
	  HANDOFF_CONSTRAINTS=constraints/grade128 HANDOFF_PERIOD=7.8125 PAD_TABLE_DEF=$(GRADE)/placed.def
