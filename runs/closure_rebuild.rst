==========================================
Clean rebuild with repairs at their cause
==========================================

1. Build from committed files
=============================

The ECO used to read sign-off's parasitics when sign-off's last run had judged
the same base DEF, and extracted its own otherwise, so the routed database
depended on what had run before in ``build/``. ``flow/eco.tcl`` now always
extracts the routed database itself, and the ECO stage hashes only committed
files. Two builds from an empty ``build/`` at commit 6e31bc7, one in the
working tree and one in a fresh clone, ran side by side and gave the same
files.

.. list-table:: Hashes of the two clean builds
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256, both builds
   * - ``base/6_final.def``
     - ``21501e9646593aeea6b514b00017e4f89bad7351720137adcb2c0c2ad2dc0161``
   * - ``eco/6_final.def``
     - ``f72a6dd6d5408f3c1df13f268dbf174ff302159f07e56efe1c4e0f22c77518f9``

The merged GDS files differ between the builds only in the time stamp that
the stream writer puts in their header. A build from synthesis to the routed
ECO took 5.5 minutes on eight threads.

2. SRAM clock and port buffers
==============================

Each SRAM clock pin gets a buffer of its own after the tree, a copy of the
nearest leaf buffer. On the last signed-off layout seven copies of small leaf
buffers drove their SRAM pin (25 fF) at about 100 ps of slew, and the ECO
upsized them to BUFx8. ``flow/sram_clocks.tcl`` now sizes each copy where the
tree stage makes it, as the smallest buffer of its flavour whose slew at the
SRAM pin stays within the worst slew at any register clock pin (45.7 ps on
estimated wires). On this layout ten of twelve copies were BUFx3 and were
resized there, nine to BUFx8 and one to BUFx10, which took their slew from
about 101 ps to 38 to 46 ps. The ECO counts only SRAM pins whose slew exceeds
the registers' worst by more than 10 ps, and found none.

The timing-driven global placement repairs the design on its own, and it had
taken out the buffers of five input ports (``fk_ready``, ``core_rst_n``,
``scan_in[12]``, ``scan_in[13]`` and ``sd_ack[15]``), which were gone already
in the placed database. ``flow/place_pre.tcl`` now puts in the 311 input port
buffers ahead of that placement and holds them, and the stock port buffering
that follows adds the output buffers alone. The ECO found no input port
without a buffer. Its count now leaves out the clock ports, since the
fabric clock's root net reaches a clock gate directly and the first clean
build had put a plain buffer at that root.

The scan reorder traced chains through buffers and inverters only, and one
trial layout stopped there, because the repair had used a clock inverter
(``CKINVDCx16``) on a scan link. The reorder, the floorplan check and the
buffer count now pass clock inverters too.

3. Global route overflow
========================

The signed-off layout went to detailed routing with 71 tracks of overflow on
69 gcell edges at the first route and 29 after the repairs, 58 of them on M6.
The congestion report put almost all of it at the pin edge of the two West
data banks (x 90 to 92 um) and over the lower command queue bank, with a few
edges at the keep-out corners. M6 is the only horizontal layer over a bank,
and the placement had spread 2,810 tracker cells into the data channel, so
414 nets crossed the lower West data bank alone, 105 of them clock nets.
Their demand on M6, together with the bank's pin escapes, overflowed the
gcells at its pin edge.

Each idea was judged at global route, from the floorplan on. The table below
gives the overflow of the first route and after the last repair, in tracks.

.. list-table:: Global route overflow by trial
   :header-rows: 1
   :widths: 52 16 16 16

   * - Layout
     - First route
     - After repair
     - Setup at GR
   * - Signed-off layout (density 0.62)
     - 71
     - 29
     - +26 ps
   * - Held port buffers and sized SRAM clock buffers
     - 68
     - 34
     - not read
   * - Tracker in a fence between queue and data banks
     - 192,470
     - stopped
     - stopped
   * - Data bank gap 16 um, queue bank gap 12 um
     - 228
     - 162
     - not read
   * - Clock leaves of 18 um at most
     - 55
     - 28
     - not read
   * - Density 0.66
     - 120
     - 50
     - +26 ps
   * - Density 0.70
     - 144
     - 85
     - not read
   * - Density 0.70, band of 4 um at 40% density round the keep-out
     - 25
     - 5
     - +60 ps
   * - The same, band of 6 um
     - 48
     - 31
     - +43 ps
   * - The same, band of 4 um at 25% density
     - 72
     - 31
     - +49 ps
   * - Density 0.70, soft band of 4 um round the keep-out (this layout)
     - 5
     - 5
     - +60 ps
   * - The same, routability target of 0.9 at global placement
     - 6
     - 1
     - +30 ps

