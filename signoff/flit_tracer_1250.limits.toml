# ------------------------------------------------------------------------------
# flit_tracer_1250.limits.toml    Kington-FTR targets at the 1.25 GHz grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The mirror's 4 mW at 1.125 GHz, scaled to 1.25 GHz (4.44 mW) and rounded
# up, is applied to all twelve macros, since the mirror and the trace FIFO
# use the same macro type. This overstates the FIFO's share.
[power]
macro_mw.fakeregfile_128x64 = 4.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The grade's clk_adp is 1.25 GHz; the dividers follow it. Uncertainty stays
# at the values of the 1.125 GHz grade.
[[timing.clock]]
name           = "clk_adp"
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_h"
modes          = ["func"]
period_ns      = 1.600
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name           = "clk_q"
modes          = ["func"]
period_ns      = 3.200
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# No setup uncertainty is given for the scan clock. It clocks every tree in
# shift and in the slow capture cycle between shifts.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# The neighbours keep the time that they have at 1.125 GHz. Their share is
# mostly clock-to-output and top-level wire, which a faster clock does not
# shorten.

# West, adapter flit bus
[[timing.port]]
name      = "rx_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "tx_out_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

# West, divider sync
[[timing.port]]
name      = "div_sync"
modes     = ["func"]
input_ns  = [0.0, 0.400]

# West, retry acknowledge, accept and replay on clk_h
[[timing.port]]
name      = "rty_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]

# East, protocol layer flit bus
[[timing.port]]
name      = "tx_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "rx_out_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

# North, debug hub AXI4-Stream on clk_q
[[timing.port]]
name      = "trace_*"
modes     = ["func"]
input_ns  = [0.0, 1.400]
output_ns = [0.0, 1.400]

# North, APB on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 4.000]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Twelve 128x64 two-port macros of 8.36 um by 33.6 um
[[goal]]
figure = "macro_area_um2"
min    = 3370.0

# Records accepted at the trace port per clk_q cycle, in percent, with both
# directions at line rate (workload run, FIGURE record_rate_pct)
[[goal]]
figure = "bench_record_rate_pct"
min    = 99.9

# The grade shares the layout of the 1.125 GHz grade, in the outline fixed at
# RTL freeze
[[goal]]
figure = "die_area_um2"
min    = 25024.9
max    = 25025.1
