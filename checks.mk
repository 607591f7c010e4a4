# the project's own checks beside the sign-off command; each prints one line 'CHECK name: PASS|FAIL figure'
# and keeps its row in signoff/pending while it misses. They run on the placed design unless told otherwise:
#   make own_checks CHECK_DEF=build/flow/final/grodno.def CHECK_SPEF=... CHECK_SOURCE="final netlist" CHECK_WORK=build/checks/final

CHECK_DEF ?= build/flow/placed.def
CHECK_FLOORPLAN_DEF ?= build/flow/floorplan.def
CHECK_SPEF ?=
CHECK_SOURCE ?= placed design
CHECK_WORK ?= build/checks/placed
CHECK_NETLIST ?= $(CHECK_WORK)/netlist.v
CHECK_STITCH ?= build/flow/orfs/reports/ihp-sg13g2/grodno/base/scan_chains.txt
CHECK_MODELS = build/checks/models/cells.v
CHECK_PROBE = $(CHECK_WORK)/probe/obj/activity_probe
CHECK_THREADS ?= 3
CHECK_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPEF_OPTION = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the level under check: its name in the rows of signoff/pending (none for the base), its clk period, rst_n low
# time (the stated minimum: 140 ns, 125 ns on the grade), mode SDCs, clock-path limit and flow settings (a later
# file overriding an earlier one)
CHECK_LEVEL ?=
export CHECK_LEVEL
CHECK_PERIOD ?= 8.68
CHECK_RESET_NS ?= 140
CHECK_SDC_DIR ?= constraints
CHECK_CLOCK_SLEW_LIMIT ?= 0.64
CHECK_FLOW_SETTINGS ?= flow/config.mk

# power windows: time from the video's start for the workload, partial and idle runs, and the window, in us
CHECK_POWER_SETTLE_US ?= 1500 300 300
CHECK_POWER_WINDOW_US ?= 300

OWN_CHECKS = check_scan_shift check_bist_netlist check_four_state check_power check_clock_gating \
             check_sram_idle_select check_layout_figures check_clock_slew check_spares

# the final layout's GDS holds the metal fill, which sign-off's extraction does not read
CHECK_GDS ?=
OWN_CHECKS += $(if $(CHECK_GDS),check_fill_timing)
OWN_CHECKS += check_cs_race

.PHONY: own_checks $(OWN_CHECKS) check_spares_faults check_scan_chain_faults
.DELETE_ON_ERROR:

# every check runs, and the target fails if any of them missed
own_checks:
	@status=0; for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check || status=1; done; exit $$status

