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

OWN_CHECKS = check_scan_shift check_bist_netlist check_four_state check_power check_clock_gating \
             check_sram_idle_select check_layout_figures check_clock_slew check_spares

# the final layout's GDS holds the metal fill, which sign-off's extraction does not read
CHECK_GDS ?=
OWN_CHECKS += $(if $(CHECK_GDS),check_fill_timing)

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
	python3 scripts/bist_netlist.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/bist --source "$(CHECK_SOURCE)"

check_four_state:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 scripts/four_state.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/four_state --source "$(CHECK_SOURCE)"

check_power:
	@$(CHECK_MAKE) $(CHECK_PROBE) || true
	python3 scripts/power.py --binary $(CHECK_PROBE) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) $(SPEF_OPTION) \
	  --work $(CHECK_WORK)/power --source "$(CHECK_SOURCE)"

check_clock_gating:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	python3 scripts/clock_gating.py --netlist $(CHECK_NETLIST) --source "$(CHECK_SOURCE)"

check_sram_idle_select:
	@$(CHECK_MAKE) $(CHECK_PROBE) || true
	python3 scripts/sram_idle_select.py --binary $(CHECK_PROBE) --work $(CHECK_WORK)/sram_idle_select --source "$(CHECK_SOURCE)"

check_layout_figures:
	@$(CHECK_MAKE) $(CHECK_FLOORPLAN_DEF) || true
	python3 scripts/layout_figures.py --def $(CHECK_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) $(SPEF_OPTION) \
	  --work $(CHECK_WORK)/layout --source "$(CHECK_SOURCE)"

check_clock_slew:
	python3 scripts/clock_slew.py --def $(CHECK_DEF) $(SPEF_OPTION) --work $(CHECK_WORK)/clock_slew --source "$(CHECK_SOURCE)"

# spare clusters and the revision tie pairs. A metal change lists the spare pins it uses in SPARE_USED (one
# INSTANCE/PIN a line) and gives its revision, bits 3 to 0, in SPARE_REVISION.
SPARE_CLUSTERS ?= $(shell sed -n 's/^export SPARE_CLUSTERS *= *//p' flow/config.mk)
SPARE_USED ?=
SPARE_REVISION ?=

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

# reset_random from 300 random starts with cell models that hold a reset level from time zero; not in own_checks,
# since it takes about a quarter of an hour
check_reset_levels:
	@$(CHECK_MAKE) $(CHECK_NETLIST) || true
	$(RESET_LEVELS) level $(CHECK_NETLIST) $(CHECK_WORK)/reset_levels $$(seq 1 300)

# setup and hold with the fill extracted as grounded squares, against sign-off's parasitics without it, and
# with the fill on one branch of a clock. FILL_TIMING_OPTIONS=--reuse keeps the timing reports and corner parasitics
# already in the work folder, whatever their age.
check_fill_timing:
	python3 scripts/fill_timing.py --def $(CHECK_DEF) --gds $(CHECK_GDS) --signoff-parasitics $(dir $(CHECK_SPEF)) \
	  --work $(CHECK_WORK)/fill_timing --threads $(CHECK_THREADS) --source "$(CHECK_SOURCE)" $(FILL_TIMING_OPTIONS)
