GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 8

# synthesis: out folder, constraints, then the sources
SYNTHESIZE = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(GATESYN) tools/synth.tcl

# the router runs the stock flow's steps on the synthesized netlist
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# a database as DEF, for the tools that can't read the router's own
WRITE_DEF = $(LAYPNR) -threads $(THREADS) -exit tools/write_def.tcl

# supply connectivity of a database
CHECK_GRID = $(LAYPNR) -threads $(THREADS) -exit flow/check_grid.tcl

# repair on the routed database, with the router's own routed repair
ROUTE_ECO = tools/route_eco.tcl

# final netlist and DEF, with timing on the router's extraction
FINAL_REPORT = tools/final_report.tcl

# the bench's reset_random run from random starts, with level-holding or the kit's cell models
RESET_LEVELS = tools/reset_levels.sh

# the testbench on the RTL, for runs too long for the sign-off's bench
RTL_BENCH = tools/rtl_bench.sh
