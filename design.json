{
  "top": "flit_tracer",
  "files": [
    "rtl/flit_tracer_pkg.sv",
    "rtl/scan_mux.sv",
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
    {
      "port": "clk_adp",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_adp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flit_tracer_tb",
    "timescale": "1ns/1ps",
    "seconds": 30,
    "inc": [],
    "files": [
      "tb/tracer_bench_pkg.sv",
      "tb/bench_divider.sv",
      "tb/flit_driver.sv",
      "tb/retry_model.sv",
      "tb/hub_model.sv",
      "tb/apb_master.sv",
      "tb/trace_scoreboard.sv",
      "tb/flit_tracer_tb.sv"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=replay +seed=3",
      "+test=overflow +seed=5",
      "+test=backpressure +seed=6",
      "+test=order +seed=7",
      "+test=apb_reset +seed=8",
      "+test=core_reset +seed=9",
      "+test=div_sync +seed=10",
      "+test=both_resets +seed=11",
      "+test=pause +seed=12",
      "+test=exclude +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": null
}
