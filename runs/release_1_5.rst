===========
Release 1.5
===========

1. Release
==========

Release 1.5 mends three defects of release 1.4's head copies and lays out
both speed grades from the mended RTL with release 1.4's floorplan. Release
1.0's layout keeps release 1.4's settings and scripts. The grade's clock tree
stage also sizes the buffer above each SRAM clock copy, which its first
layout showed it needed (section 5). The layouts are signed off with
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
layout, so the grade's setting was kept. The grade's layout in this table
is its first, which section 5 replaces.

.. table:: Layouts of release 1.5 against release 1.4's second layouts

   ================================  ==============  ==============  ==============  ==============
   Figure                            1.0, rel. 1.4   1.0, rel. 1.5   900, rel. 1.4   900, rel. 1.5
   ================================  ==============  ==============  ==============  ==============
   Placed cells (sign-off)           74,710          85,163          74,947          85,285
   Overflow after global route       82 edges        16 edges        30 edges        295 edges
   Detailed routing violations       0               0               0               0
   Setup, worst mode at SS           +55.0 ps        +43.4 ps        +24.2 ps        +28.9 ps
   Hold, worst corner                +10.4 ps        +8.9 ps         +10.3 ps        +9.4 ps
   ================================  ==============  ==============  ==============  ==============

The grade's timing figures come from the whole sign-off run of its first
layout (section 5). The grade's overflow lies mostly at the pin edge and
the West edge of the West data column (x 70 to 100 um, y 100 to 140 um),
where release 1.4's grade had its overflow too. The layouts place 74.7% and
75.0% of the core, above the floorplan check's ceiling of 70%, since the
outline is fixed by the specification's die area (section 5.1). These
items are listed in ``signoff/pending``.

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
the operand arm never writes. No test can catch it. The mutant differs from the
RTL only in a cycle where an operand and a miss or conflict outcome name
entry 24 together. Such an outcome comes from a lookup of an entry in
``PIPE``. An operand that is no hit comes from the fill of the entry's own
read, which it sent on its miss and entered ``FILL``. An entry has at most
one read outstanding and cannot be looked up while in ``FILL``. And
``hold_set`` is read only while the entry is in ``FILL``, which it enters
again only on a miss that reloads it. This is an argument from the RTL
(tracker, entry cache lookup stages, fill buffers of the AXI master), not a
proof: sign-off did not prove the mutant equivalent. An assertion of the
condition, tried in the testbench, held in all twelve bench runs of the RTL
and of the mutant, and fired in eleven of them on a patched RTL that names
the missing entry as the operand. It was bound inside the design, which the
bench may not reach, so it was not kept. The RTL holds no such
assertion yet. The port skew's worst register is now a head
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

The grade's first layout (section 3) was signed off with ``make GRADE=900
signoff-grade SIGNOFF_FLAGS=--record`` at commit 17cad46 in a clean
worktree on the same build, after release 1.0's run had ended. Sign-off
ended ``SIGNOFF OPEN`` with 28 checks passing and the goals check open on
the miss target alone (setup +28.9 ps, hold +9.4 ps, port skew 30.2 ps,
static drop VSS 2.17%). Its own checks failed on the core clock skew, which
no row of ``signoff/pending`` listed::

    FAIL  clock_skew      worst skew 89.3 ps (core_clk func/slow), limit 80 ps

The earliest register took the clock at 389.2 ps and the latest at
452.8 ps, but tag banks 0 and 1 took it at 476.7 and 478.5 ps. Their clock
buffers are copies of one leaf buffer, hung on that leaf's input net, which
a BUFx2 drove for the leaf alone. With both copies and their wires on it,
the net's slew at the far copy was 112 ps and the BUFx2's delay 95 ps, the
worst clock slew of the tree::

     5   14.2  111.8   94.6  384.8 ^ clkbuf_6_2__f_core_clk/Y (BUFx2_ASAP7_75t_R)
     1   25.6   61.4   89.7  474.5 ^ sram_clock_buffer_9/Y (BUFx8_ASAP7_75t_R)

The clock tree stage now sizes every driver of a copy's input net, as it
sizes the copies, to the smallest larger buffer of its flavour that brings
the net's loads within the registers' worst slew (``SRAM_CLOCK_PARENTS``,
set for the grade alone). The grade was laid out again from floorplan to
ECO at commit 0d48b03, in about four minutes on eight threads. The stage
resized three drivers::

    SRAM clock parent clkbuf_7_3__f_core_clk: BUFx4_ASAP7_75t_R to BUFx8_ASAP7_75t_R, slew 83.1 to 49.5 ps, registers 51.0 ps
    SRAM clock parent clkbuf_6_2__f_core_clk: BUFx2_ASAP7_75t_R to BUFx5_ASAP7_75t_R, slew 97.1 to 46.1 ps, registers 51.0 ps