The fence left the rest of the logic too little room, since the placer keeps
other cells out of a region, and the tracker's combinational cells, which
carry no module name after flat synthesis, could not follow its registers.
Wider gaps between the banks moved the crossing nets next to the keep-out,
which then overflowed. Smaller clock leaves helped a little and brought 2.6
times the leaf buffers. A density of 0.70 kept the tracker out of the channel
and cleared the bank pin edges, and moved the overflow to the keep-out, whose
15 um obstruction on M1 to M7 turns every net that meets it. The band of
placement blockage round the keep-out cured most of that. Its partial form
could not stand, because the written DEF then held both SOFT and PARTIAL on
one blockage, which the DEF reader refuses. The soft band keeps the global
placement out of it, and buffers of later repairs may stand there.

Five edges of one track each stay over the derated capacity after the last
repair, four of them in the dense logic of the tracker band (x 41 to 50 um)
and one at the keep-out corner. All five have free tracks, and detailed
routing ended with no violation. The new own check ``scripts/route_overflow.py``
fails on them, and the item stands in ``signoff/pending`` with this figure.

A later trial, from the same floorplan, gave global placement a routability
target of 0.9 in place of 1.0, so that it would swell the cells wherever the
routes it foresees fill more than 90% of the derated capacity, since the
placement log had put the top 1% of the die at 1.02 of its target. The
tracker band then routed without overflow, and one edge of one track stayed
after the last repair, at the South-West corner of the keep-out (x 47.9 um,
y 96.3 um). The swollen cells lengthened the late paths: setup at global
route fell from +60 to +30 ps, and the ECO read +33.6 ps against +76.7 ps on
this layout, with hold at +11.8 ps. The trial was not kept, because it leaves
overflow and gives up 43 ps of setup for it.

4. Worst paths
==============

``make worst-paths`` timed the layout on sign-off's parasitics of the whole
run of section 5, each mode and corner in a session of its own, without
sign-off's 5% derate, so its slacks read a few ps above sign-off's. The five
worst setup endpoints in func and bist at SS are given below, with the order
of func.

.. list-table:: Worst setup endpoints, SS
   :header-rows: 1
   :widths: 10 10 40 40

   * - func
     - bist
     - Path
     - Limit and next step
   * - +77.8 ps
     - +78.7 ps
     - ``axi_bvalid`` to ``u_axi_master.axi_wvalid``
     - The port's 500 ps budget and a ripple of seven full adders in the
       write response count. A register on ``axi_bvalid`` or a faster count
       would be tried, once the RTL is open.
   * - +93.2 ps
     - +88.1 ps
     - ``u_entry_cache.operand_index[3]`` to
       ``u_axi_master.g_write_stage[1].stage_address[33]``
     - The address add of the write stage. Moving the write stages next to
       the entry cache's operand registers in the channel would be tried.
   * - +95.3 ps
     - +90.2 ps
     - the same to ``g_write_stage[0].stage_address[33]``
     - As above.
   * - +99.1 ps
     - +100.0 ps
     - ``axi_bvalid`` to ``u_axi_master.axi_awvalid``
     - The same count as the first path.
   * - +99.7 ps
     - +99.7 ps
     - ``u_cfg.table_base[0]`` to ``u_entry_cache.c4_address[49]``
     - The carry of the table address add. A carry-select form would be
       tried, once the RTL is open.

The five worst hold endpoints are the same in func, shift and bist, since the
modes share the clocks and scan links. They are given below at both corners.

