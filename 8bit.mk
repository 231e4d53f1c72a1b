# 8-bit derivative of the low-power revision (altair_map_8bit): the revision's
# RTL with its own series, 8-bit state metrics and a two-macro forward-metric
# store, laid out in a 3:2 slot of at most 14,000 um2 with the same pins on
# the same edges, clocks and constraints
#
#   make 8bit-source        patched copies of the RTL and bench (build/8bit/src)
#   make 8bit-synth         synthesis at SM_WIDTH 8, with the macro count
#   make 8bit-place         floorplan to placement repair (build/8bit/pnr)
#   make 8bit-cts           clock tree
#   make 8bit-route-global  global routing
#   make 8bit               the final layout: DEF, GDS, netlist, parasitics
#   make 8bit-macro-count   macros of the synthesis and placed netlists, and the
#                           failing case at width 10
#   make 8bit-equiv         the routed netlist proved equal to the derivative's RTL
#                           (8bit-equiv-place, 8bit-equiv-synth: placed, synthesis)
#   make 8bit-early         sign-off's early checks on the placed layout
#   make 8bit-test-inputs   test_mode and scan_en timed at the shift clock alone
#   make 8bit-bench         the bench's runs at width 8 (8bit-bench-case: its failing case)
#   make 8bit-compare       every bench run traced on the derivative and on the low-power
#                           revision's RTL at width 8, compared cycle by cycle
#   make 8bit-mutants       mutants of the series' RTL lines, judged by the bench and
#                           the comparison
#   make 8bit-views         hand-off views, the abstract held to the production part's
#                           pin edges and order
#   make 8bit-clock-report  insertion delay, skew and macro clock pins at each corner
#   make 8bit-checks        own checks on the RTL and the placed and routed netlists,
#                           floorplan check
#   make 8bit-wires         routed wire and vias by layer, beside the compact derivative's
#   make 8bit-power         power breakdown and its table against the compact derivative's
#   make 8bit-trials        the floorplan trials to global route, tabulated
#   make signoff-8bit       all of the derivative's checks and its whole sign-off
#
# The layout runs the design's own flow scripts in a sub-make, with the
# derivative's netlist, the revision's constraints and its settings, then the
# derivative's in flow/8bit/settings.tcl. Every step that elaborates the RTL
# takes the width from BIT8_WIDTH, never from the make file's SM_WIDTH.

BIT8_NAME = $(DESIGN)_8bit
BIT8_WIDTH = 8
BIT8_DIR = $(BUILD)/8bit
BIT8_SRC = $(BIT8_DIR)/src
BIT8_DESIGN = $(BIT8_DIR)/design.json
BIT8_SERIES = $(LP_SERIES) $(addprefix eco/8bit/,$(shell cat eco/8bit/series))
BIT8_SYNTH = $(BIT8_DIR)/synth
BIT8_NETLIST = $(BIT8_SYNTH)/$(DESIGN).v
BIT8_PNR ?= $(BIT8_DIR)/pnr
BIT8_SETTINGS ?= flow/8bit/settings.tcl
BIT8_TARGETS = flow/8bit/floorplan_targets.tcl
BIT8_SIGNOFF_CONFIG = signoff/$(BIT8_NAME).toml

bit8_list = $(call design_list,$(1),$(BIT8_DESIGN))

# the derivative's bench, its failing case, the comparison with the low-power
# revision's RTL at width 8, mutants of its series and the synthesis proof
BIT8_FUNCTION_STEPS = 8bit-bench 8bit-bench-case 8bit-compare 8bit-compare-case 8bit-compare-width-case \
	8bit-compare-spare-case 8bit-mutants 8bit-equiv-synth

.PHONY: 8bit-source 8bit-synth 8bit-place 8bit-cts 8bit-route-global 8bit 8bit-macro-count 8bit-equiv \
	8bit-equiv-place 8bit-equiv-synth 8bit-early signoff-8bit

8bit-source: $(BIT8_DESIGN)

