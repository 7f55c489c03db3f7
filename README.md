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
Both grades are laid out from that RTL with release 1.4's floorplan.
Release 1.0 keeps release 1.4's settings and scripts. The grade's clock tree
stage also sizes the buffer above each SRAM clock copy, which brought its
core clock skew from 89.3 to 57.9 ps. The RTL holds functional ECO 1 itself.
The scripts and patches of ECO 1 stay in `eco/`, outside the build and CI,
and run at commit 2cfb585.

## Targets

Release 1.0's figures come from its layout built at commit f66873f and the
whole sign-off run `make signoff-grade SIGNOFF_FLAGS=--record` at commit
17cad46, with its own checks at the same commit (`runs/release_1_5.rst`,
section 4). Its stages were run again at commit 0d48b03 and gave the same
routed DEF bit for bit. The grade's figures come from its layout built at
commit 0d48b03 and the whole sign-off run `make GRADE=900 signoff-grade
SIGNOFF_FLAGS=--record` at that commit, with its own checks beside it
(section 5). The views, their read-back and the DRC window checks ran on
these layouts (section 6). IR and power figures rest on the abstract SRAM
models and are estimates.

| Target | Limit | Release 1.0 (1.25 ns) | 900 MHz grade (1.111 ns) | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +43.4 ps (func) | +46.1 ps (func) | sign-off |
| Hold at SS and FF, every mode | met | +8.9 ps (FF) | +13.9 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 32.5 ps | 27.1 ps | sign-off |
| Skew within each domain | 80 ps | 69.4 ps (core, slow) | 57.9 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 2.2% | 6.5% | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.56%, VSS 2.01% | VDD 1.70%, VSS 2.17% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 1.20%, VSS 1.39% | VDD 1.16%, VSS 1.53% | own checks |
| Per-bump load at virus power | 6.9 mW | 7.20 mW at VDD (25, 125): not met | 7.61 mW at the same bump (not judged for the grade) | own checks |
| Power, virus run at the grade's clock | recorded | 59.6 mW (macros 47.0) | 66.8 mW (macros 52.0) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.24 | 2.25 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | the same bench | bench |
| Validate hit latency | 8 core cycles | 8 | 8 | own checks |
| Miss interval times depth, memory at 160 cycles after AR | 160 core cycles | 170.06 (3.543 cycles at N = 48): not met | the same bench | bench |
| Equivalence of the layout with the RTL | proved | 6 of 6 | 6 of 6 | sign-off |
| Function, coverage, mutants, faults | pass | lines 99.8%, branches 99.8% (release 1.5; at b59ba25 only the excluded points are left out); mutants 27 of 30 and 19 of 20; 9 of 9 faults caught (release 1.0 at b59ba25, `runs/shootdown_pair.rst`) | 9 of 9 (bench and faults only at b59ba25) | sign-off |
| DRC and LVS | clean | clean (stock markers aside) | clean (stock markers aside) | sign-off |
| DRC on every 10 um window | clean | clean (stock markers aside) | clean (stock markers aside) | own check |
| Starting utilization, synthesized cells and macros over the core | 53% | 66.5%: not met (53% at RTL freeze) | 66.5%: not met | synthesis, floorplan |
| Placed utilization | 70% (own check's ceiling) | 74.7%: not met | 75.0%: not met | own checks, CI |
| Global route overflow | none | 16 edges of one track | 209 edges, 216 tracks | own checks |

## Status

Release 1.5 is not signed off. Both sign-off runs end SIGNOFF OPEN with 28
checks passing and the goals check open on the miss target alone, which
`signoff/pending` lists, as in every release. Release 1.0's own checks fail
on three items and the grade's on two, each listed in `signoff/pending`:
the placed utilization, the global route overflow, and release 1.0's bump
at (25, 125). CI runs the floorplan check and reports it open, not passed,
on the utilization that `signoff/pending` lists; any other failure of the
check fails CI.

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
  gives 67,878 cells against 60,149, and placement fills 74.7% and 75.0% of
  the core, above the floorplan check's ceiling of 70%. The outline is fixed
  by the specification's die area, so the die was not grown. The placer runs
  at its uniform density of 0.75 in both grades.
- Global route overflow: 16 gcell edges in release 1.0's layout (82 in
  release 1.4) and 209 in the grade's (30 in release 1.4), most at the West
  edge of the West data column. Detailed routing ends with no violation in
  both (`signoff/pending`).
- Bump load: release 1.0's VDD bump at (25, 125), over the West queue banks,
  feeds 7.20 mW against 6.9 mW. The drop map at 1.25 times virus power
  passes (specification, section 6.5).
- Timing margin: release 1.0's setup slack fell from +55.0 to +43.4 ps and
  hold from +10.4 to +8.9 ps against release 1.4.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`), and the own check that runs the deck on
  all 294 windows and the latch-up rule over the die stands in.
- Bench: `copy_wait` and the waiting part of `core_cut` d test a wait for a
  copy that no longer exists and print that they did not run; nothing fills
  the tracker at that case's core reset any more. The workload and the
  head-of-line wait are those of release 1.4 (54,280 cycles and 607.2 cycles
  on seed 1). At tracker depth 16 the `ordering`
  run ends on its watchdog, on release 1.3's RTL too.
- Mutants: sign-off's draw leaves survivors in the shootdown request's
  ready during a core reset, the BIST march state, the clock of one head
  copy register, and `operand_here` of one tracker entry in the logic of
  `hold_set`. The last differs only when an operand and a miss outcome name
  one entry in one cycle, which the RTL never gives (`runs/release_1_5.rst`,
  section 4), so no test can catch it; that argument has no proof and no
  assertion behind it. No survivor is proved equivalent.
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher.

Closed: the test `sd_pair` of two reclaims ready for the shootdown port
in one cycle, with the fault that it catches (`runs/shootdown_pair.rst`);
the three defects of the head copies with their tests, both layouts
with equivalence, the RTL match, gate-level simulation, coverage, mutants,
faults, crossings, placement, grid, routing, static drop, DRC and LVS of
sign-off, timing in every mode and corner, the clock skew of both grades,
the hand-off views and their read-back, and the DRC window check on all
294 windows, for both grades.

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
| `make check-floorplan` | the floorplan and scan targets on the placed design |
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
