===========
Release 1.3
===========

1. Release
==========

Release 1.3 mends five defects of release 1.2's RTL and lays out both speed
grades anew from it: release 1.0's layout with ``core_clk`` at 1.25 ns and
the 900 MHz grade with it at 1.111 ns, in the same outline, pins, keep-out,
macros, grid and bumps. The RTL now holds functional ECO 1 itself, so no
functional ECO follows the layout. The layouts are signed off with
``signoff/mopti_pse.toml`` and ``signoff/mopti_pse_900.toml``.

2. Repairs and their tests
==========================

Each defect has a test in the bench, run at the end of a bench run that
sign-off already holds, and a fault in ``tests/faults/`` that undoes its
repair, which sign-off's faults check plants. The RTL before the repairs is
that of commit b388942 (release 1.2's RTL with ECO 1 in ``rtl/``). Each test
was run alone in the simulator on that RTL and on the repaired RTL of commit
1f2fafb, and the twelve bench runs in Verilator.

.. list-table:: Tests of the repairs
   :header-rows: 1
   :widths: 20 14 36 30

   * - Defect
     - Test, run
     - Before the repair (b388942)
     - After (1f2fafb)
   * - A core reset cuts an assign or reclaim after its page write
     - ``core_cut``, end of both ``resets`` runs
     - FAIL, 429 errors, first ``assign of page 0000340c06 had committed
       before the core reset, but never wrote head 000000340c000``, then
       ``test expects status 04, seen 00`` for the 2 MiB assign
     - PASS: the assign cut after its page write, the reclaim cut after its
       unassigned write, an assign cut between its count writes at
       ``TABLE_BASE`` 0x80_0000, and 80 assign and about 108 reclaim cuts,
       one at every core cycle from acceptance to completion
   * - An error response to a head read after the page write
     - ``count_errors``, end of ``rules``
     - FAIL, 297 errors, first ``completed with MEMORY_ERROR after an error
       response to a head step after its commit``
     - PASS, with SLVERR and DECERR on both heads, for assign and reclaim, and
       a random run with 5% read errors. Its first run found that a 1 GiB
       count step still completed after an error; the repair commit holds
       the mend
   * - A reclaim waits without bound for the shootdown port
     - ``sd_order``, end of ``shootdown``
     - FAIL: R shot down at place 302 of 302, and completed 16,710 ns after
       R0's shootdown rose, beyond the bound of 6,327 ns
     - PASS: R second, 2,595 ns after R0 rose; all 302 shootdowns in the
       order of their busy writes
   * - A finished command waits without bound for the completion queue
     - ``cpl_order``, end of ``ordering``
     - FAIL: a completion waited for 1,434 that became ready after it, and
       20,157 core cycles
     - PASS: at most 42, 40 and 20 later commands overtook one with
       ``cpl_ready`` high in 6, 10 and 25% of cycles; worst waits 1,111,
       632 and 247 core cycles
   * - A fabric reset just after ``sd_valid`` falls
     - ``fabric_cut``, end of both ``resets`` runs
     - FAIL: 14 of 247 cuts after a time-out and 24 of 244 after every
       acknowledgement ended as section 10.2 does not allow, such as
       ``fk_valid rose ... while agent 1 had not acknowledged`` and
       ``SD_ABORTED names agents 8289``
     - PASS: after a time-out 171 ``SD_TIMEOUT`` and 82 ``SD_ABORTED``
       naming agent 1; after every acknowledgement 177 ``OK`` and 93
       ``SD_ABORTED`` with payload 0; 49 cuts before and after ``sd_valid``
       rises with ``AGENT_MASK`` 0x5A5A

Planted faults: each of the five patches in ``tests/faults/`` that undoes a
repair was applied to a copy of the repaired RTL and caught by the run
named above, in the simulator and in Verilator, and sign-off's faults check
passed 7 of 7, with the two halves of ECO 1 (section 5).

The twelve bench runs take about 34 s together in Verilator, within the 40 s
that sign-off allows.

3. Miss throughput at the port
==============================

The locked goal now reads the miss interval with the testbench memory
answering 160 core cycles after ``axi_arvalid`` rises, the requirement's
round trip. The misses run times that stream from the rise of
``axi_arvalid``, and gives the same figure as when it counted from the
handshake, since the memory takes every read at once.

.. table:: Miss interval with memory at 160 cycles after AR

   ======  ==============  ==============  ===============================
   N       Target 160/N    Measured        Run
   ======  ==============  ==============  ===============================
   48      3.33 cycles     3.543 cycles    sign-off bench, section 5
   16      10.0 cycles     10.419 cycles   ``misses`` in the simulator, on
                                           a copy of the RTL and bench at
                                           depth 16
   ======  ==============  ==============  ===============================

The goal reads 170.06 against 160 and stays open in ``signoff/pending``. A
miss holds its tracker entry for the engine's own share P, about 10 core
cycles, on top of the round trip, so N entries give one miss every
(160 + P)/N cycles. The target needs an entry held no longer than the round
trip itself.

4. Layouts
==========

Synthesis of the repaired RTL gave 51,752 cells, 13,819 of them registers
(release 1.2's RTL gave 47,093 and 13,176 in the same synthesis on this
machine). Both grades were then laid out with release 1.1's floorplan and
settings, unchanged, on eight threads, in the working build.

.. table:: Layouts of release 1.3

   ==========================  ================  ================
   Figure                      Release 1.0       900 MHz grade
   ==========================  ================  ================
   Placed cells                62,132            see section 5
   Cell area                   17,773 um2        17,901 um2
   Setup, flow's final report  +36.2 ps          +50.3 ps
   Hold, flow's final report   +8.1 ps           +9.0 ps
   Global route overflow       3 edges           9 edges
   Detailed route violations   0                 0
   Repair stage                nothing to do     nothing to do
   ==========================  ================  ================

A draft of the repairs, in which a reset still reached every field of the
tracker entries' clock-gated group and the write response reached the reset
state, was laid out first in a scratch clone: +32.6 and +20.8 ps in the
flow, +35.8 and +28.9 ps at sign-off's slack check, and 36 and 59 overflow
edges. Its synthesis reported 51,881 cells. Which change of the final RTL
gave the lower overflow was not studied. The layouts above come from the
RTL of commit 1f2fafb.

The overflow edges lie beside the upper central data bank, and in the grade
also below the upper tag banks (``signoff/pending``). No trial of the
floorplan or settings was run on them.

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on the working build at commit
b951e32, with the layouts of section 4 already built: release 1.0's
sign-off run with its own checks beside it (57 min), then the grade's
(51 min), then the DRC window checks of both side by side (section 6).

.. list-table:: Sign-off runs
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.0 (``signoff/mopti_pse.toml``)
     - 900 MHz grade (``signoff/mopti_pse_900.toml``)
   * - Verdict
     - SIGNOFF OPEN, 28 passed; open: goals
     - SIGNOFF FAIL, 27 passed; failed: mutants; open: goals
   * - Setup at SS (func, bist)
     - +47.1 ps
     - +60.5 ps
   * - Hold at FF
     - +12.4 ps
     - +8.9 ps
   * - Port skew
     - 16.4 ps (limit 62.5)
     - 37.3 ps (limit 55.6)
   * - Static drop, VDD and VSS
     - 1.55% and 1.94% (limit 2.4%)
     - 1.67% and 2.04%
   * - Power of the virus run
     - 56.4 mW, macros 47.0
     - 63.0 mW, macros 52.0
   * - Placed cells
     - 62,132
     - 63,926
   * - Equivalence, RTL match, gate-level runs
     - 6 of 6, 7 of 7, 24 of 24
     - the same
   * - Coverage
     - lines 99.83%, branches 99.81%
     - the same
   * - Mutants
     - 27 of 30 and 19 of 20 (control)
     - no verdict, see below
   * - Faults
     - 7 of 7 caught
     - 7 of 7 caught
   * - Goals
     - hit interval 2.0; miss interval times depth 170.06 against 160,
       open
     - the same

Lines of the goals check::

    OPEN  goals        2 of 3 items passed, 0 s
            fail miss_interval_times_depth: 170.06 (at most 160) [open: not met: ...]

The only uncovered RTL lines are ``rtl/pse_tracker.sv`` 366 and 367, the
second entry of the shootdown queue in a cycle when two reclaims become
ready together, which the bench never brings about.

Release 1.0's mutant survivors::

    survivor 0 (all): rtl/pse_flush_seq.sv:84: '~core_rst' stuck at 1, in the logic of u_core.u_tracker.sd_req_ready
    survivor 5 (all): rtl/pse_mbist.sv:117: u_mbist.state[0] stuck at 1 in 'state == M_MARCH', ...
    survivor 19 (all): rtl/pse_tracker.sv:544: u_core.u_axi_master.done_final inverted in 'done_here && done_final', ...
    survivor 101 (control): rtl/pse_tracker.sv:682: u_core.u_tracker.g_entry[24].operand_here stuck at 0 ...

Survivor 19 sits in the exit of an entry that a core reset kept, which no
bench case reached at entry 7. Bench case ``core_cut`` d (commit 6bd5a02)
cuts every entry between its commit and its head writes at once. It fails
on that mutant in the simulator and on the RTL as the mutant check builds
it, and passes without it. Survivor 101 leaves a field that the operand arm
never writes, so it looks equivalent, but it is not proved.

The grade's mutant check failed before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 1853 s
            error run: with no mutant on, run test=resets of mopti_pse_tb does not pass on the RTL as Yosys reads it: BENCH FAIL

Its bench build read the testbench files from the working copy while case
``core_cut`` d was being written into them, and the case failed in that
state (``1 2 MiB heads were written before every command had committed``).
Release 1.0's run had ended its bench and mutant checks before the edit.
The committed case passes the same clean runs (resets at seed 1 and 3) on
the grade's build of the mutant RTL, in 5.8 and 5.1 s. ``signoff run
signoff/mopti_pse_900.toml --only bench,mutants`` on the committed bench
(commit 6bd5a02, three jobs beside the DRC window checks) then passed::

    PASS  bench        16 of 16 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 1053 s

with 28 of 30 mutants caught (93.3%, at least 85) and 19 of 20 of the
control logic. The survivors are 0, 5 and 101 of the list above; 19 is
caught.

A whole sign-off run of the grade, ``signoff run signoff/mopti_pse_900.toml``
with eight jobs at commit ce21dea (the committed bench, the same layout),
then ended::

    PASS  mutants      2 of 2 items passed, 2524 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1115 s
    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF OPEN mopti_pse_900 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

with the same timing, drop and power figures as the first run.

6. Own checks, views and DRC windows
====================================

The own checks ran beside each sign-off run, on three processors.

.. table:: Own checks

   ================  ==================================  ==================================
   Check             Release 1.0                         900 MHz grade
   ================  ==================================  ==================================
   clock_skew        47.8 ps (core, slow), limit 80      53.5 ps (core, slow)
   slvt_share        1.5%                                5.9%
   ir_map            VDD 0.77%, VSS 1.12% at 1.25 x      VDD 1.06%, VSS 1.19%
   power_ratio       2.05                                2.06
   ir_budget         6.68 mW at the worst bump, 6.9      not judged (INFO), 8.17 mW
   scan_shift        16 chains, 13,819 flops             the same
   xprop_rtl, _net   pass                                pass
   hit_latency       8 core cycles, one lone hit         the same
   route_overflow    FAIL, 3 edges (listed)              FAIL, 9 edges (listed)
   verdict           OPEN, 1 of 13 failed, listed        OPEN, 1 of 12 judged, listed
   ================  ==================================  ==================================

``make views`` built the fourteen hand-off views of each grade on four
processors beside the sign-off runs, and every check of them passed; the
grade's abstract has release 1.0's outline, 814 pins and 54 obstruction
shapes. ``make views-readback`` passed at SS, TT and FF in both grades,
every port within 5 ps of flat timing or pessimistic, and ``make
test-views-checks`` saw 23 of 23 bad inputs refused in each.

``make signoff`` then ran both DRC window checks side by side, release
1.0's on seven processors and the grade's on eight, in 63 min. Both passed
on all 294 windows and the latch-up rule over the whole die::

    drc_windows: 247684 markers in 13 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

and for the grade 249,923 markers in 14 such rules, with the same verdict.
``make signoff`` ended with status 2, from the grade's sign-off run::

    signoff: exit status of release 1.0 0, its DRC windows 0, grade 900 2, its DRC windows 0

CI's own checks of the placed design were run on the working build:
``make equivalence`` proved the placed netlist equal to the RTL in 28 s,
and ``make check-floorplan check-placed`` passed.

7. Open and not run
===================

* The miss goal is open (section 3), so no run with the release bars was
  made: it would fail on that listed item.
* Route overflow of 3 and 9 gcell edges is listed; no floorplan or setting
  trial was run on this netlist.
* The bench never makes two reclaims ready in one core cycle, so the tie
  rule of the shootdown order and the second entry of its queue are
  untested (the two uncovered lines). ``sd_order`` rests on the lowest free
  entry being allocated, and case ``core_cut`` d on the cache's victim
  choice; both fail loudly if that changes.
* ``cpl_order`` and the bound of ``sd_order`` allow for the completion
  path's 17 words and the crossings' cycles, which the specification does
  not state.
* ``fabric_cut`` checks resets up to 2 ns after ``sd_valid`` falls and, in
  part (c), none before the request itself.
* Mutant survivors 0 and 101 look equivalent (a ready during a core reset,
  and an arm that never writes the field), and 5 lies in the BIST march
  state. None is proved.
* ``.ci/run`` passed in a fresh clone of commit 3c4300d with an empty
  ``build/`` and an empty HOME on fifteen processors: 11 steps of 11, in
  1,243 s. That clone had no locked files beside it.
* The depth-16 figure of section 3 comes from a copy of the RTL and bench
  with the depth changed, outside the repository.