$(BIT8_DESIGN): eco/series eco/metal/series eco/lp/series eco/8bit/series $(BIT8_SERIES) $(ECO_BASE_FILES)
	$(call patched_design,$(BIT8_SRC),$(BIT8_SERIES))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["flow"]["sdc"] = [sys.argv[2]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(LP_SDC)/func.sdc

8bit-synth: $(BIT8_NETLIST)
	$(MAKE) --no-print-directory $(BIT8_DIR)/macros/synth.rpt

ifndef GRADE_SUBMAKE

# synthesis as for the low-power revision, at the derivative's width
$(BIT8_SYNTH)/done: RTL = $(call bit8_list,d["files"])
$(BIT8_SYNTH)/done: FUNC_SDC = $(LP_SDC)/func.sdc
$(BIT8_SYNTH)/done: SYNTH_SDC_DIRS = constraints
$(BIT8_SYNTH)/done: $(BIT8_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk 8bit.mk $(addprefix $(LP_SDC)/,func.sdc clocks.sdc) \
		$(LP_SHARED_SDC) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(BIT8_SYNTH),$(BIT8_WIDTH),0)
	@cat $(BIT8_SYNTH)/threshold.txt
	$(call publish,$(BIT8_SYNTH)/netlist.v,$(BIT8_NETLIST))
	touch $@

$(BIT8_NETLIST): $(BIT8_SYNTH)/done ;

endif

# The synthesis marker is taken as done, so that the sub-make neither
# synthesizes the closed design's RTL into the derivative's folder nor looks at
# its inputs; the layout still follows the date of the netlist.
BIT8_MAKE = FLOW_SETTINGS="$(LP_SETTINGS) $(BIT8_SETTINGS)" $(MAKE) --no-print-directory GRADE_SUBMAKE=1 \
	SM_WIDTH=$(BIT8_WIDTH) SYNTH_DIR=$(BIT8_SYNTH) FLOW_NETLIST=$(BIT8_NETLIST) PNR_DIR=$(BIT8_PNR) \
	FUNC_SDC=$(LP_SDC)/func.sdc FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_CONSTRAINTS="$(LP_CONSTRAINTS)" \
	FLOW_SHARED="flow/common.tcl flow/settings.tcl $(LP_SETTINGS) $(BIT8_SETTINGS)" -o $(BIT8_SYNTH)/done

8bit-place: 8bit-synth
	$(BIT8_MAKE) place

8bit-cts: 8bit-place
	$(BIT8_MAKE) cts

8bit-route-global: 8bit-cts
	$(BIT8_MAKE) route-global

8bit: 8bit-route-global
	$(BIT8_MAKE) finish

# Macro count: the synthesis and placed netlists must hold exactly 10 register
# files, two of them in the forward-metric store, and 4 sample banks. The
# failing case is the derivative's RTL synthesized at width 10, as the make
# file's own width would give it.
BIT8_MACRO_COUNT = python3 scripts/macro_count.py --expect fakeregfile_128x64=10 --expect fakeram7_64x21=4 \
	--expect 'fakeregfile_128x64:u_detector.u_store.*=2'

$(BIT8_DIR)/macros/synth.rpt: $(BIT8_NETLIST) scripts/macro_count.py
	@mkdir -p $(@D)
	$(BIT8_MACRO_COUNT) --netlist $< > $@.new || { cat $@.new; false; }
	mv $@.new $@
	@tail -n 1 $@

$(BIT8_DIR)/macros/place.rpt: $(BIT8_PNR)/5_place.v scripts/macro_count.py
	@mkdir -p $(@D)
	$(BIT8_MACRO_COUNT) --netlist $< > $@.new || { cat $@.new; false; }
	mv $@.new $@
	@tail -n 1 $@

BIT8_CASES = $(BIT8_DIR)/cases

$(BIT8_CASES)/width10/synth/done: RTL = $(call bit8_list,d["files"])
$(BIT8_CASES)/width10/synth/done: FUNC_SDC = $(LP_SDC)/func.sdc
$(BIT8_CASES)/width10/synth/done: SYNTH_SDC_DIRS = constraints
$(BIT8_CASES)/width10/synth/done: $(BIT8_DESIGN) $(SYNTH_SCRIPT) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(@D),10,0)
	touch $@

$(BIT8_CASES)/width10/macros.log: $(BIT8_CASES)/width10/synth/done scripts/macro_count.py
	if $(BIT8_MACRO_COUNT) --netlist $(<D)/netlist.v > $@.new 2>&1; then \
		echo "the macro count passed the derivative synthesized at width 10" >&2; false; fi
	grep "^FAIL" $@.new
	mv $@.new $@

