===========
Release 1.5
===========

1. Release
==========

Release 1.5 mends three defects of release 1.4's head copies and lays out
both speed grades once from the mended RTL, with release 1.4's floorplan,
settings and scripts unchanged. The layouts are signed off with
``signoff/mopti_pse.toml`` and ``signoff/mopti_pse_900.toml``. Release 1.4's
repair, which lets no read follow a transition's commit, is kept.

2. Defects and repair
=====================

Release 1.4 kept 16 head copy slots for the 48 tracker entries. An assign
took its slot at allocation, a reclaim only when its first head step
replayed after the flush, and an entry in ``HOLDER`` kept its slot until its
holder was released. Four reclaims that held the ways of one set, and
sixteen assigns that held every slot while they waited for the first of
those reclaims, therefore waited for each other for ever. Free slots went
to the lowest waiting tracker index, and new commands take the lowest free
entries, so a waiter in a high entry could be passed without bound. And
with at most 16 transitions holding copies, the misses of assigns and
reclaims retired at the rate of depth 16 at depth 48.

Each tracker entry now keeps its own two 91-bit copies, one of the 1 GiB
head and one of the 2 MiB head, and a count step reads the copy of its own
tracker index (interface specification, sections 4.2, 7.2 and 8.1;
microarchitecture, section 2). No transition waits for a copy, so the slot
pool, its owners and the parking of new commands are gone. What a copy
holds, when it is loaded and how a count step takes it are those of
release 1.4. Synthesis gave 67,878 cells, 22,581 of them registers, and an
area of 18,856 um2 with the macros (release 1.4: 60,149 cells and 17,103
registers).

.. list-table:: Tests of the repair (seed 1, Verilator)
   :header-rows: 1
   :widths: 24 16 30 30

   * - Test
     - Run
     - Release 1.4's RTL (commit 31b5633)
     - Release 1.5's RTL (commit f66873f)
   * - ``copy_deadlock``: four reclaims hold the ways of set 0x35, then
       sixteen assigns whose 1 GiB heads lie in that set
     - start of ``misses``, and alone
     - FAIL: ``0 of the 4 reclaims and 16 assigns completed within 20000
       core cycles``
     - PASS: all twenty complete ``OK`` within 3,309 core cycles
   * - ``copy_wait_bound``: 800 assigns back to back, each in its own
       1 GiB region, memory at 160 core cycles; no assign may be passed by
       more than 2 x ``TRACKER_DEPTH`` later completions
     - start of ``misses``, and alone
     - FAIL: ``assign 32 (seq 36) waited 25660 core cycles and was passed
       by 752 later commands, the bound is 96``
     - PASS: at most 31 (assign 598), longest wait 2,253 core cycles
   * - ``copy_miss_rate``: reads on AR over reads 480 to 2160 of that
       stream, at most 5.508 core cycles a read (release 1.3)
     - start of ``misses``, and alone
     - FAIL: ``one read every 10.667 core cycles``
     - PASS: one read every 5.288 core cycles

The bound of 96 follows from the interface specification: at most
``TRACKER_DEPTH`` transitions are in flight, and a ready completion waits
for at most ``TRACKER_DEPTH - 1`` others (section 7.2). The figure 5.508 of
release 1.3's RTL is quoted from the measurement that found the defect and
was not measured again here. On release 1.4's RTL the ``misses`` run stops
at its first test, so its later tests did not run there.

The bench's count of copies follows the RTL and is now ``TRACKER_DEPTH``.
``copy_slots`` serves slots 0 to 45 with its holders moved to other
regions, and ``core_cut`` e still cuts all 48 entry indexes in three rounds.
Two cases test a wait for a copy that no longer exists and now print that
they did not run: ``copy_wait``, and the part of ``core_cut`` d that filled
the tracker with assigns waiting for a copy before the core reset. Their
checks are unchanged and would run at a depth with fewer copies than
entries. Nothing replaces the full tracker at that reset. Fault
``head_copy_frames`` was rebased on the new capture lines.

