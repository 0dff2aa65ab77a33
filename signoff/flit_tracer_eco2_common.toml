# ------------------------------------------------------------------------------
# flit_tracer_eco2_common.toml    Design and views of the metal-only ECO
# ------------------------------------------------------------------------------

# The copy of the RTL, bench and model with both sets of patches
design = "build/eco2/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco2/synth/flit_tracer.v"
def   = "$build/eco2/layout/final.def"
gds   = "$build/eco2/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# Release 1.2's routed layout, rebuilt in the same build folder. Only spare
# cells change their nets, so every cell, fill included, keeps its master and
# place, and the upper masks keep every wire and via.
[frozen]
start  = "$build/eco1/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change on the spare cells of release 1.2"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Worst hold in every mode and corner, for the top's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Count of the ECO plan in the specification: 20 new nets, 22 release nets
# that gain pins, net1152 and four tie nets that lose them
[[goal]]
figure = "nets_rerouted"
max    = 47

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The unused spares keep their inputs tied low and their outputs open, as in
# release 1.2, where the structure check flagged none of them, so no [[allow]]
# entry is listed for them.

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

# Faults of the APB error responses, planted in the ECO's second RTL patch
[[fault]]
patch = "tests/faults/eco2_readonly_write_okay.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_status_read_keeps_error.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_pslverr_in_wait.patch"
build = "make eco2-src"
fails = "bench"

# Faults of the exclude rules of release 1.2, planted in its RTL patch, which
# the copy of release 1.3 takes first
[[fault]]
patch = "tests/faults/eco_late_veto.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_excl_core_reset.patch"
build = "make eco2-src"
fails = "bench"
