# the 128 MHz speed grade: release 1.2's patched sources laid out again by the base's stages, in a folder of its
# own, with settings, constraints and scripts that the base's stages never read
GRADE = build/grade128

.PHONY: grade128_design

grade128_design: $(GRADE)/design.json

$(GRADE)/design.json: $(METAL1)/src/design.json scripts/grade_design.py
	python3 scripts/grade_design.py --source $< --out $@ --period-ns 7.8125 --sdc constraints/grade128/func.sdc \
	  --config flow/grade128.mk
