# Altair-MAP block build
#
#   make synth       synthesis netlist and hand-off constraints (build/synth)
#   make sizes       cell counts by module at SM_WIDTH 8, 9 and 10 (build/sizes)
#   make place       layout through global placement and placement repair (flow/flow.mk)
#   make finish      clock tree, routing, final layout, netlist, GDS and picture
#   make clock-report insertion delay and skew of the routed tree at each corner
#   make equiv       placed netlist, scan stitched, proved equal to the RTL
#   make equiv-synth synthesis netlist proved equal to the RTL
#   make bench       sign-off lock, design and testbench checks
#   make early       sign-off constraint and tap checks on the placed layout
#   make ci          all that CI runs
#   make signoff     the whole sign-off of every design, outside CI
#   make eco         the late change taken on the closed layout (eco.mk)
#   make metal       the overflow interrupt wired on the late change's layout (metal.mk)
#   make grade-place the 1 GHz grade through placement (grade.mk)
#   make lp, compact, 8bit  the low-power revision and its two derivatives' layouts
#                    (lp.mk, compact.mk, 8bit.mk)
#
# The tools and their options are named in tools/tools.mk.

DESIGN = altair_map
SM_WIDTH ?= 10
BUILD = build

SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
FLOW_INCLUDED = 1
endif

include flow/checks.mk

# sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES = $(wildcard tb/*)
# the bench's macro definitions, which every simulation of the project takes
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("defines", [])))')
MODELS = $(wildcard models/*.v)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
FLOW_SDC = constraints/flow.sdc
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# platform, with run-time copies of the Liberty files
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_SOURCE = $(PLATFORM_DIR)/lib/NLDM
LIB_DIR = $(BUILD)/lib
VTS = RVT LVT SLVT
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
lib_date_AO = 211120
lib_date_INVBUF = 220122
lib_date_OA = 211120
lib_date_SEQ = 220123
lib_date_SIMPLE = 211120
cell_libs = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_$(lib_date_$(group)).lib))
SLOW_LIBS = $(call cell_libs,SS)
TYPICAL_LIBS = $(call cell_libs,TT)
FAST_LIBS = $(call cell_libs,FF)
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x21.lib $(LIB_DIR)/fakeregfile_128x64.lib
ALL_LIBS = $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS)

export PLATFORM_DIR LIB_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS FLOW_SDC SM_WIDTH THREADS

# hand-off between the stages
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_CONSTRAINTS = $(SYNTH_DIR)/$(DESIGN).sdc
PNR_DIR = $(BUILD)/pnr
PLACED_DEF = $(PNR_DIR)/5_place.def
PLACED_NETLIST = $(PNR_DIR)/5_place.v
SIGNOFF_DIR = $(BUILD)/signoff

export SYNTH_NETLIST SYNTH_CONSTRAINTS PNR_DIR

# sign-off command and the checks that CI runs before the layout
SIGNOFF = signoff
# mutants join this list from the first landing whose testbench passes
BENCH_CHECKS = lock,design,bench,coverage,mutants

.PHONY: all libs synth sizes flow-include equiv equiv-synth bench early ci signoff signoff-closed clean FORCE

all: synth

# $(call publish,NEW,FILE) replaces FILE only if NEW differs
publish = cmp -s $(1) $(2) || cp $(1) $(2)

# $(call digest,FILES,SETTINGS) rewrites the target only when the content of
# FILES or the SETTINGS text has changed, so a stage reruns only then.
define digest
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# libraries
libs: $(ALL_LIBS)

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_CONSTRAINTS)

# A sub-make that lays out the 1 GHz grade takes the grade's synthesis folder
# as its own, so it must never synthesize there.
ifndef GRADE_SUBMAKE

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call digest,design.json $(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS),SM_WIDTH=$(SM_WIDTH))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(SM_WIDTH),0)
	$(call publish,$(SYNTH_DIR)/netlist.v,$(SYNTH_NETLIST))
	touch $@

# The netlist keeps its date while a new build gives the same text, so the
# layout is not redone.
$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

endif

# hand-off constraints, the layout's set with its sourced files inlined
$(SYNTH_CONSTRAINTS): $(CONSTRAINTS) scripts/inline_sdc.py
	@mkdir -p $(@D)
	python3 scripts/inline_sdc.py $(FLOW_SDC) > $@

# cell counts at each state-metric width, flat and by module
SIZE_WIDTHS = 8 9 10
SIZE_REPORTS = $(foreach width,$(SIZE_WIDTHS),$(BUILD)/sizes/w$(width)/cells.txt $(BUILD)/sizes/w$(width)_modules/cells.txt)

sizes: $(BUILD)/sizes/summary.txt

$(BUILD)/sizes/summary.txt: $(SIZE_REPORTS)
	$(CELL_TABLE) $(BUILD)/sizes $(SIZE_WIDTHS) > $@
	cat $@

$(BUILD)/sizes/inputs.sha256: FORCE | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call digest,design.json $(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS),)

$(BUILD)/sizes/w%/cells.txt: $(BUILD)/sizes/inputs.sha256
	$(call synthesize,$(@D),$*,0)

$(BUILD)/sizes/w%_modules/cells.txt: $(BUILD)/sizes/inputs.sha256
	$(call synthesize,$(@D),$*,1)

# physical flow
flow-include:
	@test -f flow/flow.mk || { echo "flow/flow.mk is missing, so the layout can't be built" >&2; false; }

ifndef FLOW_INCLUDED
$(PLACED_DEF) $(PLACED_NETLIST) place floorplan-check: flow-include
endif

# equivalence with the RTL
equiv: $(BUILD)/equiv/place/pass

equiv-synth: $(BUILD)/equiv/synth/pass

$(BUILD)/equiv/place/inputs.sha256: FORCE | $(PLACED_NETLIST)
	$(call digest,design.json $(RTL) $(PLACED_NETLIST) $(EQUIV_FILES) $(SLOW_LIBS) $(MACRO_LIBS),SM_WIDTH=$(SM_WIDTH))

$(BUILD)/equiv/synth/inputs.sha256: FORCE | $(SYNTH_NETLIST)
	$(call digest,design.json $(RTL) $(SYNTH_NETLIST) $(EQUIV_FILES) $(SLOW_LIBS) $(MACRO_LIBS),SM_WIDTH=$(SM_WIDTH))

$(BUILD)/equiv/place/pass: $(BUILD)/equiv/place/inputs.sha256
	rm -f $@
	$(call prove_equal,$(PLACED_NETLIST),$(@D))
	touch $@

$(BUILD)/equiv/synth/pass: $(BUILD)/equiv/synth/inputs.sha256
	rm -f $@
	$(call prove_equal,$(SYNTH_NETLIST),$(@D))
	touch $@

# sign-off checks
bench: $(SIGNOFF_DIR)/bench/pass

$(SIGNOFF_DIR)/bench/inputs.sha256: FORCE
	$(call digest,design.json $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml $(RTL) $(BENCH_SOURCES) $(MODELS),$(BENCH_CHECKS))

$(SIGNOFF_DIR)/bench/pass: $(SIGNOFF_DIR)/bench/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(@D)/report
	touch $@

early: $(SIGNOFF_DIR)/early/pass

$(SIGNOFF_DIR)/early/inputs.sha256: FORCE | $(PLACED_DEF)
	$(call digest,design.json $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml $(CONSTRAINTS) $(PLACED_DEF),)

$(SIGNOFF_DIR)/early/pass: $(SIGNOFF_DIR)/early/inputs.sha256
	rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(@D)/report
	touch $@

CI_STEPS = tool-versions flow-include bench synth place floorplan-check equiv early checks

ci: $(CI_STEPS)

# whole sign-off on the final layout that [files] of the configuration names,
# after the own checks that sign-off does not make
FINAL_FILES = $(SYNTH_NETLIST) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
OWN_CHECKS = clock-report clock-report-cases
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RECORD ?=

# Own checks join here: OWN_CHECKS above for the layout's, and flow/checks.mk
# adds its verification checks to this target's prerequisites.
# The late change's sign-off follows in eco.mk, on the layout that this one
# signs off, and the 1 GHz grade's in grade.mk.
signoff: signoff-closed

signoff-closed: ci sizes equiv-synth finish views $(FINAL_FILES) $(OWN_CHECKS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/full

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/sizes $(BUILD)/equiv $(SIGNOFF_DIR) $(LIB_DIR) $(PNR_DIR) $(BUILD)/views $(BUILD)/checks $(BUILD)/eco \
		$(BUILD)/metal

include eco.mk
include metal.mk
include grade.mk
include lp.mk
include compact.mk
include power_breakdown.mk
include 8bit.mk
include tests/reset.mk

# CI builds the shared sources and the low-power revision's netlist first,
# then runs three lanes of steps side by side; every step of CI_STEPS stands
# in exactly one lane.
CI_PREPARE = tool-versions flow-include libs eco-source metal-source lp-source 8bit-source lp-synth
CI_LANE_1 = bench synth place floorplan-check equiv early checks $(GRADE_CI_STEPS) lp-place lp-test-inputs lp-early \
	lp-equiv-place
CI_LANE_2 = $(METAL_CI_STEPS) $(LP_FUNCTION_STEPS) $(COMPACT_CI_STEPS) $(RESET_CI_STEPS)
CI_LANE_3 = $(BIT8_CI_STEPS)

FORCE:

# make print-NAME shows a variable
print-%:
	@echo '$($*)'
