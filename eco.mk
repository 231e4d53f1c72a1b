# late change: the patch series in eco/ on copies of the design's files, the
# patched RTL synthesized and its changed cones taken into the routed layout
#
#   make eco-source   patched copies of the RTL, bench and documents (build/eco/src)
#   make eco-bench    the patched bench's runs in the simulator
#   make eco-synth    synthesis of the patched RTL
#   make eco          the routed layout with the change: DEF, GDS, netlist, SPEF
#   make eco-equiv    the layout's netlist proved equal to the patched RTL
#
# ECO_BASE is the tree whose files built the start layout in ECO_START.

ECO_BASE ?= .
ECO_START ?= $(PNR_DIR)
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR = $(ECO_DIR)/pnr
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SERIES = $(addprefix eco/,$(shell cat eco/series))
ECO_COPIED = design.json rtl tb doc/specification.rst doc/interface.rst
ECO_SCRIPTS = flow/eco/cone_patch.py flow/eco/1_start.tcl flow/eco/2_patch.tcl flow/eco/3_route.tcl $(FLOW_SHARED)

# the patched design file's lists, read when a recipe runs
eco_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ECO_DESIGN))

.PHONY: eco eco-source eco-bench eco-synth eco-equiv

eco: $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef $(ECO_PNR)/final.gds $(ECO_PNR)/final.png

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_DIR)/synth/netlist.v

eco-equiv: $(ECO_DIR)/equiv/pass

# $(call patched_design,SRC,PATCHES) copies the base's files into SRC, applies
# PATCHES in order and writes the target, a design file that names the copies
define patched_design
rm -rf $(1)
mkdir -p $(1)/doc
cd $(ECO_BASE) && cp -r design.json rtl tb $(abspath $(1))/
cp $(addprefix $(ECO_BASE)/,doc/specification.rst doc/interface.rst) $(1)/doc/
for patch in $(2); do \
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
python3 -c 'import json, sys; src = sys.argv[1]; d = json.load(open(src + "/design.json")); \
	d["files"] = [src + "/" + f for f in d["files"]]; \
	d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	d["spec"] = src + "/" + d["spec"]; d["model"] = src + "/" + d["model"]; \
	json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $@
endef

# the base's files that every patched copy starts from
ECO_BASE_FILES = $(addprefix $(ECO_BASE)/,design.json $(RTL) $(BENCH_SOURCES) doc/specification.rst doc/interface.rst)

$(ECO_DESIGN): eco/series $(ECO_SERIES) $(ECO_BASE_FILES)
	$(call patched_design,$(ECO_SRC),$(ECO_SERIES))

