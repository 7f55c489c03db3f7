===========
Release 1.4
===========

1. Release
==========

Release 1.4 mends one defect of release 1.3's RTL and lays out both speed
grades from the mended RTL. The layouts are signed off with
``signoff/mopti_pse.toml`` and ``signoff/mopti_pse_900.toml``.

A first layout of each grade kept release 1.3's floorplan and settings
(sections 3 to 7). It put one VDD bump of release 1.0 over its budget and
failed the grade's views read-back at two ports. Both causes were traced, and
release 1.4's layouts are a second layout of each grade from the same RTL,
with the North tag pair moved, a buffer at each clock pin and the port
buffers put back at their pins after the repair that follows the clock tree
(sections 8 to 12).

2. Defect and repair
====================

Release 1.3 made a head step after the commit read its head again after an
error response, until a read returned OKAY. While a read fault at an evicted
head lasted, the committed command did not complete, and neither did a
configuration read behind it. The cause is that the head steps read their
heads a second time after the page step, although the check steps read the
same heads before the commit and the tracker holds the region.

The tracker now holds 16 head copy slots (interface specification, sections
4.2 and 7.2; microarchitecture, section 2). An assign or reclaim of 4 KiB or
2 MiB takes a slot when its first head lookup issues. The slot keeps each
head as read before the commit and as the transition's own writes leave it.
A count step whose lookup does not hit takes the copy and reads no memory. A
reclaim reads its heads after the flush and before its unassigned write, so
that its head steps have copies too. A command that finds every slot taken
is allocated without a lookup and waits in the tracker, holding no way. The
slots are kept through a core reset with the entries that owe counts, and a
count step never loads its own copy, because after a reset that cut its
write it runs again from that copy. The first draft loaded it, and the
``resets`` run caught a 1 GiB count written one too high after such a cut.

.. list-table:: Tests of the repair
   :header-rows: 1
   :widths: 22 18 32 28

   * - Test
     - Run
     - Release 1.3's RTL (commit cd4b500)
     - Release 1.4's RTL (commit 85d4135)
   * - ``head_fault``: 2 MiB and 1 GiB head steps of an assign and of a
       reclaim, the head evicted and answering SLVERR for 30,000 core
       cycles from before the commit
     - end of ``rules``, and alone
     - FAIL: ``the assign did not complete while reads of head 00003c0e00
       failed for 30000 core cycles after its commit``, the configuration
       read behind it did not complete, ``2385 reads of the transition's
       entries after its commit``, and the same for the other three cases
     - PASS: each command and the configuration read complete during the
       fault, with one error response delivered in each case, no read follows
       the commit, the counts in memory are right and the later assign of
       the head by owner 5 fails ``OVERLAP``
   * - ``count_errors`` a and b, reworked: the planted error now lasts, and
       no read may follow the commit
     - end of ``rules``, and alone
     - FAIL: ``39 reads of the transition's entries after its commit`` in
       each case
     - PASS
   * - ``copy_frames``: a page that is its own 2 MiB or 1 GiB head, and a
       2 MiB head that is its own 1 GiB head, for assign and reclaim, the
       line evicted before the count step
     - end of ``misses``, and alone
     - not run (the copies do not exist there)
     - PASS, bit for bit against the model; FAIL in all six cases with
       fault ``head_copy_frames``
   * - ``copy_wait``: every slot taken; an assign and a reclaim wait
     - end of ``misses``, and alone
     - not run
     - PASS: no head read while waiting, later commands in other regions
       complete, the first waiter reads 51 cycles after a slot frees
   * - ``core_cut`` d and e: transitions cut by a core reset between their
       commit and their head writes
     - end of both ``resets`` runs
     - not run on this RTL
     - PASS: case d cuts 16 at once with held ways; case e cuts every entry
       index 0 to 47 in three rounds of 16, holding the count steps behind a
       full read queue

Case d of release 1.3 cut all 48 entries at once, holding their count steps
on slow count reads. Count steps read nothing now and at most 16
transitions hold copies, so no input can put 48 committed transitions before
their head writes. Case d now cuts 16 at once, and case e reaches every
entry index in rounds. Fault ``head_error_ends`` now turns the copies off, so
count steps read their heads and end with ``MEMORY_ERROR``. Fault
``head_copy_frames`` drops the copy loads of the transition's own writes.