.. list-table:: Worst hold endpoints, every mode
   :header-rows: 1
   :widths: 10 10 40 40

   * - SS
     - FF
     - Path
     - Limit and next step
   * - +37.5 ps
     - +14.1 ps
     - ``u_entry_cache.write_set[4]`` to ``write_set[5]/SI``
     - A scan link inside one leaf: the flop's own SI hold against a few
       ps of skew. The ECO's 5 ps margin leaves it alone, and nothing is
       needed.
   * - +37.9 ps
     - (sixth or later)
     - port ``sd_ack[5]`` to ``u_flush_seq.ack_reg[5]/D``
     - The port budget's 0 ps hold and the port buffer. Nothing is needed.
   * - +37.9 ps
     - (sixth or later)
     - ``u_entry_cache.c3_frame[11]`` to ``c3_set[0]/SI``
     - A scan link, as the first.
   * - +38.1 ps
     - +15.0 ps
     - ``u_entry_cache.c4_set[4]`` to ``c4_set[2]/SI``
     - A scan link, as the first.
   * - +38.3 ps
     - (sixth or later)
     - ``u_entry_cache.c3_frame[8]`` to ``c4_tag_bits[19]/SI``
     - A scan link, as the first.
   * - (sixth or later)
     - +14.2 ps
     - ``u_cfg.g_counter[3].value[12]`` to ``u_cfg.sd_timeout[13]/SI``
     - A scan link, as the first.
   * - (sixth or later)
     - +14.7 ps
     - ``u_cpl_queue.cpl_data[57]`` to ``cpl_data[63]/SI``, fabric clock
     - A scan link, as the first.
   * - (sixth or later)
     - +15.1 ps
     - ``u_flush_seq.result_agents[9]`` to ``owed[1]/SI``, fabric clock
     - A scan link, as the first.

The timing tool times the hold check of the scan input (SI) in func and bist
too, with ``scan_en`` held low, so scan links lead those modes as well. Every
hold figure above clears the ECO's margin of 5 ps.

5. Whole sign-off run
=====================

``make signoff`` ran on the layout of section 1, with the sign-off command at
eight threads and ``--record`` beside the own checks on three pinned
processors. Sign-off ended SIGNOFF PASS with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable, in 108 minutes on
a loaded machine. Twelve of the thirteen own checks passed, and
``route_overflow`` failed on the five edges of section 3, so the target itself
ended with an error. The table below compares the main figures with those of
the layout signed off before (``runs/signoff_reorder.rst``).

.. list-table:: Main figures, before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before (1111c7e)
     - This layout (6e31bc7)
     - Limit
   * - Setup slack, worst (func, SS)
     - +75.2 ps
     - +77.7 ps
     - 0
   * - Hold slack, worst (every mode, FF)
     - +10.2 ps
     - +14.1 ps
     - 0
   * - Port register skew, worst
     - 24.3 ps
     - 22.6 ps
     - 62.5 ps func
   * - Clock-pin slew at typical
     - 35.6 ps
     - 32.2 ps
     - 60 ps
   * - Logic cells placed
     - 58,780
     - 57,614
     -
   * - Hold buffers, of them on scan inputs
     - 4,213, 2,181
     - 3,873, 2,100
     -
   * - Standard-cell area
     - 9,614 um2
     - 9,519 um2
     -
   * - Wire length, vias
     - 655,156 um, 741,613
     - 616,225 um, 722,000
     -
   * - Power at virus activity, typical (macros 47.0 mW)
     - 55.5 mW
     - 55.3 mW
     -
   * - Static drop at virus power
     - VDD 1.54%, VSS 1.89%
     - VDD 1.55%, VSS 1.91%
     - 2.4%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 85%, 70%
   * - DRC markers judged, stock markers
     - 0, 60,028
     - 0, 62,068
     -
   * - Die area
     - 29,387 um2
     - 29,387 um2
     - at most 29,387 um2
   * - Router violations after detailed route and ECO
     - 0
     - 0
     -

The three surviving mutants are those of ``runs/signoff_frozen.rst``, section
3. The IR and power figures rest on the abstract SRAM models and are
estimates. The own checks gave a skew of 65.7 ps (core clock, slow), an SLVT
share of 3.5%, a virus to workload ratio of 2.23 (8.46 mW against 3.79 mW),
a drop of VDD 1.09% and VSS 1.28% at 1.25 times virus power, and a worst bump
of 6.31 mW against 6.9 mW.

