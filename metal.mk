# overflow interrupt: a metal-only change of the late change's routed layout
#
#   make metal-source   copies with the late change's and the interrupt's series applied
#   make metal-bench    the patched bench's runs
#   make metal-synth    synthesis of the patched RTL
#   make metal-equiv-synth  that netlist proved equal to the patched RTL
#   make metal          the rewired and rerouted layout: DEF, GDS, netlist, SPEF
#   make metal-equiv    the layout's netlist proved equal to the patched RTL
#
# The start is the late change's final layout. Every cell keeps its master,
# place and orientation; the new logic is taken by spare cells alone.

METAL_DIR = $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PNR = $(METAL_DIR)/pnr
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_START = $(ECO_PNR)
METAL_SERIES = $(ECO_SERIES) $(addprefix eco/metal/,$(shell cat eco/metal/series))
METAL_STAGE = flow/eco/metal

metal_list = $(call design_list,$(1),$(METAL_DESIGN))

.PHONY: metal metal-source metal-bench metal-synth metal-equiv-synth metal-equiv

metal-source: $(METAL_DESIGN)

metal-bench: $(METAL_DIR)/bench/pass

metal-synth: $(METAL_DIR)/synth/netlist.v

metal-equiv-synth: $(METAL_DIR)/equiv_synth/pass

$(METAL_DESIGN): eco/series eco/metal/series $(METAL_SERIES) $(ECO_BASE_FILES)
	$(call patched_design,$(METAL_SRC),$(METAL_SERIES))

$(METAL_DIR)/bench/pass: $(METAL_DESIGN)
	$(call bench_runs,$(METAL_DESIGN))

# synthesis of the patched RTL, as for the late change
$(METAL_DIR)/synth/netlist.v: private RTL = $(call metal_list,d["files"])
$(METAL_DIR)/synth/netlist.v: private FUNC_SDC = $(ECO_BASE)/constraints/func.sdc
$(METAL_DIR)/synth/netlist.v: $(METAL_DESIGN) $(SYNTH_SCRIPT) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(METAL_DIR)/synth,$(SM_WIDTH),0)

$(METAL_DIR)/equiv_synth/pass: private RTL = $(call metal_list,d["files"])
$(METAL_DIR)/equiv_synth/pass: private SYNTH_DIR = $(METAL_DIR)/synth
$(METAL_DIR)/equiv_synth/pass: $(METAL_DIR)/synth/netlist.v $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D))
	touch $@

# unused spare cells of the start layout
$(METAL_DIR)/spares.json: $(METAL_START)/final.def $(METAL_STAGE)/spares.py $(METAL_STAGE)/def_reader.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/spares.py --def $< --json $@

# nets with wires or vias on the held layers (V5 and M6 up)
$(METAL_DIR)/held_nets.txt: $(METAL_START)/final.def $(METAL_STAGE)/held_nets.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/held_nets.py --def $< --out $@

# The changed and added registers are found by comparing the start layout's
# netlist with the synthesis of the patched RTL. Their next states are given
# by hand in interrupt_cones.txt, on masters that stand as unused spares, and
# are checked against that synthesis on the comparison's patterns; the
# equivalence of the routed netlist proves them.
# Registers whose decodes the patterns must reach are held at the interrupt
# registers' addresses, and at some beside them, in a quarter of the patterns.
METAL_VALUES = --values 'flop:u_axi_regs.read_addr*=0x8,0xc,0x1008,0x200c,0x3008,0x48' \
	--values 'flop:u_axi_regs.write_addr*=0x4,0x8,0xc,0x1004,0x3008'
METAL_CONES = $(METAL_STAGE)/interrupt_cones.txt

# $(call metal_patch,CONES,OUT) compares the netlists and builds the patch
define metal_patch
python3 flow/eco/cone_patch.py --old $(METAL_START)/final.v --new $(METAL_DIR)/synth/netlist.v \
	$(addprefix --lib ,$(SLOW_LIBS)) --constant scan_en=0 --ignore-output "scan_out*" --spare 'spare_*' \
	--scan-map "DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3" --prefix metal_ $(METAL_VALUES) \
	--cones $(1) --patch $(2) --report $(2:.json=_summary.json)