The twelve bench runs pass in Verilator in 23.0 s one after another with
the new tests in the ``misses`` run (the bench's limit is 40 s).

3. Layouts
==========

Both grades were laid out once from commit f66873f with release 1.4's
floorplan, settings and scripts, on eight threads in the working build,
each in about ten minutes. Global placement asked for densities of 0.70
and 0.66 and was given the uniform density of 0.75 by the placer::

    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    Automatically adjusting to uniform density 0.7500.

A trial of the grade at release 1.0's density setting, in a worktree of its
own, gave the same final global route and worst slack as the grade's
layout, so the grade's setting was kept.

.. table:: Layouts of release 1.5 against release 1.4's second layouts

   ================================  ==============  ==============  ==============  ==============
   Figure                            1.0, rel. 1.4   1.0, rel. 1.5   900, rel. 1.4   900, rel. 1.5
   ================================  ==============  ==============  ==============  ==============
   Placed cells (sign-off)           74,710          85,163          74,947          not yet run
   Overflow after global route       82 edges        16 edges        30 edges        295 edges
   Detailed routing violations       0               0               0               0
   Setup, worst mode at SS           +55.0 ps        +43.4 ps        +24.2 ps        +28.9 ps
   Hold, worst corner                +10.4 ps        +8.9 ps         +10.3 ps        +9.4 ps
   ================================  ==============  ==============  ==============  ==============

The grade's timing figures come from ``signoff run --only
slack,electrical`` on its layout, which passed both checks. The grade's
overflow lies mostly at the pin edge and the West edge of the West data
column (x 70 to 100 um, y 100 to 140 um), where release 1.4's grade had its
overflow too. Both layouts place 74.7% of the core, above the floorplan
check's ceiling of 70%, since the outline is frozen (specification, section
5.1). The three items are listed in ``signoff/pending``.

4. Sign-off of release 1.0's layout
===================================

The whole sign-off run of release 1.0's layout, ``make signoff-grade
SIGNOFF_FLAGS=--record``, ran at commit 17cad46 in the working checkout, in
about 103 min on eight jobs. Its own checks ran again afterwards at the
same commit on three processors, because the first pass ran out of disk
space while two simulation dumps were written at once. It ended::

    PASS  faults       8 of 8 items passed, 2440 s
    SIGNOFF OPEN mopti_pse (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

.. table:: Sign-off of release 1.0's layout

   =====================================  ====================  ====================
   Figure                                 Release 1.4 (second)  Release 1.5
   =====================================  ====================  ====================
   Setup at SS (func / bist)              +55.0 / +59.5 ps      +43.4 / +43.7 ps
   Hold at FF                             +10.4 ps              +8.9 ps
   Port skew at port registers            31.8 ps               32.5 ps
   Static drop VDD / VSS                  1.57 / 1.91%          1.56 / 2.01%
   Power, virus run                       58.0 mW               59.6 mW
   Logic cells / placed cells             59,930 / 74,710       67,502 / 85,163
   Cell area                              12,196 um2            14,747 um2
   Equivalence, RTL match, gatesim        6/6, 7/7, 24/24       6/6, 7/7, 24/24
   Coverage, lines / branches             99.84 / 99.81%        99.84 / 99.81%
   Mutants, all / control                 27/30, 19/20          27/30, 19/20
   Faults caught                          8 of 8                8 of 8
   Validate hit interval                  2.000 cycles          2.000 cycles
   Miss interval at N = 48                3.543 cycles          3.543 cycles
   Workload, seed 1                       54,280 cycles         54,280 cycles
   =====================================  ====================  ====================

The goals check is open on the miss target alone, as in every release.
The survivors are mutants 0, 5 and 8, as before, and 100, in place of 101:
``operand_here`` of entry 24 stuck at 0 in the logic of ``hold_set``, which
the operand arm never writes. It was neither proved equivalent nor answered
with a test in this release. The port skew's worst register is now a head
copy register (``g_copy[7].held_2m[55]``).

.. table:: Own checks of release 1.0's layout

   ================  ===========================================================
   Check             Result
   ================  ===========================================================
   clock_skew        PASS, 69.4 ps (core_clk func, slow), limit 80 ps
   slvt_share        PASS, 2.2% of 85,163 cells
   power_ratio       PASS, 2.241
   ir_map            PASS, VDD 1.20%, VSS 1.39% at 1.25 times virus power
   ir_budget         FAIL, VDD (25, 125) 7.20 mW against 6.9 mW (listed)
   floorplan         FAIL, placed utilization 74.7% against 70% (listed)
   route_overflow    FAIL, 16 edges (listed)
   others            PASS: virus and workload power, scan shift, both X checks,
                     hit latency of 8 cycles
   ================  ===========================================================

5. The 900 MHz grade
====================

The grade's whole sign-off run, with its own checks beside it, started at
commit 17cad46 in a clean worktree on the same build after release 1.0's
run had ended, and had not ended when this record was written. Its
figures above come from the slack and electrical checks alone.

6. Not run
==========

The DRC window check of either layout and the hand-off views and their
read-back for release 1.5 were not run. Both layout pictures were drawn
from release 1.5's layouts.
The 5.508 cycles of release 1.3 were not measured again. ``copy_wait`` and
the waiting part of ``core_cut`` d print that they did not run, and nothing
fills the tracker at that case's core reset any more. Mutant 100 survives
unanswered. No trial was run for the bump at (25, 125) or for the grade's
overflow beyond the density setting.
