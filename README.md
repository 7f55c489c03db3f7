# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 67,878 synthesized cells (tracker depth 48) with an
800 MHz core clock, or 900 MHz in its faster grade, and a 1 GHz fabric
clock. The documents are in `doc/`, starting with the specification.

![Routed layout](runs/layout.png)

The block comes in two speed grades from one checkout: release 1.0 with the
core clock at 1.25 ns, and the 900 MHz grade with it at 1.111 ns. Both lay
out the same synthesized netlist in the same outline, with the same pins,
keep-out, macros, grid and bumps, so either fits the same slot
(specification, section 9). The grade's layout is in
`runs/layout_900.png`.

Release 1.5 mends three defects of release 1.4's head copies at tracker
depth 48: transitions that waited for each other's copies for ever, a
transition waiting for a copy that later ones passed without bound, and
misses of assigns and reclaims capped at the rate of depth 16. Every tracker
entry now keeps its own copies of both heads, so no transition waits for a
copy, and no read follows a transition's commit, as in release 1.4
(interface specification, sections 4.2, 7.2 and 8.1; `runs/release_1_5.rst`).
Both grades are laid out once from that RTL with release 1.4's floorplan,
settings and scripts. The RTL holds functional ECO 1 itself. The scripts and
patches of ECO 1 stay in `eco/`, outside the build and CI, and run at commit
2cfb585.

## Targets

Release 1.0's figures come from its layout built at commit f66873f and the
whole sign-off run `make signoff-grade SIGNOFF_FLAGS=--record` at commit
17cad46, with its own checks at the same commit (`runs/release_1_5.rst`,
section 4). The grade's layout was built from the same commit; its whole
sign-off run had not ended at this commit, and its timing comes from
`signoff run --only slack,electrical` (section 5). The hand-off views, their
read-back and the DRC window check were not run on release 1.5's layouts.
IR and power figures rest on the abstract SRAM models and are estimates.

| Target | Limit | Release 1.0 (1.25 ns) | 900 MHz grade (1.111 ns) | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +43.4 ps (func) | +28.9 ps | sign-off (grade: slack check) |
| Hold at SS and FF, every mode | met | +8.9 ps (FF) | +9.4 ps | sign-off (grade: slack check) |
| Skew at port registers | 5% of the period | 32.5 ps | not run | sign-off |
| Skew within each domain | 80 ps | 69.4 ps (core, slow) | not run | own checks |
| SLVT share of cells | 35% | 2.2% | not run | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.56%, VSS 2.01% | not run | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 1.20%, VSS 1.39% | not run | own checks |
| Per-bump load at virus power | 6.9 mW | 7.20 mW at VDD (25, 125): not met | not run | own checks |
| Power, virus run at the grade's clock | recorded | 59.6 mW (macros 47.0) | not run | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.24 | not run | own checks |
| Validate hit interval | 2 core cycles | 2.000 | the same bench | bench |
| Validate hit latency | 8 core cycles | 8 | not run | own checks |
| Miss interval times depth, memory at 160 cycles after AR | 160 core cycles | 170.06 (3.543 cycles at N = 48): not met | the same bench | bench |
| Equivalence of the layout with the RTL | proved | 6 of 6 | not run | sign-off |
| Function, coverage, mutants, faults | pass | lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20; 8 of 8 faults caught | the same bench | sign-off |
| DRC and LVS | clean | clean (stock markers aside) | not run | sign-off |
| DRC on every 10 um window | clean | not run | not run | own check |
| Placed utilization | 70% (own check's ceiling) | 74.7%: not met | 74.7% | own checks |
| Global route overflow | none | 16 edges of one track | 295 edges | own checks |

## Status

Release 1.5 is not signed off. Release 1.0's sign-off run ends SIGNOFF OPEN
with 28 checks passing and the goals check open on the miss target alone,
which `signoff/pending` lists, as in every release. Its own checks fail on
three items, each listed in `signoff/pending`: the placed utilization, the
bump at (25, 125) and the global route overflow. The grade's whole sign-off
run and own checks were still running at this commit.

The repair has three bench tests, each seen to fail on release 1.4's RTL and
to pass now (`runs/release_1_5.rst`, section 2). The hit and miss figures
are unchanged: a hit every 2 core cycles, 8 cycles of hit latency and 3.543
cycles a miss at N = 48; the stream of 800 assigns reads every 5.288 core
cycles against 5.508 in release 1.3.

Still open:

- Miss throughput: with memory answering 160 core cycles after
  `axi_arvalid`, misses retire one every 3.543 core cycles at N = 48 (170.06
  per N against 160), because a miss holds its tracker entry for the
  engine's own 10 or so cycles on top of the round trip (specification,
  section 3.3; `signoff/pending`).
- Area: the copies of every tracker entry add 5,824 registers; synthesis
  gives 67,878 cells against 60,149, and placement fills 74.7% of the
  frozen core, above the floorplan check's ceiling of 70%. The placer runs
  at its uniform density of 0.75 in both grades.
- Global route overflow: 16 gcell edges in release 1.0's layout (82 in
  release 1.4) and 295 in the grade's (30 in release 1.4), most at the pin
  and West edges of the West data column. Detailed routing ends with no
  violation in both (`signoff/pending`).
- Bump load: release 1.0's VDD bump at (25, 125), over the West queue banks,
  feeds 7.20 mW against 6.9 mW. The drop map at 1.25 times virus power
  passes (specification, section 6.5).
- Timing margin: release 1.0's setup slack fell from +55.0 to +43.4 ps and
  hold from +10.4 to +8.9 ps against release 1.4.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`). The own check that stands in, running
  the deck on all 294 windows and the latch-up rule over the die, was not run
  on release 1.5's layouts.
- Not run on release 1.5: the hand-off views and their read-back, and the
  grade's own checks and whole sign-off to their end.
- Bench: `copy_wait` and the waiting part of `core_cut` d test a wait for a
  copy that no longer exists and print that they did not run; nothing fills
  the tracker at that case's core reset any more. The workload and the
  head-of-line wait are those of release 1.4 (54,280 cycles and 607.2 cycles
  on seed 1). Two reclaims that become ready in one core cycle are never
  seen at the ports, and the two tracker lines that take the second of them
  are the only RTL lines left uncovered. At tracker depth 16 the `ordering`
  run ends on its watchdog, on release 1.3's RTL too.
- Mutants: sign-off's draw leaves survivors in the shootdown request's
  ready during a core reset, the BIST march state, the clock of one head
  copy register, and `operand_here` of one tracker entry in the logic of a
  field that the operand arm never writes. No survivor is proved
  equivalent, and the last was not answered with a test in this release.
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher.

Closed: the three defects of the head copies with their tests, release
1.0's layout with equivalence, the RTL match, gate-level simulation,
coverage, mutants, faults, crossings, placement, grid, routing, static drop,
DRC and LVS of sign-off, timing in every mode and corner of release 1.0, and
the slack and electrical checks of the grade's layout.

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
