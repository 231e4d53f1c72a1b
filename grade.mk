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

# Spare trial: a dry run of the metal-only method on the routed layout, with
# INT_ENABLE bit 3 as the change. Nothing of it ships, and it is in neither
# sign-off nor CI.
#
#   make grade-spare-trial        cone check, spares and their assignment
#   make grade-spare-trial-route  the rewire, the route of the touched nets and
#                                 their timing, and the layer check's failing case
#   make grade-spare-trial-case   the failing cases of the cone and supply checks
#   make grade-spare-trial-equiv  the trial layout's netlist proved equal to the trial RTL
GRADE_TRIAL = $(GRADE_DIR)/trial
GRADE_TRIAL_DESIGN = $(GRADE_TRIAL)/design.json
GRADE_TRIAL_PATCH = tests/cases/spare_trial_enable3.patch
GRADE_TRIAL_CONES = tests/cases/spare_trial_cones.txt
GRADE_TRIAL_SYNTH = $(GRADE_TRIAL)/synth

.PHONY: grade-spare-trial grade-spare-trial-route grade-spare-trial-case

$(GRADE_TRIAL_DESIGN): eco/series eco/metal/series $(METAL_SERIES) $(GRADE_TRIAL_PATCH) $(ECO_BASE_FILES)
	$(call patched_design,$(GRADE_TRIAL)/src,$(METAL_SERIES) $(GRADE_TRIAL_PATCH))

# synthesis as for the grade
$(GRADE_TRIAL_SYNTH)/netlist.v: RTL = $(call design_list,d["files"],$(GRADE_TRIAL_DESIGN))
$(GRADE_TRIAL_SYNTH)/netlist.v: FUNC_SDC = $(GRADE_SDC)/func.sdc
$(GRADE_TRIAL_SYNTH)/netlist.v: SYNTH_SDC_DIRS = constraints
$(GRADE_TRIAL_SYNTH)/netlist.v: SYNTH_DONT_USE = *_ASAP7_75t_R
$(GRADE_TRIAL_SYNTH)/netlist.v: $(GRADE_TRIAL_DESIGN) $(SYNTH_SCRIPT) tools/tools.mk \
		$(addprefix $(GRADE_SDC)/,func.sdc clocks.sdc) $(GRADE_SHARED_SDC) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(GRADE_TRIAL_SYNTH),$(SM_WIDTH),0)

# A read of INT_ENABLE is rare in random patterns, so the quarter of them
# that hold the addresses take INT_ENABLE's in half their segments, and hold
# INT_ENABLE at 0xf or 0x7, so that bit 3 is read back both set and clear.
GRADE_TRIAL_VALUES = --values 'flop:u_axi_regs.read_addr*=0x8,0xc,0x8,0x1008,0x8,0x48' \
	--values 'flop:u_axi_regs.write_addr*=0x4,0x8,0xc,0x1004,0x3008' --values 'flop:u_axi_regs.int_enable*=0xf,0xf,0x7'

# $(call grade_trial_patch,CONES,OUT) compares the netlists and checks the cones
define grade_trial_patch
python3 flow/eco/cone_patch.py --old $(GRADE_PNR)/final.v --new $(GRADE_TRIAL_SYNTH)/netlist.v \
	$(addprefix --lib ,$(SLOW_LIBS)) --constant scan_en=0 --ignore-output "scan_out*" --spare 'spare_*' \
	--scan-map "DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3" --prefix metal_ $(GRADE_TRIAL_VALUES) \
	--cones $(1) --patch $(2) --report $(2:.json=_summary.json)
endef

$(GRADE_TRIAL)/spares.json: $(GRADE_PNR)/final.def $(METAL_STAGE)/spares.py $(METAL_STAGE)/def_reader.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/spares.py --def $< --json $@ > $(@D)/spares.log || { cat $(@D)/spares.log; false; }
	@cat $(@D)/spares.log

$(GRADE_TRIAL)/held_nets.txt: $(GRADE_PNR)/final.def $(METAL_STAGE)/held_nets.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/held_nets.py --def $< --out $@

$(GRADE_TRIAL)/patch.json: $(GRADE_TRIAL_SYNTH)/netlist.v $(GRADE_PNR)/final.v $(GRADE_TRIAL_CONES) flow/eco/cone_patch.py \
		| $(SLOW_LIBS)
	@mkdir -p $(@D)
	$(call grade_trial_patch,$(GRADE_TRIAL_CONES),$@) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; false; }
	@cat $(@D)/patch.log