endef

$(METAL_DIR)/patch.json: $(METAL_DIR)/synth/netlist.v $(METAL_START)/final.v $(METAL_CONES) flow/eco/cone_patch.py \
		$(METAL_DIR)/spares.json $(METAL_STAGE)/assign.py | $(SLOW_LIBS)
	$(call metal_patch,$(METAL_CONES),$@.new) > $(METAL_DIR)/patch.log 2>&1 || { cat $(METAL_DIR)/patch.log; false; }
	@cat $(METAL_DIR)/patch.log
	python3 $(METAL_STAGE)/assign.py --check --def $(METAL_START)/final.def --spares $(METAL_DIR)/spares.json \
		--patch $@.new --out $(METAL_DIR)/supply.json
	mv $@.new $@

# the start layout with the spares rewired, and its touched nets routed in a
# scratch session with every other net held; a spare that the router leaves
# hemmed in is given up and the spares taken again
METAL_ENV = PNR_DIR=$(METAL_PNR) FLOW_SDC=$(ECO_BASE)/constraints/flow.sdc METAL_START_DB=$(METAL_START)/final.odb
METAL_SHARED = $(METAL_STAGE)/settings.tcl flow/common.tcl flow/settings.tcl
METAL_ROUTE_ROUNDS = 4

define metal_stage
@mkdir -p $(METAL_PNR)/logs
$(METAL_ENV) $(2) $(PNR) $(METAL_STAGE)/$(1).tcl > $(METAL_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(METAL_PNR)/logs/$(1).log; false; }
@grep -h "^Error\|^rewire:\|^route:\|^final:\|worst setup slack\|worst hold slack\|antenna violations\|violations are left" \
	$(METAL_PNR)/logs/$(1).log || true
endef

.PHONY: metal-route-round

ifndef METAL_SUBMAKE

$(METAL_PNR)/routed_touched.def $(METAL_DIR)/assign.json $(METAL_PNR)/touched.txt &: $(METAL_DIR)/patch.json \
		$(METAL_DIR)/spares.json $(METAL_STAGE)/assign.py $(METAL_STAGE)/route_faults.py $(METAL_STAGE)/1_rewire.tcl \
		$(METAL_STAGE)/2_route.tcl $(METAL_SHARED) $(METAL_START)/final.odb $(METAL_DIR)/held_nets.txt
	@mkdir -p $(METAL_PNR)
	rm -f $(METAL_PNR)/excluded.txt $(METAL_PNR)/routed_touched.def
	touch $(METAL_PNR)/excluded.txt
	for round in $$(seq $(METAL_ROUTE_ROUNDS)); do \
		$(MAKE) --no-print-directory metal-route-round || exit 1; \
		status=0; python3 $(METAL_STAGE)/route_faults.py --drc $(METAL_PNR)/reports/metal_route.drc.rpt \
			--drc $(METAL_PNR)/reports/metal_branches.drc.rpt \
			--assign $(METAL_DIR)/assign.json --spares $(METAL_DIR)/spares.json --exclude $(METAL_PNR)/excluded.txt \
			--branches $(METAL_PNR)/branch_nets.txt || status=$$?; \
		if [ $$status = 0 ]; then cp $(METAL_PNR)/routed_branches.def $(METAL_PNR)/routed_touched_branches.def; \
			cp $(METAL_PNR)/routed_round.def $(METAL_PNR)/routed_touched.def; break; fi; \
		if [ $$status != 1 ]; then break; fi; \
	done
	@test -f $(METAL_PNR)/routed_touched.def || { echo "the router left faults after $(METAL_ROUTE_ROUNDS) rounds"; false; }

metal-route-round:
	python3 $(METAL_STAGE)/assign.py --def $(METAL_START)/final.def --spares $(METAL_DIR)/spares.json \
		--exclude $(METAL_PNR)/excluded.txt --patch $(METAL_DIR)/patch.json --out $(METAL_DIR)/assign.json \
		--tcl $(METAL_DIR)/assign.tcl | tee $(METAL_DIR)/assign.log
	$(call metal_stage,1_rewire,METAL_ASSIGN=$(METAL_DIR)/assign.tcl METAL_HELD_NETS=$(METAL_DIR)/held_nets.txt)
	$(call metal_stage,2_route)

