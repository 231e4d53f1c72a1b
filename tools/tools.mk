# thread count, pinned for every tool
THREADS ?= 8

# synthesis: gatesyn with a Tcl script
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# cell libraries, cells barred beside the script's own list, and folders
# beyond its own from which the constraint file may source others
SYNTH_CELL_LIBS = $(SLOW_LIBS)
SYNTH_DONT_USE =
SYNTH_SDC_DIRS =

# $(call synthesize,OUT,SM_WIDTH,KEEP_HIERARCHY) writes OUT/netlist.v and reports
define synthesize
@mkdir -p $(1)
@echo "synthesis of $(DESIGN) at SM_WIDTH $(2) into $(1)"
@SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN) SYNTH_WIDTH=$(2) SYNTH_HIERARCHY=$(3) THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -n 40 $(1)/synth.log; false; }
@grep -h "PROOF-001\|FLOW-040" $(1)/synth.log
@cat $(1)/slack.txt
endef

# cell counts by module and threshold voltage, from the synthesis reports
CELL_TABLE = python3 tools/cell_table.py

# place and route: laypnr, a Tcl script in batch
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# pictures: openroad
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# simulation: poppy
SIM = poppy
# simulator command that takes a file list
SIM_FILES = $(SIM) sim --threads $(THREADS) $(addprefix -D,$(BENCH_DEFINES)) -f

# equivalence: eqcheck, against a reference that gatesyn writes from the RTL
EQUIV = eqcheck
EQUIV_HOOK = tools/equiv.sh
EQUIV_FILES = $(EQUIV_HOOK) tools/equiv.yaml
EQUIV_WALL_S = 1800

# $(call prove_equal,NETLIST,OUT) fails unless the proof is complete
define prove_equal
@echo "equivalence of $(1) with the RTL in $(2)"
@SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS) \
	EQUIV_TOP=$(DESIGN) EQUIV_WIDTH=$(SM_WIDTH) EQUIV_RTL="$(RTL)" EQUIV_HINTS=$(SYNTH_DIR)/stages \
	EQUIV_CELL_LIBS="$(SLOW_LIBS)" EQUIV_MACRO_LIBS="$(MACRO_LIBS)" \
	bash $(EQUIV_HOOK) $(1) $(2)
endef

# versions, which also fail where a tool is missing
tool-versions:
	$(SYNTH) --version
	laypnr --version
	$(EQUIV) --version
	$(SIM) --version
	openroad -version

.PHONY: tool-versions