The twelve bench runs pass in Verilator in 33.6 s one after another (the
bench's limit is 40 s). The figures that the repair must keep are unchanged:
a validate hit every 2.000 core cycles, 8 core cycles of hit latency, and a
miss every 3.543 core cycles at N = 48 with memory at 160 cycles after
``axi_arvalid``. At tracker depth 16, the bench passes but for ``ordering``,
which runs into its watchdog on release 1.3's RTL too, and the ``misses``
run of a copy of the RTL and bench at that depth gives 10.419 cycles a miss
at the port in the simulator, as in release 1.3.

3. First layouts
================

Synthesis gave 60,149 cells, 17,103 of them registers (release 1.3: 51,752
and 13,819). Both grades were laid out with release 1.3's floorplan and
settings on eight threads in the working build, each in about five minutes.

.. table:: Layouts of release 1.4

   ==========================  ================  ================
   Figure                      Release 1.0       900 MHz grade
   ==========================  ================  ================
   Standard cells, with taps   78,019            80,400
   Design area                 19,759 um2        19,943 um2
   Setup, repair stage         +49.6 ps          +32.9 ps
   Hold, repair stage          +13.6 ps          +11.2 ps
   Global route overflow       46 edges          42 edges
   Detailed route violations   0                 0
   Repair stage                nothing to do     nothing to do
   ==========================  ================  ================

The overflow edges lie at the West and pin edges of the upper central data
bank and at the corners of the keep-out, where release 1.3 had 3 and 9. No
trial of the floorplan or settings was run for them; two placement trials
for release 1.0's bump load are in section 5.

Both layouts were built a second time from an empty build folder at the same
commit, for the grade's whole sign-off run and the DRC window checks. Their
repair-stage figures came out the same to the tenth of a picosecond, and
release 1.0's own checks the same in every figure recorded from the first
build (section 6).

4. Sign-off of the first layouts
================================

Release 1.0's whole sign-off run, ``make signoff-grade
SIGNOFF_FLAGS=--record``, ran at commit 5555e88 in a clean worktree on the
first build of the layouts, with its own checks beside it. The grade's ran
the same way at the same commit on the second build (section 3), in 95 min
on eight jobs, with its own checks beside it on three processors. Both
wrote their figures to ``runs/signoff.csv``.

.. list-table:: Sign-off runs of release 1.4
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.0 (``signoff/mopti_pse.toml``)
     - 900 MHz grade (``signoff/mopti_pse_900.toml``)
   * - Verdict
     - SIGNOFF OPEN, 28 passed; open: goals
     - SIGNOFF OPEN, 28 passed; open: goals
   * - Setup at SS (func, bist)
     - +69.2 ps
     - +43.4 ps (func), +46.4 ps (bist)
   * - Hold at FF
     - +13.4 ps
     - +12.9 ps
   * - Port skew
     - 27.0 ps (limit 62.5)
     - 20.8 ps (limit 55.6)
   * - Static drop, VDD and VSS
     - 1.57% and 1.89% (limit 2.4%)
     - 1.67% and 2.12%
   * - Power of the virus run
     - 58.0 mW, macros 47.0
     - 64.8 mW, macros 52.0
   * - Placed cells, cell area
     - 73,040, 12,028 um2
     - 75,421, 12,212 um2
   * - Equivalence, RTL match, gate-level runs
     - 6 of 6, 7 of 7, 24 of 24
     - the same
   * - Coverage
     - lines 99.84%, branches 99.81%
     - the same
   * - Mutants
     - 27 of 30 and 19 of 20 (control)
     - the same
   * - Faults
     - 8 of 8 caught
     - 8 of 8 caught
   * - Goals
     - hit interval 2.0; miss interval times depth 170.06 against 160,
       open
     - the same

Line of the goals check in both runs::

    OPEN  goals        2 of 3 items passed, 0 s
            fail miss_interval_times_depth: 170.06 (at most 160) [open: not met: ...]

The grade's setup slack fell from +60.5 ps in release 1.3 to +43.4 ps, on a
netlist of 9,000 more cells in the same floorplan; release 1.0's rose from
+47.1 to +69.2 ps.

The survivors of both mutant draws are the same four::

    survivor 0 (all): rtl/pse_flush_seq.sv:84: '~core_rst' stuck at 1, in the logic of u_core.u_tracker.sd_req_ready
    survivor 5 (all): rtl/pse_mbist.sv:117: u_mbist.state[0] stuck at 1 in 'state == M_MARCH', ...
    survivor 8 (all): rtl/pse_clock_gate.sv:12: u_core.u_axi_master.g_fill_buffer[0].u_gate.clk inverted at pin CLK of u_core.u_tracker.g_copy[10].u_gate_1g.u_icg
    survivor 101 (control): rtl/pse_tracker.sv:886: u_core.u_tracker.g_entry[24].operand_here stuck at 0 as the condition of 'if (operand_here) begin', ...

Survivor 8 is new: it clocks the 1 GiB copy of slot 10 on the inverted
clock of another gate, and no bench check failed on it. It is listed, and
section 11 gives the test added for it.

The bench figures that the repair must keep are unchanged in both runs:
hit interval 2.000 core cycles, hit latency at the port 10.55 cycles (8 core
cycles inside the engine), miss interval at the port 3.543 cycles. Two
figures of the bench rose: the workload took 54,280 core cycles against
50,651 (7.2%), and the head-of-line wait of a validate behind a reclaim with a
slow agent 607.2 cycles against 572.8. A reclaim now reads its two heads
after its flush and before its unassigned write (interface specification,
section 4.2); no run had traced the rise to that step or to another when
these runs were made. Section 11 traces it.

5. Bump load of the first layouts
=================================

The own check ``ir_budget`` of release 1.0's layout fails: the VDD bump at
(75, 175) feeds 7.56 mW at virus power against 6.9 mW (specification,
section 6.4), 4.91 mW of it macros and 2.65 mW cells, where release 1.3's
layout had 6.33 mW. The drop map of the same run is VDD 1.07% and VSS 1.09%
of 0.7 V at 1.25 times virus power, against 3%.

The virus run's power per instance, summed over the cells that the bump
feeds, puts most of the 2.65 mW in the shootdown order registers beside the
shootdown pins of the top edge (0.30 mW), the tracker's entry state and
release registers (0.15 mW), clock leaf buffers (0.48 mW), repair buffers
(0.41 mW) and unnamed logic (0.54 mW). The 2,944 registers of the head copy
slots lie along the bottom edge (y 1 to 85 um) and draw none of it.

Two global placements were tried from the same floorplan, in a worktree of
their own, each taken to global route. Before global placement they put
placement blockages with a density limit (``create_blockage -max_density``)
over boxes that cover the bump's share of the die outside the macros, and
took them off after it. The load was estimated with the routed layout's
per-instance virus power on the trial's placement.

.. table:: Trials of capped density under the VDD bump at (75, 175)

   =================================  ==========  ================  ================
   Figure                             Layout      Trial 1           Trial 2
   =================================  ==========  ================  ================
   Boxes, within (um)                 none        6, x 12 to 139,   4, x 12 to 125,
                                                  y 130 to 209      y 150 to 209
   Density limit                      none        40%               50%
   Load at the bump, estimate         7.56 mW     6.62 mW           6.79 mW
   Overflow after global route        46 edges    264 edges         58 edges
   Setup at global route              +29.2 ps    +26.6 ps          +25.1 ps
   =================================  ==========  ================  ================

The cells that left the boxes went South, around the keep-out and into the
6.7 um gap between the central data banks, where most of trial 1's overflow
lay, between x 40 and 100 um and y 80 and 140 um. Trial 2 met the budget
by 0.11 mW on an estimate that spreads the power of the repair's new cells
evenly over the die, so it holds no margin that a routed run would keep, and
it overflowed on 12 more edges with 4 ps less setup slack. Neither was taken;
the layout keeps release 1.3's floorplan and settings, and the item stays
open in ``signoff/pending``.

6. Own checks, views and DRC windows of the first layouts
=========================================================

The own checks ran beside each sign-off run on three processors; release
1.0's ran again on the second build, with the same figures.

.. table:: Own checks of release 1.4

   ================  ==================================  ==================================
   Check             Release 1.0                         900 MHz grade
   ================  ==================================  ==================================
   clock_skew        54.8 ps (core, slow), limit 80      65.8 ps (core, slow)
   slvt_share        2.3%                                7.2%
   ir_map            VDD 1.07%, VSS 1.09% at 1.25 x      VDD 1.02%, VSS 1.14%
   power_ratio       2.02                                2.03
   ir_budget         FAIL, 7.56 mW at the worst bump     not judged (INFO), 8.47 mW
                     (listed, section 5)
   scan_shift        16 chains, 17,103 flops             the same
   xprop_rtl, _net   pass                                pass
   hit_latency       8 core cycles, one lone hit         the same
   route_overflow    FAIL, 46 edges (listed)             FAIL, 42 edges (listed)
   verdict           OPEN, 2 of 13 failed, listed        OPEN, 1 of 12 judged, listed
   ================  ==================================  ==================================

``make views`` built the fourteen hand-off views of release 1.0 on four
processors, and every check of them passed (``check_views: PASS 14 views
checked``, ``check_lef: PASS 16 checks``). ``make views-readback`` passed
at SS, TT and FF, every port of every model within 5 ps of flat timing or
pessimistic, and ``make test-views-checks`` saw 23 of 23 bad inputs
refused.

The grade's views were built the same way after release 1.0's, and every
check of them passed; its abstract has release 1.0's outline, pins and
54 obstruction shapes (``check_lef: PASS 19 checks``), and ``make
test-views-checks`` saw 23 of 23 bad inputs refused. ``make
views-readback`` failed at SS on two ports, where the grade's slow model
reads setup 5.0 ps better than flat timing, over the 5 ps that the check
allows::

    views_readback: ss axi: setup slack +5.0 ps at axi_rdata[77], optimistic
    views_readback: ss flush: setup slack +5.0 ps at fk_ready, optimistic
    views_readback: FAIL 2 faults, where a model is optimistic by more than 5 ps at a port, ...

Release 1.3's grade passed the same check. No view or flow setting was
changed for it in the first layouts; section 8 gives the cause. The item is listed in
``signoff/pending``.

``make drc-windows`` then ran on the second build for each grade, with the
stock rules of its own sign-off run: release 1.0's on seven processors in
42 min, beside the grade's on eight in 39 min. Both passed on all 294
windows and the latch-up rule over the whole die::

    drc_windows: 262369 markers in 14 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

and for the grade 268,259 markers in 14 such rules, with the same verdict.
Release 1.0's stock rules came from a sign-off run of its drc check alone
(``--only drc``) on the second build, which passed (3 of 3 items, 61,081
stock markers in its 59 windows).

7. Open after the first layouts
===============================

* The miss goal is open in both sign-off runs (section 4), so no run with
  the release bars was made: it would fail on that listed item.
* Release 1.0's per-bump load is over its budget (section 5), and both
  layouts overflow global routing on 46 and 42 edges of one or two tracks;
  detailed routing ends clean in both. Both are listed in
  ``signoff/pending``.
* Release 1.0's sign-off report of the first build was not kept; its
  figures are those that the run wrote to ``runs/signoff.csv``.
* ``make ci`` ran in a fresh clone of commit f9d3e90 with an empty HOME on
  15 processors and passed 11 of 11 steps in 1,278 s; the package step of
  ``.ci/run`` was not run there.
* The grade's views read-back is open (section 6).

8. Second layouts
=================

The first layouts left two own checks worse than release 1.3 (sections 5
and 6): release 1.0's VDD bump at (75, 175) fed 7.56 mW against 6.9 mW, and
the grade's slow view read setup 5.0 ps better than flat timing at two
ports. Both were traced, and each grade was laid out a second time from the
same RTL with the mends below (commit e47c4e3). These second layouts are
release 1.4's.

Bump load. The bump's share of the die is the North-middle wedge between
the lines x + y = 200 um and y = x + 50 um. The North tag pair (2.4 mW) lay
wholly inside it, and the upper West data bank gave it a further 2.1 mW, so
that 4.91 mW of the bump's 6.9 mW went to macros and any cell growth under
it missed the budget. With the cells spread evenly over the free area, the
first layout's floorplan gives the bump 7.45 mW, so no placement of the same
floorplan meets it with margin; the trials of section 5 showed the same.
The North pair now stands in the North-West above the upper queue bank, at
y 146.88 um, its West bank flush with the core edge and facing East, its
East bank facing West across a 9.72 um channel for the compare logic. That
spot lies in the shares of the VDD bump at (25, 125), which fed 3.96 mW,
and of the VSS bump at (25, 175), which held the pair before.

Views. The slow view's setup reads at every core-clock input were 4.0 to
5.0 ps optimistic in both grades, and 1.1 to 2.3 ps at the fabric-clock
inputs. The clock tree's root stood among its sinks, 70 um from the
``core_clk`` pin, so the port net carried 13.5 fF of wire. A Liberty pin is
one lumped capacitance (15.7 fF there), and the read-back's driver took
longer into it than flat timing, where the wire's resistance shields part of
it: the model's clock arrived 3.5 to 5 ps late. Each clock port now drives a
BUFx12f at its pin, ahead of the root (``flow/cts_post.tcl``).

A trial showed a second effect. The repair after the clock tree may place a
crowded die again; on the first trial it drew the 16 ``sd_ack`` port
buffers 140 um from their pins, and the slow view then read hold at those
ports up to 12.4 ps better than flat timing. The port buffers are now put
back at their pins after that repair, by the procedure that placement uses
(``flow/port_buffers.tcl``).

Every trial ran from the same synthesized netlist, to the routed and
repaired database, in a worktree of its own. The load is estimated on each
trial's final DEF with the per-instance virus power of the first layout;
cells that the first layout lacks are spread evenly over the free area.

.. table:: Trials of the North tag pair, with the clock port buffers

   ===================================  ==================  =================  =================  ==================
   Figure                               First layout        Trial 1            Trial 2            Trial 3, taken
   ===================================  ==================  =================  =================  ==================
   North pair, lower left (um)          (38.88, 166.32),    (10.80, 146.88),   as trial 1         (1.30, 146.88),
                                        back to back        back to back                          facing, 9.72 apart
   Port buffers put back after repair   no                  no                 yes                yes
   Release 1.0, setup at repair stage   +49.6 ps            +38.9 ps           +34.6 ps           +38.1 ps
   Release 1.0, hold at repair stage    +13.6 ps            +12.0 ps           +13.6 ps           +10.1 ps
   Release 1.0, overflow                46 edges            161 edges          71 edges           82 edges
   Release 1.0, worst bump, estimate    7.56 mW (measured)  6.38 mW            6.38 mW            6.01 mW
   Grade, setup at repair stage         +32.9 ps            not run            +18.0 ps           +21.3 ps
   Grade, overflow                      42 edges            not run            215 edges          30 edges
   Release 1.0, SS view read-back       within 5 ps         12.4 ps (sd_ack)   within 1.0 ps      see section 10
   ===================================  ==================  =================  =================  ==================

A fourth trial, the pair facing each other in the North-West corner at the
North edge, stopped in the clock tree step: no buffer size brought one tag
bank's clock within 45.1 ps of its registers. Trial 3 was taken for its
bump margin and the grade's overflow; release 1.0's overflow rose from 46
to 82 edges, by the queue banks, the keep-out and the West data column, and
detailed routing ends with no violation. The committed flow rebuilt both
trial 3 layouts bit for bit in the working build (final DEFs equal).

9. Sign-off of the second layouts
=================================

Both layouts were built in one build folder from an empty start at commit
e47c4e3 (synthesis included), on eight threads, each in about five minutes;
their final DEFs equal those of trial 3 byte for byte. Release 1.0's whole
sign-off run, ``make signoff-grade SIGNOFF_FLAGS=--record``, ran at commit
5259c71 in a clean worktree, in 107 min on eight jobs; the grade's at commit
0890837 in the same way, in 97 min. The two commits differ in the own
checks' power script only (section 10). Both wrote their figures to
``runs/signoff.csv``.

.. list-table:: Sign-off runs of release 1.4's layouts
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.0 (``signoff/mopti_pse.toml``)
     - 900 MHz grade (``signoff/mopti_pse_900.toml``)
   * - Verdict
     - SIGNOFF OPEN, 28 passed; open: goals
     - SIGNOFF OPEN, 28 passed; open: goals
   * - Setup at SS (func, bist)
     - +55.0 ps, +59.5 ps
     - +25.2 ps, +24.2 ps
   * - Hold at FF
     - +10.4 ps
     - +10.3 ps
   * - Port skew
     - 31.8 ps (limit 62.5; shift mode)
     - 24.8 ps (limit 55.6)
   * - Static drop, VDD and VSS
     - 1.57% and 1.91% (limit 2.4%)
     - 1.71% and 2.16%
   * - Power of the virus run
     - 58.0 mW, macros 47.0
     - 64.7 mW, macros 52.1
   * - Placed cells, cell area
     - 74,710, 12,196 um2
     - 74,947, 12,161 um2
   * - Equivalence, RTL match, gate-level runs
     - 6 of 6, 7 of 7, 24 of 24
     - the same
   * - Coverage
     - lines 99.84%, branches 99.81%
     - the same
   * - Mutants
     - 27 of 30 and 19 of 20 (control)
     - the same
   * - Faults
     - 8 of 8 caught
     - 8 of 8 caught
   * - DRC, LVS
     - 0 violations (64,547 stock markers in 59 windows), LVS 7 of 7
     - 0 violations (62,309 stock markers in 59 windows), LVS 7 of 7

Against the first layouts, release 1.0's setup slack fell from +69.2 to
+55.0 ps and its hold slack from +13.4 to +10.4 ps; the grade's from +43.4
to +24.2 ps and from +12.9 to +10.3 ps. The mutant survivors are
the same four in both runs (section 4), and the goals check is open on the
listed miss goal alone, as before. The drc check ran the deck on 59 of the
294 windows again, so the ``tool:`` row stays (section 10).

10. Own checks, views and DRC windows of the second layouts
===========================================================

The own checks beside release 1.0's sign-off run stopped in the virus and
workload power: the timer's VCD reader failed with ``Error: stoll``. The
simulator had named one realtime variable of the testbench ``#Vq``, and
after a vector or a real value the reader takes a token that starts with
``#`` for a time; on the first layouts no such name followed a vector or a
real. The first 100 MB of the dump failed the same way, and passed once
``scripts/vcd_ids.awk`` had renamed those identifiers (commit 0890837). The
views' virus power stopped on the same fault. Release 1.0's own checks and
views then ran again at commit 0890837 on the same build; the grade's ran
beside its sign-off run at that commit.

.. table:: Own checks of release 1.4's layouts

   ================  ==================================  ==================================
   Check             Release 1.0                         900 MHz grade
   ================  ==================================  ==================================
   clock_skew        66.7 ps (core, slow), limit 80      53.8 ps (core, slow)
   slvt_share        2.6%                                4.1%
   ir_map            VDD 0.99%, VSS 1.34% at 1.25 x      VDD 1.01%, VSS 1.33%
   power_ratio       2.04                                2.04
   ir_budget         PASS, 6.00 mW at VDD (75, 175)      not judged (INFO), 7.57 mW at
                     (first layout: 7.56 mW)             VDD (25, 125)
   scan_shift        16 chains, 17,103 flops             the same
   xprop_rtl, _net   pass                                pass
   hit_latency       8 core cycles, one lone hit         the same
   route_overflow    FAIL, 82 edges (listed)             FAIL, 30 edges (listed)
   verdict           OPEN, 1 of 13 failed, listed        OPEN, 1 of 12 judged, listed
   ================  ==================================  ==================================

``make views`` built the fourteen hand-off views of each grade on four
processors, and every check of them passed (``check_views: PASS 14 views
checked``; ``check_lef: PASS 16 checks`` and, for the grade against release
1.0's abstract, ``PASS 19 checks``, 814 pins and 54 obstruction shapes in
both). ``make views-readback`` passed for both grades at SS, TT and FF::

    views_readback: PASS 3 corners, every port of every model within 5 ps of flat timing or pessimistic, no arc at the resets

The most optimistic port of release 1.0 reads 1.1 ps (hold at
``axi_rdata[86]``, SS) and of the grade 2.9 ps (hold at ``fk_ready``, SS),
against 4.8 and 5.0 ps on the first layouts. ``make test-views-checks`` saw
23 of 23 bad inputs refused for each grade.

``make drc-windows`` ran the kit's deck on all 294 windows of each grade's
GDS and the latch-up rule over the whole die, with the stock rules of the
grade's own sign-off run: release 1.0's on seven processors in 47 min,
beside the grade's sign-off run. It passed::

    drc_windows: 269807 markers in 14 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

The grade's run started after release 1.0's on seven processors and ran
the deck on all 294 windows and the die. The session ended while the
script judged the markers against the kit's cells alone, so the same
reports were judged again with ``--reports`` on one processor, without
running the deck on the windows again. It passed::

    GATE.S.1: markers that the kit's cells under them give alone, as placed, not judged
    drc_windows: 266216 markers in 13 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

11. Bench figures and mutant 8
==============================

The rise of the workload and of the head-of-line wait (section 4) was
traced in simulation, with counters bound into private copies of the RTL
of releases 1.3 and 1.4, in Verilator as sign-off builds the bench, over
seeds 1 to 16. Both figures of seed 1 reproduce exactly (50,651 and 54,280
core cycles; 572.8 and 607.2 cycles).

* The cause is the reclaim's head lookups after its flush (interface
  specification, sections 4.2 and 8.2), one for a 2 MiB reclaim and two for
  a 4 KiB one (``rtl/pse_update.sv``). Each reclaim's time after its flush
  rose from 31.4 to 37.9 core cycles on average over the seeds. It reads
  memory no more often: the reads move from the count steps to the head
  steps.
