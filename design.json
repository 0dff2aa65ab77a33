{
  "top": "flit_tracer",
  "files": [
    "rtl/flit_tracer_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_generator.sv",
    "rtl/reset_control.sv",
    "rtl/pass_through.sv",
    "rtl/timestamp.sv",
    "rtl/retry_interface.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/flit_mirror.sv",
    "rtl/gearbox.sv",
    "rtl/rule_table.sv",
    "rtl/slot_filter.sv",
    "rtl/record_merge.sv",
    "rtl/trace_fifo.sv",
    "rtl/trace_output.sv",
    "rtl/counters.sv",
    "rtl/apb_registers.sv",
    "rtl/flit_tracer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_adp", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_adp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "flit_tracer_tb", "files": ["tb/flit_tracer_tb.sv"], "inc": [], "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/flit_tracer_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": null
}
