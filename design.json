{
  "top": "selayar_pme",
  "files": [
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_clock_mux.sv",
    "rtl/pme_occ.sv",
    "rtl/pme_sram_64x256.sv",
    "rtl/pme_sram_256x128.sv",
    "rtl/pme_rf_128x64.sv",
    "rtl/pme_bus_pipe.sv",
    "rtl/pme_config_tap.sv",
    "rtl/pme_cdc_fifo.sv",
    "rtl/pme_ingress.sv",
    "rtl/pme_lookup.sv",
    "rtl/pme_commit.sv",
    "rtl/pme_copy_channel.sv",
    "rtl/pme_copy_engine.sv",
    "rtl/pme_dirty_tracker.sv",
    "rtl/pme_write_mirror.sv",
    "rtl/pme_egress.sv",
    "rtl/pme_response.sv",
    "rtl/pme_csr.sv",
    "rtl/pme_status.sv",
    "rtl/selayar_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_xbar", "period_ns": 0.8, "target_ns": 0.8}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_xbar_n", "active": "low", "sync": false}],
  "bench": {
    "top": "selayar_pme_tb",
    "files": ["tb/pme_ref_model.sv", "tb/selayar_pme_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=directed", "+test=resets", "+test=config", "+test=passthrough", "+test=backpressure", "+test=channels", "+test=scan", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=4", "+test=random +seed=5"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pme_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/selayar_pme_func.sdc"]},
  "goal": {"figure": "bench_copy_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
