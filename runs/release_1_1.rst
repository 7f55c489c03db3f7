===========
Release 1.1
===========

1. Release
==========

Release 1.1 carries two speed grades of one block from one checkout: release
1.0 with ``core_clk`` at 1.25 ns, and the 900 MHz grade with ``core_clk`` at
1.111 ns (Mopti-PSE specification, section 9). Release 1.1 is commit
9692949. A fresh clone of that commit, with an empty ``build/``, ran the
steps below, ``make`` beside ``make signoff``, and the figures of this record
come from them. Commits after 9692949 change records, documents and one case of the
views checks (section 10).

.. list-table:: Steps of the release, commit 9692949
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: synthesis and both layouts
     - release 1.0's routed DEF, SHA-256 ``e740489ab727...``, equal to
       release 1.0's; the grade's, ``5a402d054...``, equal to that of its
       two earlier clean builds; neither ECO found anything to repair
     - 15 min
   * - then release 1.0's sign-off run with its own checks beside it
     - SIGNOFF PASS with the release bars, 28 checks, record 36 of 36; own
       checks OPEN on ``route_overflow`` alone
     - 47 min
   * - then the grade's sign-off run with its own checks, and release
       1.0's DRC window check beside it on four processors
     - SIGNOFF PASS with the release bars, 28 checks, record 36 of 36; own
       checks OPEN on ``route_overflow`` alone
     - 41 min
   * - then the grade's DRC window check on eleven processors, beside the
       rest of release 1.0's
     - PASS on both, every window of 294 and the latch-up rule over the
       whole die, no judged marker; ``make signoff`` ended with status 0
       after 223 minutes in all
     - 57 min, and 161 for release 1.0's
   * - ``make`` on four processors, once both layouts were built
     - fourteen views of each grade built and checked, the grade's abstract
       with release 1.0's outline, 814 pins and 54 obstruction shapes; both
       pictures equal to the committed ones
     - 46 min
   * - ``make views-readback``, ``make GRADE=900 views-readback``
     - PASS at SS, TT and FF in both, every port within 5 ps of flat
       timing or pessimistic; the grade's table equal to that of section 6
     - 1 min

The sign-off command of the clone had no locked limits beside it, so both
runs' lock check read N/A and each counted 28 checks. The lock check then ran
alone on each configuration in the working checkout, whose locked files are
those of commit 9692949, and passed 3 of 3 items on each. Every figure that
``runs/signoff.csv`` records came out equal in both runs, but for the die
area, which the record rounds.

``make`` ran beside ``make signoff`` once both layouts were built, since it
then rebuilds no stage. Its views equal those of the working build below
byte for byte, but for the GDS, whose records differ only in the stream
writer's time stamps, the gzipped virus dump, whose content is equal, and
the drop map's picture, whose table is equal.

1.1 Earlier runs
----------------

The same layouts were first built and signed off on one working ``build/``
folder, empty at the start of this work, from commit 72e497d, whose build
inputs commit 9692949 leaves unchanged but for the order of the steps of
``make signoff``.

.. list-table:: Steps on the working build, commit 72e497d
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

These steps were started one by one, so that the grade's DRC window check
could run beside release 1.0's sign-off. The grade's release run used
sign-off's command directly, since its own checks had run beside the
recorded run of the same layout. Its recorded run wrote the grade's rows of
``runs/signoff.csv``, which every later run's record check compares.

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

Both configurations passed the sign-off command with the release bars in
``make signoff`` of the release clone. The table gives that run's figures,
which equal those of the earlier runs.

.. table:: Sign-off runs, commit 9692949

   ====================  ================================  ================================
   Figure                Release 1.0                       900 MHz grade
   ====================  ================================  ================================
   Release run           SIGNOFF PASS, 28 checks           SIGNOFF PASS, 28 checks
   Lock, run alone       PASS, 3 of 3                      PASS, 3 of 3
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

The grade's run in the release clone printed the lines below, among others.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 543 s
   PASS  slack        54 of 54 items passed, 993 s
   PASS  bench        16 of 16 items passed, 1411 s
   PASS  power        4 of 4 items passed, 1502 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 2153 s
   PASS  mutants      2 of 2 items passed, 2343 s
   PASS  clocks       24 of 24 items passed, 2426 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS mopti_pse_900: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

The grade's recorded run on the working build, which wrote its rows of
``runs/signoff.csv``, had passed 28 checks as well, with the lock among them
and the record check not applicable.