# the new wires spliced into the rewired layout, which is then extracted and timed
$(METAL_PNR)/spliced.def: $(METAL_PNR)/routed_touched.def $(METAL_STAGE)/splice.py
	python3 $(METAL_STAGE)/splice.py --layout $(METAL_PNR)/rewired.def --routed $< --touched $(METAL_PNR)/touched.txt \
		--branches $(METAL_PNR)/branch_nets.txt --branch-routes $(METAL_PNR)/routed_touched_branches.def --out $@

$(METAL_PNR)/final.odb $(METAL_PNR)/final.def $(METAL_PNR)/final.v $(METAL_PNR)/final.spef &: $(METAL_PNR)/spliced.def \
		$(METAL_STAGE)/3_finish.tcl $(METAL_SHARED)
	$(call metal_stage,3_finish)

$(METAL_PNR)/final.gds: $(METAL_PNR)/final.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' --out $@ \
		> $(METAL_PNR)/logs/final.gds.log 2>&1 || { tail -n 20 $(METAL_PNR)/logs/final.gds.log; false; }
	@tail -n 1 $(METAL_PNR)/logs/final.gds.log

$(METAL_PNR)/final.png: $(METAL_PNR)/final.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl \
		> $(METAL_PNR)/logs/final.picture.log 2>&1 || { tail -n 20 $(METAL_PNR)/logs/final.picture.log; false; }

endif

metal: $(METAL_PNR)/final.def $(METAL_PNR)/final.v $(METAL_PNR)/final.spef $(METAL_PNR)/final.gds $(METAL_PNR)/final.png

# Equivalence of the layout's netlist with the RTL of both series. The spare
# flops keep their names in the layout, so the proof reads a copy in which
# each takes the name of the register that it holds.
$(METAL_DIR)/equiv/netlist.v: $(METAL_PNR)/final.v $(METAL_DIR)/assign.json $(METAL_STAGE)/name_spares.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/name_spares.py --netlist $< --assign $(METAL_DIR)/assign.json --out $@

$(METAL_DIR)/equiv/pass: private RTL = $(call metal_list,d["files"])
$(METAL_DIR)/equiv/pass: private SYNTH_DIR = $(METAL_DIR)/synth
$(METAL_DIR)/equiv/pass: $(METAL_DIR)/equiv/netlist.v $(METAL_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$<,$(@D)/proof)
	touch $@

metal-equiv: $(METAL_DIR)/equiv/pass

# spares taken by master, place and distance, and the nets whose shapes differ
# from the start layout's by layer
.PHONY: metal-report metal-cases metal-views metal-clock-report metal-checks signoff-metal

metal-report: $(METAL_DIR)/reports/layers.rpt $(METAL_DIR)/reports/spares.rpt

$(METAL_DIR)/reports/layers.rpt: $(METAL_PNR)/final.def $(METAL_START)/final.def $(METAL_STAGE)/layer_changes.py
	@mkdir -p $(@D)
	python3 $(METAL_STAGE)/layer_changes.py --start $(METAL_START)/final.def --final $< --report $@

$(METAL_DIR)/reports/spares.rpt: $(METAL_DIR)/assign.json $(METAL_PNR)/final.def
	@mkdir -p $(@D)
	cp $(METAL_DIR)/assign.log $@

# the taken spares and the new wires beside the register slave
METAL_PICTURE_AREA = 115 83 133 96
METAL_PICTURE_REGISTERS = u_axi_regs.irq$$_DFF_P_ u_axi_regs.axi_rdata[2]$$_DFF_P_ u_axi_regs.overflow[0]$$_DFF_P_ \
	u_axi_regs.overflow[1]$$_DFF_P_

metal-report: $(METAL_DIR)/reports/eco_area.png

