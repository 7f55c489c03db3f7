===========
Release 1.2
===========

1. Release
==========

Release 1.2 carries functional ECO 1 on both speed grades of release 1.1:
release 1.0's layout with ``core_clk`` at 1.25 ns and the 900 MHz grade with
it at 1.111 ns (Mopti-PSE specification, section 10). Each ECO layout is
made from its grade's release 1.1 routed database by the scripted stage
``make eco1``, and signed off with ``signoff/mopti_pse_eco1.toml`` and
``signoff/mopti_pse_900_eco1.toml``. Release 1.2 is commit 540b039. A
fresh clone of that commit, with an empty ``build/``, ran the steps below,
and the figures of sections 1 to 7 come from them unless a section names
another run.

.. list-table:: Steps of the release, commit 540b039
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: synthesis and both base
       layouts, then the check of their routed DEFs
     - ``build/flow/results/asap7/mopti_pse/eco/6_final.def: OK`` and the
       grade's ``OK``: both equal release 1.1's (``e740489a...``,
       ``5a402d05...``); neither repair stage found anything to repair
     - 10 min
   * - then the patched copy, its synthesis like release 1.0 (47,031 cells),
       the dry run and the ECO stage of each grade
     - 33 gates in each; routed DEFs ``d01addfd...`` and ``a2f9fdb6...``,
       equal to those of the working build's two runs of the stage
     - 5 min
   * - then release 1.0's ECO sign-off run with the release bars, its own
       checks beside it; ``make views views-readback picture`` of it on four
       processors beside that, then the grade's
     - SIGNOFF FAIL on equiv alone, 29 checks passed, record 36 of 36; own
       checks FAIL on workload_power and power_ratio (section 7) and the
       listed overflow; views checked and read back, picture equal to the
       committed one
     - 54 min; views 22 and 22 min
   * - then the grade's ECO sign-off run with its own checks beside it
     - SIGNOFF FAIL on equiv alone, 29 checks passed, record 36 of 36; own
       checks as release 1.0's
     - 50 min
   * - then both DRC window checks on all windows
     - stopped after 3 minutes, since they could not end in the time left
       for the release run; the check of the changed windows ran in their
       place, and the check of all windows later (section 7)
     - 3 min
   * - the own checks' virus, workload and power-ratio runs again, with the
       patched testbench (commit d6b467f, the same build)
     - PASS on both: the workload runs pass on both ECO netlists, virus to workload standard-cell power 2.21 and 2.30 (at least 1.2)
     - 18 min, side by side

The sign-off command of the clone had no locked files beside it, so both
runs' lock check read N/A. The lock check of both ECO configurations passed
3 of 3 items in the working checkout, whose locked files are those of commit
540b039, and in CI's ECO step. Every figure that ``runs/signoff.csv``
records came out within its bound in both runs.

2. The patch
============

The dry run (``make eco1-plan``) reads the routed netlist and DEF of the
grade's release 1.1 layout and prints the plan before anything changes. It
found the root of each of the 4 status and 22 payload bits as the net nearest
the tracker that lies in the fan-in of that bit in all 48 entries, reaches no
other register and is fed from the entry cache's operand. It found the
condition nets by their function over 2,048 random sets of register values:
the page step, the command kind and the operand's error and busy bits, each
in one or more nets of the existing logic. The operand's assigned and
immutable bits come from their flops' QN.

.. list-table:: Plan of the dry run
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 layout
     - 900 MHz grade
   * - Roots, driven by gates and by inverters that the repairs put in
     - 26, all in the bus's sense
     - 26, three inverted (status bit 1, payload bits 1 and 7)
   * - Gates at the roots (AND2 or OR2, x4 beside more than 8 loads)
     - 26
     - 26
   * - Gates of the conditions
     - 7: NOR3 of the operand's bits, AOI21 of the command kind, two NAND3
       and one AND3 of the refusal, two OR3 of the payload's hiding
     - 7: the same with one OR3, two AND3, one NAND3 and an inverter
   * - Driver pins moved to a new net
     - 26
     - 26
   * - Nets touched
     - 67
     - 67
   * - Fill and decap cells displaced, and refill cells expected
     - 35 and 23
     - 34 and 32