* The copy slots cost nothing in these runs: no command waited for a slot,
  and at most 10 of the 16 were held at once.
* Over the 16 seeds the workload takes 54,017 core cycles against 53,142
  (+1.6%, standard error about 450) and the wait is 572.5 cycles against
  566.9. The rest of seed 1's rise comes from the bench's one random
  generator, which draws a different command mix once any timing changes.
  Release 1.3's RTL with only the reclaim's head lookups added gives seed 1's
  figures of release 1.4 exactly.

This is the cost of the rule that section 4.2 of the interface
specification sets, and not a defect.

Survivor 8 of the mutant draws clocks the gate of slot 10's 1 GiB head copy
on the inverted core clock. The test ``copy_slots`` (end of ``misses``, and
alone) takes each of the 16 slots with an assign and a reclaim whose heads
are evicted before their count steps, and the 1 GiB copy is taken 4 core
cycles after it is loaded, the earliest that the pipeline allows. It
catches a copy loaded 4 cycles late on every slot, which the bench did not
before. It does not catch mutant 8, which loads the same value half a cycle
early: a copy is read at a rising edge no sooner than 4 cycles after its
load, since the loading step's write must be accepted and the count step
replays on an even slot. With ``scan_en`` low no input sequence shows it.
All 13 runs of sign-off's mutant bench, rebuilt with the new test, pass
with mutant 8 on, and the same held with all 32 copy gates inverted in a
private copy of the RTL. The mutant is listed as a survivor, not proved
equivalent.

12. Open and not run
====================

* The miss goal is open in both sign-off runs (section 9), so no run with
  the release bars was made: it would fail on that listed item.
* Global route overflow: 82 edges in release 1.0's layout and 30 in the
  grade's, listed in ``signoff/pending``; detailed routing ends clean in
  both. No trial aimed at the overflow itself.
* The grade's per-bump load, 7.57 mW at the VDD bump at (25, 125), is not
  judged, as before; its drop map passes at 1.01% and 1.33%.
* Release 1.0's own checks beside its sign-off run stopped on the VCD fault
  of section 10; the figures above are from the run again at commit
  0890837 on the same build, and that sign-off run's own-check log is not
  the source of any figure.
* ``make ci`` was not run on these commits in a fresh clone.
* The trials' bump loads are estimates on the first layout's per-instance
  power; the taken layout's 6.00 mW comes from its own virus run.
* The views read-back ran at SS alone on the trials; the taken layouts' at
  all three corners.