$(METAL_DIR)/reports/eco_area.png: $(METAL_PNR)/final.gds $(METAL_PNR)/final.def $(METAL_DIR)/assign.json scripts/eco_picture.py
	@mkdir -p $(@D)
	python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); \
		print("\n".join([i["spare"] for i in a["cells"] + a["flops"]] + sys.argv[2:]))' \
		$(METAL_DIR)/assign.json '$(METAL_PICTURE_REGISTERS)' | tr ' ' '\n' > $(@D)/eco_area.cells
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --gds $(METAL_PNR)/final.gds --def $(METAL_PNR)/final.def \
		--cells $(@D)/eco_area.cells --nets $(METAL_PNR)/touched.txt --area $(METAL_PICTURE_AREA) --out $@

# Failing cases: a cone file with two nets swapped must fail the check of
# the given next states, and sign-off's frozen check must fail a layout with
# one cell added and one with a changed net's wire on M6.
METAL_CASES = $(METAL_DIR)/cases

metal-cases: $(METAL_CASES)/cones_swapped.log $(METAL_CASES)/new_cell/frozen.log $(METAL_CASES)/wire_on_m6/frozen.log

$(METAL_CASES)/cones_swapped.log: $(METAL_CONES) $(METAL_DIR)/synth/netlist.v flow/eco/cone_patch.py | $(SLOW_LIBS)
	@mkdir -p $(@D)
	write=$$(awk '$$1 == "from" && $$2 == "enable_write" {print $$3}' $<); \
	hold=$$(awk '$$1 == "from" && $$2 == "enable_hold" {print $$3}' $<); \
	sed -e "s|^from enable_write .*|from enable_write   $$hold|" -e "s|^from enable_hold .*|from enable_hold    $$write|" \
		$< > $(@D)/cones_swapped.txt
	! cmp -s $< $(@D)/cones_swapped.txt
	if $(call metal_patch,$(@D)/cones_swapped.txt,$(@D)/cones_swapped.json) > $@.new 2>&1; then \
		echo "the cone check passed swapped nets" >&2; false; fi
	grep "differs from the next state" $@.new
	mv $@.new $@

$(METAL_CASES)/new_cell/final.def: $(METAL_PNR)/final.def
	@mkdir -p $(@D)
	awk '/^COMPONENTS / { $$2 = $$2 + 1; print; print "    - metal_case_cell BUFx2_ASAP7_75t_R + PLACED ( 84240 56160 ) N ;"; next } { print }' $< > $@

$(METAL_CASES)/wire_on_m6/final.def: $(METAL_PNR)/final.def $(METAL_PNR)/touched.txt
	@mkdir -p $(@D)
	net=$$(grep '^metal_n' $(METAL_PNR)/touched.txt | head -n 1); \
	awk -v net="$$net" '$$1 == "-" && $$2 == net { inside = 1 } inside && /;[[:space:]]*$$/ { sub(/;[[:space:]]*$$/, "\n      NEW M6 ( 84240 56160 ) ( 86400 * ) ;"); inside = 0 } { print }' $< > $@
	! cmp -s $< $@

$(METAL_CASES)/%/frozen.log: $(METAL_CASES)/%/final.def $(METAL_SIGNOFF_CONFIG)
	if $(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) --only frozen -D layout=$(@D) --out $(@D)/signoff > $@.new 2>&1; then \
		echo "sign-off's frozen check passed the case $*" >&2; false; fi
	grep "FAIL  frozen" -A 3 $@.new
	mv $@.new $@

# hand-off views, the clock report and the own checks on the new layout;
# the sub-makes take the layout as it stands
METAL_FINAL = $(addprefix $(METAL_PNR)/,final.odb final.def final.v final.spef final.gds)
METAL_KEEP = $(addprefix -o ,$(METAL_FINAL))
METAL_SUBMAKE_ARGS = ECO_SUBMAKE=1 METAL_SUBMAKE=1 PNR_DIR=$(METAL_PNR) $(METAL_KEEP)
METAL_SIGNOFF_CONFIG = signoff/$(DESIGN)_metal_eco.toml
METAL_SIGNOFF_RECORD ?= $(SIGNOFF_RECORD)

