BUILD ?= build/flow
FINAL ?= $(BUILD)/final
THREADS ?= 2

# layout, sign-off run and constraints handed off
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= $(FINAL)/grodno.def
HANDOFF_GDS ?= $(FINAL)/grodno.gds
HANDOFF_REFERENCE ?= $(FINAL)/grodno.v
HANDOFF_WHOLE_RUN ?= build/signoff/full
# the sign-off configuration of the layout and the DEF and GDS that it names
HANDOFF_CONFIG ?= signoff/grodno.toml
HANDOFF_SIGNOFF_DEF ?= build/flow/final/grodno.def
HANDOFF_SIGNOFF_GDS ?= build/flow/final/grodno.gds
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_PERIOD ?= 8.68
PAD_TABLE_DEF ?= $(BUILD)/placed.def

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift bist
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SESSION = openroad -no_init -threads $(THREADS) -exit
HANDOFF_SDC_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/grodno_$(mode).sdc) $(HANDOFF_DIR)/grodno_common.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/grodno.gds $(HANDOFF_DIR)/grodno.v $(HANDOFF_DIR)/grodno_lvs.v $(HANDOFF_DIR)/grodno.lef \
                $(HANDOFF_SDC_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/grodno_$(corner).spef \
                $(HANDOFF_DIR)/grodno_$(corner).lib)

# the timer writes no arc for an output launched by a generated clock on an inner pin (rpt_d, rpt_valid), and
# relates the forwarded clock's arc to rpt_clk itself; the models take these outputs' arcs from full timing
# (scripts/handoff_report_arcs.tcl, scripts/liberty_report_arcs.py), so that no port is left out of the comparison
HANDOFF_REPORT_PORTS = rpt_clk rpt_valid rpt_d*
HANDOFF_UNMODELLED =

.PHONY: handoff check_handoff pad_table check_pad_table
.DELETE_ON_ERROR:

handoff: $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).tsv) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/views_$(mode).log)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_handoff

# GDS and sign-off's SPEF
$(HANDOFF_DIR)/sources.txt: $(HANDOFF_DEF) $(HANDOFF_GDS) scripts/handoff_inputs.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_inputs.py --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) --whole-run $(HANDOFF_WHOLE_RUN) \
	  --config $(HANDOFF_CONFIG) --signoff-def $(HANDOFF_SIGNOFF_DEF) --signoff-gds $(HANDOFF_SIGNOFF_GDS) \
	  --corners $(HANDOFF_CORNERS) --threads $(THREADS) --out $(HANDOFF_DIR)

$(HANDOFF_DIR)/grodno.gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/grodno_$(corner).spef): $(HANDOFF_DIR)/sources.txt ;

# netlists and abstract
$(HANDOFF_DIR)/grodno.v $(HANDOFF_DIR)/grodno_lvs.v $(HANDOFF_DIR)/grodno.lef &: $(HANDOFF_DEF) scripts/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) $(HANDOFF_SESSION) scripts/handoff.tcl \
	  > $(HANDOFF_WORK)/views.log 2>&1 || (tail -20 $(HANDOFF_WORK)/views.log; exit 1)

$(HANDOFF_SDC_VIEWS) &: $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py --constraints $(HANDOFF_CONSTRAINTS) --period-ns $(HANDOFF_PERIOD) --out $(HANDOFF_DIR)

# the models' constraints leave out set_driving_cell, whose cell would count into every arc
$(HANDOFF_WORK)/model/grodno_func.sdc: $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --constraints $(HANDOFF_CONSTRAINTS) --period-ns $(HANDOFF_PERIOD) --out $(@D) \
	  --modes func --without-driving-cell

# each corner's model in a session of its own, since with several corners loaded the fast model
# takes the slow clock-to-output; the same session measures the report port at the model's loads, whose
# arcs are then written into the timer's model
$(HANDOFF_DIR)/grodno_%.lib: $(HANDOFF_DIR)/grodno_%.spef $(HANDOFF_WORK)/model/grodno_func.sdc scripts/handoff_load.tcl \
                             scripts/handoff_liberty.tcl scripts/handoff_report_arcs.tcl scripts/liberty_report_arcs.py \
                             scripts/liberty_compare.py
	HANDOFF_CORNER=$* HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model/grodno_func.sdc \
	  HANDOFF_TIMER_MODEL=$(HANDOFF_WORK)/model/grodno_$*_timer.lib HANDOFF_REPORT_PORTS='$(HANDOFF_REPORT_PORTS)' \
	  HANDOFF_REPORT_FIGURES=$(HANDOFF_WORK)/model/report_arcs_$*.tsv \
	  $(HANDOFF_SESSION) scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1)
	python3 scripts/liberty_report_arcs.py --liberty $(HANDOFF_WORK)/model/grodno_$*_timer.lib \
	  --figures $(HANDOFF_WORK)/model/report_arcs_$*.tsv --out $@

# full timing for the comparison
$(HANDOFF_WORK)/timing_%.tsv: $(HANDOFF_DIR)/grodno_%.spef $(HANDOFF_WORK)/model/grodno_func.sdc scripts/handoff_load.tcl \
                              scripts/handoff_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model/grodno_func.sdc \
	  HANDOFF_TIMING=$@ $(HANDOFF_SESSION) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1)

# views read together, as an integrator reads them
HANDOFF_LIBERTIES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/grodno_$(corner).lib)
$(HANDOFF_WORK)/views_%.log: $(HANDOFF_DIR)/grodno_%.sdc $(HANDOFF_DIR)/grodno.v $(HANDOFF_DIR)/grodno_slow_1p08V_125C.spef \
                             $(HANDOFF_LIBERTIES) scripts/handoff_load.tcl scripts/handoff_sdc.tcl
	HANDOFF_CORNER=slow_1p08V_125C HANDOFF_NETLIST=$(HANDOFF_DIR)/grodno.v HANDOFF_SDC=$< \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/grodno_slow_1p08V_125C.spef HANDOFF_LIBERTIES="$(HANDOFF_LIBERTIES)" \
	  $(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $@.new 2>&1 \
	  || (tail -20 $@.new; exit 1)
	mv $@.new $@

# checks of the views
check_handoff:
	@status=0; \
	python3 scripts/handoff_views.py --def $(HANDOFF_DEF) --timing-netlist $(HANDOFF_DIR)/grodno.v \
	  --lvs-netlist $(HANDOFF_DIR)/grodno_lvs.v --reference $(HANDOFF_REFERENCE) --lef $(HANDOFF_DIR)/grodno.lef || status=1; \
	python3 scripts/keepout_check.py --def $(HANDOFF_DEF) --gds $(HANDOFF_DIR)/grodno.gds || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/liberty_compare.py --liberty $(HANDOFF_DIR)/grodno_$$corner.lib --timing $(HANDOFF_WORK)/timing_$$corner.tsv \
	    --corner $$corner $(HANDOFF_UNMODELLED) --report $(HANDOFF_WORK)/liberty_$$corner.txt || status=1; \
	done; \
	exit $$status

# pad table
pad_table: $(PAD_TABLE_DEF)
	python3 scripts/pad_table.py --def $(PAD_TABLE_DEF) --out doc/pad_table.rst

check_pad_table: $(PAD_TABLE_DEF)
	python3 scripts/pad_table.py --def $(PAD_TABLE_DEF) --check doc/pad_table.rst