4. Own checks
=============

Each configuration's own checks ran beside its sign-off run in the release
clone, on three processors. The grade's ended ``own_checks: OPEN 1 of 12
judged checks failed, all listed in signoff/pending (route_overflow)``, with
skew 78.3 ps against 80 ps, drop at 1.25 times virus power of 1.13% and
1.17%, and a ratio of 2.30. The per-bump loads were printed and not judged:
the worst bump carries 7.08 mW at virus power against the 800 MHz budget of
6.9 mW, and the drop map decides for the grade. Release 1.0's own checks
ended OPEN as well, 12 of 13 passed and ``route_overflow`` failed on its one
edge, with the figures of release 1.0: skew 53.5 ps, drop at 1.25 times
virus power 0.98% and 1.40%, and a ratio of 2.21. Both summaries equal those
of the working build.

5. DRC windows
==============

In the release clone, ``make signoff`` ran the DRC window check of each
configuration on its own GDS, with the stock rules of that configuration's
passing run. Both ended as below. The set-aside markers are those of
``GATE.ACTIVE.S.4`` and, in release 1.0, ``GATE.S.1`` that the kit's cells
under them give alone. Release 1.0's check comes first.

.. code-block:: text

   drc_windows: 294 windows of 10 um on 4 processors
     GATE.ACTIVE.S.4: markers that the kit's cells under them give alone, as placed, not judged
     (AO211x2_ASAP7_75t_SL, AO21x1_ASAP7_75t_L, DECAPx2_ASAP7_75t_R, INVx1_ASAP7_75t_R and more)
     GATE.S.1: markers that the kit's cells under them give alone, as placed, not judged
     (AND2x2_ASAP7_75t_R, AND4x1_ASAP7_75t_R, AO21x1_ASAP7_75t_R, AO21x2_ASAP7_75t_L and more)
   drc_windows: 247036 markers in 13 rules that stock blocks break, not judged
   drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die
   drc_windows: 294 windows of 10 um on 11 processors
     GATE.ACTIVE.S.4: markers that the kit's cells under them give alone, as placed, not judged
     (AND2x2_ASAP7_75t_L, AND3x1_ASAP7_75t_SL, AO211x2_ASAP7_75t_SL, AO331x2_ASAP7_75t_SL and more)
   drc_windows: 247755 markers in 14 rules that stock blocks break, not judged
   drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

Release 1.0's check ran on four processors beside the grade's sign-off run,
so its windows shared three of them and it took 161 minutes, ending
``make signoff`` 223 minutes after it started. The grade's took 57 minutes
on eleven. ``scripts/drc_windows.py`` gives each window a fixed processor,
so a fourth processor that the whole-die run frees is left idle; a pool
that hands out free processors would end the command sooner.

On the working build, the grade's check had first run in four pieces: the
make target and two more runs of ``scripts/drc_windows.py`` on the last
columns (``--windows``), stopped when that work had to land and
judged on the windows they had finished (``--reports``), 239 windows, and a
fourth run on the 55 windows left, in 7 minutes on twelve processors. None
gave a judged marker.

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
there. CI passed in 977 s (16 min) at commit 87670b5, whose CI and build
inputs commit 9692949 keeps, but for the order of the steps of
``make signoff``, which CI does not run. ``make ci`` then ran in a fresh
clone of commit 90a1b87 with an empty ``HOME``, on the eleven processors
that the release's DRC window check left free, and passed all 11 steps in
1,637 s. With fewer than fifteen processors the steps run one after the
other, so that figure does not measure the 20-minute aim.

.. code-block:: text

   step         result   start s   time s
   function     ok           127      234
   place        ok             1      126
   own-checks   ok           361      376
   early        ok           789      383
   place-900    ok          1172       84
   early-900    ok          1270      367
   total        1637 s
   ci: 11 passed, 0 failed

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

Run beyond the steps of section 1: ``make test-views-checks`` on release
1.0's views in the release clone, 23 of 23 bad inputs refused. On the
grade's views, its reset read-back case could not build its bad netlist,
since it named release 1.0's instance of the ``fk_ready`` port buffer, and
the run failed. The case now finds that buffer by its input (commit
90a1b87), and ``make GRADE=900 test-views-checks`` then refused 23 of 23 on
the grade's views of the working build, which equal the clone's.

Not run: a sign-off run with ``--seed`` draws, and CI at commit 9692949
itself (section 8).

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