metal-views: metal eco-views
	$(MAKE) --no-print-directory views $(METAL_SUBMAKE_ARGS) VIEWS_DIR=$(METAL_DIR)/views
	python3 scripts/compare_abstract.py --abstract $(METAL_DIR)/views/$(DESIGN).lef --reference $(ECO_DIR)/views/$(DESIGN).lef \
		--report $(METAL_DIR)/views/check_abstract.rpt > /dev/null || { cat $(METAL_DIR)/views/check_abstract.rpt; false; }
	@tail -n 1 $(METAL_DIR)/views/check_abstract.rpt

metal-clock-report: metal
	$(MAKE) --no-print-directory clock-report $(METAL_SUBMAKE_ARGS)

# The floorplan check reads the grid and placement databases, which the
# metal-only layout keeps from the closed design unchanged (sign-off's frozen
# placement, pins and base layers), so it runs on those.
metal-checks: metal metal-synth floorplan-check
	$(MAKE) --no-print-directory checks-final $(METAL_SUBMAKE_ARGS) CHECKS_DIR=$(METAL_DIR)/checks \
		CHECK_ROUTED=$(METAL_PNR)/final.v CHECK_ROUTED_LAYOUT=$(METAL_PNR)/final.def CHECK_SYNTH=$(METAL_DIR)/synth/netlist.v

# after sign-off, its slacks at the new and changed registers, read from its timing tables
metal_endpoints = $(shell python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); \
	print(" ".join(["\x27" + i["register"].replace("\\", "") + "/D\x27" for i in a["reconnect"]] + [i["spare"] + "/D" for i in a["flops"]]))' \
	$(METAL_DIR)/assign.json)

signoff-metal: signoff-eco metal metal-bench metal-mutants metal-equiv metal-report metal-cases metal-views metal-clock-report metal-checks
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) $(METAL_SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/metal
	python3 $(METAL_STAGE)/new_paths.py --timing $(SIGNOFF_DIR)/metal/timing --endpoints $(metal_endpoints) \
		--report $(METAL_DIR)/reports/new_paths.rpt

signoff: signoff-metal

# Mutants of the interrupt's RTL lines against the bench runs that hold its
# tests, and the failing case: the late change's bench, which lacks them, on
# runs that it passes with the interrupt in place.
METAL_MUTANT_RUNS = preload registers reset
METAL_MUTANT_CASE_RUNS = events drain_swap reset
metal_mutants = python3 scripts/patch_mutants.py eco/metal/0001-interrupt-rtl.patch $(1) \
	--tree $(METAL_SRC) $(addprefix --model ,$(abspath $(ECO_BENCH_MODELS))) --simulator "$(SIM_FILES)"

.PHONY: metal-mutants

metal-mutants: $(METAL_DIR)/mutants/pass $(METAL_DIR)/mutants/old_bench.log

$(METAL_DIR)/mutants/pass: $(METAL_DESIGN) scripts/patch_mutants.py
	@mkdir -p $(@D)
	$(call metal_mutants,$(METAL_MUTANT_RUNS)) --out $(@D)/new_bench > $(@D)/new_bench.log 2>&1 || { tail -n 20 $(@D)/new_bench.log; false; }
	tail -n 2 $(@D)/new_bench.log
	touch $@

$(METAL_DIR)/mutants/old_bench.log: $(METAL_DESIGN) $(ECO_DESIGN) scripts/patch_mutants.py
	@mkdir -p $(@D)
	if $(call metal_mutants,$(METAL_MUTANT_CASE_RUNS)) --bench $(ECO_SRC) --out $(@D)/old_bench > $@.new 2>&1; then \
		echo "every mutant was caught by the bench without the interrupt's tests" >&2; false; fi
	grep "^FAIL survived" $@.new | head -n 3
	mv $@.new $@

# CI takes the series' bench runs, the synthesis of its RTL with the proof,
# and the mutants of its RTL lines
METAL_CI_STEPS = metal-bench metal-synth metal-equiv-synth metal-mutants
CI_STEPS += $(METAL_CI_STEPS)

ci: $(METAL_CI_STEPS)
