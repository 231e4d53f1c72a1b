# Low-power revision of the 800 MHz part (altair_map_lp): the RTL with the
# late change's, the overflow interrupt's and its own series, a clock gate on
# each macro clock pin, laid out anew on the production part's outline, pins,
# macro places and grid
#
#   make lp-source        patched copies of the RTL (build/lp/src)
#   make lp-synth         synthesis of the patched RTL at 1.25 ns (build/lp/synth)
#   make lp-place         floorplan to placement repair (build/lp/pnr)
#   make lp-cts           clock tree
#   make lp-route-global  global routing
#   make lp               the final layout: DEF, GDS, netlist, parasitics
#   make lp-bench         the bench's runs of the revision's design file
#   make lp-equiv         the routed netlist proved equal to the patched RTL
#                         (lp-equiv-place: the placed netlist; lp-equiv-synth:
#                         the synthesis netlist)
#   make lp-early         sign-off's early checks on the placed layout
#   make lp-test-inputs   test_mode and scan_en timed at the shift clock alone
#   make lp-mutants       mutants of the gates' RTL lines, caught by the bench's runs
#                         with the wrappers' assertions, or else by lp-compare
#   make lp-model-case    the workload with the low-power macro models on the RTL
#                         without assertions, which passes, and on copies with a write
#                         gate opened without a write or on the inverted clock, which stop
#   make lp-compare       every bench run on the production RTL and on the
#                         revision's, outputs and macro accesses compared cycle by cycle
#   make lp-equiv-production  the production RTL proved equal to the revision's
#                         synthesis netlist, with its macro clock pins put back
#   make lp-views         hand-off views, the abstract held to the production part's
#   make lp-clock-report  insertion delay, skew and macro clock pins at each corner
#   make lp-checks        own checks on the placed and routed netlists, floorplan check
#   make lp-power         power breakdown of the revision's sign-off, and its table
#                         against the production part's
#   make signoff-lp       all of the revision's checks and its whole sign-off
#
# The layout runs the design's own flow scripts in a sub-make, with the
# revision's netlist, its constraints in constraints/lp and its settings in
# flow/lp/settings.tcl, read after flow/settings.tcl.

