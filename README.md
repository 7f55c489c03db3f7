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

Release 1.4 mends one defect of release 1.3's RTL and lays both grades out
once from it: a head read that kept failing after a transition's commit held
the command and every command behind it. The tracker now keeps copies of the
heads that a transition reads before its commit, for up to 16 transitions at
a time, so no read follows a commit (interface specification, sections 4.2,
7.2 and 8.1; `runs/release_1_4.rst`). Release 1.3 had mended five defects of
release 1.2 (`runs/release_1_3.rst`). The RTL holds functional ECO 1 itself,
and the repair stage on the routed database found nothing to repair in
either grade. The scripts and patches of ECO 1 stay in `eco/`, outside the
build and CI, and run at commit 2cfb585.

## Targets

The figures below come from two whole sign-off runs, `make signoff-grade
SIGNOFF_FLAGS=--record`, of commit 5555e88 in a clean worktree, each with
its own checks beside it: release 1.0's on a first build of the layouts and
the grade's on a second build from an empty folder, whose repair-stage and
own check figures equal the first's. The views and their checks come from
`make views views-readback test-views-checks` and the DRC window figures
from `make drc-windows` on the second build (`runs/release_1_4.rst`).
Later commits change records, documents and the pictures' scale only. IR
and power figures rest on the abstract SRAM models and are estimates.

| Target | Limit | Release 1.0 (1.25 ns) | 900 MHz grade (1.111 ns) | Run |
|---|---|---|---|---|
| Setup at SS, every mode | met | +69.2 ps (func, bist) | +43.4 ps (func) | sign-off |
| Hold at SS and FF, every mode | met | +13.4 ps (FF) | +12.9 ps (FF) | sign-off |
| Skew at port registers | 5% of the period | 27.0 ps | 20.8 ps (limit 55.6) | sign-off |
| Skew within each domain | 80 ps | 54.8 ps (core, slow) | 65.8 ps (core, slow) | own checks |
| SLVT share of cells | 35% | 2.3% | 7.2% | own checks |
| Static IR drop at virus power | 2.4% | VDD 1.57%, VSS 1.89% | VDD 1.67%, VSS 2.12% | sign-off |
| Static IR drop at 1.25 times virus power | 3% | VDD 1.07%, VSS 1.09% | VDD 1.02%, VSS 1.14% | own checks |
| Per-bump load at virus power | 6.9 mW | 7.56 mW at VDD (75, 175): not met | 8.47 mW, not judged (the drop map decides) | own checks |
| Power, virus run at the grade's clock | recorded | 58.0 mW (macros 47.0) | 64.8 mW (macros 52.0) | sign-off |
| Virus to workload standard-cell power | at least 1.2 | 2.02 | 2.03 | own checks |
| Validate hit interval | 2 core cycles | 2.000 | 2.000 | bench |
| Validate hit latency | 8 core cycles | 8 | 8 | own checks |
| Miss interval times depth, memory at 160 cycles after AR | 160 core cycles | 170.06 (3.543 cycles at N = 48): not met | the same bench | bench |
| Equivalence of the layout with the RTL | proved | 6 of 6 | 6 of 6 | sign-off |
| Function, coverage, mutants, faults | pass | lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20; 8 of 8 faults caught | the same | sign-off |
| DRC and LVS | clean | clean (stock markers aside) | clean (stock markers aside) | sign-off |
| DRC on every 10 um window | clean | all 294 windows and latch-up over the die (stock markers aside) | the same | own check |
| Timing models against flat timing | within 5 ps | within 5 ps | optimistic by 5.0 ps at two ports at SS (axi_rdata[77], fk_ready): not met | views read-back |
| Global route overflow | none | 46 edges of one or two tracks | 42 edges of one track | own checks |

## Status

Release 1.4 is not signed off. Both sign-off runs end SIGNOFF OPEN with 28
checks passing and the goals check open on the miss target alone, which
`signoff/pending` lists, as in release 1.3. Release 1.0's own checks are
open on the listed overflow and per-bump load, the grade's on the listed
overflow.

The repair has a bench test that fails on release 1.3's RTL and passes now,
four more cases of the head copies, and two planted faults that sign-off's
faults check sees caught (`runs/release_1_4.rst`, section 2). The hit and
miss figures are those of release 1.3: a hit every 2 core cycles, 8 cycles
of hit latency and 3.543 cycles a miss at N = 48.

Still open:

- Miss throughput: with memory answering 160 core cycles after
  `axi_arvalid`, misses retire one every 3.543 core cycles at N = 48 (170.06
  per N against 160) and 10.419 at N = 16, because a miss holds its tracker
  entry for the engine's own 10 or so cycles on top of the round trip
  (specification, section 3.3; `signoff/pending`).
- Per-bump load: in release 1.0's layout the VDD bump at (75, 175) feeds
  7.56 mW at virus power against 6.9 mW (release 1.3: 6.33 mW). The drop map
  stays at 1.07% and 1.09% against 3%. Two placement trials that capped the
  cell density under that bump met the load on an estimate but raised the
  overflow, and were not taken (`runs/release_1_4.rst`, section 5).
- Global route overflow: 46 gcell edges in release 1.0's layout and 42 in
  the grade's, against 3 and 9 in release 1.3, mostly at the West and pin
  edges of the upper central data bank; the netlist has about 9,000 more
  cells in the same floorplan. Detailed routing ends with no violation. No
  floorplan trial was run for it (`signoff/pending`).
- DRC windows: sign-off's deck runs on 59 of the die's 294 windows a run (a
  `tool:` row in `signoff/pending`). The own check stands in, and passed on
  all 294 windows of both layouts and the latch-up rule over the whole die,
  with no marker but those in the rules that the kit's stock blocks break.
- Bench: the workload takes 7.2% more core cycles than in release 1.3, and
  a validate behind a reclaim with a slow agent waits 607.2 cycles against
  572.8; no run traced the cause. Two reclaims that become ready in one
  core cycle are never seen at the ports, and the two tracker lines that
  take the second of them are the only RTL lines left uncovered. The hit
  latency check judges the lone validate hit of the hits run. At tracker
  depth 16 the `ordering` run ends on its watchdog, on release 1.3's RTL
  too.
- Timing models: the grade's slow Liberty view reads setup 5.0 ps better
  than flat timing at `axi_rdata[77]` and `fk_ready`, over the 5 ps that
  the read-back allows, so its read-back fails; release 1.3's grade passed.
  The cause was not traced (`runs/release_1_4.rst`, section 6).
- Mutants: sign-off's draw leaves survivors in the shootdown request's
  ready during a core reset, the BIST march state, the clock of one head
  copy register and a field that the operand arm never writes
  (`runs/release_1_4.rst`, section 4). No survivor is proved equivalent.
- The sign-off power check charges the macros the fakeram Liberty power plus
  the configured macro powers, so its macro figure is the higher.

Closed: the repair of the head reads after a commit with its tests and
faults, both layouts from the RTL, equivalence, the RTL match, gate-level
simulation, coverage, crossings, placement, grid, routing, static drop,
DRC and LVS of sign-off, DRC on every window, timing in every mode and corner of both grades,
clocks, electrical, constraints, the hit interval goal and the hand-off
views of release 1.0.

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
