# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 47,021 synthesized cells (tracker depth 48) with an
800 MHz core clock and a 1 GHz fabric clock. The documents are in `doc/`,
starting with the specification.

![Routed layout](runs/layout.png)

## Targets

Release 1.0 is commit c7c3244 (RTL frozen at b61f646). The figures below come
from its clean build, a fresh clone with an empty `build/`, and from the whole
`make signoff` run on that layout (`runs/release_1_0.rst`). IR and power
figures rest on the abstract SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, every mode (core 1.25 ns, fabric 1.00 ns) | met | +66.5 ps worst (func) | sign-off |
| Hold at SS and FF, every mode | met | +10.7 ps worst (FF) | sign-off |
| Skew within each domain | 80 ps | 53.5 ps worst (core, slow) | own checks |
| SLVT share of cells | 35% | 2.3% | own checks |
| Starting utilization | 53% | 52.8% (die 139.968 x 209.952 um) | layout |
| Static IR drop at virus power, sign-off | 2.4% | VDD 1.56%, VSS 1.91% (estimate) | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 0.98%, VSS 1.40% (estimate) | own checks |
| Virus to workload standard-cell power | at least 1.2 | 2.21 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | bench `hits` |
| Miss interval times tracker depth | 160 core cycles | 159.8 (3.329 x 48) | bench `misses` |
| Validate hit latency, command queue read to completion queue write | 8 core cycles | 8 (counting both ends) | own checks |
| Validate hit latency at the ports, acceptance to AW | 8 core cycles and the crossing | 10.55 | bench `hits` |
| Memory BIST | all ten macros pass | pass, failure reporting tested | bench `bist` |
| Scan shift | all 16 chains | 16 chains of 458 to 848 flops shift | own checks |
| DRC and LVS | clean | clean in sign-off's draw (stock markers aside), LVS clean; own check on all 294 windows clean but for markers the kit's cells give alone | sign-off, own check |
| Timing models against flat timing | within 5 ps | every port within 5 ps or pessimistic | views read-back |
| Global route overflow before detailed routing | none | 1 edge of one track | own checks |

## Status

Release 1.0 is signed off by sign-off: from a fresh clone of commit c7c3244
with an empty `build/`, the whole `make signoff` run ended SIGNOFF PASS with
all 27 applicable checks, and `signoff run signoff/mopti_pse.toml --release`
on the same layout ended SIGNOFF PASS with the release bars, its 36 recorded
figures matching (`runs/release_1_0.rst`). Twelve of the thirteen own checks
pass, and the global route overflow check fails on one edge, so the design is
not closed as a whole until that item closes. The layout rebuilds to the same
routed DEF, and the ECO finds nothing to repair among the SRAM clock and port
buffers. `make views` builds and checks all fourteen hand-off views, and
their read-back agrees with flat timing within 5 ps at every port and corner.
The own DRC check judges all 294 windows and the latch-up rule over the whole
die. `make ci`, which `.ci/run` calls, passed in a fresh clone at commit fabc602 in 838 s on
15 processors. The RTL is frozen (`runs/rtl_freeze.rst`) and the outline is
fixed.

Still open:

- Global route overflow: one gcell edge of one track stays over the derated
  capacity after the last repair, at the South-West corner of the keep-out
  (`signoff/pending`, `runs/release_1_0.rst` section 2,
  `runs/closure_rebuild.rst` section 3). Detailed routing ends with no
  violation.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run, and
  78 draws reached only 249 windows, so its draws cannot judge every window
  (a `tool:` row in `signoff/pending`). The own check `make drc-windows`
  stands in: on the release layout it found no marker but those that the
  kit's cells, placed alone as in the block, give themselves
  (`runs/release_1_0.rst` section 5).
- Mutant draws other than sign-off's own may find survivors;
  `runs/mutant_review.rst` lists the testbench's known gaps and the eleven
  survivors of two review draws with their reasons.
- The sign-off power check charges the ten macros the fakeram Liberty power
  plus the configured macro powers (18.4 mW), so its macro figure is the
  higher. The drop passes with that margin.

Closed: function, coverage, mutants in sign-off's draw, gate-level
simulation, equivalence and RTL match, crossings, placement, grid, routing,
static drop, LVS, timing in every mode and corner, clocks, electrical,
constraints, the throughput goals, the validate hit latency, a routed layout
that clean builds reproduce exactly, repairs kept out of the ECO (SRAM clock
buffers sized in the tree stage, input port buffers held and placed at their
pins), hand-off views with a read-back within 5 ps, the release run, and CI
within 20 minutes.

## Building

| Command | Result |
|---|---|
| `make` | layout to GDS, hand-off views and the picture |
| `make synth`, `make place`, `make grt`, `make gds` | one stage and those before it |
| `make eco` | repairs on the routed database |
| `make views` | hand-off views and their manifest in `build/flow/views/` |
| `make views-readback` | each Liberty view against flat timing at its corner |
| `make own-checks` | the project's own checks on the layout after the ECO |
| `make signoff` | the own checks and the sign-off run side by side, then `make drc-windows` |
| `make drc-windows` | the kit's DRC deck on every 10 um window of the GDS |
| `make worst-paths` | the five worst setup and hold endpoints of each mode and corner, in OpenROAD's timer |
| `make model` | the protocol models (outside CI) |

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
