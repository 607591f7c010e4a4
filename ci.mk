.PHONY: ci equivalence branch_cover

# equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_3_place_gp.odb $(BUILD)/synth/grodno.v
	THREADS=$(THREADS) tools/equivalence.sh $(BUILD)/synth $(RESULTS)/3_3_place_gp.odb $(BUILD)/equivalence $(RTL)

ci:
	THREADS=$(THREADS) scripts/ci.sh

# every gate and SRAM enable below a branch gate implies the branch enable, proved on the RTL
branch_cover:
	scripts/branch_cover.sh build/branch_cover
