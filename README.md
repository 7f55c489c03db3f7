# Mopti-PSE

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor, which carries four
copies. It checks and rewrites the 128-bit ownership entry of every 4 KiB page
on assign, validate and reclaim commands, caches the entries in a 4-way cache
of ten SRAM macros, writes every change through to memory over AXI4, and
removes reclaimed pages from 16 agents' TLBs and from the caches. It is one
flat ASAP7 block of 60,149 synthesized cells (tracker depth 48) with an
800 MHz core clock, or 900 MHz in its faster grade, and a 1 GHz fabric
clock. The documents are in `doc/`, starting with the specification.

![Routed layout](runs/layout.png)

The block comes in two speed grades from one checkout: release 1.0 with the
core clock at 1.25 ns, and the 900 MHz grade with it at 1.111 ns. Both lay
out the same synthesized netlist in the same outline, with the same pins,
keep-out, macros, grid and bumps, so either fits the same slot
(specification, section 9). The grade's layout is in
`runs/layout_900.png`.

Release 1.4 mends one defect of release 1.3's RTL: a head read that kept
failing after a transition's commit held the command and every command
behind it. The tracker now keeps copies of the heads that a transition reads
before its commit, for up to 16 transitions at a time, so no read follows a
commit (interface specification, sections 4.2, 7.2 and 8.1;
`runs/release_1_4.rst`). Both grades are laid out from it with the North tag
pair moved above the upper queue bank, out of the share of the VDD bump at
(75, 175), and a buffer at each clock pin (specification, section 5.4;
integration notes, section 8). A first layout of each grade with release
1.3's floorplan missed that bump's budget and the grade's views read-back,
and is superseded (`runs/release_1_4.rst`, sections 3 to 8). Release 1.3 had
mended five defects of release 1.2 (`runs/release_1_3.rst`). The RTL holds
functional ECO 1 itself, and the repair stage on the routed database found
nothing to repair in either grade. The scripts and patches of ECO 1 stay in
`eco/`, outside the build and CI, and run at commit 2cfb585.

## Targets

The figures below come from both layouts built from an empty folder at
commit e47c4e3 and two whole sign-off runs, `make signoff-grade
SIGNOFF_FLAGS=--record`, in a clean worktree: release 1.0's at commit 5259c71
and the grade's at commit 0890837, which adds only the rename of VCD
identifiers to the own checks' power script. The own checks come from
commit 0890837 (beside the grade's run, and again after release 1.0's), as
do the views and their checks (`make views views-readback
test-views-checks`) and the DRC window figures (`make drc-windows`), all on
the same build (`runs/release_1_4.rst`, sections 9 and 10). Later commits
change records, documents and the pictures only. IR and power figures rest on the
abstract SRAM models and are estimates.

| Target | Limit | Release 1.0 (1.25 ns) | 900 MHz grade (1.111 ns) | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +55.0 ps (func) | +24.2 ps (bist), +25.2 ps (func) | sign-off |
| Hold at SS and FF, every mode | met | +10.4 ps (FF) | +10.3 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 31.8 ps | 24.8 ps (limit 55.6) | sign-off |
| Skew within each domain | 80 ps | 66.7 ps (core, slow) | 53.8 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 2.6% | 4.1% | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.57%, VSS 1.91% | VDD 1.71%, VSS 2.16% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 0.99%, VSS 1.34% | VDD 1.01%, VSS 1.33% | own checks |
| Per-bump load at virus power | 6.9 mW | 6.00 mW at VDD (75, 175) | 7.57 mW at VDD (25, 125), not judged (the drop map decides) | own checks |
| Power, virus run at the grade's clock | recorded | 58.0 mW (macros 47.0) | 64.7 mW (macros 52.1) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.04 | 2.04 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | 2.000 | bench |
| Validate hit latency | 8 core cycles | 8 | 8 | own checks |
| Miss interval times depth, memory at 160 cycles after AR | 160 core cycles | 170.06 (3.543 cycles at N = 48): not met | the same bench | bench |
| Equivalence of the layout with the RTL | proved | 6 of 6 | 6 of 6 | sign-off |
| Function, coverage, mutants, faults | pass | lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20; 8 of 8 faults caught | the same | sign-off |
| DRC and LVS | clean | clean (stock markers aside) | clean (stock markers aside) | sign-off |
| DRC on every 10 um window | clean | all 294 windows and latch-up over the die (stock markers aside) | all 294 windows and latch-up over the die (stock markers aside) | own check |
| Timing models against flat timing | within 5 ps | within 1.1 ps | within 2.9 ps | views read-back |
| Global route overflow | none | 82 edges of one or two tracks | 30 edges | own checks |

