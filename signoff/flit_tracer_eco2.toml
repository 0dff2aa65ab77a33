# ------------------------------------------------------------------------------
# flit_tracer_eco2.toml    Metal-only APB error ECO at the 1.125 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/flit_tracer.limits.toml", "signoff/flit_tracer_common.toml", "signoff/flit_tracer_eco2_common.toml"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { GRADE = "1125" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { GRADE = "1125" }
