# layout from the synthesis netlist through placement, one checkpoint a stage
PNR_DIR ?= $(BUILD)/pnr
FLOW_OUT = $(PNR_DIR)
FLOW_LOGS = $(FLOW_OUT)/logs
FLOW_SHARED = flow/common.tcl flow/settings.tcl
FLOW_NETLIST = $(BUILD)/synth/$(DESIGN).v
FLOW_CONSTRAINTS = $(wildcard constraints/*.sdc)
PICTURE_WIDTH = 800

.PHONY: place floorplan power-grid place-global scan-stitch floorplan-check floorplan-check-cases \
	cts route-global route-detail finish clock-report clock-report-cases

place: $(FLOW_OUT)/5_place.def $(FLOW_OUT)/5_place.v $(FLOW_OUT)/3_place_global.png $(FLOW_OUT)/5_place.png
floorplan: $(FLOW_OUT)/1_floorplan.odb
power-grid: $(FLOW_OUT)/2_power_grid.odb
place-global: $(FLOW_OUT)/3_place_global.odb
scan-stitch: $(FLOW_OUT)/4_scan_stitch.odb
cts: $(FLOW_OUT)/6_cts.odb
route-global: $(FLOW_OUT)/7_route_global.odb
route-detail: $(FLOW_OUT)/8_route_detail.odb
finish: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png

# $(call run_stage,NAME) runs flow/NAME.tcl and keeps its log
define run_stage
@mkdir -p $(FLOW_LOGS)
$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(1).log; false; }
@grep -h "^Error\|worst setup slack\|worst hold slack\|starting utilization\|scan chains\|Design area\|balance buffers\|violations left\|antenna violations" $(FLOW_LOGS)/$(1).log || true
endef

$(FLOW_OUT)/1_floorplan.odb: flow/1_floorplan.tcl $(FLOW_SHARED) $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) | libs
	$(call run_stage,1_floorplan)

$(FLOW_OUT)/2_power_grid.odb: flow/2_power_grid.tcl $(FLOW_SHARED) $(FLOW_OUT)/1_floorplan.odb
	$(call run_stage,2_power_grid)

$(FLOW_OUT)/3_place_global.odb $(FLOW_OUT)/3_place_global.def &: flow/3_place_global.tcl $(FLOW_SHARED) $(FLOW_OUT)/2_power_grid.odb
	$(call run_stage,3_place_global)

$(FLOW_OUT)/4_scan_stitch.odb: flow/4_scan_stitch.tcl $(FLOW_SHARED) $(FLOW_OUT)/3_place_global.odb
	$(call run_stage,4_scan_stitch)

$(FLOW_OUT)/5_place.odb $(FLOW_OUT)/5_place.def $(FLOW_OUT)/5_place.v &: flow/5_place.tcl flow/spares.tcl $(FLOW_SHARED) $(FLOW_OUT)/4_scan_stitch.odb
	$(call run_stage,5_place)

$(FLOW_OUT)/6_cts.odb: flow/6_cts.tcl $(FLOW_SHARED) $(FLOW_OUT)/5_place.odb
	$(call run_stage,6_cts)

$(FLOW_OUT)/7_route_global.odb: flow/7_route_global.tcl $(FLOW_SHARED) $(FLOW_OUT)/6_cts.odb
	$(call run_stage,7_route_global)

$(FLOW_OUT)/8_route_detail.odb: flow/8_route_detail.tcl $(FLOW_SHARED) $(FLOW_OUT)/7_route_global.odb
	$(call run_stage,8_route_detail)

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef &: flow/9_finish.tcl $(FLOW_SHARED) \
		$(FLOW_OUT)/8_route_detail.odb
	$(call run_stage,9_finish)

# GDS: the routed layout with the cells' own layouts; the memories have none
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x21.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY = fake.*

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' --out $@ \
		> $(FLOW_LOGS)/final.gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/final.gds.log; false; }
	@tail -n 1 $(FLOW_LOGS)/final.gds.log

# insertion delay and skew of the routed tree at each corner, on extracted wires
CLOCK_CORNERS = slow typical fast
CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(FLOW_OUT)/reports/clock_$(corner).rpt)
CLOCK_INPUTS = $(FLOW_OUT)/reports/clock_inputs.sha256

# $(call clock_report,CORNER,LIMITS,REPORT)
define clock_report
CLOCK_CORNER=$(1) CLOCK_LIMITS=$(2) CLOCK_REPORT=$(3) CLOCK_DATABASE=$(FLOW_OUT)/final.odb \
	CLOCK_SPEF=$(FLOW_OUT)/final.spef CLOCK_SDC=$(FUNC_SDC) $(PNR) scripts/clock_report.tcl > $(3).log 2>&1
endef

clock-report: $(CLOCK_REPORTS)

# The other designs' sub-makes hold the final layout files as old (make -o),
# so the reports follow a digest of their content rather than their dates.
$(CLOCK_INPUTS): FORCE | $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef
	$(call digest,$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef scripts/clock_report.tcl scripts/report.tcl \
		flow/settings.tcl $(FLOW_CONSTRAINTS),$(FUNC_SDC))

$(FLOW_OUT)/reports/clock_%.rpt: $(CLOCK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call clock_report,$*,,$@) || { cat $@; false; }
	@cat $@

# Each case must make the clock report fail: limits below what the tree
# reaches, and a forwarded clock that the constraints do not define.
clock-report-cases: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef
	@mkdir -p $(FLOW_OUT)/cases
	if $(call clock_report,fast,tests/cases/clock_limits_tight.tcl,$(FLOW_OUT)/cases/clock_limits_tight.rpt); then \
		echo "the clock report passed limits below what the tree reaches" >&2; false; fi
	grep "^FAIL: core_clk insertion" $(FLOW_OUT)/cases/clock_limits_tight.rpt
	grep "^FAIL: core_clk skew" $(FLOW_OUT)/cases/clock_limits_tight.rpt
	grep "^FAIL: axi_clk skew with the axi_clk_out pin" $(FLOW_OUT)/cases/clock_limits_tight.rpt
	grep "^FAIL: macro pin skew" $(FLOW_OUT)/cases/clock_limits_tight.rpt
	grep "^FAIL: core_clk skew .* between macro pin" $(FLOW_OUT)/cases/clock_limits_tight.rpt
	if $(call clock_report,fast,tests/cases/clock_forwarded_undefined.tcl,$(FLOW_OUT)/cases/clock_forwarded_undefined.rpt); then \
		echo "the clock report passed a forwarded clock that the constraints do not define" >&2; false; fi
	grep "^FAIL: axi_phase is no clock with an arrival at a port of its own" $(FLOW_OUT)/cases/clock_forwarded_undefined.rpt

# pictures
$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl \
		> $(FLOW_LOGS)/$*.picture.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$*.picture.log; false; }

# floorplan and scan targets, held against the grid database and the placed one
FLOORPLAN_SETTINGS = flow/settings.tcl

# $(call check_floorplan,STAGE,DATABASE,SETTINGS,LOG)
define check_floorplan
CHECK_STAGE=$(1) CHECK_DATABASE=$(2) CHECK_SETTINGS=$(3) $(PNR) scripts/check_floorplan.tcl > $(4) 2>&1
endef

floorplan-check: $(FLOW_OUT)/2_power_grid.odb $(FLOW_OUT)/5_place.odb
	@mkdir -p $(FLOW_LOGS)
	$(call check_floorplan,floorplan,$(FLOW_OUT)/2_power_grid.odb,$(FLOORPLAN_SETTINGS),$(FLOW_LOGS)/check_floorplan.log) \
		|| { grep -v "^pass" $(FLOW_LOGS)/check_floorplan.log; false; }
	$(call check_floorplan,place,$(FLOW_OUT)/5_place.odb,$(FLOORPLAN_SETTINGS),$(FLOW_LOGS)/check_place.log) \
		|| { grep -v "^pass" $(FLOW_LOGS)/check_place.log; false; }
	@tail -n 1 $(FLOW_LOGS)/check_place.log
	@$(MAKE) --no-print-directory floorplan-check-cases

# Each case must make the check fail: a settings file off the targets, and a
# copy of the placed design with a port moved to the wrong edge.
floorplan-check-cases: $(FLOW_OUT)/2_power_grid.odb $(FLOW_OUT)/5_place.odb
	@mkdir -p $(FLOW_OUT)/cases
	if $(call check_floorplan,floorplan,$(FLOW_OUT)/2_power_grid.odb,tests/cases/floorplan_settings_off_target.tcl,$(FLOW_OUT)/cases/settings_off_target.log); then \
		echo "the check passed settings that are off target" >&2; false; fi
	grep "^FAIL" $(FLOW_OUT)/cases/settings_off_target.log
	CASE_DATABASE=$(FLOW_OUT)/5_place.odb CASE_OUT=$(FLOW_OUT)/cases/port_moved.odb \
		$(PNR) tests/cases/floorplan_port_moved.tcl > $(FLOW_OUT)/cases/port_moved_make.log 2>&1
	if $(call check_floorplan,place,$(FLOW_OUT)/cases/port_moved.odb,$(FLOORPLAN_SETTINGS),$(FLOW_OUT)/cases/port_moved.log); then \
		echo "the check passed a port on the wrong edge" >&2; false; fi
	grep "^FAIL" $(FLOW_OUT)/cases/port_moved.log

# hand-off views: abstract, constraints and timing model for each mode and
# corner, netlist, parasitics, GDS and the top's constraints for the AXI
# ports, then the views read back as the top reads them
VIEWS_DIR = $(BUILD)/views
# Files and libraries take VIEWS_NAME, and the cell keeps the design's name,
# so that a grade can stand in for the design.
VIEWS_NAME = $(DESIGN)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_MODELS = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(case).lib)
VIEW_MODELS_func = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_func_$(corner).lib)
VIEW_MODELS_shift = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_shift_$(corner).lib)
VIEW_SDCS = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(case).sdc)
VIEW_TOP_SDC = $(VIEWS_DIR)/$(VIEWS_NAME)_top_axi.sdc
VIEW_FILES = $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_TOP_SDC) $(VIEWS_DIR)/$(VIEWS_NAME).v \
	$(VIEWS_DIR)/$(VIEWS_NAME).spef $(VIEWS_DIR)/$(VIEWS_NAME).gds
VIEW_WORK = $(FLOW_OUT)/views
VIEW_LAYOUT = $(addprefix $(FLOW_OUT)/,final.odb final.v final.spef final.gds)
VIEW_INPUTS = $(VIEW_WORK)/inputs.sha256

.PHONY: views

views: $(FLOW_OUT)/reports/views.rpt

# The views follow a digest of the layout's content, as the clock report does.
$(VIEW_INPUTS): FORCE | $(VIEW_LAYOUT)
	$(call digest,$(VIEW_LAYOUT) flow/10_views.tcl $(FLOW_SHARED) $(FLOW_CONSTRAINTS),$(VIEWS_NAME) $(VIEW_SDC_DIR))

# $(call run_views,VIEW,LOG,ENVIRONMENT) runs flow/10_views.tcl for one view
define run_views
@mkdir -p $(FLOW_LOGS) $(VIEWS_DIR)
$(3) VIEW=$(1) VIEWS_DESIGN=$(DESIGN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/10_views.tcl \
	> $(FLOW_LOGS)/10_views_$(2).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/10_views_$(2).log; false; }
endef

# each mode's constraints with the files they source inlined
VIEW_SDC_DIR = constraints

$(VIEW_WORK)/%.sdc: $(VIEW_SDC_DIR)/%.sdc $(FLOW_CONSTRAINTS) scripts/inline_sdc.py
	@mkdir -p $(@D)
	python3 scripts/inline_sdc.py $< > $@

# mode and corner of a view case such as func_slow
case_mode = $(word 1,$(subst _, ,$(1)))
case_corner = $(word 2,$(subst _, ,$(1)))

.SECONDEXPANSION:

$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $$(VIEW_WORK)/$$(call case_mode,$$*).sdc $(VIEW_INPUTS) | libs
	$(call run_views,sdc,sdc_$*,VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) VIEWS_SDC=$< \
		VIEWS_SDC_SOURCE=$(VIEW_SDC_DIR)/$(call case_mode,$*).sdc)
	@grep -h "references:" $(FLOW_LOGS)/10_views_sdc_$*.log

# The model takes no driving cell, which it would count into every arc.
$(VIEW_WORK)/model_%.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc
	grep -v '^set_driving_cell ' $< > $@

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEW_WORK)/model_%.sdc $(VIEW_INPUTS) | libs
	$(call run_views,model,model_$*,VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) VIEWS_SDC=$<)
	@grep -h "worst setup slack" $(FLOW_LOGS)/10_views_model_$*.log

$(VIEW_TOP_SDC): constraints/top/axi.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEW_INPUTS)
	$(call run_views,abstract,abstract)

$(addprefix $(VIEWS_DIR)/$(VIEWS_NAME).,v spef gds): $(VIEWS_DIR)/$(VIEWS_NAME).%: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/final.$* $@

# checks of the views as the top reads them, one mode or corner a session
VIEW_PERIOD_func = 1250
VIEW_PERIOD_shift = 10000
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),block_$(mode)) $(foreach case,$(VIEW_CASES),sdc_$(case)) \
	$(foreach corner,$(VIEW_CORNERS),top_$(corner))
VIEW_REPORTS = $(foreach check,$(VIEW_CHECKS),$(VIEW_WORK)/check_$(check).rpt)
VIEW_CHECK_FILES = scripts/check_views.tcl $(FLOW_SHARED)

# $(call check_views,CHECK,REPORT,ENVIRONMENT)
define check_views
@mkdir -p $(dir $(2))
$(3) VIEWS_CHECK=$(1) VIEWS_DESIGN=$(DESIGN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORT=$(2) \
	$(PNR) scripts/check_views.tcl > $(2).log 2>&1
endef

# each port's slacks under the sign-off constraints, for the hand-off files to match
$(VIEW_WORK)/ports_%.txt: $$(VIEW_WORK)/$$(call case_mode,$$*).sdc $(VIEW_CHECK_FILES) $(VIEW_INPUTS) | libs
	$(call check_views,ports,$(VIEW_WORK)/ports_$*.rpt,VIEWS_CORNER=$(call case_corner,$*) VIEWS_SDC=$< VIEWS_PORTS=$@) \
		|| { tail -n 20 $(VIEW_WORK)/ports_$*.rpt.log; false; }

$(VIEW_WORK)/check_block_%.rpt: $(VIEW_CHECK_FILES) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v \
		$$(VIEW_MODELS_$$*)
	$(call check_views,block,$@,VIEWS_MODE=$* VIEWS_PERIOD=$(VIEW_PERIOD_$*)) || { cat $@; false; }

$(VIEW_WORK)/check_sdc_%.rpt: $(VIEW_CHECK_FILES) $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc $(VIEW_WORK)/ports_%.txt \
		$(VIEW_INPUTS) | libs
	$(call check_views,sdc,$@,VIEWS_MODE=$(call case_mode,$*) VIEWS_CORNER=$(call case_corner,$*) \
		VIEWS_PORTS=$(VIEW_WORK)/ports_$*.txt VIEWS_AXI_CLOCK=axi_clk) || { cat $@; false; }

# the same on one line, for a shell condition
check_views_case = $(3) VIEWS_CHECK=$(1) VIEWS_DESIGN=$(DESIGN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORT=$(2) \
	$(PNR) scripts/check_views.tcl > $(2).log 2>&1

# $(call check_top,CORNER,TOP_SDC,REPORT)
check_top = VIEWS_CHECK=top VIEWS_DESIGN=$(DESIGN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORT=$(3) \
	VIEWS_CORNER=$(1) VIEWS_PERIOD=$(VIEW_PERIOD_func) VIEWS_TOP_SDC=$(2) $(PNR) scripts/check_views.tcl > $(3).log 2>&1

$(VIEW_WORK)/check_top_%.rpt: $(VIEW_CHECK_FILES) $(VIEW_TOP_SDC) $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME)_func_%.lib | libs
	@mkdir -p $(@D)
	$(call check_top,$*,$(VIEW_TOP_SDC),$@) || { cat $@; false; }

# Each case must make a check fail: the AXI domain check held to core_clk,
# and the top's check with the AXI multicycles left out or counted on the
# other clock of each direction.
$(VIEW_WORK)/cases/top_no_multicycle.sdc: $(VIEW_TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_multicycle_path ' $< > $@

$(VIEW_WORK)/cases/top_other_clock.sdc: $(VIEW_TOP_SDC)
	@mkdir -p $(@D)
	sed -e '/^set_multicycle_path /{s/ -start / -swap /; s/ -end / -start /; s/ -swap / -end /}' $< > $@

$(VIEW_WORK)/cases/pass: $(VIEW_CHECK_FILES) $(VIEW_WORK)/cases/top_no_multicycle.sdc $(VIEW_WORK)/cases/top_other_clock.sdc \
		$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME)_func_slow.lib $(VIEWS_DIR)/$(VIEWS_NAME)_func_slow.sdc \
		$(VIEW_WORK)/ports_func_slow.txt | libs
	rm -f $@
	if $(call check_views_case,sdc,$(VIEW_WORK)/cases/axi_domain.rpt,VIEWS_MODE=func VIEWS_CORNER=slow \
			VIEWS_PORTS=$(VIEW_WORK)/ports_func_slow.txt VIEWS_AXI_CLOCK=core_clk); then \
		echo "the domain check passed AXI paths against core_clk" >&2; exit 1; fi
	grep "^FAIL: .* paths from AXI inputs" $(VIEW_WORK)/cases/axi_domain.rpt
	for name in top_no_multicycle top_other_clock; do \
		if $(call check_top,slow,$(VIEW_WORK)/cases/$$name.sdc,$(VIEW_WORK)/cases/$$name.rpt); then \
			echo "the top's check passed $$name.sdc" >&2; exit 1; fi; \
		grep "^FAIL: both directions get" $(VIEW_WORK)/cases/$$name.rpt; \
	done
	touch $@

$(FLOW_OUT)/reports/views.rpt: $(VIEW_REPORTS) $(VIEW_WORK)/cases/pass $(VIEW_FILES)
	@mkdir -p $(@D)
	cat $(VIEW_REPORTS) > $@
	echo "cases: the AXI domain check fails against core_clk, and the top's check fails without the AXI multicycles and with them counted on the other clock" >> $@
	@grep -h "^FAIL\|^pass\|^[a-z]* mode" $@ | grep -c "^pass" | xargs echo "view checks passed:"
