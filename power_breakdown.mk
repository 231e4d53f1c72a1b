# Power by class, macro and macro pin from a sign-off folder, and the
# estimate for a clock gate on each macro clock pin

DESIGN ?= altair_map
BUILD ?= build
SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_REPORTS = $(BUILD)/reports
POWER_SCRIPT = scripts/power_breakdown.py

# production part and low-power revision; each folder's allowance comes from
# its own configuration or limits
POWER_METAL_FOLDER ?= $(SIGNOFF_DIR)/metal
POWER_METAL_CONFIG ?= signoff/$(DESIGN)_metal_eco.toml
POWER_LP_FOLDER ?= $(SIGNOFF_DIR)/lp
POWER_LP_CONFIG ?= signoff/$(DESIGN)_lp.limits.toml

power_inputs = $(addprefix $(1)/,report.json power/instances.tsv activity/activity.tcl layout/final.def)

.PHONY: power-breakdown power-breakdown-lp power-compare power-breakdown-cases

power-breakdown: $(POWER_REPORTS)/power_breakdown_metal.md

power-breakdown-lp: $(POWER_REPORTS)/power_breakdown_lp.md

power-compare: $(POWER_REPORTS)/power_compare.md

$(POWER_REPORTS)/power_breakdown_metal.md: $(POWER_SCRIPT) $(POWER_METAL_CONFIG) $(call power_inputs,$(POWER_METAL_FOLDER))
	python3 $(POWER_SCRIPT) report --folder $(POWER_METAL_FOLDER) --config $(POWER_METAL_CONFIG) --out $@
	grep -E "^\| (workload power|estimated workload)" $@

$(POWER_REPORTS)/power_breakdown_lp.md: $(POWER_SCRIPT) $(POWER_LP_CONFIG) $(call power_inputs,$(POWER_LP_FOLDER))
	python3 $(POWER_SCRIPT) report --folder $(POWER_LP_FOLDER) --config $(POWER_LP_CONFIG) --out $@
	grep -E "^\| (workload power|goal figure)" $@

$(POWER_REPORTS)/power_compare.md: $(POWER_SCRIPT) $(POWER_METAL_CONFIG) $(POWER_LP_CONFIG) \
		$(call power_inputs,$(POWER_METAL_FOLDER)) $(call power_inputs,$(POWER_LP_FOLDER))
	python3 $(POWER_SCRIPT) compare --before $(POWER_METAL_FOLDER) --before-config $(POWER_METAL_CONFIG) \
		--after $(POWER_LP_FOLDER) --after-config $(POWER_LP_CONFIG) --out $@
	cat $@

# Failing cases: a copy of the production folder whose instance table has one
# line cut short must fail as unparsed, and the production folder with too
# small an allowance must fail the sum against power_mw.
POWER_CASES = $(POWER_REPORTS)/power_cases
POWER_GARBLED_LINE = 5000

power-breakdown-cases: $(POWER_CASES)/garbled_line.log $(POWER_CASES)/short_allowance.log

$(POWER_CASES)/garbled_line/power/instances.tsv: $(POWER_METAL_FOLDER)/power/instances.tsv
	rm -rf $(POWER_CASES)/garbled_line
	mkdir -p $(@D) $(POWER_CASES)/garbled_line/layout
	ln -s $(abspath $(POWER_METAL_FOLDER))/report.json $(abspath $(POWER_METAL_FOLDER))/activity $(POWER_CASES)/garbled_line/
	ln -s $(abspath $(POWER_METAL_FOLDER))/layout/final.def $(POWER_CASES)/garbled_line/layout/
	ln -s $(abspath $(wildcard $(POWER_METAL_FOLDER)/power/*.lib)) $(@D)/
	awk 'NR == $(POWER_GARBLED_LINE) { $$0 = substr($$0, 1, 30) } { print }' $< > $@
	! cmp -s $< $@

$(POWER_CASES)/garbled_line.log: $(POWER_CASES)/garbled_line/power/instances.tsv $(POWER_SCRIPT) $(POWER_METAL_CONFIG)
	if python3 $(POWER_SCRIPT) report --folder $(POWER_CASES)/garbled_line --config $(POWER_METAL_CONFIG) \
		--out $(POWER_CASES)/garbled_line/breakdown.md > $@.new 2>&1; then \
		echo "the breakdown passed an instance table with a garbled line" >&2; false; fi
	grep "instances.tsv:$(POWER_GARBLED_LINE): unparsed line" $@.new
	mv $@.new $@

$(POWER_CASES)/short_allowance.log: $(POWER_SCRIPT) $(call power_inputs,$(POWER_METAL_FOLDER))
	@mkdir -p $(@D)
	if python3 $(POWER_SCRIPT) report --folder $(POWER_METAL_FOLDER) --allowance fakeregfile_128x64=1.60 \
		--out $(POWER_CASES)/short_allowance.md > $@.new 2>&1; then \
		echo "the breakdown passed an allowance that misses power_mw" >&2; false; fi
	grep "instances give power_mw" $@.new
	mv $@.new $@
