# ------------------------------------------------------------------------------
# flit_tracer_top.sdc    Divided-clock pins of each flit_tracer instance
# ------------------------------------------------------------------------------

# The chiplet top sources this file after its own clocks, with
# flit_tracer_instances set to the hierarchical names of the four blocks.
#
# The Liberty abstract relates every rty and trace pin to clk_adp, because
# clk_h and clk_q are made inside the block. Inside, rty is captured on clk_h
# and trace is launched and captured on clk_q. div_sync aligns those edges
# with the retry controller's clk_h and the debug hub's clk_q, so each pin is
# timed here from its real launch edge to its real capture edge: two clk_adp
# cycles for setup on clk_h, four on clk_q, and hold at the common edge.

foreach tracer $flit_tracer_instances {

    # West: retry controller on clk_h
    # The block samples rty at every second clk_adp edge, the next clk_h edge
    # after launch. Setup moves out to that edge and hold back to the launch edge.
    set_multicycle_path -setup -end 2 -to [get_pins $tracer/rty_*]
    set_multicycle_path -hold  -end 1 -to [get_pins $tracer/rty_*]

    # North: trace stream on clk_q
    # trace_tready is sampled at every fourth clk_adp edge, the next clk_q edge
    set_multicycle_path -setup -end 4 -to [get_pins $tracer/trace_tready]
    set_multicycle_path -hold  -end 3 -to [get_pins $tracer/trace_tready]

    # The trace outputs change only at clk_adp edges that are clk_q edges, so
    # the hub's clk_q captures them one clk_q period after launch, and hold is
    # checked at the launch edge itself
    set_multicycle_path -setup -start 4 -through [get_pins "$tracer/trace_tdata* $tracer/trace_tvalid $tracer/trace_tlast"]
    set_multicycle_path -hold  -start 3 -through [get_pins "$tracer/trace_tdata* $tracer/trace_tvalid $tracer/trace_tlast"]
}