The roots lie in three groups, at the West edge of the tracker (x 19 to
33 um, y 142 to 169 um), beside the keep-out (x 44 to 57 um, y 122 to
137 um) and at the entry cache's operand (x 70 to 74 um, y 105 to 115 um).
Each gate takes the nearest run of fill beside its anchor, 0.2 to 2.4 um
away. A gate fed by the page step or the command kind stands at that net's
driver, since both come late from the tracker's read multiplexer. A first
plan put these gates beside the roots, and their long branches on the
existing page-step net took release 1.0's worst path through the roots from
+122.3 ps to -182.3 ps in the stage's own timing (section 4).

No gate was left without loads, since every root still drives its new gate,
and no gate of the start was removed or changed.

3. Frozen layout and goals
==========================

The goals were written from the dry run before the first sign-off run of an
ECO layout. The frozen check does not count fill and decap cells as placed
cells, so the 35 and 34 displaced ones, first listed under ``except``, were
taken out of the table when the check refused them as changes it did not
find; nothing is excepted.

.. list-table:: Frozen figures against the goals, from the sign-off runs of section 1
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0 layout
     - Goal
     - 900 MHz grade
     - Goal
   * - ``cells_added``
     - 33
     - at most 62
     - 33
     - at most 72
   * - ``cells_removed``
     - 0
     - at most 35
     - 0
     - at most 34
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0
     - 0, 0
     - 0
   * - ``nets_rerouted``
     - 70
     - at most 134
     - 73
     - at most 134

Ports, pins, pin order, outline, clock tree and placement show no change
in either. The router rerouted the 67 touched nets and 3 more in release
1.0's layout, 6 more in the grade's, one of them the clock leaf net
``clknet_leaf_1__014061_``, and ended with no violation. The other wires
stayed as they were without the scratch-session splice that the plan had
kept in reserve.

4. Paths through the new gates
==============================

The stage times every root before the edit and every new gate's output
after it, on its own extraction of the routed database at SS and FF (the
``ECO1 before`` and ``ECO1 after`` lines of ``eco1.log``). The worst paths
run from the operand's index through the tracker's read multiplexer to an
entry's payload or status flop.

.. list-table:: Worst setup and hold slack of the paths through the roots, ECO stage timing
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - Release 1.0 layout
     - +122.3 ps (payload 7)
     - +81.8 ps (payload 7)
     - +76.0 ps
     - +94.2 ps
   * - 900 MHz grade
     - +80.4 ps (payload 1)
     - +21.7 ps (payload 1)
     - +73.5 ps
     - +83.6 ps

The largest loss on one root was 95.9 ps in release 1.0's layout (payload
bit 11, +202.0 to +106.1 ps) and 58.7 ps in the grade's (payload bit 1),
where the hiding gates of the West group stand at the page-step driver and
drive 17 root gates over about 60 um. Sign-off's worst setup and hold paths
of both ECO layouts, in every mode, end at flops that the new gates do not
reach.

.. list-table:: Sign-off of the ECO layouts with the release bars, section 1's runs
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 layout with ECO 1
     - 900 MHz grade with ECO 1
   * - Setup, worst of every mode at SS
     - +66.4 ps (func; release 1.1 +66.5)
     - +26.9 ps (func and bist; release 1.1 +26.9)
   * - Hold, worst of every mode at SS and FF
     - +10.7 ps (FF)
     - +12.1 ps (FF)
   * - Skew at port registers
     - 17.5 ps
     - 42.5 ps (limit 55.6; release 1.1 40.7)
   * - Static drop at virus power, VDD and VSS
     - 1.56%, 1.91%
     - 1.66%, 2.03%
   * - Power, virus run (estimate)
     - 55.4 mW
     - 61.4 mW
   * - Checks passed; failed
     - 29; equiv
     - 29; equiv

5. Equivalence
==============

Sign-off's equivalence check compares each ECO netlist, register by
register, with the synthesized patched copy. In every attempt it proved the
ports, all 476 outputs, all 1,024 macro inputs, every register's clock, edge,
reset and set, and the next state of every register but about 275, among
them every tracker register that the new gates feed. The undecided ones
lie in the entry cache's operand and outcome and the AXI master's read
stages, which the gates do not reach.

