.PHONY: ci equivalence branch_cover bench_long

# equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_3_place_gp.odb $(BUILD)/synth/grodno.v
	THREADS=$(THREADS) tools/equivalence.sh $(BUILD)/synth $(RESULTS)/3_3_place_gp.odb $(BUILD)/equivalence $(RTL)

ci:
	THREADS=$(THREADS) scripts/ci.sh

# every gate and SRAM enable below a branch gate implies the branch enable, proved on the RTL
branch_cover:
	scripts/branch_cover.sh build/branch_cover

# the rain area of 200 sweeps of 1,024 cells and the slanted component of 300 sweeps, too long for the
# sign-off's bench; and the reset runs at the 128 MHz grade's clocks with rst_n low for its minimum of 125 ns
# (16 clk and 4 vid_clk periods), where the sign-off's bench holds 140 ns
bench_long:
	$(RTL_BENCH) build/bench_long +test=plot_rain,plot_slant +seed=1
	$(RTL_BENCH) build/bench_reset125 +period_ns=7.8125 +reset_ns=125 \
	  +test=reset_rst,reset_alone,reset_first,reset_soft,reset_traffic,reset_spi,reset_cycles,reset_min,reset_phase,reset_combo
	$(RTL_BENCH) build/bench_reset125_random +period_ns=7.8125 +reset_ns=125 +test=reset_random,reset_select +seed=1 \
	  +verilator+rand+reset+2 +verilator+seed+4