# the patched bench, each run of the design file
ECO_BENCH_MODELS = $(wildcard $(ECO_BASE)/models/*.v) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call bench_runs,DESIGN_FILE) runs every bench run of a design file into
# the target's folder and fails unless each ends in BENCH PASS with exit status 0
design_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(2))

define bench_runs
@mkdir -p $(@D)
rm -f $@
printf '%s\n' $(abspath $(ECO_BENCH_MODELS)) $(abspath $(call design_list,d["files"] + d["bench"]["files"],$(1))) > $(@D)/files.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) > $(@D)/runs.txt
failed=0; while read -r run; do \
	name=$$(echo "$$run" | tr -c 'a-z0-9_\n' '_'); \
	status=0; $(SIM_FILES) $(@D)/files.f --top $(call design_list,[d["bench"]["top"]],$(1)) $$run > $(@D)/$$name.log 2>&1 \
		|| status=$$?; \
	if [ $$status = 0 ] && grep -q '^BENCH PASS' $(@D)/$$name.log; then echo "pass $$run"; \
	else echo "FAIL $$run (exit $$status)"; failed=1; fi; \
done < $(@D)/runs.txt; test $$failed = 0
touch $@
endef

$(ECO_DIR)/bench/pass: $(ECO_DESIGN)
	$(call bench_runs,$(ECO_DESIGN))

eco-bench: $(ECO_DIR)/bench/pass

# synthesis of the patched RTL, with the base's constraints
$(ECO_DIR)/synth/netlist.v: RTL = $(call eco_list,d["files"])
$(ECO_DIR)/synth/netlist.v: FUNC_SDC = $(ECO_BASE)/constraints/func.sdc
$(ECO_DIR)/synth/netlist.v: $(ECO_DESIGN) $(SYNTH_SCRIPT) | $(SLOW_LIBS) $(MACRO_LIBS)
	$(call synthesize,$(ECO_DIR)/synth,$(SM_WIDTH),0)

# A sub-make that takes the ECO's layout as its own PNR_DIR must not see
# these rules, which build the same files.
ifndef ECO_SUBMAKE

# the layout steps run with the base's constraints on the start database
ECO_ENV = PNR_DIR=$(ECO_PNR) FLOW_SDC=$(ECO_BASE)/constraints/flow.sdc ECO_START_DB=$(ECO_START)/final.odb

# $(call eco_stage,NAME) runs flow/eco/NAME.tcl and keeps its log
define eco_stage
@mkdir -p $(ECO_PNR)/logs
$(ECO_ENV) ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR) flow/eco/$(1).tcl > $(ECO_PNR)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(ECO_PNR)/logs/$(1).log; false; }
@grep -h "^Error\|^patch:\|worst setup slack\|worst hold slack\|antenna violations\|Design area" $(ECO_PNR)/logs/$(1).log || true
endef

$(ECO_PNR)/start.v $(ECO_PNR)/start.def &: flow/eco/1_start.tcl $(ECO_START)/final.odb | libs
	$(call eco_stage,1_start)

# The register slave's address registers are held at the words that the
# change reads and writes (STATUS) and at some beside them in a quarter of the
# patterns, so that a net equal to a decode of another word only on random
# addresses is never taken for that decode.
ECO_VALUES = --values 'flop:u_axi_regs.read_addr*=0x4,0x0,0x8,0x1004,0x2004,0x3004,0x44' \
	--values 'flop:u_axi_regs.write_addr*=0x4,0x0,0x8,0x1004,0x3004'

$(ECO_DIR)/patch.tcl: $(ECO_PNR)/start.v $(ECO_DIR)/synth/netlist.v flow/eco/cone_patch.py | libs
	python3 flow/eco/cone_patch.py --old $(ECO_PNR)/start.v --new $(ECO_DIR)/synth/netlist.v \
		$(addprefix --lib ,$(SLOW_LIBS)) --constant scan_en=0 --ignore-output "scan_out*" \
		--scan-map "DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3" $(ECO_VALUES) \
		--tcl $@.new --report $(ECO_DIR)/patch.json > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; false; }
	@cat $(ECO_DIR)/patch.log
	mv $@.new $@

$(ECO_PNR)/eco_global.odb: $(ECO_DIR)/patch.tcl $(ECO_SCRIPTS)
	$(call eco_stage,2_patch)

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef &: $(ECO_PNR)/eco_global.odb \
		flow/eco/3_route.tcl
	$(call eco_stage,3_route)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/merge_gds.py
	$(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' --out $@ \
		> $(ECO_PNR)/logs/final.gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/final.gds.log; false; }
	@tail -n 1 $(ECO_PNR)/logs/final.gds.log

endif

$(ECO_PNR)/final.png: $(ECO_PNR)/final.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) scripts/layout_picture.tcl \
		> $(ECO_PNR)/logs/final.picture.log 2>&1 || { tail -n 20 $(ECO_PNR)/logs/final.picture.log; false; }

# equivalence of the layout's netlist with the patched RTL
$(ECO_DIR)/equiv/pass: RTL = $(call eco_list,d["files"])
$(ECO_DIR)/equiv/pass: SYNTH_DIR = $(ECO_DIR)/synth
$(ECO_DIR)/equiv/pass: $(ECO_PNR)/final.v $(ECO_DESIGN) $(EQUIV_FILES)
	rm -f $@
	$(call prove_equal,$(ECO_PNR)/final.v,$(@D))
	touch $@

# the late change's hand-off views, own checks and sign-off, beside the
# closed design's; the sub-makes take the ECO's layout as it stands
ECO_FINAL = $(addprefix $(ECO_PNR)/,final.odb final.def final.v final.spef final.gds)
ECO_KEEP = $(addprefix -o ,$(ECO_FINAL))
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml

.PHONY: eco-views eco-checks eco-clock-report signoff-eco

eco-views: eco
	$(MAKE) --no-print-directory views ECO_SUBMAKE=1 PNR_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_DIR)/views $(ECO_KEEP)

eco-clock-report: eco
	$(MAKE) --no-print-directory clock-report ECO_SUBMAKE=1 PNR_DIR=$(ECO_PNR) $(ECO_KEEP)

eco-checks: eco eco-source eco-synth
	$(MAKE) --no-print-directory checks-final ECO_SUBMAKE=1 CHECKS_DIR=$(ECO_DIR)/checks CHECK_ROUTED=$(ECO_PNR)/final.v \
		CHECK_ROUTED_LAYOUT=$(ECO_PNR)/final.def CHECK_SYNTH=$(ECO_DIR)/synth/netlist.v $(ECO_KEEP)

signoff-eco: signoff-closed eco eco-bench eco-equiv eco-views eco-clock-report eco-checks
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/eco

signoff: signoff-eco
