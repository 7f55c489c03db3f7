# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 47,140 synthesized cells (tracker depth 48) with an
800 MHz core clock and a 1 GHz fabric clock. The documents are in `doc/`,
starting with the specification.

![Routed layout](runs/layout.png)

## Targets

The figures below come from the routed layout that `make eco` builds from
commit 1111c7e (RTL frozen at b61f646), checked by the project's own checks
and signed off whole, last at commit f16e02b with the current testbench
(`runs/signoff_reorder.rst`). IR and power figures rest on the abstract SRAM
models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, every mode (core 1.25 ns, fabric 1.00 ns) | met | +75.2 ps worst | sign-off |
| Hold at SS and FF, every mode | met | +10.2 ps worst (FF) | sign-off |
| Skew within each domain | 80 ps | core 67.9 ps, fabric 43.8 ps | own checks |
| SLVT share of cells | 35% | 1.6% | own checks |
| Starting utilization | 53% | 52.8% (die 139.968 x 209.952 um) | layout |
| Static IR drop at virus power, sign-off | 2.4% | VDD 1.54%, VSS 1.89% (estimate) | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 1.01%, VSS 1.08% (estimate) | own checks |
| Virus to workload standard-cell power | at least 1.2 | 2.20 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | bench `hits` |
| Miss interval times tracker depth | 160 core cycles | 159.8 (3.329 x 48) | bench `misses` |
| Validate hit latency, command queue read to completion queue write | 8 core cycles | 8 (counting both ends) | own checks |
| Validate hit latency at the ports, acceptance to AW | 8 core cycles and the crossing | 10.55 | bench `hits` |
| Memory BIST | all ten macros pass | pass, failure reporting tested | bench `bist` |
| Scan shift | all 16 chains | 16 chains of 458 to 848 flops shift | own checks |
| DRC and LVS | clean | clean (stock markers aside) | sign-off |

## Status

The design is signed off: the whole run at commit f16e02b in
`runs/signoff_reorder.rst` ended SIGNOFF PASS with all 28 applicable checks
passed, and all twelve own checks pass on the same layout. `.ci/run` passed
all seven steps in a fresh clone at that commit. The RTL is frozen (`runs/rtl_freeze.rst`), the
outline is fixed, and the list of open sign-off items (`signoff/pending`) is
empty. The scan chains are reordered by leaf clock net after the tree, which
took the hold buffers from 11,294 to 4,213 and the logic cells from 65,903 to
58,780.

Still open:

- Mutant draws other than sign-off's own: two review draws had left 11 and
  17 survivors, and after the testbench gained checks for them both pass
  their bars (28 of 30 and 16 of 20, 27 of 30 and 18 of 20). The eleven
  survivors left there, and the three of sign-off's own draw, are equivalent
  or change only values that the specification leaves open
  (`runs/mutant_review.rst`, `runs/signoff_frozen.rst` section 3). Other
  draws may find others, and the record lists the testbench's known gaps.
- The sign-off power check charges the ten macros 47.0 mW, because the
  configured macro powers, which are the specification's SRAM figures for IR
  analysis (18.4 mW in all), are added to the fakeram Liberty's own power. The
  drop passes with that margin.
- Of the 58,780 logic cells, 4,213 are hold buffers (2,181 of them on scan
  inputs) and 5,070 setup repair buffers (`scripts/repair_buffers.py`).
- The DRC deck runs on 59 of the die's 294 windows as sign-off draws them.
  Six more draws on the same layout passed, covering 189 windows in all; the
  other 105 were not checked.

Closed: function, coverage (100% of lines and branches), mutants in
sign-off's draw, gate-level simulation, equivalence and RTL match, crossings,
placement, grid, routing, static drop, DRC, LVS, timing in every mode and
corner, clocks, electrical, constraints, the throughput goals and the
validate hit latency.

## Building

| Command | Result |
|---|---|
| `make` | layout to GDS, hand-off views and the picture |
| `make synth`, `make place`, `make gds` | one stage and those before it |
| `make eco` | repairs on the routed database |
| `make views` | hand-off views in `build/flow/views/` |
| `make own-checks` | the project's own checks on the layout after the ECO |
| `make signoff` | the own checks and the sign-off run on the layout after the ECO |
| `make model` | the protocol models (outside CI) |

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