LP_NAME = $(DESIGN)_lp
LP_DIR = $(BUILD)/lp
LP_SRC = $(LP_DIR)/src
LP_DESIGN = $(LP_DIR)/design.json
LP_SERIES = $(METAL_SERIES) $(addprefix eco/lp/,$(shell cat eco/lp/series))
LP_SYNTH = $(LP_DIR)/synth
LP_NETLIST = $(LP_SYNTH)/$(DESIGN).v
LP_PNR = $(LP_DIR)/pnr
LP_SDC = constraints/lp
LP_SHARED_SDC = $(addprefix constraints/,derates.sdc boundary.sdc ports.sdc shift.sdc)
LP_CONSTRAINTS = $(wildcard $(LP_SDC)/*.sdc) $(LP_SHARED_SDC)
LP_SETTINGS = flow/lp/settings.tcl
LP_SIGNOFF_CONFIG = signoff/$(LP_NAME).toml

lp_list = $(call design_list,$(1),$(LP_DESIGN))

.PHONY: lp-source lp-synth lp-place lp-cts lp-route-global lp lp-bench lp-equiv lp-equiv-place lp-equiv-synth \
	lp-early lp-test-inputs signoff-lp

lp-source: $(LP_DESIGN)

# The revision's design file names its own functional constraints.
$(LP_DESIGN): eco/series eco/metal/series eco/lp/series $(LP_SERIES) $(ECO_BASE_FILES)
	$(call patched_design,$(LP_SRC),$(LP_SERIES))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["flow"]["sdc"] = [sys.argv[2]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(LP_SDC)/func.sdc

lp-synth: $(LP_NETLIST)

# A sub-make that lays out the revision must not see these rules, since it
# takes the revision's synthesis folder as its own.
ifndef GRADE_SUBMAKE

# synthesis as for the production part, with the revision's constraints
$(LP_SYNTH)/done: RTL = $(call lp_list,d["files"])
$(LP_SYNTH)/done: FUNC_SDC = $(LP_SDC)/func.sdc
$(LP_SYNTH)/done: SYNTH_SDC_DIRS = constraints
$(LP_SYNTH)/done: $(LP_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk lp.mk $(addprefix $(LP_SDC)/,func.sdc clocks.sdc) \
		$(LP_SHARED_SDC) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(LP_SYNTH),$(SM_WIDTH),0)
	@cat $(LP_SYNTH)/threshold.txt
	$(call publish,$(LP_SYNTH)/netlist.v,$(LP_NETLIST))
	touch $@

$(LP_NETLIST): $(LP_SYNTH)/done ;

endif

# The synthesis marker is taken as done, so that the sub-make neither
# synthesizes the closed design's RTL into the revision's folder nor looks at
# its inputs; the layout still follows the date of the netlist.
LP_MAKE = FLOW_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory GRADE_SUBMAKE=1 \
	SYNTH_DIR=$(LP_SYNTH) FLOW_NETLIST=$(LP_NETLIST) PNR_DIR=$(LP_PNR) \
	FUNC_SDC=$(LP_SDC)/func.sdc FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_CONSTRAINTS="$(LP_CONSTRAINTS)" \
	FLOW_SHARED="flow/common.tcl flow/settings.tcl $(LP_SETTINGS)" -o $(LP_SYNTH)/done

lp-place: lp-synth
	$(LP_MAKE) place

lp-cts: lp-place
	$(LP_MAKE) cts

lp-route-global: lp-cts
	$(LP_MAKE) route-global

lp: lp-route-global
	$(LP_MAKE) finish

# test inputs of the placed layout, at the shift clock alone, as the 1 GHz
# grade's check reads them
lp-test-inputs: lp-place
	$(MAKE) --no-print-directory $(LP_PNR)/reports/5_place.test_inputs.rpt

$(LP_PNR)/reports/5_place.test_inputs.rpt: $(LP_PNR)/5_place.odb scripts/test_input_check.tcl $(LP_CONSTRAINTS)
	rm -f $@
	CHECK_STAGE=5_place CHECK_REPORT=$@.new PNR_DIR=$(LP_PNR) FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_SETTINGS=$(LP_SETTINGS) \
		$(PNR) scripts/test_input_check.tcl > $@.log 2>&1 || { cat $@.new; false; }
	mv $@.new $@
	@tail -n 1 $@

# the bench, each run of the design file, with the macro models that check
# the gated clock pins as sign-off's runs do
LP_BENCH_MODELS = $(wildcard models/lp/*.v) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(LP_DIR)/bench/pass: ECO_BENCH_MODELS = $(LP_BENCH_MODELS)
$(LP_DIR)/bench/pass: $(LP_DESIGN) $(LP_BENCH_MODELS)
	$(call bench_runs,$(LP_DESIGN))

lp-bench: $(LP_DIR)/bench/pass

# equivalence of the synthesis, placed and routed netlists with the patched RTL
$(LP_DIR)/equiv/%/pass: RTL = $(call lp_list,d["files"])
$(LP_DIR)/equiv/%/pass: SYNTH_DIR = $(LP_SYNTH)

$(LP_DIR)/equiv/synth/pass: $(LP_NETLIST) $(LP_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(LP_DIR)/equiv/place/pass: $(LP_PNR)/5_place.v $(LP_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(LP_DIR)/equiv/final/pass: $(LP_PNR)/final.v $(LP_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

lp-equiv-synth: lp-synth
	$(MAKE) --no-print-directory $(LP_DIR)/equiv/synth/pass

lp-equiv-place: lp-place
	$(MAKE) --no-print-directory $(LP_DIR)/equiv/place/pass

lp-equiv: lp
	$(MAKE) --no-print-directory $(LP_DIR)/equiv/final/pass

# early sign-off checks on the placed layout
LP_EARLY = $(SIGNOFF_DIR)/lp_early

$(LP_EARLY)/inputs.sha256: FORCE $(LP_DESIGN) | $(LP_PNR)/5_place.def
	$(call digest,$(LP_DESIGN) $(LP_SIGNOFF_CONFIG) signoff/$(LP_NAME).limits.toml $(LP_CONSTRAINTS) \
		$(LP_PNR)/5_place.def,)

$(LP_EARLY)/pass: $(LP_EARLY)/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) --early $(LP_PNR)/5_place.def --out $(@D)/report
	touch $@

lp-early: lp-place
	$(MAKE) --no-print-directory $(LP_EARLY)/pass

.PHONY: lp-views lp-clock-report lp-checks lp-power

# The views, the clock report and the own checks take the revision's layout as
# it stands.
LP_FINAL = $(addprefix $(LP_PNR)/,final.odb final.def final.v final.spef final.gds)
LP_KEEP = $(addprefix -o ,$(LP_FINAL))

# hand-off views under the revision's name, with the cell still named after
# the design; the abstract must equal the production part's pin for pin
LP_VIEWS = $(LP_DIR)/views
LP_ABSTRACT = $(LP_VIEWS)/$(LP_NAME).lef
LP_REFERENCE_ABSTRACT = $(BUILD)/views/$(DESIGN).lef

lp-views: lp
	$(LP_MAKE) views $(LP_KEEP) VIEWS_DIR=$(LP_VIEWS) VIEWS_NAME=$(LP_NAME) VIEW_SDC_DIR=$(LP_SDC)
	$(MAKE) --no-print-directory $(LP_PNR)/views/check_abstract.rpt

$(LP_PNR)/views/check_abstract.rpt: $(LP_ABSTRACT) $(LP_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(@D)
	python3 scripts/compare_abstract.py --abstract $< --reference $(LP_REFERENCE_ABSTRACT) --report $@ > /dev/null \
		|| { cat $@; false; }
	@tail -n 1 $@

# insertion delay, skew and the macro clock pins of the routed tree at each
# corner, with the revision's constraints
lp-clock-report: lp
	$(LP_MAKE) clock-report $(LP_KEEP)

# own checks on the placed and routed netlists, and the floorplan check
LP_CHECK_SETTINGS = CHECKS_DIR=$(LP_DIR)/checks CHECK_SYNTH=$(LP_NETLIST) \
	CHECK_PLACED=$(LP_PNR)/5_place.v CHECK_PLACED_LAYOUT=$(LP_PNR)/5_place.def \
	CHECK_ROUTED=$(LP_PNR)/final.v CHECK_ROUTED_LAYOUT=$(LP_PNR)/final.def

# the settings as the revision's layout reads them, for the floorplan check
$(LP_DIR)/settings.tcl: flow/settings.tcl $(LP_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

lp-checks: lp $(LP_DIR)/settings.tcl
	$(LP_MAKE) floorplan-check FLOORPLAN_SETTINGS=$(LP_DIR)/settings.tcl
	$(MAKE) --no-print-directory GRADE_SUBMAKE=1 $(LP_CHECK_SETTINGS) checks-place checks-final \
		$(LP_DIR)/checks/place/reset.pass

# whole sign-off of the revision, after its own checks; its record may be
# written while the other designs' are compared. The power breakdown of its
# sign-off folder and the table against the production part's follow.
LP_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

signoff-lp: lp lp-bench lp-equiv lp-equiv-place lp-test-inputs lp-views lp-clock-report lp-checks $(LP_FUNCTION_STEPS)
	$(SIGNOFF) run $(LP_SIGNOFF_CONFIG) -j $(THREADS) $(LP_SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/lp
	$(MAKE) --no-print-directory lp-power

lp-power: power-breakdown-lp power-compare

signoff: signoff-lp

# CI takes the revision's bench, assertions, mutants and comparisons with the
# production part, and its layout through placement, with its early sign-off
# checks and the placed netlist's equivalence
LP_FUNCTION_STEPS = lp-bench lp-gate-open-case lp-gate-shut-case lp-gate-clock-case lp-mutants lp-model-case \
	lp-compare lp-compare-case lp-equiv-synth lp-equiv-production lp-equiv-production-case
LP_CI_STEPS = $(LP_FUNCTION_STEPS) lp-synth lp-place lp-test-inputs lp-early lp-equiv-place
CI_STEPS += $(LP_CI_STEPS)

ci: $(LP_CI_STEPS)

# Failing cases of the macro clock assertions: the workload on a copy of the
# revision's RTL with a histogram read gate forced open, with a sample bank's
# gate held shut, and with a histogram write gate on the inverted core clock,
# must stop with the assertion's message.
.PHONY: lp-gate-open-case lp-gate-shut-case lp-gate-clock-case lp-mutants lp-compare lp-compare-case \
	lp-equiv-production lp-equiv-production-case

LP_CASES = $(LP_DIR)/cases

lp-gate-open-case: $(LP_CASES)/gate_open/bench.log

lp-gate-shut-case: $(LP_CASES)/gate_shut/bench.log

lp-gate-clock-case: $(LP_CASES)/gate_clock/bench.log

$(LP_CASES)/gate_open/bench.log: CASE_FILE = amap_regfile.sv
$(LP_CASES)/gate_open/bench.log: CASE_EDIT = /u_read_gate/ { gate = 1 } gate && /force_open/ { sub(/1.b0/, "1'\''b1"); gate = 0 } { print }
$(LP_CASES)/gate_open/bench.log: CASE_MESSAGE = read clock edge 1 in a cycle with read access 0

$(LP_CASES)/gate_shut/bench.log: CASE_FILE = amap_sram_bank.sv
$(LP_CASES)/gate_shut/bench.log: CASE_EDIT = /u_gate/ { gate = 1 } gate && /[.]enable/ { sub(/[(]enable[)]/, "(1'\''b0)"); gate = 0 } { print }
$(LP_CASES)/gate_shut/bench.log: CASE_MESSAGE = clock edge 0 in a cycle with access 1

$(LP_CASES)/gate_clock/bench.log: CASE_FILE = amap_regfile.sv
$(LP_CASES)/gate_clock/bench.log: CASE_EDIT = /u_write_gate/ { gate = 1 } gate && /[.]clk / { sub(/[(]clk[)]/, "(~clk)"); gate = 0 } { print }
$(LP_CASES)/gate_clock/bench.log: CASE_MESSAGE = write clock rose while the core clock was low

$(LP_CASES)/gate_%/bench.log: $(LP_DESIGN) $(ECO_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/rtl
	awk '$(CASE_EDIT)' $(LP_SRC)/rtl/$(CASE_FILE) > $(@D)/rtl/$(CASE_FILE)
	! cmp -s $(LP_SRC)/rtl/$(CASE_FILE) $(@D)/rtl/$(CASE_FILE)
	printf '%s\n' $(abspath $(ECO_BENCH_MODELS) $(subst $(LP_SRC)/rtl/,$(@D)/rtl/,$(call lp_list,d["files"])) \
		$(call lp_list,d["bench"]["files"])) > $(@D)/files.f
	if $(SIM_FILES) $(@D)/files.f --top $(call lp_list,[d["bench"]["top"]]) +test=workload > $@.new 2>&1 \
		&& grep -q '^BENCH PASS' $@.new; then echo "the bench passed the case gate_$*" >&2; false; fi
	grep -m 1 "$(CASE_MESSAGE)" $@.new
	mv $@.new $@

# Mutants of the clock gates' RTL lines, judged by the bench and the
# assertions. A mutant that survives them is judged again by the comparison
# with the production RTL below, and fails the target if it survives that
# too. The failing case: the same tree without the assertions, in which
# every gate forced open survives.
LP_MUTANT_RUNS = workload reset
LP_MUTANT_JOBS = 1
LP_BARE_DIR = $(LP_DIR)/no_assertions
lp_mutants = python3 scripts/patch_mutants.py eco/lp/0001-lp-rtl.patch $(LP_MUTANT_RUNS) --tree $(1) \
	$(addprefix --model ,$(abspath $(ECO_BENCH_MODELS))) --simulator "$(SIM_FILES)" --jobs $(LP_MUTANT_JOBS)

lp-mutants: $(LP_DIR)/mutants/pass $(LP_DIR)/mutants/no_assertions.log

$(LP_BARE_DIR)/design.json: eco/series eco/metal/series $(METAL_SERIES) eco/lp/0001-lp-rtl.patch
	$(call patched_design,$(LP_BARE_DIR)/src,$(METAL_SERIES) eco/lp/0001-lp-rtl.patch)

$(LP_DIR)/mutants/pass: $(LP_DESIGN) $(METAL_DESIGN) scripts/patch_mutants.py $(ECO_BENCH_MODELS) tests/lp/compare_traces.py \
		tests/lp/port_trace.sv
	@mkdir -p $(@D)
	rm -f $@
	$(call lp_mutants,$(LP_SRC)) --out $(@D)/assertions > $(@D)/assertions.log 2>&1 || true
	grep -q "^[0-9]* drawn, " $(@D)/assertions.log || { tail -n 20 $(@D)/assertions.log; false; }
	test $$(grep -c "1'b0 -> 1'b1: caught" $(@D)/assertions.log) = 3
	: > $(@D)/compare.log
	for mutant in $$(sed -n 's/^FAIL survived: \(m[0-9]*\) .*/\1/p' $(@D)/assertions.log); do \
		tree=$(abspath $(@D))/assertions/$$mutant/tree; \
		sed 's|"$(LP_SRC)/rtl/|"'"$$tree"'/rtl/|' $(LP_DESIGN) > $$tree/revised.json; \
		if $(LP_COMPARE) --reference $(METAL_DESIGN) --revised $$tree/revised.json --out $(@D)/compare/$$mutant \
			$(LP_MUTANT_RUNS) >> $(@D)/compare.log 2>&1; then \
			echo "FAIL $$mutant survives the bench and the comparison with the production RTL"; exit 1; fi; \
		echo "$$mutant: survives the bench, caught by the comparison with the production RTL"; \
	done | tee $(@D)/survivors.log
	tail -n 1 $(@D)/assertions.log
	! grep -q "^FAIL" $(@D)/survivors.log
	touch $@

$(LP_DIR)/mutants/no_assertions.log: $(LP_BARE_DIR)/design.json scripts/patch_mutants.py $(ECO_BENCH_MODELS)
	@mkdir -p $(@D)
	if $(call lp_mutants,$(LP_BARE_DIR)/src) --out $(@D)/no_assertions > $@.new 2>&1; then \
		echo "every mutant was caught without the assertions" >&2; false; fi
	test $$(grep -c "^FAIL survived: .* 1'b0 -> 1'b1$$" $@.new) = 3
	grep "^FAIL survived" $@.new
	mv $@.new $@

# The low-power macro models, which sign-off's bench and mutant runs take, on
# the RTL without the assertions as sign-off reads it: the workload passes,
# and stops with the model's message where a register file's write gate opens
# whenever the port is open, and where it takes the inverted core clock.
.PHONY: lp-model-case

lp-model-case: $(addprefix $(LP_CASES)/,model_pass/bench.log model_open/bench.log model_clock/bench.log)

lp_bare_list = $(call design_list,$(1),$(LP_BARE_DIR)/design.json)

# $(call model_files,RTL_DIR) lists the models and the bare tree's files, its
# RTL taken from RTL_DIR
define model_files
printf '%s\n' $(abspath $(LP_BENCH_MODELS) $(subst $(LP_BARE_DIR)/src/rtl/,$(1)/,$(call lp_bare_list,d["files"])) \
	$(call lp_bare_list,d["bench"]["files"])) > $(@D)/files.f
endef

$(LP_CASES)/model_pass/bench.log: $(LP_BARE_DIR)/design.json $(LP_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call model_files,$(LP_BARE_DIR)/src/rtl)
	$(SIM_FILES) $(@D)/files.f --top $(call lp_bare_list,[d["bench"]["top"]]) +test=workload > $@.new 2>&1 \
		|| { tail -n 5 $@.new; false; }
	grep '^BENCH PASS' $@.new
	mv $@.new $@

$(LP_CASES)/model_open/bench.log: MODEL_EDIT = s/assign write_open = open & write_enable;/assign write_open = open;/
$(LP_CASES)/model_open/bench.log: MODEL_MESSAGE = wclk rose at .* with wen_in low

$(LP_CASES)/model_clock/bench.log: MODEL_EDIT = /u_write_gate/,/gated_clk/ s/(clk)/(~clk)/
$(LP_CASES)/model_clock/bench.log: MODEL_MESSAGE = not a whole core period

$(LP_CASES)/model_%/bench.log: $(LP_BARE_DIR)/design.json $(LP_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_BARE_DIR)/src/rtl $(@D)/rtl
	sed '$(MODEL_EDIT)' $(LP_BARE_DIR)/src/rtl/amap_regfile.sv > $(@D)/rtl/amap_regfile.sv
	! cmp -s $(LP_BARE_DIR)/src/rtl/amap_regfile.sv $(@D)/rtl/amap_regfile.sv
	$(call model_files,$(@D)/rtl)
	if $(SIM_FILES) $(@D)/files.f --top $(call lp_bare_list,[d["bench"]["top"]]) +test=workload > $@.new 2>&1 \
		&& grep -q '^BENCH PASS' $@.new; then echo "the bench passed the case model_$*" >&2; false; fi
	grep -m 1 "$(MODEL_MESSAGE)" $@.new
	mv $@.new $@

# Per-cycle traces of the production and the revision's RTL under every
# bench run: each output after both core edges, and each access that a macro
# takes. The failing case drops the reset term of the metric store's open,
# which the bench and the assertions pass.
LP_COMPARE = python3 tests/lp/compare_traces.py --monitor tests/lp/port_trace.sv \
	$(addprefix --model ,$(ECO_BENCH_MODELS)) --simulator "$(SIM_FILES)"

lp-compare: $(LP_DIR)/compare/pass

$(LP_DIR)/compare/pass: $(METAL_DESIGN) $(LP_DESIGN) $(ECO_BENCH_MODELS) tests/lp/compare_traces.py tests/lp/port_trace.sv
	@mkdir -p $(@D)
	rm -f $@
	$(LP_COMPARE) --reference $(METAL_DESIGN) --revised $(LP_DESIGN) --out $(@D)/runs > $(@D)/compare.log 2>&1 \
		|| { cat $(@D)/compare.log; false; }
	cat $(@D)/compare.log
	touch $@

lp-compare-case: $(LP_CASES)/store_open/compare.log

$(LP_CASES)/store_open/compare.log: $(METAL_DESIGN) $(LP_DESIGN) $(ECO_BENCH_MODELS) tests/lp/compare_traces.py \
		tests/lp/port_trace.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/rtl
	sed 's/(run_active | reset),/(run_active),/' $(LP_SRC)/rtl/amap_detector.sv > $(@D)/rtl/amap_detector.sv
	! cmp -s $(LP_SRC)/rtl/amap_detector.sv $(@D)/rtl/amap_detector.sv
	sed 's|"$(LP_SRC)/rtl/|"$(@D)/rtl/|' $(LP_DESIGN) > $(@D)/design.json
	if $(LP_COMPARE) --reference $(METAL_DESIGN) --revised $(@D)/design.json --out $(@D)/runs workload > $@.new 2>&1; then \
		echo "the comparison passed the store's open without reset" >&2; false; fi
	grep -A 2 "^FAIL +test=workload: first difference" $@.new
	mv $@.new $@

# Equivalence of the production RTL with the revision's synthesis netlist,
# in a copy of which each macro clock pin is put back on its production
# source: the core clock, or the forward half's gated clock for the metric
# store. Everything else is compared, the other macro pins included. The
# failing case leaves the store on the core clock.
LP_PRODUCTION_EQUIV = $(LP_DIR)/equiv_production
lp_macro_clocks = python3 tests/lp/macro_clocks.py --netlist $(LP_NETLIST) --macro fakeregfile_128x64 --macro fakeram7_64x21 \
	--clock-pin rclk --clock-pin wclk --clock-pin clk --source 'u_detector.u_store.*=$(1)' --source '*=clk' \
	--expect 26 --out $(2)

lp-equiv-production: $(LP_PRODUCTION_EQUIV)/pass

$(LP_PRODUCTION_EQUIV)/netlist.v: $(LP_NETLIST) tests/lp/macro_clocks.py
	@mkdir -p $(@D)
	$(call lp_macro_clocks,u_detector.u_forward_gate.u_icg/GCLK,$@) > $(@D)/macro_clocks.log || { cat $(@D)/macro_clocks.log; false; }
	tail -n 1 $(@D)/macro_clocks.log

$(LP_PRODUCTION_EQUIV)/pass $(LP_CASES)/store_clock/proof/pass: RTL = $(call metal_list,d["files"])
$(LP_PRODUCTION_EQUIV)/pass $(LP_CASES)/store_clock/proof/pass: SYNTH_DIR = $(LP_SYNTH)

$(LP_PRODUCTION_EQUIV)/pass: $(LP_PRODUCTION_EQUIV)/netlist.v $(METAL_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D)/proof)
	touch $@

lp-equiv-production-case: $(LP_CASES)/store_clock/equiv.log

$(LP_CASES)/store_clock/netlist.v: $(LP_NETLIST) tests/lp/macro_clocks.py
	@mkdir -p $(@D)
	$(call lp_macro_clocks,clk,$@) > $(@D)/macro_clocks.log || { cat $(@D)/macro_clocks.log; false; }

$(LP_CASES)/store_clock/proof/pass: $(LP_CASES)/store_clock/netlist.v $(METAL_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(LP_CASES)/store_clock/equiv.log: $(LP_CASES)/store_clock/netlist.v $(METAL_DESIGN) $(EQUIV_FILES)
	if $(MAKE) --no-print-directory $(LP_CASES)/store_clock/proof/pass > $@.new 2>&1; then \
		echo "the store's macros on the core clock were proved equal" >&2; false; fi
	grep "equivalence not proved: exit 1" $@.new
	mv $@.new $@
