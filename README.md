# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 47,021 synthesized cells (tracker depth 48) with an
800 MHz core clock, or 900 MHz in its faster grade, and a 1 GHz fabric clock. The documents are in `doc/`,
starting with the specification.

![Routed layout](runs/layout.png)

The block comes in two speed grades from one checkout: release 1.0 with the
core clock at 1.25 ns, and the 900 MHz grade with it at 1.111 ns. Both lay
out the same synthesized netlist in the same outline, with the same pins,
keep-out, macros, grid and bumps, so either fits the same slot
(specification, section 9). The grade's layout is in
`runs/layout_900.png`.

## Targets

Release 1.1 is commit 9692949; later commits change records, documents and
one test case of the views checks. The figures below come from a fresh clone of that commit with an empty
`build/`, which ran `make signoff SIGNOFF_FLAGS=--release` and `make`
(`runs/release_1_1.rst`). Release 1.0's layout rebuilt to its routed DEF bit
for bit, and the grade's to the routed DEF of its two earlier clean builds.
IR and power figures rest on the abstract SRAM models and are estimates.

| Target | Limit | Release 1.0, 1.25 ns | 900 MHz grade, 1.111 ns | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +66.5 ps (func) | +26.9 ps (func, bist) | sign-off |
| Hold at SS and FF, every mode | met | +10.7 ps (FF) | +12.1 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 17.5 ps | 40.7 ps (limit 55.6) | sign-off |
| Skew within each domain | 80 ps | 53.5 ps (core, slow) | 78.3 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 2.3% | 5.5% | own checks |
| Starting utilization | 53% | 52.8% (die 139.968 x 209.952 um) | the same netlist and die | layout |
| Static IR drop at virus power | 2.4% | VDD 1.56%, VSS 1.91% | VDD 1.66%, VSS 2.03% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 0.98%, VSS 1.40% | VDD 1.13%, VSS 1.17% | own checks |
| Power, virus run at the grade's clock | recorded | 55.4 mW (macros 47.0) | 61.4 mW (macros 52.0) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.21 | 2.30 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | 2.000 | bench `hits` |
| Miss interval times tracker depth | 160 core cycles | 159.8 | 159.8 | bench `misses` |
| Validate hit latency, queue read to queue write | 8 core cycles | 8 | 8 | own checks |
| Memory BIST, scan shift | all macros, all 16 chains | pass | pass | bench, own checks |
| DRC and LVS | clean | clean (stock markers aside); all 294 windows | clean (stock markers aside); all 294 windows | sign-off, own check |
| Timing models against flat timing | within 5 ps | within 5 ps | within 2.2 ps | views read-back |
| Abstract against release 1.0's | same slot | | same outline, pins, obstructions | views |
| Global route overflow | none | 1 edge of one track | 4 edges of one track | own checks |

## Status

Both grades pass the sign-off command. In a fresh clone of commit 9692949
with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release` built both
layouts and ran each grade's sign-off with the release bars, each ending
SIGNOFF PASS with 28 checks and all 36 recorded figures matching; the lock
check, which the clone could not run, passed alone on each. Release 1.0's
routed DEF is release 1.0's bit for bit, and the grade's equals that of its
two earlier clean builds. Each grade's own checks end OPEN, failing only on
global route overflow, which is listed in `signoff/pending`. The DRC window
check passed on all 294 windows of each grade. `make` built and checked the
views of both grades, the grade's abstract has release 1.0's outline, pins
and obstructions, and both read back within 5 ps of flat timing (the grade
within 2.2 ps).

Still open:

- Global route overflow: one gcell edge of one track in release 1.0, at the
  South-West corner of the keep-out, and four in the grade, on the M6 rows
  over two banks and below the keep-out (`signoff/pending`,
  `runs/grade_900.rst` section 2). Detailed routing ends with no violation
  in both.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run, so
  its draws cannot judge every window (a `tool:` row in `signoff/pending`).
  The own check `make drc-windows` stands in, and passed on every window of
  both grades.
- The grade's skew within the core domain is 78.3 ps against 80 ps.
- No surviving mutant is proved equivalent (`runs/mutant_proofs.rst`), and
  draws other than sign-off's own may find more (`runs/mutant_review.rst`).
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher. The drop
  passes with that margin in both grades.

Closed: function, coverage, mutants in sign-off's draw, gate-level
simulation, equivalence and RTL match, crossings, placement, grid, routing,
static drop, LVS, timing in every mode and corner of both grades, clocks,
electrical, constraints, the throughput goals, the validate hit latency,
routed layouts that clean builds reproduce exactly, port buffers at the pins
of every input and, in the grade, every output, hand-off views of both grades
with a read-back within 5 ps, and the release runs.

## Building

| Command | Result |
|---|---|
| `make` | layout to GDS, hand-off views and the picture of release 1.0 and of the 900 MHz grade |
| `make synth`, `make place`, `make grt`, `make gds` | one stage and those before it |
| `make eco` | repairs on the routed database |
| `make views` | hand-off views and their manifest in `build/flow/views/` |
| `make views-readback` | each Liberty view against flat timing at its corner |
| `make own-checks` | the project's own checks on the layout after the ECO |
| `make signoff` | both layouts, then each grade's sign-off run (8 jobs, `SIGNOFF_JOBS`) with its own checks beside it, and the DRC window check of each beside the next step |
| `make signoff-grade` | the own checks beside the sign-off run of one grade |
| `make drc-windows` | the kit's DRC deck on every 10 um window of the GDS |
| `make worst-paths` | the five worst setup and hold endpoints of each mode and corner, with the SRAM share of each setup path |
| `make model` | the protocol models (outside CI) |

Each target takes `GRADE=900` for the 900 MHz grade, which builds in
`build/flow_900/` and signs off with `signoff/mopti_pse_900.toml`.

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
