# failing cases of the testbench's reset run

RESET_CASES = $(BUILD)/reset/cases
RESET_RUN = +test=reset +seed=2
RESET_CI_STEPS = reset-ready-case lp-model-scan-case

.PHONY: reset-ready-case lp-model-scan-case

CI_STEPS += $(RESET_CI_STEPS)

ci: $(RESET_CI_STEPS)

# The reset run on copies of the RTL in which smp_ready, or the AXI readies,
# fall only when the logic sees reset. Each must stop on the check that no
# transfer is taken at an edge at which the logic sees reset.
reset-ready-case: $(RESET_CASES)/ready_link/bench.log $(RESET_CASES)/ready_axi/bench.log

$(RESET_CASES)/ready_link/bench.log: READY_FILE = amap_window_writer.sv
$(RESET_CASES)/ready_link/bench.log: READY_EDIT = s/~reset_next & (\(.*\));/\1;/
$(RESET_CASES)/ready_link/bench.log: READY_MESSAGE = a sample taken at edge .* at which the logic sees reset

$(RESET_CASES)/ready_axi/bench.log: READY_FILE = amap_axi_regs.sv
$(RESET_CASES)/ready_axi/bench.log: READY_EDIT = s/~reset_soon & //
$(RESET_CASES)/ready_axi/bench.log: READY_MESSAGE = a \(write to\|read of\) .* taken at edge .* at which the logic sees reset

$(RESET_CASES)/ready_%/bench.log: design.json $(RTL) $(BENCH_SOURCES) $(ECO_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	sed '$(READY_EDIT)' rtl/$(READY_FILE) > $(@D)/rtl/$(READY_FILE)
	! cmp -s rtl/$(READY_FILE) $(@D)/rtl/$(READY_FILE)
	printf '%s\n' $(abspath $(ECO_BENCH_MODELS) $(addprefix $(@D)/,$(RTL)) \
		$(call design_list,d["bench"]["files"],design.json)) > $(@D)/files.f
	if $(SIM_FILES) $(@D)/files.f --top $(call design_list,[d["bench"]["top"]],design.json) $(RESET_RUN) > $@.new 2>&1 \
		&& grep -q '^BENCH PASS' $@.new; then echo "the bench passed the case ready_$*" >&2; false; fi
	grep -m 1 "$(READY_MESSAGE)" $@.new
	mv $@.new $@

# The reset run, which shifts and captures after a reset, on the low-power
# revision with copies of its macro models that judge the gated clock pins
# also while scan_en is 1. It must stop at a shift edge with a model's
# message.
SCAN_MODEL_EDIT = s/wire functional = .*;/wire functional = 1'\''b1;/
SCAN_MODEL_MESSAGE = gated read clock without a read\|a gated clock without an access
SCAN_MODELS = $(addprefix $(RESET_CASES)/model_scan/models/,fakeram7_64x21.v fakeregfile_128x64.v)

lp-model-scan-case: $(RESET_CASES)/model_scan/bench.log

$(RESET_CASES)/model_scan/bench.log: $(LP_DESIGN) $(LP_BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/models
	sed '$(SCAN_MODEL_EDIT)' models/lp/fakeram7_64x21.v > $(@D)/models/fakeram7_64x21.v
	! cmp -s models/lp/fakeram7_64x21.v $(@D)/models/fakeram7_64x21.v
	sed '$(SCAN_MODEL_EDIT)' models/lp/fakeregfile_128x64.v > $(@D)/models/fakeregfile_128x64.v
	! cmp -s models/lp/fakeregfile_128x64.v $(@D)/models/fakeregfile_128x64.v
	printf '%s\n' $(abspath $(SCAN_MODELS) $(filter-out models/lp/%,$(LP_BENCH_MODELS)) \
		$(call lp_list,d["files"] + d["bench"]["files"])) > $(@D)/files.f
	if $(SIM_FILES) $(@D)/files.f --top $(call lp_list,[d["bench"]["top"]]) $(RESET_RUN) > $@.new 2>&1 \
		&& grep -q '^BENCH PASS' $@.new; then echo "the bench passed the reset run with models that judge shift edges" >&2; \
		false; fi
	grep -m 1 "$(SCAN_MODEL_MESSAGE)" $@.new
	mv $@.new $@
