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

Release 1.2 carries functional ECO 1 on both grades: a command that fails on
an immutable page learns nothing of it (specification, section 10). The
change is a patch in `eco/` to a copy of the RTL and testbench, and 33 gates
that the scripted stage `make eco1` inserts at the roots of the update
unit's status and payload buses in each grade's routed release 1.1 layout.
`rtl/`, `tb/`, the constraints and the layout scripts still rebuild release
1.1's routed DEFs bit for bit.

## Targets

Release 1.2 is commit 540b039, with ECO 1 on both grades; later commits
change records, documents, the power runs' testbench for ECO layouts, the
DRC check of changed windows, and add the own equivalence proof of the ECO
layouts (f769d33) and the own checks' simulations of the patched copy
(f3518b5). The figures below come from a fresh clone of commit 64d2696
with an empty `build/`, beside the locked files, which ran `make signoff
SIGNOFF_FLAGS=--release`: sign-off, own checks and own equivalence proofs
of both ECO layouts (`runs/release_1_2.rst`, section 9). Its routed DEFs
equal those of the release clone of 540b039, whose build gave the views
and, later, the DRC check of every window, as the Run column says; the
DRC check that `make signoff` starts after the proofs was stopped in the
clone of 64d2696, since it had run on the same layouts. Both bases
rebuilt to release 1.1's routed DEFs bit for bit, and both ECO layouts to
the routed DEFs of their earlier build. IR and power figures rest on the
abstract SRAM models and are estimates.

