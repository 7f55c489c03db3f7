===========
Release 1.1
===========

1. Release
==========

Release 1.1 carries two speed grades of one block from one checkout: release
1.0 with ``core_clk`` at 1.25 ns, and the 900 MHz grade with ``core_clk`` at
1.111 ns (Mopti-PSE specification, section 9). Its figures come from commit
72e497d and from one ``build/`` folder that was empty at the start of this
work. Every stage of that folder is checked by content against the committed
inputs, so the stages that ran again after a change of their inputs left the
folder as a clean build would. The steps below ran on it.

.. list-table:: Steps of the release
   :header-rows: 1
   :widths: 38 46 16

   * - Step
     - Result
     - Time
   * - ``make eco``
     - release 1.0's routed DEF, SHA-256 ``e740489ab727...``, equal to
       release 1.0's; the ECO found nothing to repair
     - 5 min
   * - ``make GRADE=900 eco``, from an empty grade folder, twice
     - the same routed DEF both times, SHA-256 ``5a402d054...``; the ECO found nothing to repair
     - 5 min each
   * - ``make views``, ``make GRADE=900 views``
     - fourteen views each, all checked; the grade's abstract has release
       1.0's outline, pins and obstructions
     - 28 and 21 min
   * - ``make GRADE=900 views-readback``
     - PASS at SS, TT and FF, every port within 2.2 ps or pessimistic
     - 1 min
   * - ``make GRADE=900 signoff-grade SIGNOFF_FLAGS="-j 8 --record"``
     - SIGNOFF PASS, 28 checks; own checks OPEN on ``route_overflow`` alone
     - 55 min
   * - ``make signoff-grade SIGNOFF_FLAGS="-j 10 --release"``
     - SIGNOFF PASS with the release bars, 29 checks, record 36 of 36; own checks OPEN on ``route_overflow`` alone
     - 42 min
   * - ``signoff run signoff/mopti_pse_900.toml --release``
     - SIGNOFF PASS with the release bars, 29 checks, record 36 of 36
     - 52 min
   * - ``make GRADE=900 drc-windows``, and three more runs of its script
       on the last columns
     - all 294 windows and the whole die judged, no judged marker
     - 96 and 7 min

``make signoff`` runs the two ``signoff-grade`` steps and the DRC window
checks in that order. They were started one by one here, so that the grade's
DRC window check could run beside release 1.0's sign-off. The grade's
release run used sign-off's command directly, since its own checks had run
beside the recorded run of the same layout.

2. The 900 MHz grade
====================

The grade lays out release 1.0's synthesized netlist in release 1.0's
floorplan and pins, with its own constraints (``constraints/grade_900``),
layout settings (``flow/config_900.mk``) and sign-off configuration
(``signoff/mopti_pse_900.toml``, with the locked limits of the grade). Its
layout closure, with the trials at global route, is in
``runs/grade_900.rst``. The changes that release 1.0's files took are these:

* ``constraints/flow.sdc`` reads the core period from a variable that a
  grade's constraints set first, 1,250 ps by default.
* The sign-off settings that both grades share moved to
  ``signoff/mopti_pse.common.toml``.
* The layout hooks hold and place output port buffers, add a buffer to an
  input that the port buffering skips, and copy release 1.0's pins, each
  only when a grade's settings ask for it.
* The own checks, views and their read-back take the period, constraints and
  SRAM power of the grade's limits, and end OPEN where only a listed item
  fails.

Release 1.0's default build gives its routed DEF unchanged, and its views
are byte for byte release 1.0's, but for the GDS (the stream writer's time
stamp), the gzipped virus dump and the drop map's picture. Their content
figures, the drop map's table and every other view, are equal.

3. Sign-off
===========

Both configurations passed the sign-off command.

.. table:: Sign-off runs

   ====================  ================================  ================================
   Figure                Release 1.0                       900 MHz grade
   ====================  ================================  ================================
   Release run           SIGNOFF PASS, 29 checks           SIGNOFF PASS, 29 checks
   Recorded figures      36 of 36 within 2%                36 of 36 within 2%
   Setup, worst (SS)     +66.5 ps (func)                   +26.9 ps (func, bist)
   Hold, worst (FF)      +10.7 ps                          +12.1 ps
   Port skew, core       17.5 ps (limit 62.5)              40.7 ps (limit 55.6)
   Clock slew (TT)       33.2 ps                           31.4 ps
   Static drop           VDD 1.56%, VSS 1.91%              VDD 1.66%, VSS 2.03%
   Power (estimate)      55.39 mW, macros 46.99 mW         61.37 mW, macros 52.01 mW
   DRC, LVS              0 judged markers, LVS clean       0 judged markers, LVS clean
   Mutants               28 of 30, 19 of 20                28 of 30, 19 of 20
   ====================  ================================  ================================

The grade's recorded run printed the lines below, among others. Its record
check had nothing to compare until that run wrote the grade's rows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 524 s
   PASS  bench        16 of 16 items passed, 1190 s
   PASS  slack        54 of 54 items passed, 1240 s
   PASS  coverage     5 of 5 items passed, 1329 s
   PASS  power        4 of 4 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  mutants      2 of 2 items passed, 2504 s
   PASS  clocks       24 of 24 items passed, 3280 s
   SIGNOFF PASS mopti_pse_900: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

4. Own checks
=============