# each new gate and register on the nearest unused spare, or the shortfall
$(GRADE_TRIAL)/assign.json: $(GRADE_TRIAL)/patch.json $(GRADE_TRIAL)/spares.json $(GRADE_PNR)/final.def \
		$(METAL_STAGE)/assign.py
	python3 $(METAL_STAGE)/assign.py --check --def $(GRADE_PNR)/final.def --spares $(GRADE_TRIAL)/spares.json \
		--patch $< --out $(@D)/supply.json
	python3 $(METAL_STAGE)/assign.py --def $(GRADE_PNR)/final.def --spares $(GRADE_TRIAL)/spares.json --patch $< \
		--out $@ > $(@D)/assign.log || { cat $(@D)/assign.log; false; }
	@cat $(@D)/assign.log

# spares taken, by new cell, master, place and distance to the target in um
$(GRADE_TRIAL)/spares.rpt: $(GRADE_TRIAL)/assign.json $(GRADE_TRIAL)/spares.json
	python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); group = {s["name"]: s["group"] for s in json.load(open(sys.argv[2]))}; \
		rows = [(i["cell"], i["master"], i["spare"], i["distance"]) for i in a["cells"]] + \
			[(i["flop"], "SDFHx1", i["spare"], i["distance"]) for i in a["flops"]]; \
		print("\n".join(f"{c:<36} {m:<8} {s:<28} {group[s]:<20} {d:7.2f}" for c, m, s, d in rows))' \
		$< $(GRADE_TRIAL)/spares.json > $@
	@cat $@

grade-spare-trial: $(GRADE_TRIAL)/spares.rpt

# The cone check must fail with the write select's two nets swapped, and with
# the INT_STATUS word select in place of INT_ENABLE's on the read side. The
# supply check must fail with only the axi_clk spare flops left.
GRADE_TRIAL_CASES = $(GRADE_TRIAL)/cases

grade-spare-trial-case: $(GRADE_TRIAL_CASES)/cones_swapped.log $(GRADE_TRIAL_CASES)/cones_status_word.log \
	$(GRADE_TRIAL_CASES)/spares_axi_only.log

$(GRADE_TRIAL_CASES)/spares_axi_only.log: $(GRADE_TRIAL)/patch.json $(GRADE_TRIAL)/spares.json $(METAL_STAGE)/assign.py
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(s["name"] for s in json.load(open(sys.argv[1])) \
		if s["kind"] == "flop" and s["clock"] == "clk"))' $(GRADE_TRIAL)/spares.json > $(@D)/core_flops.txt
	if python3 $(METAL_STAGE)/assign.py --check --def $(GRADE_PNR)/final.def --spares $(GRADE_TRIAL)/spares.json \
		--patch $< --exclude $(@D)/core_flops.txt --out $(@D)/supply_axi_only.json > $@.new 2>&1; then \
		echo "the supply check passed a core clock register with only axi_clk spare flops" >&2; false; fi
	grep "^spares short: 1 SDFHx1 on clk$$" $@.new
	mv $@.new $@

$(GRADE_TRIAL_CASES)/cones_swapped.txt: $(GRADE_TRIAL_CONES)
	@mkdir -p $(@D)
	sed -e 's|^from enable_write   .*|from enable_write   _41047_/A2|' -e 's|^from enable_hold    .*|from enable_hold    _41047_/B2|' \
		$< > $@

$(GRADE_TRIAL_CASES)/cones_status_word.txt: $(GRADE_TRIAL_CONES)
	@mkdir -p $(@D)
	sed -e 's|^from enable_unselected_a  .*|from enable_unselected_a  _40309_/A2|' $< > $@

$(GRADE_TRIAL_CASES)/%.log: $(GRADE_TRIAL_CASES)/%.txt $(GRADE_TRIAL_CONES) $(GRADE_TRIAL_SYNTH)/netlist.v $(GRADE_PNR)/final.v \
		flow/eco/cone_patch.py | $(SLOW_LIBS)
	! cmp -s $< $(GRADE_TRIAL_CONES)
	if $(call grade_trial_patch,$<,$(@D)/$*.json) > $@.new 2>&1; then \
		echo "the cone check passed the case $*" >&2; false; fi
	grep "differs from the next state" $@.new
	mv $@.new $@

