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
	lp-early signoff-lp

lp-source: $(LP_DESIGN)

# The revision's design file names its own functional constraints.
$(LP_DESIGN): eco/series eco/metal/series eco/lp/series $(LP_SERIES)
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

# the bench, each run of the design file
$(LP_DIR)/bench/pass: $(LP_DESIGN) $(ECO_BENCH_MODELS)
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
