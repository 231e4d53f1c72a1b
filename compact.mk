# Compact derivative of the low-power revision (altair_map_compact): the
# revision's netlist laid out anew in a 3:2 slot of at most 15,300 um2, with
# the same pins on the same edges, macros, clocks and constraints
#
#   make compact-place         floorplan to placement repair (build/compact/pnr)
#   make compact-cts           clock tree
#   make compact-route-global  global routing
#   make compact               the final layout: DEF, GDS, netlist, parasitics
#   make compact-endpoints     placed setup and hold by logic group
#   make compact-usage         cell density and global-route use of the channels,
#                              store pins and ACS arrays, with a map
#   make compact-equiv         the routed netlist proved equal to the revision's RTL
#                              (compact-equiv-place: the placed netlist)
#   make compact-early         sign-off's early checks on the placed layout
#   make compact-test-inputs   test_mode and scan_en timed at the shift clock alone
#   make compact-views         hand-off views, the abstract held to the production
#                              part's pin edges and order
#   make compact-clock-report  insertion delay, skew and macro clock pins at each corner
#   make compact-checks        own checks on the placed and routed netlists, floorplan check
#   make compact-wires         routed wire and vias by layer, beside the low-power revision's
#   make compact-trials        the floorplan trials to global route, tabulated
#   make signoff-compact       all of the derivative's checks and its whole sign-off
#
# The layout runs the design's own flow scripts in a sub-make, with the
# revision's synthesis netlist and constraints and its settings, then the
# derivative's in flow/compact/settings.tcl. The revision's bench, mutants and
# synthesis proofs stand for the derivative, whose RTL is the revision's.

COMPACT_NAME = $(DESIGN)_compact
COMPACT_DIR = $(BUILD)/compact
COMPACT_PNR ?= $(COMPACT_DIR)/pnr
COMPACT_SETTINGS ?= flow/compact/settings.tcl
COMPACT_TARGETS = flow/compact/floorplan_targets.tcl
COMPACT_SIGNOFF_CONFIG = signoff/$(COMPACT_NAME).toml

.PHONY: compact-place compact-cts compact-route-global compact compact-equiv compact-equiv-place compact-early \
	compact-test-inputs compact-views compact-views-case compact-clock-report compact-checks signoff-compact

COMPACT_MAKE = FLOW_SETTINGS="$(LP_SETTINGS) $(COMPACT_SETTINGS)" $(MAKE) --no-print-directory GRADE_SUBMAKE=1 \
	SYNTH_DIR=$(LP_SYNTH) FLOW_NETLIST=$(LP_NETLIST) PNR_DIR=$(COMPACT_PNR) \
	FUNC_SDC=$(LP_SDC)/func.sdc FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_CONSTRAINTS="$(LP_CONSTRAINTS)" \
	FLOW_SHARED="flow/common.tcl flow/settings.tcl $(LP_SETTINGS) $(COMPACT_SETTINGS)" -o $(LP_SYNTH)/done

compact-place: lp-synth
	$(COMPACT_MAKE) place

compact-cts: compact-place
	$(COMPACT_MAKE) cts

compact-route-global: compact-cts
	$(COMPACT_MAKE) route-global

compact: compact-route-global
	$(COMPACT_MAKE) finish

# trial figures: endpoints of the placed layout by logic group, and the global
# router's use and the cell density of the core, both histogram channels, the
# strips in front of the store pins and the ACS arrays, with a map
COMPACT_ENDS = $(addprefix $(COMPACT_PNR)/reports/5_place.,setup_ends.rpt hold_ends.rpt)

.PHONY: compact-endpoints compact-usage compact-usage-case

compact-endpoints: compact-place
	$(MAKE) --no-print-directory $(COMPACT_PNR)/reports/5_place.groups.md

