# ---------------------------------------------------------------------------
# mopti_pse.toml  Sign-off configuration of the flat level, release 1.0 (core_clk at 1.25 ns)
# ---------------------------------------------------------------------------

include = ["signoff/mopti_pse.limits.toml", "signoff/mopti_pse.common.toml"]

design = "design.json"

# The layout folder can be pointed at a saved copy: -D layout=FOLDER
[vars]
layout = "build/flow/results/asap7/mopti_pse/base"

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
# Faults
# ---------------------------------------------------------------------------

# Each patch undoes one rule of the RTL, which the bench must catch: the two
# halves of the check order and payload on immutable pages, then the
# committed transitions, the two arbiters, the second of two reclaims ready
# for the shootdown port in one cycle, and the held shootdown result.
[[fault]]
patch = "tests/faults/immutable_release_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/immutable_keeps_payload.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/core_reset_frees.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/head_error_ends.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/head_copy_frames.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shootdown_lowest_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shootdown_second_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/completion_lowest_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fabric_reset_clears_result.patch"
fails = "bench"