| Target | Limit | Release 1.0 layout with ECO 1 | 900 MHz grade with ECO 1 | Run |
|---|---|---|---|---|
| Equivalence with the synthesized patched copy | proved | 275 registers undecided (tool row) | 275 registers undecided (tool row) | sign-off |
| Routed netlist equal to the patched RTL | proved | equivalent, 54 s | equivalent, 57 s | own proof |
| RTL match with the patched RTL | proved or simulated | 7 of 7 | 7 of 7 | sign-off |
| Directed test of ECO 1 | passes, fails on release 1.1's RTL | 96 of 96; 57 of 96 missed on release 1.1 | the same bench | bench, script |
| Faults of the patched copy | caught | 2 of 2 | 2 of 2 | sign-off |
| Frozen ports, pins, outline, clock tree, placement | no change | none changed | none changed | sign-off |
| Cells added, removed, moved; nets rerouted | at most 62, 35, 0; 134 | 33, 0, 0; 70 | 33, 0, 0; 73 (at most 72, 34, 0; 134) | sign-off |
| Setup at SS, every mode | met | +66.4 ps (func) | +26.9 ps (func, bist) | sign-off |
| Hold at SS and FF, every mode | met | +10.7 ps (FF) | +12.1 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 17.5 ps | 42.5 ps (limit 55.6) | sign-off |
| Skew within each domain | 80 ps | 53.5 ps (core, slow) | 78.2 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 2.3% | 5.5% | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.56%, VSS 1.91% | VDD 1.66%, VSS 2.03% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 0.98%, VSS 1.40% | VDD 1.13%, VSS 1.17% | own checks |
| Power, virus run at the grade's clock | recorded | 55.4 mW (macros 47.0) | 61.4 mW (macros 52.0) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.21 | 2.30 | own checks, with the patched testbench |
| Validate hit interval; miss interval times depth | 2; 160 core cycles | 2.000; 159.8 | 2.000; 159.8 | bench |
| DRC and LVS | clean | clean (stock markers aside); all 294 windows and latch-up over the die | clean (stock markers aside); all 294 windows and latch-up over the die | sign-off, own check (540b039's clone) |
| Timing models against flat timing | within 5 ps | within 5 ps | within 5 ps | views read-back (540b039's clone) |
| Abstract against release 1.1's | same slot | same outline, 814 pins, 54 obstructions | same outline, pins, obstructions as release 1.0's | views (540b039's clone) |
| Global route overflow | none | 1 edge of one track (base, unchanged) | 4 edges of one track (base, unchanged) | own checks |

## Status

Release 1.2 is not signed off. In a fresh clone of commit 64d2696 with an
empty `build/`, `make signoff SIGNOFF_FLAGS=--release` rebuilt both bases to
release 1.1's routed DEFs bit for bit, ran both ECO 1 stages, whose routed
DEFs equal those of the release clone of 540b039 and of the working build,
and ran each ECO layout's sign-off with the release bars: each ended
SIGNOFF FAIL on the equivalence check alone, with 30 checks passing in
each, the lock check among them, the recorded figures matching in both.
The own checks were open on the listed overflow rows alone, and both own
equivalence proofs passed. The equivalence check left
275 registers of the entry cache and the AXI master undecided against the
synthesized patched copy after three kinds of attempt and ten times its
time-outs; the RTL check against
the patched RTL and the gate-level runs of the bench pass on both. All 275
read the entry cache's four tag parity trees, which the patched synthesis
builds in another order than release 1.0's synthesis, whose trees the
layout keeps; no synthesis of a changed text keeps them, so the row is a
`tool:` row. The project's own equivalence proof stands in: it proves each
routed ECO netlist equal to the patched RTL, and finds the difference when
the reference is release 1.1's RTL (`runs/eco1_equivalence.rst`).

The ECO adds 33 gates to each layout, moves no cell and reroutes 70 and 73
nets. The directed test of the new rules passes on the patched RTL and on
both ECO netlists and fails on release 1.1's RTL, and the bench catches both
faults that undo half of the change. The views of both ECO layouts were
built and checked and read back within 5 ps of flat timing, and each
abstract has its base's outline, pins and obstructions.

Still open:

- Equivalence of both ECO layouts with the synthesized patched copy:
  275 registers undecided, a `tool:` row in `signoff/pending`: sign-off's
  check can't decide the tag parity trees that the patched synthesis draws
  anew (`runs/eco1_equivalence.rst`). `make eco1-equivalence` stands in and
  proves both routed ECO netlists equal to the patched RTL.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`). The own check stands in: it passed on
  every window of release 1.1's layouts and of both ECO layouts, with the
  latch-up rule over the whole die (`runs/release_1_2.rst`, section 7).
- Global route overflow: one gcell edge of one track in release 1.0, at the
  South-West corner of the keep-out, and four in the grade, on the M6 rows
  over two banks and below the keep-out (`signoff/pending`,
  `runs/grade_900.rst` section 2), unchanged by the ECO. Detailed routing
  ends with no violation in both.
- The grade's skew within the core domain is 78.2 ps against 80 ps.
- The hit latency check judges the lone validate hits of the bench's hits
  run, and that run has one (8 core cycles, limit 8); the rules run has two,
  the misses and ordering runs none. The latency of the other hits is not
  judged. Since f3518b5 the check and the RTL X-propagation run simulate the
  patched copy for ECO layouts; both pass on it.
- No surviving mutant is proved equivalent (`runs/mutant_proofs.rst`), and
  draws other than sign-off's own may find more: the two review draws left
  six and five survivors, the same on the patched copy as on release 1.1's
  RTL (`runs/mutant_review.rst`).
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher. The drop
  passes with that margin in both grades.

Closed: release 1.1's layouts rebuilt exactly from the released sources,
the ECO 1 rules in the specification, interface and testbench, the ECO
stage and its dry run, the frozen layout and its goals, function, coverage,
mutants in sign-off's draw, gate-level simulation, the RTL match, crossings,
placement, grid, routing, static drop, DRC and LVS of sign-off, timing in
every mode and corner of both grades, clocks, electrical, constraints, the
throughput goals and the hand-off views of both ECO layouts.

## Building

| Command | Result |
|---|---|
| `make` | both grades' layouts with ECO 1, their hand-off views and pictures |
| `make synth`, `make place`, `make grt`, `make gds` | one stage and those before it |
| `make eco` | repairs on the routed database, which give release 1.1's layout |
| `make eco1-source`, `make eco1-synth` | the patched copy of the sources in `build/eco1/`, and its synthesis |
| `make eco1-plan` | the dry run of ECO 1: the gates, driver moves, nets and displaced fill cells that the stage will change |
| `make eco1` | ECO 1 on release 1.1's routed database, in the layout variant `eco1` |
| `make views` | hand-off views and their manifest in `build/flow/views/` |
| `make views-readback` | each Liberty view against flat timing at its corner |
| `make own-checks` | the project's own checks on the ECO 1 layout |
| `make eco1-equivalence` | the proof of the routed ECO 1 netlist against the patched RTL |
| `make test-eco1-equivalence` | the same proof against release 1.1's RTL, which must find a difference |
| `make check-base` | both bases against release 1.1's routed DEFs |
| `make signoff` | both bases and their check, both ECO 1 stages, each grade's ECO 1 sign-off run (8 jobs, `SIGNOFF_JOBS`) with its own checks beside it, both own equivalence proofs, then both DRC window checks side by side |
| `make signoff-base` | the same on release 1.1's layouts, with release 1.1's configurations |
| `make signoff-grade` | the own checks beside the sign-off run of one grade |
| `make drc-windows` | the kit's DRC deck on every 10 um window of the GDS |
| `make drc-windows-changed` | the same on the windows where the ECO 1 layout differs from release 1.1's |
| `make worst-paths` | the five worst setup and hold endpoints of each mode and corner, with the SRAM share of each setup path |
| `make model` | the protocol models (outside CI) |

Each target takes `GRADE=900` for the 900 MHz grade, which builds in
`build/flow_900/`. Views, pictures, own checks and sign-off take the ECO 1
layout with `signoff/mopti_pse_eco1.toml` and `signoff/mopti_pse_900_eco1.toml`,
or with `LAYOUT=eco` release 1.1's with `signoff/mopti_pse.toml` and
`signoff/mopti_pse_900.toml`.

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts,
OpenROAD, Yosys, KLayout and Rumur, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/README.rst` describes.
