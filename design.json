{
  "top": "altair_map",
  "files": [
    "rtl/amap_clock_gate.sv",
    "rtl/amap_sram_bank.sv",
    "rtl/amap_regfile.sv",
    "rtl/amap_clock_gen.sv",
    "rtl/amap_window_writer.sv",
    "rtl/amap_sequencer.sv",
    "rtl/amap_branch_metric.sv",
    "rtl/amap_acs_array.sv",
    "rtl/amap_metric_store.sv",
    "rtl/amap_llr.sv",
    "rtl/amap_detector.sv",
    "rtl/amap_histogram.sv",
    "rtl/amap_axi_regs.sv",
    "rtl/altair_map.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "altair_map_tb",
    "files": ["tb/amap_ref_model.sv", "tb/amap_tb_pkg.sv", "tb/altair_map_tb.sv"],
    "inc": [],
    "data": [],
    "defines": ["AMAP_TOP_SCAN_EN"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset +seed=2", "+test=swap +seed=3", "+test=auto_swap +seed=4", "+test=events +seed=5", "+test=stalls +seed=6", "+test=noise_free +seed=7", "+test=config_lock +seed=8", "+test=registers +seed=9", "+test=preload +seed=10", "+test=drain_swap +seed=11", "+test=extremes +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/amap_ref_model.sv",
  "macros": ["fakeram7_64x21", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pairs_per_64_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
