# pictures and worst-path excerpts of the final layout for the run records
FINAL_DEF ?= build/flow/final/grodno.def
FINAL_NETLIST ?= build/flow/final/grodno.v
SPEF_DIR ?= build/signoff/full/parasitics
GRT_REPORT_DIR ?= build/flow/orfs/reports/ihp-sg13g2/grodno/base
RECORDS_DIR ?= runs
RECORDS_WORK ?= build/records
RECORDS_SDC_DIR ?= constraints
THREADS ?= 2

.PHONY: records

records:
	THREADS=$(THREADS) RECORDS_SDC_DIR=$(RECORDS_SDC_DIR) scripts/records.sh $(FINAL_DEF) $(FINAL_NETLIST) \
	  $(SPEF_DIR) $(GRT_REPORT_DIR) $(RECORDS_DIR) $(RECORDS_WORK)