The grade's own checks ran beside its recorded sign-off run and ended
``own_checks: OPEN 1 of 12 judged checks failed, all listed in
signoff/pending (route_overflow)``. The per-bump loads were printed and not
judged: the worst bump carries 7.08 mW at virus power against the 800 MHz
budget of 6.9 mW, and the drop map decides for the grade. Release 1.0's own
checks ran beside its release run. They ended OPEN as well, 12 of 13 passed and ``route_overflow`` failed on its one edge, with the figures of release 1.0: skew 53.5 ps, drop at 1.25 times virus power 0.98% and 1.40%, and a ratio of 2.21.

5. DRC windows
==============

The grade's DRC window check ran the kit's deck on its own GDS beside the
release runs, on five processors at first. Two more runs of
``scripts/drc_windows.py`` took the last columns on the processors that the
runs left (``--windows``); the one started before the grade's release run
had finished took the stock rules of release 1.0's run, which lack
``GATE.S.1``, and was judged again with the grade's. All three were stopped
when the previous session had to land, and each was judged on the windows it
had finished (``--reports``): 239 of the 294 windows, and the latch-up rule
over the whole die, with no judged marker. The set-aside markers were those
of ``GATE.ACTIVE.S.4`` that the kit's cells under them give alone. A fourth
run then took the other 55 windows, those of columns 9 (rows 5 to 20), 12
(rows 3 to 20) and 13, with the whole die again, on twelve processors in 7
minutes, and ended as below. Every window of the grade is judged, with no
judged marker.

.. code-block:: text

   drc_windows: 55 windows of 10 um on 12 processors
   drc_windows: 35048 markers in 14 rules that stock blocks break, not judged
   drc_windows: PASS no judged marker in any of the 55 windows, nor of ACTIVE.LUP.1 over the whole die

Release 1.0's layout is unchanged, and its check ran in full on it for
release 1.0 (``runs/release_1_0.rst``, section 5); it was not run again.

6. Views and read-back
======================

``make GRADE=900 views`` built the fourteen views of the grade and checked
them, and its abstract check passed all 19 items, among them the same
outline, the same 814 pins and the same 54 obstruction shapes as release
1.0's abstract. The read-back passed at every corner. The table gives the
grade's most optimistic port of each figure, model minus flat.

.. table:: Model minus flat timing at the most optimistic port group, 900 MHz grade

   ==================================  =========  =========  =========
   Figure                              SS         TT         FF
   ==================================  =========  =========  =========
   Setup slack at an input             +2.2 ps    +1.8 ps    +1.6 ps
   Hold slack at an input              +1.4 ps    +1.2 ps    +0.9 ps
   Clock to output, earliest           +2.1 ps    +1.7 ps    +1.6 ps
   Clock to output, latest             -0.5 ps    -0.3 ps    -0.0 ps
   ==================================  =========  =========  =========

7. Worst paths
==============

``make GRADE=900 worst-paths`` gives the same worst slack as sign-off in
every mode and corner. The five worst setup endpoints, two of them classes of
register paths and one an AXI4 input, hold no SRAM arc, and the worst hold
endpoints are ``sd_ack`` inputs and scan links. Both tables, each endpoint
with its limit and next step, are in ``runs/grade_900.rst``, section 5.

8. Continuous integration
=========================

CI places the grade on the function step's processors once that step ends,
and runs the grade's floorplan check, placed-design check and early sign-off
there. Each of these passed on the grade's placed design here: the floorplan
and placed checks in under a minute each, and the early sign-off (lock,
placement, exceptions, constraints and SDC) in 11 minutes on four
processors. CI as a whole was not run at this commit before it landed. Its
function step, own-check cases and release 1.0's placed-design steps are
those that passed at commit fabc602, but for the new cases of the own checks
(``scripts/test_scripts.sh``, 7 minutes on three processors here) and the
temporary hash files of the stages.

9. Review items
===============

* Mutant claims: no surviving mutant is proved equivalent. The proof script
  found no difference at the ports within 19 to 80 steps for any survivor,
  and decided none; the documents now say what was run
  (``runs/mutant_proofs.rst``).
* Output port buffers: every output of the grade has a held buffer at its
  pin, and none is left without one. Release 1.0's five outputs without a
  buffer stay, since its layout must not change.
* Global route overflow: release 1.0's row stays. The grade leaves 4 edges
  one track over; with release 1.0's pins one of them lies below the
  keep-out, and in trial 15, before the pins changed, the one edge left was
  the keep-out's South-West corner, as in release 1.0 (``runs/grade_900.rst``,
  section 2).

10. Run and not run
===================

Not run: ``make test-views-checks`` on these views, a full ``make ci`` in a
fresh clone at this commit (its parts, section 8), a sign-off run with ``--seed`` draws,
and a second build of the views to compare their hashes.

11. Open items
==============

* Global route overflow: 1 edge in release 1.0 and 4 in the grade, each one
  track over the derated capacity, in ``signoff/pending``. Detailed routing
  ends with no violation in both.
* DRC windows: sign-off's draws cannot judge every window, a ``tool:`` row;
  the own check stands in, and passed on every window of both grades.
* The grade's skew within the core domain is 78.3 ps against 80 ps.
* Power, drop and macro timing rest on the abstract SRAM models and are
  estimates.
* The surviving mutants, none proved equivalent.
