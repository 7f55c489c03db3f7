# ---------------------------------------------------------------------------
# mopti_pse_eco1.toml  Sign-off of release 1.0's 800 MHz layout with ECO 1
# ---------------------------------------------------------------------------

include = ["signoff/mopti_pse_eco1.limits.toml", "signoff/mopti_pse.common.toml"]

# The patched copy of the sources, which make eco1-source writes
design = "build/eco1/design.json"

# The layout folder can be pointed at a saved copy: -D layout=FOLDER
[vars]
layout = "build/flow/results/asap7/mopti_pse/eco1"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The routed layout of release 1.1 that the ECO starts from
[frozen]
start = "build/flow/results/asap7/mopti_pse/eco/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Nothing is excepted. The new gates take the places of 35 fill and decap
# cells, which the dry run lists and which the frozen check does not count as
# placed cells, and no gate is left without loads, since every root still
# drives its new gate.

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

# From the dry run: 33 gates and about 23 fill cells in the rest of the
# runs that the gates took, with a tenth more for the filler placement's own
# choice of cells
[[goal]]
figure = "cells_added"
max    = 62

# The displaced fill and decap cells, and no gate
[[goal]]
figure = "cells_removed"
max    = 35

# Every cell of the start stays where it was.
[[goal]]
figure = "cells_moved"
max    = 0

# The dry run touches 67 nets: the roots, the drivers' new nets, the
# condition nets and the nets between the new gates. The router also moves
# neighbouring wires where it needs room, which the patch cannot foresee, so
# the bound is twice that.
[[goal]]
figure = "nets_rerouted"
max    = 134

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---------------------------------------------------------------------------
# Power and IR
# ---------------------------------------------------------------------------

# Sign-off power and static drop are judged on the power-virus run
[power]
workload = "test=virus"

# ---------------------------------------------------------------------------
# Faults of the patched copy
# ---------------------------------------------------------------------------

# Each patch undoes half of ECO 1 in the patched copy, which the bench must
# catch.
[[fault]]
patch = "eco/faults/release_order.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/keeps_payload.patch"
fails = "bench"