$(COMPACT_ENDS) &: $(COMPACT_PNR)/5_place.odb scripts/endpoint_report.tcl $(COMPACT_SETTINGS)
	ENDPOINT_STAGE=5_place PNR_DIR=$(COMPACT_PNR) FLOW_SDC=$(LP_SDC)/flow.sdc FLOW_SETTINGS="$(LP_SETTINGS) $(COMPACT_SETTINGS)" \
		$(PNR) scripts/endpoint_report.tcl > $(COMPACT_PNR)/logs/endpoints.log 2>&1 \
		|| { tail -n 20 $(COMPACT_PNR)/logs/endpoints.log; false; }

$(COMPACT_PNR)/reports/5_place.groups.md: $(COMPACT_ENDS) scripts/endpoint_groups.py
	python3 scripts/endpoint_groups.py --setup $(word 1,$(COMPACT_ENDS)) --hold $(word 2,$(COMPACT_ENDS)) > $@.new
	mv $@.new $@
	@cat $@

# metric store macros that the usage report expects
USAGE_STORES = 3

# $(call route_usage,DATABASE,REPORT,MAP) with MAP empty for a placed database
define route_usage
USAGE_STORES=$(USAGE_STORES) USAGE_DATABASE=$(1) USAGE_REPORT=$(2) $(if $(3),USAGE_MAP=$(3),USAGE_PLACED=1) \
	$(PNR) scripts/route_usage.tcl > $(2).log 2>&1
endef

compact-usage: compact-route-global
	$(MAKE) --no-print-directory $(COMPACT_PNR)/reports/7_route_global.usage.png $(COMPACT_PNR)/reports/5_place.usage.rpt

$(COMPACT_PNR)/reports/5_place.usage.rpt: $(COMPACT_PNR)/5_place.odb scripts/route_usage.tcl
	$(call route_usage,$<,$@) || { tail -n 5 $@.log; false; }
	@cat $@

$(COMPACT_PNR)/reports/7_route_global.usage.rpt $(COMPACT_PNR)/reports/7_route_global.usage.map &: \
		$(COMPACT_PNR)/7_route_global.odb scripts/route_usage.tcl
	$(call route_usage,$<,$(COMPACT_PNR)/reports/7_route_global.usage.rpt,$(COMPACT_PNR)/reports/7_route_global.usage.map) \
		|| { tail -n 5 $(COMPACT_PNR)/reports/7_route_global.usage.rpt.log; false; }
	@cat $(COMPACT_PNR)/reports/7_route_global.usage.rpt

$(COMPACT_PNR)/reports/7_route_global.usage.png: $(COMPACT_PNR)/reports/7_route_global.usage.map scripts/usage_map.py
	python3 scripts/usage_map.py --map $< --out $@

# The usage report must fail on a database without a global route, unless
# it is read as a placed one.
compact-usage-case: $(COMPACT_PNR)/6_cts.odb scripts/route_usage.tcl
	@mkdir -p $(COMPACT_PNR)/cases
	if $(call route_usage,$<,$(COMPACT_PNR)/cases/usage_unrouted.rpt,$(COMPACT_PNR)/cases/usage_unrouted.map); then \
		echo "the usage report passed a database without a global route" >&2; false; fi
	grep "^FAIL: the global routing grid holds no use\|^FAIL: the database holds no global routing grid" \
		$(COMPACT_PNR)/cases/usage_unrouted.rpt.log

# test inputs of the placed layout, at the shift clock alone
compact-test-inputs: compact-place
	$(MAKE) --no-print-directory $(COMPACT_PNR)/reports/5_place.test_inputs.rpt

$(COMPACT_PNR)/reports/5_place.test_inputs.rpt: $(COMPACT_PNR)/5_place.odb scripts/test_input_check.tcl $(LP_CONSTRAINTS)
	rm -f $@
	CHECK_STAGE=5_place CHECK_REPORT=$@.new PNR_DIR=$(COMPACT_PNR) FLOW_SDC=$(LP_SDC)/flow.sdc \
		FLOW_SETTINGS="$(LP_SETTINGS) $(COMPACT_SETTINGS)" \
		$(PNR) scripts/test_input_check.tcl > $@.log 2>&1 || { cat $@.new; false; }
	mv $@.new $@
	@tail -n 1 $@