8bit-macro-count: 8bit-place
	$(MAKE) --no-print-directory $(BIT8_DIR)/macros/synth.rpt $(BIT8_DIR)/macros/place.rpt $(BIT8_CASES)/width10/macros.log

# equivalence of the synthesis, placed and routed netlists with the
# derivative's RTL, elaborated at its width
$(BIT8_DIR)/equiv/%/pass: RTL = $(call bit8_list,d["files"])
$(BIT8_DIR)/equiv/%/pass: SYNTH_DIR = $(BIT8_SYNTH)
$(BIT8_DIR)/equiv/%/pass: SM_WIDTH = $(BIT8_WIDTH)

$(BIT8_DIR)/equiv/synth/pass: $(BIT8_NETLIST) $(BIT8_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(BIT8_DIR)/equiv/place/pass: $(BIT8_PNR)/5_place.v $(BIT8_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(BIT8_DIR)/equiv/final/pass: $(BIT8_PNR)/final.v $(BIT8_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

8bit-equiv-synth: 8bit-synth
	$(MAKE) --no-print-directory $(BIT8_DIR)/equiv/synth/pass

8bit-equiv-place: 8bit-place
	$(MAKE) --no-print-directory $(BIT8_DIR)/equiv/place/pass

8bit-equiv: 8bit
	$(MAKE) --no-print-directory $(BIT8_DIR)/equiv/final/pass

# early sign-off checks on the placed layout
BIT8_EARLY = $(SIGNOFF_DIR)/8bit_early

$(BIT8_EARLY)/inputs.sha256: FORCE $(BIT8_DESIGN) | $(BIT8_PNR)/5_place.def
	$(call digest,$(BIT8_DESIGN) $(BIT8_SIGNOFF_CONFIG) signoff/$(BIT8_NAME).limits.toml $(LP_CONSTRAINTS) \
		$(BIT8_PNR)/5_place.def,)

$(BIT8_EARLY)/pass: $(BIT8_EARLY)/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(BIT8_SIGNOFF_CONFIG) --early $(BIT8_PNR)/5_place.def --out $(@D)/report
	touch $@

8bit-early: 8bit-place
	$(MAKE) --no-print-directory $(BIT8_EARLY)/pass

# trial figures: endpoints of the placed layout by logic group, and the global
# router's use and the cell density of the core, both histogram channels, the
# strips in front of the store pins and the ACS arrays, with a map
BIT8_ENDS = $(addprefix $(BIT8_PNR)/reports/5_place.,setup_ends.rpt hold_ends.rpt)

.PHONY: 8bit-endpoints 8bit-usage

8bit-endpoints: 8bit-place
	$(MAKE) --no-print-directory $(BIT8_PNR)/reports/5_place.groups.md

$(BIT8_ENDS) &: $(BIT8_PNR)/5_place.odb scripts/endpoint_report.tcl $(BIT8_SETTINGS)
	ENDPOINT_STAGE=5_place PNR_DIR=$(BIT8_PNR) FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_SETTINGS="$(LP_SETTINGS) $(BIT8_SETTINGS)" \
		$(PNR) scripts/endpoint_report.tcl > $(BIT8_PNR)/logs/endpoints.log 2>&1 \
		|| { tail -n 20 $(BIT8_PNR)/logs/endpoints.log; false; }

$(BIT8_PNR)/reports/5_place.groups.md: $(BIT8_ENDS) scripts/endpoint_groups.py
	python3 scripts/endpoint_groups.py --setup $(word 1,$(BIT8_ENDS)) --hold $(word 2,$(BIT8_ENDS)) > $@.new
	mv $@.new $@
	@cat $@

$(BIT8_PNR)/reports/%: USAGE_STORES = 2

8bit-usage: 8bit-route-global
	$(MAKE) --no-print-directory $(BIT8_PNR)/reports/7_route_global.usage.png $(BIT8_PNR)/reports/5_place.usage.rpt

$(BIT8_PNR)/reports/5_place.usage.rpt: $(BIT8_PNR)/5_place.odb scripts/route_usage.tcl
	$(call route_usage,$<,$@) || { tail -n 5 $@.log; false; }
	@cat $@

$(BIT8_PNR)/reports/7_route_global.usage.rpt $(BIT8_PNR)/reports/7_route_global.usage.map &: \
		$(BIT8_PNR)/7_route_global.odb scripts/route_usage.tcl
	$(call route_usage,$<,$(BIT8_PNR)/reports/7_route_global.usage.rpt,$(BIT8_PNR)/reports/7_route_global.usage.map) \
		|| { tail -n 5 $(BIT8_PNR)/reports/7_route_global.usage.rpt.log; false; }
	@cat $(BIT8_PNR)/reports/7_route_global.usage.rpt

$(BIT8_PNR)/reports/7_route_global.usage.png: $(BIT8_PNR)/reports/7_route_global.usage.map scripts/usage_map.py
	python3 scripts/usage_map.py --map $< --out $@

# Placement trials of the floorplan, each to global route with its figures,
# and the compact derivative's chosen trial beside them. Each trial's
# settings are read after the derivative's.
BIT8_TRIALS = e01 e02
BIT8_TRIAL_DIR = $(BIT8_DIR)/trials

.PHONY: 8bit-trials $(addprefix 8bit-trial-,$(BIT8_TRIALS))

$(addprefix 8bit-trial-,$(BIT8_TRIALS)): 8bit-trial-%: 8bit-synth
	$(MAKE) --no-print-directory 8bit-usage 8bit-endpoints BIT8_PNR=$(BIT8_TRIAL_DIR)/$* \
		BIT8_SETTINGS="$(BIT8_SETTINGS) flow/8bit/trials/$*.tcl"

8bit-trials: $(addprefix 8bit-trial-,$(BIT8_TRIALS)) compact-trial-c07
	python3 scripts/trial_table.py --reference "c07=$(COMPACT_TRIAL_DIR)/c07=the compact derivative's chosen floorplan, for reference" \
		$(foreach trial,$(BIT8_TRIALS),--trial $(trial)=$(BIT8_TRIAL_DIR)/$(trial)=flow/8bit/trials/$(trial).tcl) \
		> $(BIT8_TRIAL_DIR)/table.rst.new
	mv $(BIT8_TRIAL_DIR)/table.rst.new $(BIT8_TRIAL_DIR)/table.rst
	@cat $(BIT8_TRIAL_DIR)/table.rst

# test inputs of the placed layout, at the shift clock alone
.PHONY: 8bit-test-inputs 8bit-views 8bit-views-case 8bit-clock-report 8bit-floorplan-check 8bit-checks 8bit-wires \
	8bit-power

8bit-test-inputs: 8bit-place
	$(MAKE) --no-print-directory $(BIT8_PNR)/reports/5_place.test_inputs.rpt

$(BIT8_PNR)/reports/5_place.test_inputs.rpt: $(BIT8_PNR)/5_place.odb scripts/test_input_check.tcl $(LP_CONSTRAINTS)
	rm -f $@
	CHECK_STAGE=5_place CHECK_REPORT=$@.new PNR_DIR=$(BIT8_PNR) FLOW_SDC=$(LP_SDC)/flow.sdc \
		FLOW_SETTINGS="$(LP_SETTINGS) $(BIT8_SETTINGS)" \
		$(PNR) scripts/test_input_check.tcl > $@.log 2>&1 || { cat $@.new; false; }
	mv $@.new $@
	@tail -n 1 $@

# The views, the clock report and the own checks take the derivative's layout
# as it stands.
BIT8_FINAL = $(addprefix $(BIT8_PNR)/,final.odb final.def final.v final.spef final.gds)
BIT8_KEEP = $(addprefix -o ,$(BIT8_FINAL))

# hand-off views under the derivative's name, with the cell still named after
# the design; its abstract has an outline of its own, and must have the
# production part's pins on the same edges in the same order
BIT8_VIEWS = $(BIT8_DIR)/views
BIT8_ABSTRACT = $(BIT8_VIEWS)/$(BIT8_NAME).lef
BIT8_REFERENCE_ABSTRACT = $(BUILD)/views/$(DESIGN).lef

8bit-views: 8bit
	$(BIT8_MAKE) views $(BIT8_KEEP) VIEWS_DIR=$(BIT8_VIEWS) VIEWS_NAME=$(BIT8_NAME) VIEW_SDC_DIR=$(LP_SDC)
	$(MAKE) --no-print-directory $(BIT8_PNR)/views/check_abstract.rpt 8bit-views-case

$(BIT8_PNR)/views/check_abstract.rpt: $(BIT8_ABSTRACT) $(BIT8_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(@D)
	python3 scripts/compare_abstract.py --order --abstract $< --reference $(BIT8_REFERENCE_ABSTRACT) --report $@ \
		> /dev/null || { cat $@; false; }
	@tail -n 5 $@

# The order check must fail on the derivative's abstract with two west pins
# swapped.
8bit-views-case: $(BIT8_ABSTRACT) $(BIT8_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(BIT8_PNR)/cases
	sed -e 's/^\(\s*\)PIN smp_valid$$/\1PIN swap_placeholder/; s/^\(\s*\)END smp_valid$$/\1END swap_placeholder/' \
		-e 's/^\(\s*\)PIN smp_ready$$/\1PIN smp_valid/; s/^\(\s*\)END smp_ready$$/\1END smp_valid/' \
		-e 's/^\(\s*\)PIN swap_placeholder$$/\1PIN smp_ready/; s/^\(\s*\)END swap_placeholder$$/\1END smp_ready/' \
		$< > $(BIT8_PNR)/cases/pins_swapped.lef
	! cmp -s $< $(BIT8_PNR)/cases/pins_swapped.lef
	if python3 scripts/compare_abstract.py --order --abstract $(BIT8_PNR)/cases/pins_swapped.lef \
		--reference $(BIT8_REFERENCE_ABSTRACT) > $(BIT8_PNR)/cases/pins_swapped.log 2>&1; then \
		echo "the order check passed an abstract with two pins swapped" >&2; false; fi
	grep "^FAIL: west edge: .* first difference" $(BIT8_PNR)/cases/pins_swapped.log

# insertion delay, skew and the macro clock pins of the routed tree at each
# corner, with the revision's constraints
8bit-clock-report: 8bit
	$(BIT8_MAKE) clock-report $(BIT8_KEEP)

# own checks on the placed and routed netlists, the reset check on the RTL at
# the derivative's width, and the floorplan check with the derivative's own
# outline, utilization, macros and store column
BIT8_CHECK_SETTINGS = CHECKS_DIR=$(BIT8_DIR)/checks CHECK_SYNTH=$(BIT8_NETLIST) CHECK_START_TARGET=57.9 \
	CHECK_PLACED=$(BIT8_PNR)/5_place.v CHECK_PLACED_LAYOUT=$(BIT8_PNR)/5_place.def \
	CHECK_ROUTED=$(BIT8_PNR)/final.v CHECK_ROUTED_LAYOUT=$(BIT8_PNR)/final.def \
	SM_WIDTH=$(BIT8_WIDTH) RTL="$(call bit8_list,d["files"])" CHECK_RTL="$(BIT8_DESIGN) $(call bit8_list,d["files"])"

# the settings as the derivative's layout reads them, for the floorplan check
$(BIT8_DIR)/settings.tcl: flow/settings.tcl $(LP_SETTINGS) $(BIT8_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

8bit-floorplan-check: 8bit-place $(BIT8_DIR)/settings.tcl
	CHECK_TARGETS=$(BIT8_TARGETS) $(BIT8_MAKE) floorplan-check FLOORPLAN_SETTINGS=$(BIT8_DIR)/settings.tcl

8bit-checks: 8bit 8bit-floorplan-check
	$(MAKE) --no-print-directory GRADE_SUBMAKE=1 $(BIT8_CHECK_SETTINGS) checks-place checks-final checks-reset

# routed signal wire and vias by layer, of the derivative and of the compact
# derivative beside it
8bit-wires: 8bit compact
	$(MAKE) --no-print-directory $(BIT8_PNR)/reports/final.wires.rpt $(COMPACT_PNR)/reports/final.wires.rpt
	paste $(COMPACT_PNR)/reports/final.wires.rpt $(BIT8_PNR)/reports/final.wires.rpt

$(BIT8_PNR)/reports/final.wires.rpt: %/reports/final.wires.rpt: %/final.def scripts/wire_by_layer.py
	python3 scripts/wire_by_layer.py $< > $@.new || { cat $@.new; false; }
	mv $@.new $@

# power breakdown of the derivative's sign-off, and its table against the
# compact derivative's
POWER_8BIT_FOLDER ?= $(SIGNOFF_DIR)/8bit
POWER_8BIT_CONFIG ?= signoff/$(BIT8_NAME).limits.toml
POWER_COMPACT_FOLDER ?= $(SIGNOFF_DIR)/compact
POWER_COMPACT_CONFIG ?= signoff/$(COMPACT_NAME).limits.toml

8bit-power: $(POWER_REPORTS)/power_breakdown_8bit.md $(POWER_REPORTS)/power_compare_8bit.md

$(POWER_REPORTS)/power_breakdown_8bit.md: $(POWER_SCRIPT) $(POWER_8BIT_CONFIG) $(call power_inputs,$(POWER_8BIT_FOLDER))
	python3 $(POWER_SCRIPT) report --folder $(POWER_8BIT_FOLDER) --config $(POWER_8BIT_CONFIG) --out $@
	grep -E "^\| (workload power|goal figure)" $@

$(POWER_REPORTS)/power_compare_8bit.md: $(POWER_SCRIPT) $(POWER_COMPACT_CONFIG) $(POWER_8BIT_CONFIG) \
		$(call power_inputs,$(POWER_COMPACT_FOLDER)) $(call power_inputs,$(POWER_8BIT_FOLDER))
	python3 $(POWER_SCRIPT) compare --before $(POWER_COMPACT_FOLDER) --before-config $(POWER_COMPACT_CONFIG) \
		--after $(POWER_8BIT_FOLDER) --after-config $(POWER_8BIT_CONFIG) --out $@
	cat $@

# whole sign-off of the derivative, after its own checks; its record may be
# written while the other designs' are compared
BIT8_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

signoff-8bit: 8bit 8bit-macro-count 8bit-equiv-synth 8bit-equiv 8bit-equiv-place 8bit-test-inputs 8bit-views \
		8bit-clock-report 8bit-checks 8bit-usage 8bit-endpoints 8bit-wires $(BIT8_FUNCTION_STEPS)
	$(SIGNOFF) run $(BIT8_SIGNOFF_CONFIG) -j $(THREADS) $(BIT8_SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/8bit
	$(MAKE) --no-print-directory 8bit-power

signoff: signoff-8bit

# CI takes the derivative's bench runs, synthesis with the macro count, and
# its layout through placement with the floorplan check, early sign-off
# checks and the placed netlist's equivalence
BIT8_CI_STEPS = $(BIT8_FUNCTION_STEPS) 8bit-synth 8bit-macro-count 8bit-place 8bit-floorplan-check 8bit-early \
	8bit-equiv-place
CI_STEPS += $(BIT8_CI_STEPS)

ci: $(BIT8_CI_STEPS)

# The derivative's bench, each run of its design file, with the low-power
# macro models as the revision's bench takes them. The failing case is the
# patched bench with the preload run's directed counters back at their bins of
# width 10, which width 8 never reaches, so the run must stop on the check
# that each directed counter takes a count.
.PHONY: 8bit-bench 8bit-bench-case

$(BIT8_DIR)/bench/pass: ECO_BENCH_MODELS = $(LP_BENCH_MODELS)
$(BIT8_DIR)/bench/pass: $(BIT8_DESIGN) $(LP_BENCH_MODELS)
	$(call bench_runs,$(BIT8_DESIGN))

8bit-bench: $(BIT8_DIR)/bench/pass

8bit-bench-case: $(BIT8_CASES)/width10_bins/bench.log

BIT8_WIDTH10_BINS = s/counter_index(\([13]\), 1\(13\|24\), 1)/counter_index(\1, 127, 1)/; \
	s/counter_index(\([02]\), \(15\|4\), 0)/counter_index(\1, 0, 0)/

$(BIT8_CASES)/width10_bins/bench.log: $(BIT8_DESIGN) $(LP_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(BIT8_SRC)/tb $(@D)/tb
	sed '$(BIT8_WIDTH10_BINS)' $(BIT8_SRC)/tb/amap_tb_pkg.sv > $(@D)/tb/amap_tb_pkg.sv
	test $$(diff $(BIT8_SRC)/tb/amap_tb_pkg.sv $(@D)/tb/amap_tb_pkg.sv | grep -c '^>') = 6
	printf '%s\n' $(abspath $(LP_BENCH_MODELS) $(call bit8_list,d["files"]) \
		$(subst $(BIT8_SRC)/tb/,$(@D)/tb/,$(call bit8_list,d["bench"]["files"]))) > $(@D)/files.f
	if $(SIM_FILES) $(@D)/files.f --top $(call bit8_list,[d["bench"]["top"]]) +test=preload +seed=10 > $@.new 2>&1 \
		&& grep -q '^BENCH PASS' $@.new; then echo "the bench passed the preload run with the bins of width 10" >&2; false; fi
	grep -m 1 "directed counter .* took no count" $@.new
	mv $@.new $@

# Per-cycle traces of the derivative and of the low-power revision's RTL,
# both under the derivative's bench, the revision's at width 8 through a
# parameter override on the bench's instance: each output after both core
# edges and each access that a macro takes. The revision's third store column
# must be written with zero data only, and its read data is held at all ones
# in its runs, so that any use of it shows; the derivative must have no such
# column. Every run's trace must give the derivative's width.
.PHONY: 8bit-compare 8bit-compare-case 8bit-compare-width-case 8bit-compare-spare-case 8bit-mutants

BIT8_MODELS = $(LP_BENCH_MODELS)
BIT8_OVERRIDE = tests/8bit/width_override.sv
BIT8_COMPARE = python3 tests/lp/compare_traces.py --monitor tests/lp/port_trace.sv $(addprefix --model ,$(BIT8_MODELS)) \
	--simulator "$(SIM_FILES)" --revised-bench --width $(BIT8_WIDTH) --spare-column 2
BIT8_AT_WIDTH = --reference-file $(BIT8_OVERRIDE) --reference-top amap_width_override
BIT8_COMPARE_INPUTS = $(LP_DESIGN) $(BIT8_DESIGN) $(BIT8_MODELS) $(BIT8_OVERRIDE) tests/lp/compare_traces.py \
	tests/lp/port_trace.sv

8bit-compare: $(BIT8_DIR)/compare/pass

$(BIT8_DIR)/compare/pass: $(BIT8_COMPARE_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(BIT8_COMPARE) $(BIT8_AT_WIDTH) --reference $(LP_DESIGN) --revised $(BIT8_DESIGN) --out $(@D)/runs \
		> $(@D)/compare.log 2>&1 || { cat $(@D)/compare.log; false; }
	cat $(@D)/compare.log
	touch $@

# Failing cases of the comparison, each on the workload: the derivative with
# its store's two columns read crosswise; the revision without the width
# override; and copies of the revision whose third column is written with
# ones, or is ORed into the read data.
8bit-compare-case: $(BIT8_CASES)/read_column/compare.log

8bit-compare-width-case: $(BIT8_CASES)/width/compare.log

8bit-compare-spare-case: $(BIT8_CASES)/spare_write/compare.log $(BIT8_CASES)/spare_read/compare.log

$(BIT8_CASES)/read_column/compare.log: $(BIT8_COMPARE_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(BIT8_SRC)/rtl $(@D)/rtl
	sed 's/read_word\[64\*column +: 64\]/read_word[64*(1 - column) +: 64]/' $(BIT8_SRC)/rtl/amap_metric_store.sv \
		> $(@D)/rtl/amap_metric_store.sv
	! cmp -s $(BIT8_SRC)/rtl/amap_metric_store.sv $(@D)/rtl/amap_metric_store.sv
	sed 's|"$(BIT8_SRC)/rtl/|"$(@D)/rtl/|' $(BIT8_DESIGN) > $(@D)/design.json
	if $(BIT8_COMPARE) $(BIT8_AT_WIDTH) --reference $(LP_DESIGN) --revised $(@D)/design.json --out $(@D)/runs workload \
		> $@.new 2>&1; then echo "the comparison passed the store's columns read crosswise" >&2; false; fi
	grep -m 1 -A 2 "first difference at cycle" $@.new
	mv $@.new $@

$(BIT8_CASES)/width/compare.log: $(BIT8_COMPARE_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	if $(BIT8_COMPARE) --reference $(LP_DESIGN) --revised $(BIT8_DESIGN) --out $(@D)/runs workload > $@.new 2>&1; then \
		echo "the comparison passed the revision at its own width" >&2; false; fi
	grep "reference: trace at width 10, not $(BIT8_WIDTH)" $@.new
	mv $@.new $@

$(BIT8_CASES)/spare_write/compare.log: CASE_EDIT = s/{{(192 - USED){1'b0}}/{{(192 - USED){1'b1}}/
$(BIT8_CASES)/spare_write/compare.log: CASE_MESSAGE = store column 2 written with non-zero data

$(BIT8_CASES)/spare_read/compare.log: CASE_EDIT = s/read_data = read_word\[USED-1:0\];/read_data = read_word[USED-1:0] | read_word[191:USED];/
$(BIT8_CASES)/spare_read/compare.log: CASE_MESSAGE = first difference at cycle

$(BIT8_CASES)/spare_%/compare.log: $(BIT8_COMPARE_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/rtl
	sed "$(CASE_EDIT)" $(LP_SRC)/rtl/amap_metric_store.sv > $(@D)/rtl/amap_metric_store.sv
	! cmp -s $(LP_SRC)/rtl/amap_metric_store.sv $(@D)/rtl/amap_metric_store.sv
	sed 's|"$(LP_SRC)/rtl/|"$(@D)/rtl/|' $(LP_DESIGN) > $(@D)/reference.json
	if $(BIT8_COMPARE) $(BIT8_AT_WIDTH) --reference $(@D)/reference.json --revised $(BIT8_DESIGN) --out $(@D)/runs workload \
		> $@.new 2>&1; then echo "the comparison passed the case spare_$*" >&2; false; fi
	grep -m 1 -A 2 "$(CASE_MESSAGE)" $@.new
	mv $@.new $@

# Mutants of the series' RTL lines, its constants and arithmetic operators
# included, judged by the bench's runs with the low-power macro models. A
# mutant that survives them is judged again by the comparison above on the
# same runs. Those listed in tests/8bit/equal_mutants.txt change no macro pin
# and no output, so they must survive both, and every other must be caught.
BIT8_MUTANT_RUNS = workload reset
BIT8_EQUAL_MUTANTS = tests/8bit/equal_mutants.txt
bit8_mutants = python3 scripts/patch_mutants.py eco/8bit/0001-8bit-rtl.patch $(BIT8_MUTANT_RUNS) --arithmetic \
	--tree $(BIT8_SRC) $(addprefix --model ,$(abspath $(BIT8_MODELS))) --simulator "$(SIM_FILES)" --jobs 1

8bit-mutants: $(BIT8_DIR)/mutants/pass

$(BIT8_DIR)/mutants/pass: $(BIT8_COMPARE_INPUTS) scripts/patch_mutants.py $(BIT8_EQUAL_MUTANTS)
	@mkdir -p $(@D)
	rm -f $@
	$(bit8_mutants) --out $(@D)/bench > $(@D)/bench.log 2>&1 || true
	grep -q "^[0-9]* drawn, " $(@D)/bench.log || { tail -n 20 $(@D)/bench.log; false; }
	: > $(@D)/compare.log
	sed -n 's/^FAIL survived: \(m[0-9]*\) /\1 /p' $(@D)/bench.log | while read -r mutant change; do \
		tree=$(abspath $(@D))/bench/$$mutant/tree; \
		sed 's|"$(BIT8_SRC)/rtl/|"'"$$tree"'/rtl/|' $(BIT8_DESIGN) > $$tree/revised.json; \
		echo "$$mutant $$change" >> $(@D)/compare.log; \
		if ! $(BIT8_COMPARE) $(BIT8_AT_WIDTH) --reference $(LP_DESIGN) --revised $$tree/revised.json \
			--out $(@D)/compare/$$mutant $(BIT8_MUTANT_RUNS) >> $(@D)/compare.log 2>&1; then \
			echo "$$mutant $$change: survives the bench, caught by the comparison"; \
		elif grep -qxF "$$change" $(BIT8_EQUAL_MUTANTS); then \
			echo "$$mutant $$change: equal, survives the bench and the comparison"; \
		else echo "FAIL $$mutant $$change survives the bench and the comparison"; fi; \
	done | tee $(@D)/survivors.log
	grep "^m[0-9]* .*: \(caught\|stillborn\)" $(@D)/bench.log | cat - $(@D)/survivors.log | sort > $(@D)/verdicts.log
	grep "^[0-9]* drawn, " $(@D)/bench.log
	! grep -q "^FAIL" $(@D)/survivors.log
	test $$(grep -c ": equal," $(@D)/survivors.log) = $$(grep -c "^rtl/" $(BIT8_EQUAL_MUTANTS)) \
		|| { echo "a mutant listed as equal was caught or not drawn" >&2; false; }
	touch $@
