# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 51,752 synthesized cells (tracker depth 48) with an
800 MHz core clock, or 900 MHz in its faster grade, and a 1 GHz fabric
clock. The documents are in `doc/`, starting with the specification.

![Routed layout](runs/layout.png)

The block comes in two speed grades from one checkout: release 1.0 with the
core clock at 1.25 ns, and the 900 MHz grade with it at 1.111 ns. Both lay
out the same synthesized netlist in the same outline, with the same pins,
keep-out, macros, grid and bumps, so either fits the same slot
(specification, section 9). The grade's layout is in
`runs/layout_900.png`.

Release 1.3 mends five defects of release 1.2's RTL and lays both grades out
anew from it: a transition cut by a core reset or by an error response after
its page write now finishes its head counts, reclaims shoot down in the order
in which they became ready, completions leave in turn by tracker index, and a
fabric reset at the end of a shootdown no longer flushes without every
acknowledgement (interface specification, sections 4.2, 7, 8.1 and 10.2;
`runs/release_1_3.rst`). The RTL holds functional ECO 1 itself, so no
functional ECO follows the layout, and the repair stage on the routed
database found nothing to repair in either grade. The scripts and patches of
ECO 1 stay in `eco/`, outside the build and CI, and run at commit 2cfb585.

## Targets

The figures below come from one `make signoff SIGNOFF_FLAGS=--record` on the
working build, at commit b951e32 for everything it judges (the layouts come
from the RTL of commit 1f2fafb, unchanged since), with the views and their
checks from `make views views-readback test-views-checks` on the same build
(`runs/release_1_3.rst`). Later commits add bench case `core_cut` d and
change records and documents; the grade's mutant check was run again on
that bench (section 5 of the record). IR and power figures rest on the
abstract SRAM models and are estimates.

| Target | Limit | Release 1.0 (1.25 ns) | 900 MHz grade (1.111 ns) | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +47.1 ps (func, bist) | +60.5 ps (func, bist) | sign-off |
| Hold at SS and FF, every mode | met | +12.4 ps (FF) | +8.9 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 16.4 ps | 37.3 ps (limit 55.6) | sign-off |
| Skew within each domain | 80 ps | 47.8 ps (core, slow) | 53.5 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 1.5% | 5.9% | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.55%, VSS 1.94% | VDD 1.67%, VSS 2.04% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 0.77%, VSS 1.12% | VDD 1.06%, VSS 1.19% | own checks |
| Power, virus run at the grade's clock | recorded | 56.4 mW (macros 47.0) | 63.0 mW (macros 52.0) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.05 | 2.06 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | 2.000 | bench |
| Miss interval times depth, memory at 160 cycles after AR | 160 core cycles | 170.06 (3.543 cycles at N = 48): not met | the same bench | bench |
| Equivalence of the layout with the RTL | proved | 6 of 6 | 6 of 6 | sign-off |
| Function, coverage, mutants, faults | pass | lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20 (bench before `core_cut` d); 7 of 7 faults caught | the same; mutants 28 of 30 and 19 of 20 with the committed bench (check run again); 7 of 7 faults caught | sign-off |
| DRC and LVS | clean | clean (stock markers aside) | clean (stock markers aside) | sign-off |
| DRC on every 10 um window | clean | all 294 windows and latch-up over the die (stock markers aside) | the same | own check |
| Timing models against flat timing | within 5 ps | within 5 ps | within 5 ps | views read-back |
| Abstract of the grade | release 1.0's slot | 814 pins, 54 obstructions | same outline, pins and obstructions | views |
| Global route overflow | none | 3 edges of one track | 9 edges of one track | own checks |

## Status

Release 1.3 is not signed off. Release 1.0's sign-off run ends SIGNOFF OPEN
with 28 checks passing and the goals check open on the miss target alone,
which `signoff/pending` lists. The grade's run in `make signoff` ended
SIGNOFF FAIL on the mutant check, whose clean run of the resets test failed
because bench case `core_cut` d was being added to the working copy during
that run. A whole sign-off run of the grade at commit ce21dea, with the
committed bench, then ended SIGNOFF OPEN with 29 checks passing (record 43
of 43 against `runs/signoff.csv`, mutants 28 of 30 and 19 of 20) and the
goals check open on the miss target alone. Both own check runs are open on
the listed overflow alone.

The five repairs each have a bench test that fails on release 1.2's RTL and
passes now, and a planted fault that sign-off's faults check sees caught
(`runs/release_1_3.rst`, section 2).

Still open:

- Miss throughput: with memory answering 160 core cycles after
  `axi_arvalid`, misses retire one every 3.543 core cycles at N = 48 (170.06
  per N against 160) and 10.419 at N = 16, because a miss holds its tracker
  entry for the engine's own 10 or so cycles on top of the round trip
  (specification, section 3.3; `signoff/pending`).
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`). The own check stands in, and passed on
  all 294 windows of both layouts and the latch-up rule over the whole die,
  with no marker but those in the rules that the kit's stock blocks break.
- Global route overflow: 3 gcell edges of one track in release 1.0's layout
  and 9 in the grade's, beside the upper central data bank and, in the
  grade, below the upper tag banks. Detailed routing ends with no violation.
  No floorplan trial was run on this netlist (`signoff/pending`).
- Bench: two reclaims that become ready in one core cycle (the shootdown
  order's tie rule) are never seen at the ports, and the two lines of the
  tracker that take the second of them are the only RTL lines left
  uncovered. The hit latency check judges the lone validate hit of the hits
  run.
- Mutants: sign-off's draw leaves survivors in the shootdown request's
  ready during a core reset, the BIST march state and a field that the
  operand arm never writes (record, section 5). No survivor is proved
  equivalent.
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher.

Closed: the five RTL repairs with their tests and faults, both layouts from
the RTL, equivalence, DRC on every window, the RTL match, gate-level simulation, coverage,
crossings, placement, grid, routing, static drop, DRC and LVS of sign-off,
timing in every mode and corner of both grades, clocks, electrical,
constraints, the hit interval goal, and the hand-off views of both grades.

## Building

| Command | Result |
|---|---|
| `make` | both grades' layouts, their hand-off views and pictures |
| `make synth`, `make place`, `make grt`, `make gds` | one stage and those before it |
| `make eco` | repairs on the routed database, the layout that the views and sign-off take |
| `make views` | hand-off views and their manifest in `build/flow/views/` |
| `make views-readback` | each Liberty view against flat timing at its corner |
| `make test-views-checks` | the checks of the views on inputs that they must refuse |
| `make own-checks` | the project's own checks on the layout |
| `make signoff` | both layouts, each grade's sign-off run (8 jobs, `SIGNOFF_JOBS`) with its own checks beside it, then both DRC window checks side by side |
| `make signoff-grade` | the own checks beside the sign-off run of one grade |
| `make drc-windows` | the kit's DRC deck on every 10 um window of the GDS |
| `make worst-paths` | the five worst setup and hold endpoints of each mode and corner, with the SRAM share of each setup path |
| `make model` | the protocol models (outside CI) |

Each target takes `GRADE=900` for the 900 MHz grade, which builds in
`build/flow_900/` and is signed off with `signoff/mopti_pse_900.toml`;
release 1.0's layout is signed off with `signoff/mopti_pse.toml`.

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