# equivalence of the placed and routed netlists with the revision's RTL
$(COMPACT_DIR)/equiv/%/pass: RTL = $(call lp_list,d["files"])
$(COMPACT_DIR)/equiv/%/pass: SYNTH_DIR = $(LP_SYNTH)

$(COMPACT_DIR)/equiv/place/pass: $(COMPACT_PNR)/5_place.v $(LP_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

$(COMPACT_DIR)/equiv/final/pass: $(COMPACT_PNR)/final.v $(LP_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

compact-equiv-place: compact-place
	$(MAKE) --no-print-directory $(COMPACT_DIR)/equiv/place/pass

compact-equiv: compact
	$(MAKE) --no-print-directory $(COMPACT_DIR)/equiv/final/pass

# early sign-off checks on the placed layout
COMPACT_EARLY = $(SIGNOFF_DIR)/compact_early

$(COMPACT_EARLY)/inputs.sha256: FORCE $(LP_DESIGN) | $(COMPACT_PNR)/5_place.def
	$(call digest,$(LP_DESIGN) $(COMPACT_SIGNOFF_CONFIG) signoff/$(COMPACT_NAME).limits.toml $(LP_CONSTRAINTS) \
		$(COMPACT_PNR)/5_place.def,)

$(COMPACT_EARLY)/pass: $(COMPACT_EARLY)/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_PNR)/5_place.def --out $(@D)/report
	touch $@

compact-early: compact-place
	$(MAKE) --no-print-directory $(COMPACT_EARLY)/pass

# The views, the clock report and the own checks take the derivative's layout
# as it stands.
COMPACT_FINAL = $(addprefix $(COMPACT_PNR)/,final.odb final.def final.v final.spef final.gds)
COMPACT_KEEP = $(addprefix -o ,$(COMPACT_FINAL))

# hand-off views under the derivative's name, with the cell still named after
# the design; its abstract has an outline of its own, and must have the
# production part's pins on the same edges in the same order
COMPACT_VIEWS = $(COMPACT_DIR)/views
COMPACT_ABSTRACT = $(COMPACT_VIEWS)/$(COMPACT_NAME).lef
COMPACT_REFERENCE_ABSTRACT = $(BUILD)/views/$(DESIGN).lef

compact-views: compact
	$(COMPACT_MAKE) views $(COMPACT_KEEP) VIEWS_DIR=$(COMPACT_VIEWS) VIEWS_NAME=$(COMPACT_NAME) VIEW_SDC_DIR=$(LP_SDC)
	$(MAKE) --no-print-directory $(COMPACT_PNR)/views/check_abstract.rpt compact-views-case

$(COMPACT_PNR)/views/check_abstract.rpt: $(COMPACT_ABSTRACT) $(COMPACT_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(@D)
	python3 scripts/compare_abstract.py --order --abstract $< --reference $(COMPACT_REFERENCE_ABSTRACT) --report $@ \
		> /dev/null || { cat $@; false; }
	@tail -n 5 $@

# The order check must fail on the derivative's abstract with two north pins
# swapped.
compact-views-case: $(COMPACT_ABSTRACT) $(COMPACT_REFERENCE_ABSTRACT) scripts/compare_abstract.py
	@mkdir -p $(COMPACT_PNR)/cases
	sed -e 's/^\(\s*\)PIN axi_awvalid$$/\1PIN swap_placeholder/; s/^\(\s*\)END axi_awvalid$$/\1END swap_placeholder/' \
		-e 's/^\(\s*\)PIN axi_awready$$/\1PIN axi_awvalid/; s/^\(\s*\)END axi_awready$$/\1END axi_awvalid/' \
		-e 's/^\(\s*\)PIN swap_placeholder$$/\1PIN axi_awready/; s/^\(\s*\)END swap_placeholder$$/\1END axi_awready/' \
		$< > $(COMPACT_PNR)/cases/pins_swapped.lef
	! cmp -s $< $(COMPACT_PNR)/cases/pins_swapped.lef
	if python3 scripts/compare_abstract.py --order --abstract $(COMPACT_PNR)/cases/pins_swapped.lef \
		--reference $(COMPACT_REFERENCE_ABSTRACT) > $(COMPACT_PNR)/cases/pins_swapped.log 2>&1; then \
		echo "the order check passed an abstract with two pins swapped" >&2; false; fi
	grep "^FAIL: north edge: .* first difference" $(COMPACT_PNR)/cases/pins_swapped.log

# insertion delay, skew and the macro clock pins of the routed tree at each
# corner, with the revision's constraints
compact-clock-report: compact
	$(COMPACT_MAKE) clock-report $(COMPACT_KEEP)

# own checks on the placed and routed netlists, and the floorplan check with
# the derivative's own outline, utilization and store columns
COMPACT_CHECK_SETTINGS = CHECKS_DIR=$(COMPACT_DIR)/checks CHECK_SYNTH=$(LP_NETLIST) CHECK_START_TARGET=59.5 \
	CHECK_PLACED=$(COMPACT_PNR)/5_place.v CHECK_PLACED_LAYOUT=$(COMPACT_PNR)/5_place.def \
	CHECK_ROUTED=$(COMPACT_PNR)/final.v CHECK_ROUTED_LAYOUT=$(COMPACT_PNR)/final.def

# the settings as the derivative's layout reads them, for the floorplan check
$(COMPACT_DIR)/settings.tcl: flow/settings.tcl $(LP_SETTINGS) $(COMPACT_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

compact-floorplan-check: compact-place $(COMPACT_DIR)/settings.tcl
	CHECK_TARGETS=$(COMPACT_TARGETS) $(COMPACT_MAKE) floorplan-check FLOORPLAN_SETTINGS=$(COMPACT_DIR)/settings.tcl

compact-checks: compact compact-floorplan-check
	$(MAKE) --no-print-directory GRADE_SUBMAKE=1 $(COMPACT_CHECK_SETTINGS) checks-place checks-final \
		$(COMPACT_DIR)/checks/place/reset.pass

.PHONY: compact-floorplan-check

# whole sign-off of the derivative, after its own checks; its record may be
# written while the other designs' are compared
COMPACT_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

signoff-compact: compact compact-equiv compact-equiv-place compact-test-inputs compact-views compact-clock-report \
		compact-checks compact-usage compact-usage-case compact-endpoints compact-wires compact-report-cases
	$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) $(COMPACT_SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/compact

signoff: signoff-compact

# CI takes the derivative through placement, with its floorplan check, early
# sign-off checks and the placed netlist's equivalence
COMPACT_CI_STEPS = compact-report-cases compact-place compact-floorplan-check compact-early compact-equiv-place
CI_STEPS += $(COMPACT_CI_STEPS)

ci: $(COMPACT_CI_STEPS)

# Placement trials of the floorplan, each to global route with its figures,
# and the low-power revision's own layout beside them. Each trial's settings
# are read after the derivative's.
COMPACT_TRIALS = c01 c02 c03 c04 c05 c06 c07
COMPACT_TRIAL_DIR = $(COMPACT_DIR)/trials
COMPACT_TRIAL_REFERENCE = $(COMPACT_TRIAL_DIR)/l02

.PHONY: compact-trials $(addprefix compact-trial-,$(COMPACT_TRIALS))

$(addprefix compact-trial-,$(COMPACT_TRIALS)): compact-trial-%: lp-synth
	$(MAKE) --no-print-directory compact-usage compact-endpoints COMPACT_PNR=$(COMPACT_TRIAL_DIR)/$* \
		COMPACT_SETTINGS="$(COMPACT_SETTINGS) flow/compact/trials/$*.tcl"

$(COMPACT_TRIAL_REFERENCE)/reports/5_place.usage.rpt: $(LP_PNR)/5_place.odb scripts/route_usage.tcl
	@mkdir -p $(@D)
	$(call route_usage,$<,$@) || { tail -n 5 $@.log; false; }

$(COMPACT_TRIAL_REFERENCE)/reports/7_route_global.usage.rpt: $(LP_PNR)/7_route_global.odb scripts/route_usage.tcl
	@mkdir -p $(@D)
	$(call route_usage,$<,$@,$(@D)/7_route_global.usage.map) || { tail -n 5 $@.log; false; }
	cp $(LP_PNR)/reports/7_route_global.congestion.rpt $(LP_PNR)/reports/7_route_global.timing.rpt $(@D)/

compact-trials: $(addprefix compact-trial-,$(COMPACT_TRIALS)) lp-route-global
	$(MAKE) --no-print-directory $(COMPACT_TRIAL_REFERENCE)/reports/5_place.usage.rpt \
		$(COMPACT_TRIAL_REFERENCE)/reports/7_route_global.usage.rpt
	python3 scripts/trial_table.py --reference l02=$(COMPACT_TRIAL_REFERENCE) \
		$(foreach trial,$(COMPACT_TRIALS),--trial $(trial)=$(COMPACT_TRIAL_DIR)/$(trial)=flow/compact/trials/$(trial).tcl) \
		> $(COMPACT_TRIAL_DIR)/table.rst.new
	mv $(COMPACT_TRIAL_DIR)/table.rst.new $(COMPACT_TRIAL_DIR)/table.rst
	@cat $(COMPACT_TRIAL_DIR)/table.rst

# Each case must make its script fail: a usage report with a line that the
# trial table can't read, and a layout whose NETS section never ends.
COMPACT_CASES = $(COMPACT_DIR)/cases

.PHONY: compact-report-cases

compact-report-cases: scripts/trial_table.py scripts/wire_by_layer.py
	@mkdir -p $(COMPACT_CASES)/unread/reports
	printf '%s\n' 'region x0 y0 x1 y1 cells% M2% M3% M4% M5% M6% M7% M2-M7% peak% over' \
		'core 1.08 1.08 150.39 99.90 57.2 70.7 61.1 65.0 48.6 63.7 52.7 60.9 111 1' \
		'west histogram channel 99.30 17.28 112.27 85.44 38.8 n/a' > $(COMPACT_CASES)/unread/reports/5_place.usage.rpt
	if python3 scripts/trial_table.py --reference case=$(COMPACT_CASES)/unread > $(COMPACT_CASES)/unread.log 2>&1; then \
		echo "the trial table read a usage report with a broken line" >&2; false; fi
	grep "line not understood" $(COMPACT_CASES)/unread.log
	printf '%s\n' 'UNITS DISTANCE MICRONS 1000 ;' 'NETS 1 ;' '- a ( b Y )' '  + ROUTED M2 ( 0 0 ) ( 100 * ) ;' \
		> $(COMPACT_CASES)/unended.def
	if python3 scripts/wire_by_layer.py $(COMPACT_CASES)/unended.def > $(COMPACT_CASES)/unended.log 2>&1; then \
		echo "the wire count read a layout whose NETS section never ends" >&2; false; fi
	grep "no complete NETS section" $(COMPACT_CASES)/unended.log

# routed signal wire and vias by layer, of the derivative and of the
# low-power revision beside it
.PHONY: compact-wires

compact-wires: compact lp
	$(MAKE) --no-print-directory $(COMPACT_PNR)/reports/final.wires.rpt $(LP_PNR)/reports/final.wires.rpt
	paste $(LP_PNR)/reports/final.wires.rpt $(COMPACT_PNR)/reports/final.wires.rpt

$(COMPACT_PNR)/reports/final.wires.rpt $(LP_PNR)/reports/final.wires.rpt: %/reports/final.wires.rpt: %/final.def \
		scripts/wire_by_layer.py
	python3 scripts/wire_by_layer.py $< > $@.new || { cat $@.new; false; }
	mv $@.new $@