.. list-table:: Attempts at the equivalence of release 1.0's ECO layout
   :header-rows: 1
   :widths: 46 18 36

   * - Reference
     - Cells
     - Result
   * - the reordered checks, synthesized with release 1.0's script, which
       kept the effort 2 build (release 1.0's kept effort 3)
     - 48,166
     - 58 registers undecided after 2,244 s (276 in the grade's)
   * - the same RTL built like release 1.0 (release 1.0's record of
       choices given to synthesis), effort 3 and every operator as in release 1.0
     - 47,168
     - 276 undecided after 2,095 s, the second search cut off by the
       time-out
   * - the patch written as an override at the result, as the gates are,
       built like release 1.0
     - 47,031
     - 275 undecided after 2,207 s, as above
   * - the same, with ten times the tools' time-outs in place of three
     - 47,031
     - 275 undecided after 6,380 s, the search again cut off by the time-out (a copy of the configuration outside the repository)

In release 1.1 the same check decided every register of release 1.0's
layout against its own synthesis in 403 s, its last search at 1,000
conflicts a point, since both netlists had one structure. Against the
patched copies its last search ran at 50,000 conflicts a point on the
undecided registers alone and was cut off by the time-out. The rtl check, which compares each ECO netlist with the patched
RTL by proof and, where the proof is incomplete, by random runs, passed 7 of
7 on both layouts, and the bench passed on both ECO netlists (section 6).
The check stays open in ``signoff/pending``. Later runs found the cause, the
entry cache's tag parity trees, which the patched synthesis draws anew; the
row became a ``tool:`` row, and the project's own proof of each routed ECO
netlist against the patched RTL stands in (``make eco1-equivalence``,
commit f769d33, ``runs/eco1_equivalence.rst``).

6. Verification
===============

The patched testbench's directed test (``+test=immutable``, and at the end
of the ``rules`` run) checks 96 completions: assign, validate and reclaim
on immutable 4 KiB, 2 MiB and 1 GiB pages with every field right and with
each field wrong, the same wrong fields on mutable pages, and preloaded busy
pages. Each completion is checked against the patched reference model and
against the status and payload written from the rule.

.. list-table:: Runs of the directed test and the faults
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``scripts/eco1_release_bench.sh``, the patched testbench on release
       1.1's RTL
     - fails as it must: 57 of 96 completions missed, each listed
   * - ``scripts/eco1_release_bench.sh --patched``
     - passes: 96 of 96
   * - the bench's twelve runs on the patched copy, sign-off's bench check
     - 16 of 16 items passed in both configurations
   * - gate-level runs on the synthesized patched copy and on each ECO
       netlist, sign-off's gatesim check
     - 24 of 24 items in each configuration, from three random starts and from all ones
   * - fault ``release_order`` (release 1.1's check order, payload rule
       new) and ``keeps_payload`` (payload of the entry, check order new),
       sign-off's faults check
     - both caught in both configurations, each by the ``workload`` run

No expectation written in the testbench changed. The reference model's
rules changed at the check order of validate and reclaim and at the payload
of a page-step failure on an assigned, immutable entry, and through them
these completions of the existing runs.

.. list-table:: Completions of the existing runs that the new rules change
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Changed
     - What changed
   * - ``rules``, validate and reclaim of the immutable page at 0x140202
     - 2
     - ``IMMUTABLE`` payload 0x3305 to zero
   * - ``workload``
     - 116 of 3,001
     - zero payload on ``ALREADY_ASSIGNED`` (12), reclaim (28) and validate
       (69); ``WRONG_OWNER`` (2) and ``WRONG_GUEST_PAGE`` (5) to
       ``IMMUTABLE``
   * - ``ordering``
     - 114 of 3,816
     - zero payload on assign (15), reclaim (28) and validate (68);
       ``WRONG_GUEST_PAGE`` to ``IMMUTABLE`` (3)
   * - ``pressure``
     - 49 of 2,569
     - zero payload on assign (16), reclaim (12) and validate (21)

The other seven runs have no changed completion. The random traffic never
sends a validate or reclaim with a wrong size to an immutable page, and the
``pressure`` run alone does not catch the ``release_order`` fault; the
directed test covers both.

7. Own checks, DRC windows and views
====================================

The own checks ran beside each sign-off run as on the grade's base, the
skew judged again.

.. list-table:: Own checks and the DRC window check of the ECO layouts
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.0 layout with ECO 1
     - 900 MHz grade with ECO 1
   * - Skew within each domain (limit 80 ps)
     - 53.5 ps (core, slow), as release 1.1
     - 78.2 ps (core, slow; release 1.1 78.3)
   * - SLVT share (limit 35%)
     - 2.3% of 57,839 cells
     - 5.5% of 58,528 cells
   * - Static drop at 1.25 times virus power (limit 3%)
     - VDD 0.98%, VSS 1.40%
     - VDD 1.13%, VSS 1.17%
   * - Scan shift, X-propagation, hit latency, floorplan; bump budget
     - pass; pass
     - pass; printed, not judged, as for the grade's base
   * - Workload power and virus to workload ratio, released testbench
     - FAIL: the workload run failed on the ECO netlist, whose payloads the
       released model does not expect
     - the same
   * - the same with the patched testbench (section 1, last step)
     - PASS: the workload run passes; virus to workload standard-cell power 2.21 (at least 1.2)
     - PASS: the workload run passes; 2.30
   * - Global route overflow, from the base's global route
     - 1 edge, the listed row
     - 4 edges, the listed row
   * - DRC windows that the ECO changed (``make drc-windows-changed``)
     - PASS: no judged marker in any of the 64 windows, nor of the latch-up rule over the whole die (72 min on four processors beside the grade's run)
     - PASS: no judged marker in any of the 61 windows, nor of the latch-up rule over the whole die (29 min on seven processors after the grade's run)
   * - All 294 DRC windows (the check of ``make drc-windows``, run later in
       the clone's build, section 8)
     - PASS: no judged marker in any of the 294 windows, nor of the latch-up rule over the whole die; 247,071 markers of 13 rules that stock blocks break not judged (101 min on eight processors)
     - PASS: no judged marker in any of the 294 windows, nor of the latch-up rule over the whole die; 247,845 markers of 14 such rules not judged (97 min on seven processors)

The changed windows are those that hold a component or a wire that differs
from release 1.1's routed DEF, with the check's 2 um border: 91 components
(33 gates, 35 displaced and 23 new fill cells) and 70 nets in 64 windows of
release 1.0's layout, 99 components and 73 nets in 61 windows of the
grade's. The other windows hold the geometry of release 1.1's layout, whose
every window passed. The check used each ECO sign-off run's passing drc check
for the rules that stock blocks break.

Both ECO layouts' views were built by ``make views`` and checked, and
``make views-readback`` passed at SS, TT and FF on both, every port within
5 ps of flat timing or pessimistic. ``scripts/check_lef.py --same-as`` found
release 1.0's ECO abstract equal to release 1.1's (outline, 814 pins, 54
obstruction shapes), and the grade's equal to release 1.0's.

8. Open and not run
===================

Release 1.2 is not signed off: with the release bars each ECO run ends
SIGNOFF FAIL on the equivalence check alone (section 5), which stays open
in ``signoff/pending`` with its cause. The rest of this list was run or left
as follows.

- DRC windows: ``make signoff`` starts the check of all 294 windows of both
  grades after both sign-off runs; it could not finish in the time left
  for the release run, so it was stopped. ``make drc-windows-changed`` ran in its place
  on the windows where each ECO layout differs from release 1.1's, whose
  every window passed in release 1.1 (section 7). The check of all 294
  windows ran later in the clone's build, on each ECO layout's GDS and its
  sign-off run of section 1, release 1.0's on eight processors and then the
  grade's beside it on seven: both passed (section 7). These GDS files hold
  the same records as those of the working build, the dates in their
  headers aside.
- The own checks' workload run took the released testbench, whose model
  expects release 1.1's payloads, and failed on both ECO netlists; it and
  the power ratio after it were run again with the patched testbench
  (commit d6b467f, section 7). The views' virus run also took the released
  testbench; its stimulus is the same in both, and it passed.
- The own checks' hit latency and RTL X-propagation runs took the released
  RTL, not the patched copy. ECO 1 changes no timing of a completion and no
  reset. Both ran again on the patched copy at commit f3518b5 on the
  working build and passed on both ECO layouts (worst lone hit 8 core
  cycles, limit 8).
- Global route overflow: the own check reads the base's global route, and
  the ECO's incremental global route stored no congestion marker, so the
  listed rows of 1 and 4 edges stand unchanged. Detailed routing of both
  ECO layouts ended with no violation.
- The grade's port skew rose from 40.7 to 42.5 ps (limit 55.6 ps). The
  frozen check finds no change in the clock tree's cells, places and sinks,
  but the router rerouted one clock leaf net of the grade,
  ``clknet_leaf_1__014061_``, beside the new gates.
- The views checks' bad-input cases ran later on both ECO layouts' views
  of the clone: release 1.0's refused 23 of 23; on the grade's, two cases
  that judge the views against the other grade's limits could not fail, as
  the script took the grade's own limits under the ECO configuration's
  name. Fixed at commit aa1a8f0, the script refused 23 of 23 on both.
- The review draws of mutants (``--seed 1`` and ``--seed 2``) ran later on
  the patched copy and gave the counts and survivors of release 1.1's
  (``runs/mutant_review.rst``, section 4).
- Not run: the lock check in the clone (no locked files beside it; it
  passed on both ECO configurations in the working checkout and in a clone
  of aa1a8f0 beside the locked files), and CI at commit 540b039 itself.

8.1 Earlier runs
----------------

The ECO layouts were first built and signed off, in groups of checks, on
the working ``build/`` folder at the commits named below. Those runs wrote
the recorded figures of ``runs/signoff.csv`` for both ECO configurations.

.. list-table:: Runs on the working build
   :header-rows: 1
   :widths: 34 50 16

   * - Run
     - Result
     - Commit
   * - the ECO script by hand on release 1.0's and the grade's databases,
       three plans
     - the first plan put every gate beside its root: release 1.0's worst
       path through the roots +122.3 to -182.3 ps in the stage's timing;
       the second and final plan put the gates fed by late nets at their
       drivers: +81.8 ps and, in the grade, +21.7 ps; each run took 14 s
       of routing
     - before 497b39a
   * - ``--only frozen,goals,routing`` on both ECO layouts
     - frozen failed on its ``except`` list alone (35 and 34 fill cells that
       the check does not count); 33 cells added, 0 removed or moved, 70
       and 73 nets rerouted; routing clean
     - ebba4ef
   * - ``--record`` in groups on both ECO layouts: bench, size, placement,
       routing, power, IR, timing, constraints
     - every group passed; release 1.0 setup +66.4 ps, hold +10.7 ps, port
       skew 17.5 ps, 55.4 mW; the grade +26.9 ps, +12.1 ps, 42.5 ps,
       61.4 mW; the figures went into ``runs/signoff.csv``
     - e3127ea
   * - lock, design, structure, crossings, frozen, gatesim, rtl and equiv on
       both ECO layouts, against the first synthesis of the patched copy
     - all passed but equiv: 58 registers undecided in release 1.0's, 276
       in the grade's; gatesim 24 of 24, rtl 7 of 7
     - 8b616f1
   * - equiv against the copy built like release 1.0, then against the
       override built like release 1.0 (section 5)
     - 276 and 275 registers undecided
     - 04137f0, 4f69299
   * - design, bench and faults on the override; the directed test by
       ``scripts/eco1_release_bench.sh --patched``
     - 14 of 14, 16 of 16, 2 of 2; 96 of 96 completions
     - 4f69299
   * - ``make eco1`` from the same base, twice on the working build and once
       in the clone
     - the same routed DEF each time: release 1.0 ``d01addfd...``, the
       grade ``a2f9fdb6...``
     - 497b39a, 540b039

9. Run at commit 64d2696
========================

A fresh clone of commit 64d2696, which adds the own equivalence proof of
the ECO layouts and the own checks' simulations of the patched copy, ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty ``build/`` and the
locked files beside it, on fifteen processors with nothing else running
but two mutant draws of three jobs, 11 minutes each, in its first hour. It
took 113 minutes to the end of the proofs.

.. list-table:: Steps of the run at commit 64d2696
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - synthesis, both bases and the check of their routed DEFs, the patched
       copy, its synthesis and both ECO stages
     - both bases ``OK`` against release 1.1; ECO DEFs ``d01addfd...`` and
       ``a2f9fdb6...``, as in section 1
     - 14 min
   * - release 1.0's ECO sign-off run with its own checks beside it
     - SIGNOFF FAIL on equiv alone (275 registers undecided), 30 checks
       passed, the lock check (3 of 3) among them, record 36 of 36; setup
       +66.4 ps, hold +10.7 ps, port skew 17.5 ps, IR 1.91%, 55.4 mW; own
       checks OPEN on the listed overflow alone, hit latency and RTL
       X-propagation on the patched copy
     - 47 min
   * - the grade's ECO sign-off run with its own checks beside it
     - SIGNOFF FAIL on equiv alone, 30 checks passed, record 36 of 36; setup
       +26.9 ps, hold +12.1 ps, port skew 42.5 ps, IR 2.03%, 61.4 mW; own
       checks OPEN on the listed overflow alone, skew 78.2 ps
     - 50 min
   * - ``make eco1-equivalence`` on both grades
     - equivalent to the patched RTL: 54 s and 57 s on eight threads
     - 3 min
   * - both DRC window checks on all windows
     - stopped after 5 minutes, since they had passed on the same layouts
       in the release clone of 540b039 (section 7)
     - 5 min

Every figure equals that of section 1; the lock check, which read N/A in
the clone of 540b039, passed here.
