# ------------------------------------------------------------------------------
# flit_tracer_release.toml    Design, views and faults of the release
# ------------------------------------------------------------------------------

design = "design.json"

# The build folder may be moved for a trial: -D build=build/trial
[vars]
build = "build"

[files]
synth = "$build/synth/flit_tracer.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Worst hold in every mode and corner, for the top's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.008

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.master_exclude"]
to     = ["u_rule_table.rule_exclude"]
reason = "EXCL of the master rule copy, held stable during a COMMIT and loaded with the other rule fields by the synchronized commit request"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The read-out pause is checked by RTL assertions that the testbench runs carry
[[fault]]
patch = "tests/faults/pause_without_room.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_load_in_pause.patch"
fails = "bench"

# Exclude rules
[[fault]]
patch = "tests/faults/late_veto.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/excl_core_reset.patch"
fails = "bench"

# APB error responses
[[fault]]
patch = "tests/faults/readonly_write_okay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_read_keeps_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pslverr_in_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_before_read.patch"
fails = "bench"

# APB address decode: an offset above the rule registers must not alias them
[[fault]]
patch = "tests/faults/rule_index_drops_bit11.patch"
fails = "bench"