# netlist without pads, fill or decap cells, written from the DEF
$(CHECK_WORK)/netlist.v: $(CHECK_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ openroad -no_init -threads 1 -exit scripts/def_netlist.tcl > $(@D)/netlist.log 2>&1

# two-state cell models from the typical Liberty; the clock gates come from sim/clock_gate_cells.v
$(CHECK_MODELS): $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(CHECK_LIBERTY); write_verilog -noattr $@" > $(@D)/models.log 2>&1

$(CHECK_PROBE): $(CHECK_NETLIST) $(CHECK_MODELS) sim/activity_probe.sv sim/clock_gate_cells.v scripts/build_probe.sh $(wildcard tb/*.sv)
	scripts/build_probe.sh $(CHECK_NETLIST) $(CHECK_MODELS) $(CHECK_WORK)/probe > $(CHECK_WORK)/probe.log 2>&1 || (tail -5 $(CHECK_WORK)/probe.log; exit 1)

# flops that a metal change leaves off the chains, one 'INSTANCE reason' a line
SCAN_UNSCANNED ?=

$(CHECK_WORK)/chains.txt: $(CHECK_NETLIST) scripts/scan_chains.py scripts/netlist.py $(SCAN_UNSCANNED)
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) $(if $(SCAN_UNSCANNED),--unscanned $(SCAN_UNSCANNED)) \
	  --out $@

# a failed build leaves no input behind, so the check itself reports the miss
check_scan_shift:
	@$(CHECK_MAKE) $(CHECK_WORK)/chains.txt || true
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_WORK)/chains.txt --report $(CHECK_STITCH) \
	  --work $(CHECK_WORK)/scan_shift --source "$(CHECK_SOURCE)"

check_bist_netlist:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 scripts/bist_netlist.py --netlist $(CHECK_NETLIST) --period-ns $(CHECK_PERIOD) --work $(CHECK_WORK)/bist \
	  --source "$(CHECK_SOURCE)"

check_four_state:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 scripts/four_state.py --netlist $(CHECK_NETLIST) --period-ns $(CHECK_PERIOD) --work $(CHECK_WORK)/four_state \
	  --source "$(CHECK_SOURCE)"

check_power:
	@$(CHECK_MAKE) $(CHECK_PROBE) || true
	python3 scripts/power.py --binary $(CHECK_PROBE) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) $(SPEF_OPTION) \
	  --period-ns $(CHECK_PERIOD) --sdc $(CHECK_SDC_DIR)/func.sdc --settle-us $(CHECK_POWER_SETTLE_US) \
	  --window-us $(CHECK_POWER_WINDOW_US) --work $(CHECK_WORK)/power --source "$(CHECK_SOURCE)"

check_clock_gating:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) --source "$(CHECK_SOURCE)"

check_sram_idle_select:
	@$(CHECK_MAKE) $(CHECK_PROBE) || true
	python3 scripts/sram_idle_select.py --binary $(CHECK_PROBE) --period-ns $(CHECK_PERIOD) \
	  --work $(CHECK_WORK)/sram_idle_select --source "$(CHECK_SOURCE)"

check_layout_figures:
	@$(CHECK_MAKE) $(CHECK_FLOORPLAN_DEF) || true
	python3 scripts/layout_figures.py --def $(CHECK_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) $(SPEF_OPTION) \
	  --config $(CHECK_FLOW_SETTINGS) --sdc $(CHECK_SDC_DIR)/func.sdc --work $(CHECK_WORK)/layout \
	  --source "$(CHECK_SOURCE)"

check_clock_slew:
	python3 scripts/clock_slew.py --def $(CHECK_DEF) $(SPEF_OPTION) \
	  --sdc $(addprefix $(CHECK_SDC_DIR)/,func.sdc shift.sdc bist.sdc) --limit $(CHECK_CLOCK_SLEW_LIMIT) \
	  --work $(CHECK_WORK)/clock_slew --source "$(CHECK_SOURCE)"

# spare clusters and the revision tie pairs. A metal change lists the spare pins it uses in SPARE_USED (one
# INSTANCE/PIN a line) and gives its revision, bits 3 to 0, in SPARE_REVISION.
SPARE_CLUSTERS ?= $(shell sed -n 's/^export SPARE_CLUSTERS *= *//p' $(CHECK_FLOW_SETTINGS) | tail -1)
SPARE_USED ?=
SPARE_REVISION ?= 0000

check_spares:
	python3 scripts/spare_check.py --def $(CHECK_DEF) --clusters "$(SPARE_CLUSTERS)" --work $(CHECK_WORK)/spares \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_REVISION),--revision $(SPARE_REVISION)) \
	  --source "$(CHECK_SOURCE)"

# broken copies of CHECK_DEF, each of which check_spares must fail, and one with a used spare pin, which passes
# once the pin is listed
check_spares_faults:
	python3 tests/spare_check_faults.py --def $(CHECK_DEF) --clusters "$(SPARE_CLUSTERS)" --work $(CHECK_WORK)/spare_faults

# broken copies of the netlist, each of which the scan chain trace must fail, and two that it must pass
check_scan_chain_faults:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 tests/scan_chain_faults.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/scan_chain_faults