## Status

Release 1.4 is not signed off. Both sign-off runs end SIGNOFF OPEN with 28
checks passing and the goals check open on the miss target alone, which
`signoff/pending` lists, as in release 1.3. Both grades' own checks are open
on the listed global route overflow alone, and every view and its read-back
passes.

The repair has a bench test that fails on release 1.3's RTL and passes now,
five more cases of the head copies, and two planted faults that sign-off's
faults check sees caught (`runs/release_1_4.rst`, sections 2 and 11). The hit
and miss figures are those of release 1.3: a hit every 2 core cycles, 8
cycles of hit latency and 3.543 cycles a miss at N = 48.

Still open:

- Miss throughput: with memory answering 160 core cycles after
  `axi_arvalid`, misses retire one every 3.543 core cycles at N = 48 (170.06
  per N against 160) and 10.419 at N = 16, because a miss holds its tracker
  entry for the engine's own 10 or so cycles on top of the round trip
  (specification, section 3.3; `signoff/pending`).
- Global route overflow: 82 gcell edges in release 1.0's layout and 30 in
  the grade's, against 3 and 9 in release 1.3, at the upper queue bank, the
  pin and West edges of the West data column and the keep-out's corners;
  the netlist has about 9,000 more cells in the same outline. Moving the
  North tag pair for the bump load raised release 1.0's from 46 to 82 and
  lowered the grade's from 42 to 30. Detailed routing ends with no
  violation (`signoff/pending`; `runs/release_1_4.rst`, section 8).
- Timing margin: against the first layouts, release 1.0's setup slack fell
  from +69.2 to +55.0 ps and hold from +13.4 to +10.4 ps, and the grade's
  setup from +43.4 to +24.2 ps, its worst path an AXI input.
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`). The own check stands in, running the
  kit's deck on all 294 windows of both layouts and the latch-up rule over
  the die, with no marker but those in the rules that stock blocks break.
- Bench: the workload takes 7.2% more core cycles than in release 1.3 on
  seed 1, and a validate behind a reclaim with a slow agent waits 607.2
  cycles against 572.8. Traced over 16 seeds: a reclaim's head lookups after
  its flush, which the interface specification requires, cost 1.6% of the
  workload and 5.6 cycles of that wait, and the rest of seed 1's rise is the
  bench's random stimulus drawn anew (`runs/release_1_4.rst`, section 11).
  Two reclaims that become ready in one core cycle are never seen at the
  ports, and the two tracker lines that take the second of them are the
  only RTL lines left uncovered. The hit latency check judges the lone
  validate hit of the hits run. At tracker depth 16 the `ordering` run ends
  on its watchdog, on release 1.3's RTL too.
- Mutants: sign-off's draw leaves survivors in the shootdown request's
  ready during a core reset, the BIST march state, the clock of one head
  copy register and a field that the operand arm never writes
  (`runs/release_1_4.rst`, sections 4 and 11). The test added for the head
  copy clock catches a copy loaded late on every slot but not that
  mutant, which loads the same value half a cycle early and which no input
  shows while `scan_en` is low. No survivor is proved equivalent.
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher.

Closed: the repair of the head reads after a commit with its tests and
faults, both layouts from the RTL, the per-bump load, the views read-back of
both grades, equivalence, the RTL match, gate-level simulation, coverage,
crossings, placement, grid, routing, static drop, DRC and LVS of sign-off,
timing in every mode and corner of both grades, clocks, electrical,
constraints, the hit interval goal and the hand-off views of both grades.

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
