# own checks on the RTL and the layout's netlists, with their failing cases
CHECKS_DIR = $(BUILD)/checks
CHECK_SCRIPTS = scripts/gate_netlist.py
CHECK_PLACED = $(BUILD)/pnr/5_place.v
CHECK_PLACED_LAYOUT = $(BUILD)/pnr/5_place.def
CHECK_ROUTED = $(BUILD)/pnr/final.v
CHECK_ROUTED_LAYOUT = $(BUILD)/pnr/final.def
CHECK_SYNTH = $(BUILD)/synth/$(DESIGN).v
CHECK_MODELS = $(wildcard models/*.v)
CHECK_RTL = design.json $(wildcard rtl/*.sv)
CHECK_START_TARGET = 48

CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x21.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: checks checks-place checks-reset checks-final checks-cases

checks: checks-place checks-reset checks-cases

checks-place: $(CHECKS_DIR)/place/scan.pass $(CHECKS_DIR)/place/cells.pass

checks-reset: $(CHECKS_DIR)/rtl/reset.pass $(CHECKS_DIR)/place/reset.pass

checks-final: $(CHECKS_DIR)/final/scan.pass $(CHECKS_DIR)/final/cells.pass $(CHECKS_DIR)/final/reset.pass

signoff-closed: checks checks-final

# $(call scan_shift,NETLIST,OUT)
define scan_shift
python3 scripts/scan_shift_sim.py --netlist $(1) --out $(2) --platform $(PLATFORM_DIR) \
	$(addprefix --macro-model ,$(MODELS)) --simulator "$(SIM_FILES)"
endef

# $(call reset_from_x,SOURCE,OUT) with SOURCE as --rtl FILES or --netlist FILE
define reset_from_x
python3 scripts/reset_xcheck.py $(1) --out $(2) --platform $(PLATFORM_DIR) \
	$(addprefix --macro-model ,$(MODELS)) --simulator "$(SIM_FILES)"
endef

# $(call count_cells,DESIGN,LAYOUT,REPORT)
define count_cells
python3 scripts/count_cells.py --design $(1) --core $(2) --synth-netlist $(CHECK_SYNTH) \
	--start-target $(CHECK_START_TARGET) $(addprefix --lef ,$(CHECK_LEFS)) --report $(3)
endef

# scan shift through every chain
$(CHECKS_DIR)/place/scan.pass: $(CHECK_PLACED) scripts/scan_shift_sim.py scripts/scan_shift_sim_tb.sv $(CHECK_SCRIPTS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	rm -f $@
	$(call scan_shift,$<,$(@D)/scan)
	touch $@

# A sub-make of a change taken on a routed layout holds that layout as old
# (make -o), so the routed netlist's checks follow a digest of its content.
CHECK_ROUTED_INPUTS = $(CHECKS_DIR)/final/inputs.sha256

$(CHECK_ROUTED_INPUTS): FORCE | $(CHECK_ROUTED) $(CHECK_ROUTED_LAYOUT) $(CHECK_SYNTH)
	$(call digest,$(CHECK_ROUTED) $(CHECK_ROUTED_LAYOUT) $(CHECK_SYNTH),)

$(CHECKS_DIR)/final/scan.pass: $(CHECK_ROUTED_INPUTS) scripts/scan_shift_sim.py scripts/scan_shift_sim_tb.sv $(CHECK_SCRIPTS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	rm -f $@
	$(call scan_shift,$(CHECK_ROUTED),$(@D)/scan)
	touch $@

# reset from X, RTL and netlists
$(CHECKS_DIR)/rtl/reset.pass: $(CHECK_RTL) scripts/reset_xcheck.py scripts/reset_xcheck_tb.sv $(CHECK_SCRIPTS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	rm -f $@
	$(call reset_from_x,--rtl $(RTL) --width $(SM_WIDTH),$(@D)/reset)
	touch $@

$(CHECKS_DIR)/place/reset.pass: $(CHECK_PLACED) scripts/reset_xcheck.py scripts/reset_xcheck_tb.sv $(CHECK_SCRIPTS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	rm -f $@
	$(call reset_from_x,--netlist $<,$(@D)/reset)
	touch $@

$(CHECKS_DIR)/final/reset.pass: $(CHECK_ROUTED_INPUTS) scripts/reset_xcheck.py scripts/reset_xcheck_tb.sv $(CHECK_SCRIPTS) $(CHECK_MODELS)
	@mkdir -p $(@D)
	rm -f $@
	$(call reset_from_x,--netlist $(CHECK_ROUTED),$(@D)/reset)
	touch $@

# cells by threshold voltage and type, SLVT share, utilization
$(CHECKS_DIR)/place/cells.pass: $(CHECK_PLACED) $(CHECK_PLACED_LAYOUT) $(CHECK_SYNTH) scripts/count_cells.py $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call count_cells,$(CHECK_PLACED),$(CHECK_PLACED_LAYOUT),$(@D)/cells.rpt)
	touch $@

$(CHECKS_DIR)/final/cells.pass: $(CHECK_ROUTED_INPUTS) scripts/count_cells.py $(CHECK_SCRIPTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call count_cells,$(CHECK_ROUTED),$(CHECK_ROUTED_LAYOUT),$(@D)/cells.rpt)
	touch $@

# Each case must make its check fail, for the reason the case was made for.
CASES_DIR = $(CHECKS_DIR)/cases

checks-cases: $(CHECK_PLACED) $(CHECK_RTL) $(CHECK_MODELS)
	@mkdir -p $(CASES_DIR)
	python3 tests/cases/scan_netlist_fault.py --fault swap --netlist $(CHECK_PLACED) --out $(CASES_DIR)/scan_swapped.v
	if $(call scan_shift,$(CASES_DIR)/scan_swapped.v,$(CASES_DIR)/scan_swapped) > $(CASES_DIR)/scan_swapped.log 2>&1; then \
		echo "the scan check passed a netlist with two scan inputs swapped" >&2; false; fi
	grep "^FAIL chain .* ends at scan_out" $(CASES_DIR)/scan_swapped.log
	grep "^FAIL shift simulation failed" $(CASES_DIR)/scan_swapped.log
	python3 tests/cases/scan_netlist_fault.py --fault cut --netlist $(CHECK_PLACED) --out $(CASES_DIR)/scan_cut.v
	if $(call scan_shift,$(CASES_DIR)/scan_cut.v,$(CASES_DIR)/scan_cut) > $(CASES_DIR)/scan_cut.log 2>&1; then \
		echo "the scan check passed a netlist with one scan enable cut" >&2; false; fi
	grep "^FAIL shift simulation failed" $(CASES_DIR)/scan_cut.log
	python3 tests/cases/reset_removed.py --out $(CASES_DIR)/reset_removed/rtl --rtl $(RTL)
	if $(call reset_from_x,--rtl $(addprefix $(CASES_DIR)/reset_removed/rtl/,$(notdir $(RTL))) --width $(SM_WIDTH),$(CASES_DIR)/reset_removed) \
		> $(CASES_DIR)/reset_removed.log 2>&1; then \
		echo "the reset check passed RTL with the divider's phase set removed" >&2; false; fi
	grep "^axi_clk_out unknown" $(CASES_DIR)/reset_removed.log
	if python3 scripts/count_cells.py --design tests/cases/slvt_over_limit.v $(addprefix --lef ,$(CHECK_LEFS)) \
		> $(CASES_DIR)/slvt_over_limit.log 2>&1; then \
		echo "the cell count passed a netlist with 40 % SLVT cells" >&2; false; fi
	grep "^FAIL SLVT share" $(CASES_DIR)/slvt_over_limit.log
	if python3 scripts/count_cells.py --design tests/cases/flop_clock_unreached.v $(addprefix --lef ,$(CHECK_LEFS)) \
		> $(CASES_DIR)/flop_clock_unreached.log 2>&1; then \
		echo "the cell count passed a flop clocked through a logic gate" >&2; false; fi
	grep "^FAIL no path from clk" $(CASES_DIR)/flop_clock_unreached.log
	@echo "every case failed its check"
