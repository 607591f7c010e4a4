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
# sign-off's bench
bench_long:
	$(RTL_BENCH) build/bench_long +test=plot_rain,plot_slant +seed=1
