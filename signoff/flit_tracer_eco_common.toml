# ------------------------------------------------------------------------------
# flit_tracer_eco_common.toml    Design and views of the exclude-rule ECO
# ------------------------------------------------------------------------------

# The patched copy of the release's RTL, bench and model
design = "build/eco1/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/flit_tracer.v"
def   = "$build/eco1/layout/final.def"
gds   = "$build/eco1/layout/final.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# The ECO is judged against the routed database of release 1.1 that make
# rebuilds in the same build folder. Fill is taken out for the new cells and
# put back after routing; the placement item leaves fill out of its count, and
# an except entry for it matches no change and fails, so none is listed.
[frozen]
start = "$build/layout/final.def"
keep  = ["placement", "ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Worst hold in every mode and corner, for the top's flat timing
[[goal]]
figure = "hold_slack_ns"
min    = 0.008

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Counts of the ECO plan in the specification
[[goal]]
figure = "cells_added"
max    = 1060

[[goal]]
figure = "nets_rerouted"
max    = 1200

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spares' inputs are tied low and their outputs are open. The structure
# check flags none of them as a constant output, unread input or undriven net
# (runs 16C, 16D and S5), and an allowance that matches nothing fails, so no
# [[allow]] entry is listed for them.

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

# The release's faults, planted before the ECO patches are applied to the copy
[[fault]]
patch = "tests/faults/pause_without_room.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_load_in_pause.patch"
build = "make eco-src"
fails = "bench"

# Faults of the exclude rules, planted in the ECO's RTL patch itself
[[fault]]
patch = "tests/faults/eco_late_veto.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_excl_core_reset.patch"
build = "make eco-src"
fails = "bench"
