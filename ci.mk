.PHONY: ci equivalence

# equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_3_place_gp.odb $(BUILD)/synth/grodno.v
	THREADS=$(THREADS) tools/equivalence.sh $(BUILD)/synth $(RESULTS)/3_3_place_gp.odb $(BUILD)/equivalence $(RTL)

ci:
	THREADS=$(THREADS) scripts/ci.sh