# The rewire and the route of the touched nets on M2 to M5, in a scratch copy
# of the grade's layout, with the metal-only stage's scripts. A spare that
# the router leaves hemmed in is given up and the spares taken again.
GRADE_TRIAL_PNR = $(GRADE_TRIAL)/pnr
GRADE_TRIAL_ENV = PNR_DIR=$(GRADE_TRIAL_PNR) FLOW_SDC=$(GRADE_SDC)/flow.sdc FLOW_SETTINGS=$(GRADE_TRIAL)/settings.tcl \
	METAL_START_DB=$(GRADE_PNR)/final.odb

# The grade's settings, with old shapes cleared 0.3 um around the load pin
# where a branch joins its held net. With none cleared, the branch of the
# read decode's held net at _40259_/B2 found no access point in one
# placement, shut in by the held net's own shapes, and left an M2 overlap
# with them in the next.
GRADE_TRIAL_TAP_CLEARANCE = 0.3

$(GRADE_TRIAL)/settings.tcl: $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	cat $< > $@
	echo "set metal_tap_clearance $(GRADE_TRIAL_TAP_CLEARANCE)" >> $@

define grade_trial_stage
@mkdir -p $(GRADE_TRIAL_PNR)/logs
$(GRADE_TRIAL_ENV) $(2) $(PNR) $(METAL_STAGE)/$(1).tcl > $(GRADE_TRIAL_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(GRADE_TRIAL_PNR)/logs/$(1).log; false; }
@grep -h "^Error\|^rewire:\|^route:\|^final:\|worst setup slack\|worst hold slack\|antenna violations\|violations are left" \
	$(GRADE_TRIAL_PNR)/logs/$(1).log || true
endef

.PHONY: grade-spare-trial-round

grade-spare-trial-round:
	python3 $(METAL_STAGE)/assign.py --def $(GRADE_PNR)/final.def --spares $(GRADE_TRIAL)/spares.json \
		--exclude $(GRADE_TRIAL_PNR)/excluded.txt --patch $(GRADE_TRIAL)/patch.json --out $(GRADE_TRIAL)/assign_round.json \
		--tcl $(GRADE_TRIAL)/assign.tcl > $(GRADE_TRIAL)/assign_round.log
	@cat $(GRADE_TRIAL)/assign_round.log
	$(call grade_trial_stage,1_rewire,METAL_ASSIGN=$(GRADE_TRIAL)/assign.tcl METAL_HELD_NETS=$(GRADE_TRIAL)/held_nets.txt)
	$(call grade_trial_stage,2_route)

$(GRADE_TRIAL_PNR)/routed_touched.def: $(GRADE_TRIAL)/assign.json $(GRADE_TRIAL)/held_nets.txt $(GRADE_PNR)/final.odb \
		$(METAL_STAGE)/route_faults.py $(METAL_STAGE)/1_rewire.tcl $(METAL_STAGE)/2_route.tcl $(METAL_SHARED) \
		$(GRADE_TRIAL)/settings.tcl
	@mkdir -p $(GRADE_TRIAL_PNR)
	rm -f $@
	: > $(GRADE_TRIAL_PNR)/excluded.txt
	for round in $$(seq $(METAL_ROUTE_ROUNDS)); do \
		$(MAKE) --no-print-directory grade-spare-trial-round || exit 1; \
		status=0; python3 $(METAL_STAGE)/route_faults.py --drc $(GRADE_TRIAL_PNR)/reports/metal_route.drc.rpt \
			--drc $(GRADE_TRIAL_PNR)/reports/metal_branches.drc.rpt --assign $(GRADE_TRIAL)/assign_round.json \
			--spares $(GRADE_TRIAL)/spares.json --exclude $(GRADE_TRIAL_PNR)/excluded.txt \
			--branches $(GRADE_TRIAL_PNR)/branch_nets.txt || status=$$?; \
		if [ $$status = 0 ]; then cp $(GRADE_TRIAL_PNR)/routed_branches.def $(GRADE_TRIAL_PNR)/routed_touched_branches.def; \
			cp $(GRADE_TRIAL_PNR)/routed_round.def $@; break; fi; \
		if [ $$status != 1 ]; then break; fi; \
	done
	@test -f $@ || { echo "the router left faults after $(METAL_ROUTE_ROUNDS) rounds"; false; }

$(GRADE_TRIAL_PNR)/spliced.def: $(GRADE_TRIAL_PNR)/routed_touched.def $(METAL_STAGE)/splice.py
	python3 $(METAL_STAGE)/splice.py --layout $(GRADE_TRIAL_PNR)/rewired.def --routed $< \
		--touched $(GRADE_TRIAL_PNR)/touched.txt --branches $(GRADE_TRIAL_PNR)/branch_nets.txt \
		--branch-routes $(GRADE_TRIAL_PNR)/routed_touched_branches.def --out $@