The ECO found no SRAM clock pin slower than the registers and no input port
without a buffer. It repaired 158 hold ends under its 5 ps margin, and
rerouted 308 nets, from a worst hold of -0.0 ps on its own extraction to
+13.4 ps.

6. DRC windows
==============

Sign-off's deck runs on 59 of the die's 294 windows of 10 um in a run, and
``--seed`` draws others. To find draws that together cover every window,
seeds 7 to 81 were started and stopped once their window files were cut,
which takes about two minutes each, and the windows of each were read from
those files, beside the six earlier draws and sign-off's own. The draws are
not uniform: 78 readable draws reached 249 windows, 45 windows
were never drawn, and the 249 needed 30 draws besides sign-off's own, about
1,800 window runs of the deck. The draws of sign-off cannot judge every
window at a cost that a run allows, so the item stands in
``signoff/pending`` as a ``tool:`` row.

The own check ``scripts/drc_windows.py`` stands in. It cuts the routed GDS
into the same 294 windows with a border of 2 um, runs the kit's deck on each,
one processor a window, and counts only the markers inside each window. The
rules that a passing sign-off run lists among the stock blocks' markers are
not judged, as sign-off does not judge them. It fails on two M1 wires 10 nm
apart (``tests/cases/drc_windows``).

On the layout of this record, with the stock rules of the whole run of
section 5 and of the run before it, the check ran on all 294 windows in 64
minutes on eleven processors and failed on one rule, with no judged marker of
any other rule in any window. The lines below are from its report.

::

    drc_windows: 294 windows of 10 um on 11 processors
      ACTIVE.LUP.1: 104 markers in 52 windows, first at window 1,0
    drc_windows: 245058 markers in 14 rules that stock blocks break, not judged
    drc_windows: FAIL 104 markers in 1 judged rules over 294 windows

ACTIVE.LUP.1 asks for a substrate or well contact within 30 um of every
device. A window cut with a border of 2 um holds no tap cell in 52 windows,
and those are exactly the windows that report it, so the markers come from
the cut and not from the layout, whose tap rows stand every few microns. The
check cannot judge a rule of 30 um reach with its border, which is a fault of
the check: a border past 30 um for that rule was not run, so the rule stays
unjudged over the die and the own check stays failed.

7. Continuous integration
=========================

The function step of CI now runs with coverage (``--only
lock,design,bench,coverage,mutants``). ``scripts/ci.sh`` reads the processors
of the run and runs placement first, then, on thirteen processors or more,
the function step on all but four beside the placed design's checks on the
other four, and the steps one after the other below that. No step was
dropped. The table below gives the step times in seconds of runs in a fresh
clone with an empty HOME on a loaded machine.

.. list-table:: CI step times (s)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - Before, 8 processors
     - One after the other, 10 processors
     - Side by side, 15 processors
   * - function
     - 1,412 (no coverage)
     - 1,546
     - 1,516
   * - place
     - 170
     - 222
     - 214
   * - own-checks
     - 415
     - 426
     - 423
   * - floorplan
     - 24
     - 21
     - 24
   * - placed
     - 3
     - 3
     - 3
   * - equivalence
     - 27
     - 33
     - 34
   * - early
     - 382
     - 401
     - 579
   * - total
     - 2,433
     - 2,653
     - 1,730

The run on 15 processors, at commit 3dff2f1 with ``.ci/run`` in a fresh clone,
passed all seven steps in 29 minutes, with the function step running beside
the placed design's checks after placement. The aim of 20 minutes is not
met. The function step has a floor of about 24
minutes: the testbench's main initial block becomes one C++ function of
257,766 lines, which the compiler takes about 20 minutes to build, and
sign-off builds it for the bench, coverage and mutants, all three at once
only from ``-j 9``. Splitting that block into pieces that compile apart is
the next step. The testbench was not changed here.

8. Not run
==========

The release bars (``--release``) and further mutant draws were not run in
this work. ``make views`` built and checked all fourteen views of this layout,
the abstract check among them (16 of 16 passed), and its read-back failed, as
``runs/views_readback.rst`` gives. The thread
setting that commit daae421 added to the tools include reruns synthesis, and
the build that followed, at commit 9296e81, gave the same routed DEF
(``f72a6dd6...``) as the two builds of section 1.