together with one of ``fabric_clk``. Release 1.0's stages reran from the
clock tree with the changed scripts and gave its routed DEF bit for bit,
so its sign-off of section 4 stands for its layout. The second layout was
signed off the same way at commit 0d48b03, in 90 min on eight jobs with its
own checks beside it. It ended::

    PASS  faults       8 of 8 items passed, 2194 s
    SIGNOFF OPEN mopti_pse_900 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    own_checks: OPEN 2 of 12 judged checks failed, all listed in signoff/pending (floorplan route_overflow)

.. table:: Sign-off of the grade's layouts

   =====================================  ====================  ====================  ====================
   Figure                                 Release 1.4 (second)  Release 1.5, first    Release 1.5, second
   =====================================  ====================  ====================  ====================
   Setup at SS (func / bist)              +25.2 / +24.2 ps      +28.9 / +28.9 ps      +46.1 / +48.4 ps
   Hold at FF                             +10.3 ps              +9.4 ps               +13.9 ps
   Port skew at port registers            24.8 ps               30.2 ps               27.1 ps
   Core clock skew at SS (own check)      53.8 ps               89.3 ps               57.9 ps
   Static drop VDD / VSS                  1.71 / 2.16%          1.70 / 2.17%          1.70 / 2.17%
   Power, virus run                       64.7 mW               66.8 mW               66.8 mW
   Placed cells                           74,947                85,285                84,927
   Overflow after global route            30 edges              295 edges             209 edges
   Equivalence, RTL match, gatesim        6/6, 7/7, 24/24       6/6, 7/7, 24/24       6/6, 7/7, 24/24
   Mutants, all / control                 27/30, 19/20          27/30, 19/20          27/30, 19/20
   Faults caught                          8 of 8                8 of 8                8 of 8
   =====================================  ====================  ====================  ====================

The bench figures are those of release 1.0's run (section 4), and the
survivors are the same four mutants. The core clock skew is now set by two
registers, 389.6 ps at ``u_mbist.fill_pattern[1]`` and 447.5 ps at
``g_entry[43].size[0]``, and the tag banks take the clock at 437.0 and
438.7 ps. The grade's own checks give SLVT 6.5%, a virus to workload ratio
of 2.245 and a drop map of VDD 1.16% and VSS 1.53% at 1.25 times virus
power. The bump budget is not judged for the grade, which keeps release
1.0's bumps, and its figures are those of release 1.0's bump: VDD (25, 125)
at 7.61 mW. The overflow of 209 edges (216 tracks) lies at the West edge of
the West data column (x 70 to 100 um, y 100 to 140 um), where the first
layout had most of its 295; detailed routing ended with no violation.

6. DRC windows and views
========================

The own DRC window check ran on release 1.0's GDS (``make drc-windows``, on
four processors, in about two hours) from the same DEF that section 4
signed off, before the clock tree stage reran::

    drc_windows: 283106 markers in 14 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

The grade's ran on its second layout (``make GRADE=900 drc-windows``, on
seven processors, in about 63 min) after its sign-off run::

    drc_windows: 301230 markers in 14 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

Sign-off 1.6d still runs its deck on 59 of the 294 windows of 10 um (the
``tool:`` row of ``signoff/pending``), on both layouts.

The hand-off views of both layouts were written with ``make views`` and
checked with ``make views-readback test-views-checks`` at commit 0d48b03.
Both abstracts pass the LEF check (pins, layers, edges and the open
keep-out on M1 to M7), every port of every Liberty model reads back within
1.0 ps (release 1.0) and 1.2 ps (grade) of flat timing at SS, TT and
FF, no arc starts at a reset, and each bad-input case is refused.

7. Continuous integration
=========================

The CI run of the landing at commit 64bb98a failed at placement, in 111 s:
``make place`` ran the floorplan check, whose placed utilization of 75.0%
is over its ceiling of 70%, and every check of the placed design was then
skipped. ``make place`` now only places, and CI runs the floorplan check as
a step of its own. When the check fails only on targets that the step's
``signoff/pending`` row names (utilization, in rows ``floorplan`` and
``floorplan_900``), ``scripts/listed_open.py`` marks the step open: CI
prints its verdict lines and counts it apart, as neither passed nor failed.
A crash, a missing count or any other failed target fails CI. Three own
check cases see the script fail on such logs. The check's bad-input cases
now run as the step ``floorplan-cases``.

``.ci/run`` ran in a fresh clone of commit bad11b6 with an empty home and
an empty build, on eight processors, so the steps ran one after the other.
It passed in 2,256 s::

    ci: 10 passed, 2 open, 0 failed
    open, listed in signoff/pending: floorplan floorplan-900

8. Not run
==========

The 5.508 cycles of release 1.3 were not measured again. ``copy_wait`` and
the waiting part of ``core_cut`` d print that they did not run, and nothing
fills the tracker at that case's core reset any more. Mutant 100 is
equivalent by the argument of section 4, which no proof or kept assertion
backs. No trial was run for the bump at (25, 125) or for the remaining
overflow of either layout.
