# 1 GHz grade, second revision: the RTL with the late change's and the
# overflow interrupt's series at a 1.0 ns core clock, on the 800 MHz design's
# outline, pins and macro places, with spare cells
#
#   make grade-source        patched copies of the RTL (build/metal/src, as metal-source)
#   make grade-synth         synthesis of the patched RTL at 1.0 ns (build/1ghz/synth)
#   make grade-place         floorplan to placement repair (build/1ghz/pnr)
#   make grade-cts           clock tree
#   make grade-route-global  global routing
#   make grade               the final layout: DEF, GDS, netlist, parasitics
#   make grade-endpoints     the placed layout's endpoints by logic group, and the
#                            script's failing case
#   make grade-test-inputs   test_mode and scan_en timed at the shift clock alone,
#                            and the check's failing case
#   make grade-bench         the bench's runs of the grade's design file, at 1.0 ns
#   make grade-equiv         the routed netlist proved equal to the patched RTL
#                            (grade-equiv-place: the placed netlist)
#   make grade-early         sign-off's early checks on the placed layout
#   make grade-views         hand-off views in build/1ghz/views, the abstract held
#                            to the 800 MHz design's
#   make grade-clock-report  insertion delay and skew of the routed tree at each corner
#   make grade-checks        own checks on the placed and routed netlists, floorplan check
#   make signoff-grade       all of the above and the grade's whole sign-off
#
# The layout runs the design's own flow scripts in a sub-make, with the
# grade's netlist, its constraints in constraints/1ghz and its settings in
# flow/1ghz/settings.tcl, read after flow/settings.tcl.