$(GRADE_TRIAL_PNR)/final.def: $(GRADE_TRIAL_PNR)/spliced.def $(METAL_STAGE)/3_finish.tcl $(METAL_SHARED) \
		$(GRADE_TRIAL)/settings.tcl
	$(call grade_trial_stage,3_finish)
	grep -q "^final: 0 wiring faults$$" $(GRADE_TRIAL_PNR)/logs/3_finish.log

# nets whose shapes differ from the grade's layout by layer, none on V5 and
# M6 up
$(GRADE_TRIAL)/layers.rpt: $(GRADE_TRIAL_PNR)/final.def $(GRADE_PNR)/final.def $(METAL_STAGE)/layer_changes.py
	python3 $(METAL_STAGE)/layer_changes.py --start $(GRADE_PNR)/final.def --final $< --report $@
	grep -q "^held layers .* with a change: none$$" $@

# the layer check must fail on a copy of the layout with a touched net's wire on M6
$(GRADE_TRIAL_CASES)/wire_on_m6.log: $(GRADE_TRIAL_PNR)/final.def $(GRADE_PNR)/final.def $(METAL_STAGE)/layer_changes.py
	@mkdir -p $(@D)
	net=$$(grep '^metal_n' $(GRADE_TRIAL_PNR)/touched.txt | head -n 1); \
	awk -v net="$$net" '$$1 == "-" && $$2 == net { inside = 1 } inside && /;[[:space:]]*$$/ { sub(/;[[:space:]]*$$/, "\n      NEW M6 ( 84240 56160 ) ( 86400 * ) ;"); inside = 0 } { print }' \
		$< > $(@D)/wire_on_m6.def
	! cmp -s $< $(@D)/wire_on_m6.def
	python3 $(METAL_STAGE)/layer_changes.py --start $(GRADE_PNR)/final.def --final $(@D)/wire_on_m6.def --report $@.new
	if grep -q "^held layers .* with a change: none$$" $@.new; then \
		echo "the layer check passed a wire on M6" >&2; false; fi
	mv $@.new $@

grade-spare-trial-route: $(GRADE_TRIAL)/layers.rpt $(GRADE_TRIAL_CASES)/wire_on_m6.log

# setup and hold of the paths that end at the new and changed registers, on
# the spares of the routing round that passed
$(GRADE_TRIAL)/endpoints.txt: $(GRADE_TRIAL_PNR)/routed_touched.def $(GRADE_TRIAL)/patch.json
	python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); s = json.load(open(sys.argv[2])); \
		print("\n".join([f["spare"] + "/D" for f in a["flops"]] + [r + "/D" for r in s["changed_registers"]]))' \
		$(GRADE_TRIAL)/assign_round.json $(GRADE_TRIAL)/patch_summary.json > $@

$(GRADE_TRIAL)/new_paths.rpt: $(GRADE_TRIAL_PNR)/final.def $(GRADE_TRIAL)/endpoints.txt $(METAL_STAGE)/new_paths.tcl
	rm -f $(GRADE_TRIAL_PNR)/reports/new_paths.full.rpt
	$(call grade_trial_stage,new_paths,METAL_ENDPOINTS=$(GRADE_TRIAL)/endpoints.txt)
	cp $(GRADE_TRIAL_PNR)/reports/new_paths.rpt $@
	@cat $@

grade-spare-trial-route: $(GRADE_TRIAL)/new_paths.rpt

# Equivalence of the trial layout's netlist with the trial RTL, on a copy in
# which each taken spare flop has its register's name
.PHONY: grade-spare-trial-equiv

$(GRADE_TRIAL)/equiv/netlist.v: $(GRADE_TRIAL_PNR)/final.def $(GRADE_TRIAL)/endpoints.txt $(METAL_STAGE)/name_spares.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/name_spares.py --netlist $(GRADE_TRIAL_PNR)/final.v --assign $(GRADE_TRIAL)/assign_round.json \
		--out $@

$(GRADE_TRIAL)/equiv/pass: RTL = $(call design_list,d["files"],$(GRADE_TRIAL_DESIGN))
$(GRADE_TRIAL)/equiv/pass: SYNTH_DIR = $(GRADE_TRIAL_SYNTH)
$(GRADE_TRIAL)/equiv/pass: $(GRADE_TRIAL)/equiv/netlist.v $(GRADE_TRIAL_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D)/proof)
	touch $@

grade-spare-trial-equiv: $(GRADE_TRIAL)/equiv/pass
