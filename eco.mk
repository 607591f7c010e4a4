# metal revision 1: the frozen sources patched in a copy, their synthesis, and a change of metal alone on the
# base's final database
METAL1 = build/metal1
METAL1_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/grodno/metal1
METAL1_FINAL = $(METAL1)/final
METAL1_PATCHES = $(sort $(wildcard eco/metal1/*.patch))
METAL1_RTL = $(addprefix $(METAL1)/src/,$(RTL))
METAL1_ORFS = $(ORFS) FLOW_VARIANT=metal1

.PHONY: metal1 metal1_sources metal1_synth metal1_eco metal1_final metal1_gds metal1_picture check_metal1_base_layers \
        check_eco_metal1_faults handoff_metal1

metal1: $(METAL1_FINAL)/grodno.gds $(METAL1)/synth/grodno.v
metal1_sources: $(METAL1)/src/design.json
metal1_synth: $(METAL1)/synth/grodno.v
metal1_eco: $(METAL1_RESULTS)/6_1_fill.odb
metal1_final: $(METAL1_FINAL)/grodno.def
metal1_gds: $(METAL1_FINAL)/grodno.gds

$(METAL1)/src/design.json: $(METAL1_PATCHES) $(RTL) $(wildcard tb/*.sv sim/*) design.json scripts/eco_sources.py
	python3 scripts/eco_sources.py --out $(METAL1)/src $(METAL1_PATCHES)

$(METAL1_RTL): $(METAL1)/src/design.json ;

$(eval $(call stamp,metal1_synth,$(METAL1_RTL) $(CONSTRAINTS) tools/synth.tcl))

$(METAL1)/synth/grodno.v: $(BUILD)/stamps/metal1_synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(THREADS) $(METAL1_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# the base's final database comes with its DEF
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(FINAL)/grodno.def ;

$(eval $(call stamp,metal1_eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc constraints/func_flow.sdc \
  flow/eco_metal1.tcl flow/global_route.tcl flow/config.mk))

$(METAL1_RESULTS)/6_1_fill.odb: $(BUILD)/stamps/metal1_eco.sha
	@mkdir -p $(@D)
	$(METAL1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal1.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE=$(CURDIR)/$(RESULTS)/6_final.odb ECO_BASE_SDC=$(CURDIR)/$(RESULTS)/6_final.sdc \
	  ECO_SDC=$(CURDIR)/constraints/func_flow.sdc

$(METAL1_FINAL)/grodno.def: $(METAL1_RESULTS)/6_1_fill.odb $(FINAL_REPORT)
	$(METAL1_ORFS) run RUN_SCRIPT=$(CURDIR)/$(FINAL_REPORT) RUN_LOG_NAME_STEM=6_report
	@mkdir -p $(@D)
	cp $(METAL1_RESULTS)/6_final.v $(METAL1_FINAL)/grodno.v
	cp $(METAL1_RESULTS)/6_final.def $@

# the metal fill is drawn again; seal ring, Activ and GatPoly fill come out as the base's from equal layers
$(METAL1_FINAL)/grodno.gds: $(METAL1_FINAL)/grodno.def flow/finish_gds.sh flow/activ_fill.py flow/metal_fill.py
	$(METAL1_ORFS) do-gds
	flow/finish_gds.sh $(METAL1_RESULTS)/6_final.gds $@ $(METAL1_FINAL)

# the changed nets, their cells highlighted and every other net hidden, one picture each; the GUI draws offscreen
METAL1_PICTURE = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL1_FINAL)/grodno.def openroad -gui -no_init -threads $(THREADS) \
  scripts/metal1_picture.tcl
metal1_picture: $(METAL1_FINAL)/grodno.def
	LAYOUT_NETS=net5001 LAYOUT_PNG=runs/metal1_select_reset.png $(METAL1_PICTURE) > $(METAL1)/picture_select.log 2>&1
	LAYOUT_NETS=_001576_ LAYOUT_PNG=runs/metal1_revision_bit.png $(METAL1_PICTURE) > $(METAL1)/picture_revision.log 2>&1

# every layer below Metal1 of the revision's GDS equals the base's
check_metal1_base_layers: $(FINAL)/grodno.gds $(METAL1_FINAL)/grodno.gds
	python3 scripts/base_layers_xor.py --reference $(FINAL)/grodno.gds --design $(METAL1_FINAL)/grodno.gds --threads 4

# the ECO script on broken inputs (an extra cut, tight constraints, a wrong bit, the revision as its base) and on
# revision bit 2; each case runs in a flow variant of its own. Not in CI, since it needs the rebuilt base database.
check_eco_metal1_faults: $(RESULTS)/6_final.odb $(METAL1_RESULTS)/6_1_fill.odb
	ECO_RUN='$(ORFS)' tests/eco_metal1_faults.sh $(METAL1)/eco_faults $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
	  $(METAL1_RESULTS)/6_1_fill.odb

# hand-off views of the revision in build/handoff_metal1, with the parasitics of its sign-off run
METAL1_HANDOFF_RUN ?= build/signoff/metal1
handoff_metal1: $(METAL1_FINAL)/grodno.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_metal1 HANDOFF_DEF=$(METAL1_FINAL)/grodno.def \
	  HANDOFF_GDS=$(METAL1_FINAL)/grodno.gds HANDOFF_REFERENCE=$(METAL1_FINAL)/grodno.v \
	  HANDOFF_WHOLE_RUN=$(METAL1_HANDOFF_RUN) HANDOFF_CONFIG=signoff/grodno_metal1.toml \
	  HANDOFF_SIGNOFF_DEF=build/metal1/final/grodno.def HANDOFF_SIGNOFF_GDS=build/metal1/final/grodno.gds
