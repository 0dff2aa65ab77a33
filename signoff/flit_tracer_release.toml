# ------------------------------------------------------------------------------
# flit_tracer_release.toml    Design and views of release 1.1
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
# Faults
# ------------------------------------------------------------------------------

# The read-out pause is checked by RTL assertions that the testbench runs carry
[[fault]]
patch = "tests/faults/pause_without_room.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_load_in_pause.patch"
fails = "bench"
