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

The figures below come from the routed layout that `make eco` builds from
commit 6e31bc7 (RTL frozen at b61f646), from an empty `build/`, and from the
whole `make signoff` run on it (`runs/closure_rebuild.rst`). IR and power
figures rest on the abstract SRAM models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, every mode (core 1.25 ns, fabric 1.00 ns) | met | +77.7 ps worst (func) | sign-off |
| Hold at SS and FF, every mode | met | +14.1 ps worst (FF) | sign-off |
| Skew within each domain | 80 ps | 65.7 ps worst (core, slow) | own checks |
| SLVT share of cells | 35% | 3.5% | own checks |
| Starting utilization | 53% | 52.8% (die 139.968 x 209.952 um) | layout |
| Static IR drop at virus power, sign-off | 2.4% | VDD 1.55%, VSS 1.91% (estimate) | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 1.09%, VSS 1.28% (estimate) | own checks |
| Virus to workload standard-cell power | at least 1.2 | 2.23 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | bench `hits` |
| Miss interval times tracker depth | 160 core cycles | 159.8 (3.329 x 48) | bench `misses` |
| Validate hit latency, command queue read to completion queue write | 8 core cycles | 8 (counting both ends) | own checks |
| Validate hit latency at the ports, acceptance to AW | 8 core cycles and the crossing | 10.55 | bench `hits` |
| Memory BIST | all ten macros pass | pass, failure reporting tested | bench `bist` |
| Scan shift | all 16 chains | 16 chains of 458 to 848 flops shift | own checks |
| DRC and LVS | clean | clean in sign-off's draw (stock markers aside), LVS clean; own window check clean but for one rule it cannot judge | sign-off, own check |
| Global route overflow before detailed routing | none | 5 edges of one track | own checks |

## Status

The whole sign-off run of this layout ended SIGNOFF PASS with all 28
applicable checks passed (`runs/closure_rebuild.rst`, section 5). Twelve of
the thirteen own checks pass, and the global route overflow check fails, so
the design is not signed off as a whole until that item closes. Two builds
from an empty `build/` give the same routed DEF, and the ECO finds nothing to
repair among the SRAM clock and port buffers. `.ci/run` passed all seven
steps, the function step with coverage, in a fresh clone at commit 3dff2f1 in
29 minutes on 15 processors. The RTL is frozen (`runs/rtl_freeze.rst`) and
the outline is fixed.

Still open:

- Global route overflow: 5 gcell edges of one track each stay over the
  derated capacity after the last repair, in the dense logic of the tracker
  band and at a keep-out corner (`signoff/pending`, `runs/closure_rebuild.rst`
  section 3). Detailed routing ends with no violation.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run, and
  78 draws reached only 249 windows, so the draws cannot judge every window
  (a `tool:` row in `signoff/pending`). The own check `make drc-windows` runs
  the same deck on all 294 windows instead. It found no judged marker but
  104 of ACTIVE.LUP.1, a rule of 30 um reach that its 2 um window border
  cannot judge: they lie in exactly the 52 windows whose cut holds no tap
  cell. The check stays failed until it judges that rule with a wider border.
- `make views` builds and checks all fourteen hand-off views of this layout,
  and the timing models carry no arc for the two asynchronous resets. Their
  read-back (`make views-readback`), which compares each port with itself,
  fails on three inputs whose port buffer stands far from the pin
  (`scan_in[14]`, `fk_ready`, `scan_in[11]`): a Liberty pin is one lumped
  capacitance, so hold reads 5.5 to 8.1 ps better in the model than flat at
  SS and TT (`runs/views_readback.rst`).
- Mutant draws other than sign-off's own may find survivors;
  `runs/mutant_review.rst` lists the testbench's known gaps and the eleven
  survivors of two review draws with their reasons.
- The sign-off power check charges the ten macros the fakeram Liberty power
  plus the configured macro powers (18.4 mW), so its macro figure is the
  higher. The drop passes with that margin.
- CI takes 29 minutes against an aim of 20: the testbench's main initial
  block compiles as one C++ function for about 20 minutes, once each for the
  bench, coverage and mutants (`runs/closure_rebuild.rst`, section 7).
- Release 1.0 (`signoff run --release` on a clean rebuild) has not been run.

Closed: function, coverage, mutants in sign-off's draw, gate-level
simulation, equivalence and RTL match, crossings, placement, grid, routing,
static drop, LVS, timing in every mode and corner, clocks, electrical,
constraints, the throughput goals, the validate hit latency, a routed layout
that two clean builds reproduce exactly, and repairs kept out of the ECO:
the SRAM clock buffers are sized where the tree stage makes them and the
input port buffers are held through placement.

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
| `make worst-paths` | the five worst setup and hold endpoints of each mode and corner |
| `make model` | the protocol models (outside CI) |

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