GRADE_DIR = $(BUILD)/1ghz
GRADE_SYNTH = $(GRADE_DIR)/synth
GRADE_NETLIST = $(GRADE_SYNTH)/$(DESIGN).v
GRADE_PNR = $(GRADE_DIR)/pnr
GRADE_SDC = constraints/1ghz
GRADE_SHARED_SDC = $(addprefix constraints/,derates.sdc boundary.sdc ports.sdc)
GRADE_CONSTRAINTS = $(wildcard $(GRADE_SDC)/*.sdc) $(GRADE_SHARED_SDC) constraints/shift.sdc
GRADE_SETTINGS = flow/1ghz/settings.tcl

.PHONY: grade-source grade-synth grade-place grade-cts grade-route-global grade grade-endpoints \
	grade-endpoints-case grade-test-inputs grade-test-inputs-case

grade-source: $(METAL_DESIGN)

grade-synth: $(GRADE_NETLIST)

# A sub-make that lays out the grade must not see these rules, since it takes
# the grade's synthesis folder as its own.
ifndef GRADE_SUBMAKE

# LVT is the default threshold and SLVT is taken where a path needs it. The
# clock gates that the RTL instantiates keep their RVT cell.
$(GRADE_SYNTH)/done: RTL = $(call metal_list,d["files"])
$(GRADE_SYNTH)/done: FUNC_SDC = $(GRADE_SDC)/func.sdc
$(GRADE_SYNTH)/done: SYNTH_SDC_DIRS = constraints
$(GRADE_SYNTH)/done: SYNTH_DONT_USE = *_ASAP7_75t_R
$(GRADE_SYNTH)/done: $(METAL_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk grade.mk $(addprefix $(GRADE_SDC)/,func.sdc clocks.sdc) \
		$(GRADE_SHARED_SDC) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(GRADE_SYNTH),$(SM_WIDTH),0)
	@cat $(GRADE_SYNTH)/threshold.txt
	$(call publish,$(GRADE_SYNTH)/netlist.v,$(GRADE_NETLIST))
	touch $@

$(GRADE_NETLIST): $(GRADE_SYNTH)/done ;

endif

# The synthesis marker is taken as done, so that the sub-make neither
# synthesizes the closed design's RTL into the grade's folder nor looks at
# its inputs; the layout still follows the date of the netlist.
GRADE_MAKE = FLOW_SETTINGS=$(GRADE_SETTINGS) $(MAKE) --no-print-directory GRADE_SUBMAKE=1 \
	SYNTH_DIR=$(GRADE_SYNTH) FLOW_NETLIST=$(GRADE_NETLIST) PNR_DIR=$(GRADE_PNR) \
	FUNC_SDC=$(GRADE_SDC)/func.sdc FLOW_SDC=$(GRADE_SDC)/flow.sdc FLOW_CONSTRAINTS="$(GRADE_CONSTRAINTS)" \
	FLOW_SHARED="flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)" -o $(GRADE_SYNTH)/done

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-cts: grade-place
	$(GRADE_MAKE) cts

grade-route-global: grade-cts
	$(GRADE_MAKE) route-global

grade: grade-route-global
	$(GRADE_MAKE) finish

# endpoints of the placed layout by logic group, functional clocks
GRADE_ENDS = $(addprefix $(GRADE_PNR)/reports/5_place.,setup_ends.rpt hold_ends.rpt)

grade-endpoints: grade-place
	$(MAKE) --no-print-directory $(GRADE_PNR)/reports/5_place.groups.md grade-endpoints-case

$(GRADE_ENDS) &: $(GRADE_PNR)/5_place.odb scripts/endpoint_report.tcl $(GRADE_SETTINGS)
	ENDPOINT_STAGE=5_place PNR_DIR=$(GRADE_PNR) FLOW_SDC=$(GRADE_SDC)/flow.sdc FLOW_SETTINGS=$(GRADE_SETTINGS) \
		$(PNR) scripts/endpoint_report.tcl > $(GRADE_PNR)/logs/endpoints.log 2>&1 \
		|| { tail -n 20 $(GRADE_PNR)/logs/endpoints.log; false; }

$(GRADE_PNR)/reports/5_place.groups.md: $(GRADE_ENDS) scripts/endpoint_groups.py
	python3 scripts/endpoint_groups.py --setup $(word 1,$(GRADE_ENDS)) --hold $(word 2,$(GRADE_ENDS)) > $@.new
	mv $@.new $@
	@cat $@

# The table must not be made from a report with a line that it can't read.
grade-endpoints-case: $(GRADE_ENDS)
	@mkdir -p $(GRADE_PNR)/cases
	sed '0,/(MET)$$/s/ (MET)$$/ (met)/' $(word 1,$(GRADE_ENDS)) > $(GRADE_PNR)/cases/setup_ends_unread.rpt
	if python3 scripts/endpoint_groups.py --setup $(GRADE_PNR)/cases/setup_ends_unread.rpt \
		> $(GRADE_PNR)/cases/endpoints_unread.log 2>&1; then \
		echo "the endpoint table was made from a report with a line it can't read" >&2; false; fi
	grep "line not understood" $(GRADE_PNR)/cases/endpoints_unread.log

# test inputs of the placed layout, at the shift clock alone
# $(call grade_test_inputs,FLOW_SDC,REPORT)
define grade_test_inputs
CHECK_STAGE=5_place CHECK_REPORT=$(2) PNR_DIR=$(GRADE_PNR) FLOW_SDC=$(1) FLOW_SETTINGS=$(GRADE_SETTINGS) \
	$(PNR) scripts/test_input_check.tcl > $(2).log 2>&1
endef

grade-test-inputs: grade-place
	$(MAKE) --no-print-directory $(GRADE_PNR)/reports/5_place.test_inputs.rpt grade-test-inputs-case

$(GRADE_PNR)/reports/5_place.test_inputs.rpt: $(GRADE_PNR)/5_place.odb scripts/test_input_check.tcl $(GRADE_CONSTRAINTS)
	rm -f $@
	$(call grade_test_inputs,$(GRADE_SDC)/flow.sdc,$@.new) || { cat $@.new; false; }
	mv $@.new $@

# The check must fail on the 800 MHz design's flow set, which times the test
# inputs at the core clock.
grade-test-inputs-case: $(GRADE_PNR)/5_place.odb
	@mkdir -p $(GRADE_PNR)/cases
	if $(call grade_test_inputs,constraints/flow.sdc,$(GRADE_PNR)/cases/test_inputs_core.rpt); then \
		echo "the test input check passed the test inputs timed at the core clock" >&2; false; fi
	grep "^FAIL: .* endpoints take a path from test_mode or scan_en at a functional clock" $(GRADE_PNR)/cases/test_inputs_core.rpt

# the grade's design file: the patched one at the grade's clock, with the
# period on every bench run, since the bench takes it from +period_ns
GRADE_NAME = $(DESIGN)_1ghz
GRADE_PERIOD_NS = 1.0
GRADE_DESIGN = $(GRADE_DIR)/design.json

$(GRADE_DESIGN): $(METAL_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); period = sys.argv[3]; \
		d["clocks"] = [dict(clock, period_ns=float(period), target_ns=float(period)) for clock in d["clocks"]]; \
		d["bench"]["plusargs"] = [run + " +period_ns=" + period for run in d["bench"]["plusargs"]]; \
		d["flow"]["sdc"] = [sys.argv[4]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@ $(GRADE_PERIOD_NS) $(GRADE_SDC)/func.sdc

# the grade's design file's lists, read when a recipe runs
grade_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(GRADE_DESIGN))

# the bench, each run of the design file
$(GRADE_DIR)/bench/pass: $(GRADE_DESIGN) $(ECO_BENCH_MODELS)
	$(call bench_runs,$(GRADE_DESIGN))

grade-bench: $(GRADE_DIR)/bench/pass

# equivalence of the placed and routed netlists with the patched RTL
$(GRADE_DIR)/equiv/%/pass: RTL = $(call grade_list,d["files"])
$(GRADE_DIR)/equiv/%/pass: SYNTH_DIR = $(GRADE_SYNTH)

$(GRADE_DIR)/equiv/place/pass: $(GRADE_PNR)/5_place.v $(GRADE_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(GRADE_DIR)/equiv/final/pass: $(GRADE_PNR)/final.v $(GRADE_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

grade-equiv-place: grade-place
	$(MAKE) --no-print-directory $(GRADE_DIR)/equiv/place/pass

grade-equiv: grade
	$(MAKE) --no-print-directory $(GRADE_DIR)/equiv/final/pass

# early sign-off checks on the placed layout
GRADE_SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml
GRADE_EARLY = $(SIGNOFF_DIR)/1ghz_early

$(GRADE_EARLY)/inputs.sha256: FORCE $(GRADE_DESIGN) | $(GRADE_PNR)/5_place.def
	$(call digest,$(GRADE_DESIGN) $(GRADE_SIGNOFF_CONFIG) signoff/$(GRADE_NAME).limits.toml $(GRADE_CONSTRAINTS) \
		$(GRADE_PNR)/5_place.def,)

$(GRADE_EARLY)/pass: $(GRADE_EARLY)/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_PNR)/5_place.def --out $(@D)/report
	touch $@

grade-early: grade-place
	$(MAKE) --no-print-directory $(GRADE_EARLY)/pass

.PHONY: grade-bench grade-equiv grade-equiv-place grade-early grade-views grade-clock-report grade-checks signoff-grade

# The views, the clock report and the own checks take the grade's layout as it
# stands.
GRADE_FINAL = $(addprefix $(GRADE_PNR)/,final.odb final.def final.v final.spef final.gds)
GRADE_KEEP = $(addprefix -o ,$(GRADE_FINAL))

# hand-off views under the grade's name, with the cell still named after the
# design, which the grade replaces
GRADE_VIEWS = $(GRADE_DIR)/views
GRADE_VIEW_WORK = $(GRADE_PNR)/views
GRADE_ABSTRACT = $(GRADE_VIEWS)/$(GRADE_NAME).lef
GRADE_REFERENCE_ABSTRACT = $(BUILD)/views/$(DESIGN).lef

grade-views: grade
	$(GRADE_MAKE) views $(GRADE_KEEP) VIEWS_DIR=$(GRADE_VIEWS) VIEWS_NAME=$(GRADE_NAME) VIEW_SDC_DIR=$(GRADE_SDC) \
		VIEW_PERIOD_func=1000
	$(MAKE) --no-print-directory $(GRADE_VIEW_WORK)/check_abstract.rpt $(GRADE_VIEW_WORK)/cases/abstract_moved.log

# the abstract must equal the 800 MHz design's, pin for pin and in outline
$(GRADE_VIEW_WORK)/check_abstract.rpt: $(GRADE_ABSTRACT) $(GRADE_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(@D)
	python3 scripts/compare_abstract.py --abstract $< --reference $(GRADE_REFERENCE_ABSTRACT) --report $@ > /dev/null \
		|| { cat $@; false; }
	@tail -n 1 $@

# The comparison must fail on a copy of the abstract with irq moved 0.864 um
# along the north edge.
$(GRADE_VIEW_WORK)/cases/abstract_moved.log: $(GRADE_ABSTRACT) $(GRADE_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(@D)
	awk '/^  PIN irq$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.864; $$4 += 0.864 } /^  END irq$$/ { pin = 0 } { print }' \
		$< > $(@D)/abstract_moved.lef
	if python3 scripts/compare_abstract.py --abstract $(@D)/abstract_moved.lef --reference $(GRADE_REFERENCE_ABSTRACT) \
		> $@.new 2>&1; then echo "the abstract comparison passed a moved pin" >&2; false; fi
	grep "^FAIL: .* not irq shapes" $@.new
	mv $@.new $@

# insertion delay and skew of the routed tree at each corner, with the
# grade's constraints
grade-clock-report: grade
	$(GRADE_MAKE) clock-report $(GRADE_KEEP)

# own checks on the placed and routed netlists, and the floorplan check
GRADE_CHECK_SETTINGS = CHECKS_DIR=$(GRADE_DIR)/checks CHECK_SYNTH=$(GRADE_NETLIST) \
	CHECK_PLACED=$(GRADE_PNR)/5_place.v CHECK_PLACED_LAYOUT=$(GRADE_PNR)/5_place.def \
	CHECK_ROUTED=$(GRADE_PNR)/final.v CHECK_ROUTED_LAYOUT=$(GRADE_PNR)/final.def

# the settings as the grade's layout reads them, for the floorplan check
$(GRADE_DIR)/settings.tcl: flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

grade-checks: grade $(GRADE_DIR)/settings.tcl
	$(GRADE_MAKE) floorplan-check FLOORPLAN_SETTINGS=$(GRADE_DIR)/settings.tcl
	$(MAKE) --no-print-directory GRADE_SUBMAKE=1 $(GRADE_CHECK_SETTINGS) checks-place checks-final \
		$(GRADE_DIR)/checks/place/reset.pass $(GRADE_DIR)/reports/routing_room.rpt

# routed track use around each group of spare cells, the room that a
# metal-only change would route in
$(GRADE_DIR)/reports/routing_room.rpt: $(GRADE_PNR)/final.def scripts/routing_room.py
	@mkdir -p $(@D)
	python3 scripts/routing_room.py --def $< --report $@

# whole sign-off of the grade, after its own checks; its record may be
# written while the other designs' are compared
GRADE_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

signoff-grade: grade grade-bench grade-equiv grade-equiv-place grade-views grade-clock-report grade-checks
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) $(GRADE_SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/1ghz

signoff: signoff-grade

# A whole sign-off takes most of the machine's memory, so the designs' runs
# go one at a time, also under make -j.
.NOTPARALLEL: signoff

# CI takes the grade through placement, with its early sign-off checks and the
# placed netlist's equivalence
GRADE_CI_STEPS = grade-synth grade-place grade-early grade-equiv-place
CI_STEPS += $(GRADE_CI_STEPS)

ci: $(GRADE_CI_STEPS)