# hold at the held registers and the frame logic from the rise of spi_cs_n at the rising spi_sclk edge, through the
# frame reset's clear arcs, in func and bist at every corner
check_cs_race:
	python3 scripts/cs_race.py --def $(CHECK_DEF) $(SPEF_OPTION) --sdc-dir $(CHECK_SDC_DIR) --threads $(CHECK_THREADS) \
	  --work $(CHECK_WORK)/cs_race --source "$(CHECK_SOURCE)"

# broken constraints, parasitics and reports, on each of which check_cs_race must fail
check_cs_race_faults:
	tests/cs_race_faults.sh $(CHECK_WORK)/cs_race_faults $(CHECK_DEF) "$(CHECK_SPEF)" $(CHECK_SDC_DIR) $(CHECK_THREADS)

.PHONY: check_cs_race check_cs_race_faults

# reset_random from 300 random starts with cell models that hold a reset level from time zero; not in own_checks,
# since it takes about a quarter of an hour
check_reset_levels:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	RESET_LEVELS_PERIOD_NS=$(CHECK_PERIOD) RESET_LEVELS_RESET_NS=$(CHECK_RESET_NS) $(RESET_LEVELS) level $(CHECK_NETLIST) $(CHECK_WORK)/reset_levels $$(seq 1 300)

# setup and hold with the fill extracted as grounded squares, against sign-off's parasitics without it, and
# with the fill on one branch of a clock. FILL_TIMING_OPTIONS=--reuse keeps the timing reports and corner parasitics
# already in the work folder, whatever their age.
check_fill_timing:
	python3 scripts/fill_timing.py --def $(CHECK_DEF) --gds $(CHECK_GDS) --signoff-parasitics $(dir $(CHECK_SPEF)) \
	  --sdc-dir $(CHECK_SDC_DIR) --work $(CHECK_WORK)/fill_timing --threads $(CHECK_THREADS) --source "$(CHECK_SOURCE)" \
	  $(FILL_TIMING_OPTIONS)

# the 128 MHz grade on its final layout, with its own period, constraints, limit, settings and stitch report.
# GRADE128_CHECK_LAYOUT holds final/, floorplan.def and the router's reports as the grade's build folder does.
# The power windows are the base's scaled by 7.8125/8.68, so that they hold the same
# video lines. The partial case's video ends at about 598 us at 7.8125 ns, inside the base's window.
GRADE128_CHECK_LAYOUT ?= build/grade128
GRADE128_CHECK_SPEF ?= build/signoff/grade128/parasitics/typ_1p20V_25C.spef
GRADE128_CHECK_WORK ?= build/checks/grade128
GRADE128_CHECKS = CHECK_DEF=$(GRADE128_CHECK_LAYOUT)/final/grodno.def \
  CHECK_FLOORPLAN_DEF=$(GRADE128_CHECK_LAYOUT)/floorplan.def CHECK_GDS=$(GRADE128_CHECK_LAYOUT)/final/grodno.gds \
  CHECK_STITCH=$(GRADE128_CHECK_LAYOUT)/orfs/reports/ihp-sg13g2/grodno/base/scan_chains.txt \
  CHECK_SPEF=$(GRADE128_CHECK_SPEF) CHECK_WORK=$(GRADE128_CHECK_WORK) CHECK_SOURCE="grade128 final netlist" \
  CHECK_LEVEL=grade128 CHECK_PERIOD=7.8125 CHECK_RESET_NS=125 CHECK_SDC_DIR=constraints/grade128 CHECK_CLOCK_SLEW_LIMIT=0.59 \
  CHECK_POWER_SETTLE_US="1350 270 270" CHECK_POWER_WINDOW_US=270 \
  CHECK_FLOW_SETTINGS="flow/config.mk flow/grade128.mk" SPARE_USED= SCAN_UNSCANNED=

.PHONY: grade128_own_checks grade128_reset_levels

grade128_own_checks:
	$(CHECK_MAKE) own_checks $(GRADE128_CHECKS)

grade128_reset_levels:
	$(CHECK_MAKE) check_reset_levels $(GRADE128_CHECKS)
