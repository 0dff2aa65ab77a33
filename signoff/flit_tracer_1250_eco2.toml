# ------------------------------------------------------------------------------
# flit_tracer_1250_eco2.toml    Metal-only APB error ECO at the 1.25 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/flit_tracer_1250.limits.toml", "signoff/flit_tracer_common.toml", "signoff/flit_tracer_eco2_common.toml"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { GRADE = "1250" }
# Power
# ------------------------------------------------------------------------------

# The workload runs at the grade's clk_adp period; the bench reads the first
# period given
[power]
workload = "test=workload,seed=1 +period_ns=0.8"
