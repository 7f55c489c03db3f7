=========================
Mopti-PSE specification
=========================

1. Design
=========

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant in a confidential-computing server processor. The processor carries
four copies, one per quadrant. Each copy keeps a 128-bit ownership entry for
every 4 KiB page frame in a table in memory, and it is the only path by which
the hypervisor and the security processor assign, validate and reclaim pages.
Commands arrive from the fabric on the West edge. Changed entries are written
through to memory by the controller's scheduler on the East edge, where the
flush-by-key requests to the cache also leave. A reclaim removes the page from
the translations of 16 agents through the shootdown port on the North edge.

The engine is one flat level, ``mopti_pse``, in ASAP7. What is seen at its
ports and registers is given in the Mopti-PSE interface specification, and its
units, wrappers and pipeline in the Mopti-PSE microarchitecture. This document
gives the clocks, modes, performance, memories, floorplan, power grid, test and
sign-off of the block. Its main figures are listed below.

.. table:: Main figures

   ===============================  =============================================
   Item                             Value
   ===============================  =============================================
   Core clock                       800 MHz (1.25 ns) at SS, 0.63 V, 100 C
   Fabric clock                     1.0 GHz (1.00 ns), asynchronous to core
   Scan shift clock                 100 MHz (10 ns) on both clock ports
   Standard cells                   about 50,000 (estimate), 7,000 um2 planned
   Macros                           10, 7,586 um2
   Tracker depth N                  48 (planned 32, allowed 16 to 48)
   Validate hit interval            2 core cycles
   Miss interval                    3.543 core cycles at N = 48 (run record
                                    "Release 1.4", section 4) against a
                                    target of 160/N at a 160-cycle memory round
                                    trip, not met (section 3.3)
   Validate hit latency             8 core cycles, limit 8
   Outline                          139.968 x 209.952 um, 3:2 tall (frozen)
   Static IR drop                   3% at 1.25 times virus power (2.4% at virus
                                    power)
   ===============================  =============================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two functional clocks. Both are defined on their ports, and
each domain is balanced to a skew of at most 80 ps at its registers. The
values below are the specification's limits.

.. table:: Clocks

   ==============  ====  =========  =====================  ==========  =========
   Clock           Side  Period     Relation               Setup unc.  Hold unc.
   ==============  ====  =========  =====================  ==========  =========
   ``core_clk``    East  1.25 ns    --                     35 ps       10 ps
   ``fabric_clk``  West  1.00 ns    asynchronous to core   30 ps       10 ps
   both in shift   --    10.0 ns    asynchronous           35 ps       10 ps
   ==============  ====  =========  =====================  ==========  =========

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, in every mode, with 5% on-chip variation. Data crosses between
the domains only through the command queue, the completion queue and the
synchronizer wrapper (Mopti-PSE microarchitecture, section 1), so the two trees
are built and balanced separately.

2.2 Modes
---------

The block is timed in three modes. Each mode holds the test and BIST controls
as given below, by case analysis in its constraints.

.. table:: Timing modes

   =========  ================  =============  ===========  ==================
   Mode       Clocks            ``test_mode``  ``scan_en``  BIST select
   =========  ================  =============  ===========  ==================
   ``func``   both at speed     0              0            functional paths
   ``shift``  both at 10 ns     1              free         free
   ``bist``   both at speed     0              0            BIST paths
   =========  ================  =============  ===========  ==================

In ``func`` the BIST select of the macro input multiplexers is held at its
functional setting. In ``bist`` it is held at its BIST setting, so that only
the BIST controller's paths into the ten macros are timed there. Both clocks
run at speed in ``bist``, because the command queue macros are written from the
fabric side and read from the core side during their passes. In ``shift``
``scan_en`` is left free, so both the shift and the capture paths are timed at
10 ns, and each chain shifts on its own domain's clock port.

2.3 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous ports. Their effect, the
behaviour after a reset of one domain alone and the minimum length are given in
the Mopti-PSE interface specification, section 10. Every register is reset
synchronously or not at all. The four synchronous resets come from
``pse_reset_sync`` (Mopti-PSE microarchitecture, section 4). With
``test_mode`` at 1 the reset ports are ignored and the synchronizer registers
are loaded through the scan chains, so a tester sets every reset by scan. The
raw reset ports then reach no register but the first synchronizer stage.

2.4 Clock gating
----------------

Registers that load under a common enable, such as a tracker entry, a word of
the completion queue or a pipeline stage of the entry cache, are clocked
through ``pse_clock_gate``, the wrapper of the ASAP7 integrated clock gate. Its
test enable is ``scan_en``, which opens every gate during shift. The gates are
part of the clock tree, and the 80 ps skew limit applies at the registers
behind them.

3. Pipeline and performance
===========================

3.1 Latency
-----------

A validate that hits passes the seven stages C0 to C6 of the lookup pipeline
(Mopti-PSE microarchitecture, section 2), and its completion is written to
the completion queue in the cycle after the scheduler accepts its write. When
the scheduler accepts the write at once, in C6, the validate goes from the
command queue read to the completion queue write in 8 core cycles, counting
the cycle of the read and the cycle of the write, against the limit of 8. The
conflict check (C2) and the 512-to-128 way select (C4) each complete in one
cycle and cannot be split.

No stage is spare within the limit: one more stage anywhere on this path
would take the latency to 9. A stage between C3 and C6 would also make the
read-to-write distance even (section 3.2), so such stages could only come in
pairs. The latency is measured on the RTL by ``scripts/hit_latency.sh``, which
runs the ``hits`` run and watches the two queues inside the design.

Both one-cycle paths have 1,215 ps at SS, the period less the setup
uncertainty. They were estimated to close in LVT with about 1.0 ns (way
select) and 1.1 ns (conflict check at N = 48). The way select starts at the
data bank output, 218 ps after the clock in the typical-only fakeram view, to
which 10% is added for the missing slow view.

3.2 Hit throughput
------------------

Each bank has one port. A lookup reads all four tag and all four data banks of
its set in C3, and a hit writes one data bank in C6, three cycles later.
Lookups therefore take every other cycle and writes the cycles between them.
Because the read-to-write distance is odd, each write falls on a cycle that no
lookup uses, and validates that hit retire one every 2 core cycles. With an
even distance the writes would fall on lookup cycles, and hits would retire
only one every 4 cycles.

3.3 Miss throughput
-------------------

The target is one miss retired every 160/N core cycles at a 160-cycle memory
round trip, where N is the tracker depth. The round trip is the time from the
read request at the AXI port to its data, so the target is measured with memory
answering 160 core cycles after ``axi_arvalid`` rises. The design does not
meet it.

A miss holds its tracker entry from allocation in C2 to release, which is the
round trip and the engine's own share ``P`` on top of it: the cycles from
allocation to ``axi_arvalid``, those from the read data to release, and the
waits for even slots in a stream of misses. ``P`` is 10 core cycles (Mopti-PSE
interface specification, section 12), so with N entries busy one miss retires
every (160 + P)/N cycles. At N = 48 the testbench measures 3.543 cycles against
the target's 3.33, in release 1.4's sign-off runs (run record "Release 1.4",
section 4), and 10.419 at N = 16 in a copy of the RTL and testbench at that
depth (the same record, section 2).

A miss uses one lookup cycle and, when its data returns, the write cycle of a
later lookup that missed. In a stream of misses every lookup leaves its write
cycle free, so each miss costs 2 cycles of the banks. The banks therefore
limit misses to one every 2 cycles, which 160/N reaches only above N = 80.

The interval at each allowed depth is given below, with memory answering 160
cycles after ``axi_arvalid``. N = 32 was not measured.

.. table:: Miss interval against tracker depth

   =====  ============  =======================  ===============  ==========
   N      Target 160/N  Derived (160 + P)/N      Measured         Bank limit
   =====  ============  =======================  ===============  ==========
   16     10.0 cycles   10.6 cycles              10.419 cycles    2 cycles
   32     5.0 cycles    5.31 cycles              not measured     2 cycles
   48     3.33 cycles   3.54 cycles              3.543 cycles     2 cycles
   =====  ============  =======================  ===============  ==========

4. Memories
===========

The ten macros are the kit's fakeram views, each behind its wrapper
(Mopti-PSE microarchitecture, section 1). Their sizes are those of the kit's
LEF.

.. table:: Macros

   ==================================  =====  =================  ============  =========  ==========
   Instance                            Count  Macro              Size (um)     Area each  Area (um2)
   ==================================  =====  =================  ============  =========  ==========
   ``u_cmd_queue.u_ram_lo``, ``_hi``   2      fakeregfile_64x64  8.36 x 28.0   234.08     468.16
   ``u_entry_cache.u_data[0..3]``      4      fakeram_256x128    16.72 x 84.0  1,404.48   5,617.92
   ``u_entry_cache.u_tag[0..3]``       4      fakeram7_256x34    8.93 x 42.0   375.06     1,500.24
   Total                               10                                                 7,586.32
   ==================================  =====  =================  ============  =========  ==========

The fakeram pins are all on the left edge, on M4, and the views obstruct M1 to
M4 only, so signals and the grid's M5 to M7 straps pass over the macros. The
supply pins are M4 bars across the whole width. The views have one typical
corner only.

The power of each macro for IR analysis is given below, at 800 MHz with an
access every cycle. These figures are estimates from the abstract models, and
every result that rests on them is marked as an estimate.

.. table:: Macro power for IR analysis (estimates)

   ===================  ========  ======  ===========
   Macro                Each      Count   Total
   ===================  ========  ======  ===========
   fakeram_256x128      3.0 mW    4       12.0 mW
   fakeram7_256x34      1.2 mW    4       4.8 mW
   fakeregfile_64x64    0.8 mW    2       1.6 mW
   Total                                  18.4 mW
   ===================  ========  ======  ===========

Memory BIST covers all ten macros (Mopti-PSE interface specification, section
9). The fakeram simulation models are behavioural, so BIST in simulation shows
the controller and the wiring, not the bit cells.

5. Floorplan
============

5.1 Outline
-----------

The outline is a rectangle, 3:2 tall, whose core holds the synthesized
standard cells and the macros at a starting utilization of 53%. The core area,
width and height follow from the synthesized cell area ``A_cells``:

* ``A_core = (A_cells + 7,586 um2) / 0.53``
* ``W = sqrt(A_core / 1.5)``, rounded up to the 0.054 um site
* ``H = 1.5 W``, rounded up to the 0.27 um row

The planned values below use the estimated 7,000 um2 of cells. The outline is
fixed at RTL freeze from the measured synthesis area, once the IR budget of
section 6.4 has passed, and the measured figures are recorded in the run
records.

.. table:: Planned outline

   ==================================  ======================================
   Quantity                            Planned value
   ==================================  ======================================
   Standard cells (estimate)           7,000 um2
   Macros                              7,586 um2
   Core area at 53%                    27,521 um2
   Width x height                      135.5 x 203.2 um, taken as 136 x 204
   Outline area                        27,744 um2 (52.6% utilization)
   Free area (less macros, keep-out)   19,933 um2
   Core growth per 1,000 um2 of cells  1,887 um2
   ==================================  ======================================

Utilization is counted on the synthesized netlist. The scan swap of section 7
adds 0.0729 um2 to each flop (SDFHx1 against DFFHQNx1), and the clock tree and
repair add more, all of which the remaining 47% absorbs.

The layout step solves the same relation for the die, with a margin of 1.08 um
between die and core on every side. It rounds the die width up to 0.432 um
(eight sites) and takes the height as exactly 1.5 times the width, and the
core ends on the last whole site and row inside the margin. The outline was
fixed at RTL freeze from 7,531 um2 of standard cells, measured on the cells'
layout views (run record "RTL freeze", section 2), and set in the flow as
``PLAN_DIE_WIDTH``. The die and the core below are read from the final DEF of
the release 1.0 layout, built from commit c7c3244.

.. table:: Frozen outline

   ==================================  ==========================================
   Quantity                            Frozen value
   ==================================  ==========================================
   Standard cells at RTL freeze        7,531 um2
   Macros                              7,586 um2
   Core area at 53%                    28,523 um2
   Die                                 (0, 0) to (139.968, 209.952) um,
                                       29,386.6 um2
   Core                                (1.080, 1.080) to (138.888, 208.710) um,
                                       137.808 x 207.630 um, 28,613.1 um2
   Starting utilization                52.8% of the core
   Free area (less macros, keep-out)   21,575 um2 of the die
   ==================================  ==========================================

5.2 Keep-out
------------

The chip's voltage and process monitor sits in a 15 x 15 um keep-out, placed
here to sense droop in this block. The keep-out is centred at mid-height and
40% of the width in from West. It blocks cells and routing on M1 to M7, and
the M8 and M9 meshes pass over it.

Its position is derived below. The floorplan script rounds the lower-left
corner to the 0.048 um grid, so the frozen keep-out, the placement blockage in
the final DEF of the release 1.0 layout (commit c7c3244), lies up to 0.012 um
from the formula.

.. table:: Keep-out position

   ============  ========================================  ===============  ==================
   Point         Formula                                   Planned (um)     Frozen (um)
   ============  ========================================  ===============  ==================
   Centre        ``(0.4 W, H / 2)``                        (54.4, 102.0)    (55.980, 104.988)
   Lower left    ``(0.4 W - 7.5, H / 2 - 7.5)``            (46.9, 94.5)     (48.480, 97.488)
   Upper right   ``(0.4 W + 7.5, H / 2 + 7.5)``            (61.9, 109.5)    (63.480, 112.488)
   ============  ========================================  ===============  ==================

A band 4 um wide around the keep-out, from (44.480, 93.488) to (67.480,
116.488) um, is a soft placement blockage in the same DEF. It keeps the global
placement out of the band to leave room for the nets that turn at the
keep-out's edge. Buffers of later repairs may still stand in it.

5.3 Interfaces and pins
-----------------------

The ports are placed by interface on the edges below. The pin placer puts the
West and East pins on M6 and the North and South pins on M5. The table gives
the pin placement from the final DEF of the release 1.0 layout (commit
c7c3244), with the span of the pin centres along the edge and the mean pitch
within it. Neighbouring pins are at least two tracks apart, 0.128 um on M6
and 0.096 um on M5.

.. table:: Pin sides

   ======  ======================================================  ====  =====  =====================  ==========
   Edge    Interfaces                                              Pins  Layer  Span (um)              Mean pitch
   ======  ======================================================  ====  =====  =====================  ==========
   West    command, completion, ``fabric_clk``, ``fabric_rst_n``   198   M6     y 23.952 to 142.480    0.60 um
   East    AXI4 master (442), flush-by-key (61), ``core_clk``,     505   M6     y 1.040 to 208.912     0.41 um
           ``core_rst_n``
   North   shootdown                                               75    M5     x 0.780 to 64.044      0.85 um
   South   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``   34    M5     x 1.260 to 118.284     3.55 um
   ======  ======================================================  ====  =====  =====================  ==========

5.4 Macro and unit placement
----------------------------

The floorplan follows the data flow from West to East. The ingress and the
completion egress sit along the West edge, with the two command queue macros
just inside them at mid-height. The dispatch, the tracker, the configuration
registers and the BIST controller sit around the keep-out, where the page
compares meet the command register. The four data banks stand in two columns
in the East half, facing a channel 30 um wide that holds the way select, the
update unit and the AXI port registers. The tag banks stand apart from the
data columns, a pair South of the tracker and a pair North-West of it, above
the upper queue macro, so that the data band carries only the data banks'
12 mW and the North-middle bump region of section 6.4 no tag bank's power.
The flush-by-key logic sits by the East edge, the shootdown logic by the
North edge and the scan ports on the South edge.

Macros are R0 or MY only, with their pin edge facing the logic that they
serve. The planned positions at 136 x 204 um are given below, with the placed
ones from the final DEF of release 1.4's layouts (commit e47c4e3), which
equal those of the release 1.0 layout (commit c7c3244) but for the North-West
tag pair. The floorplan script puts every macro on a 0.432 x 2.16 um grid and
the East data column flush with the core edge. The South tag pair stands
back to back at the South core edge, its West bank facing West and its East
bank facing East. The North-West pair stands 10 um or more above the upper
queue macro, its West bank flush with the core edge, the two facing each
other across a compare channel of 9.72 um. Until release 1.4 that pair stood
back to back at the North edge, at (38.880, 166.320) and (47.952, 166.320),
where it put the VDD bump at (75, 175) over its budget (section 6.4).

.. table:: Macro placement (orientation, lower-left corner)

   ===========================  ===================  =====================  ==================================
   Instance                     Planned (um)         Placed (um)            Planned rule
   ===========================  ===================  =====================  ==================================
   ``u_cmd_queue.u_ram_lo``     R0 (10.00, 74.00)    R0 (19.008, 75.600)    10 um from West, pins face the
                                                                            ingress, stacked on mid-height
   ``u_cmd_queue.u_ram_hi``     R0 (10.00, 102.00)   R0 (19.008, 108.000)   the same
   ``u_entry_cache.u_tag[0]``   MY (20.00, 140.00)   R0 (38.880, 2.160)     North pair, pins face each other
                                                                            across a 10 um compare channel
   ``u_entry_cache.u_tag[1]``   R0 (38.93, 140.00)   MY (47.952, 2.160)     the same
   ``u_entry_cache.u_tag[2]``   MY (20.00, 20.00)    MY (1.296, 146.880)    North-West pair, pins face each
                                                                            other across a 9.72 um channel
   ``u_entry_cache.u_tag[3]``   R0 (38.93, 20.00)    R0 (19.872, 146.880)   the same
   ``u_entry_cache.u_data[0]``  MY (67.56, 18.00)    MY (75.168, 17.280)    West column, pins face the channel
   ``u_entry_cache.u_data[1]``  MY (67.56, 102.00)   MY (75.168, 108.000)   the same
   ``u_entry_cache.u_data[2]``  R0 (114.28, 18.00)   R0 (121.824, 17.280)   East column, 5 um from East, pins
                                                                            face the channel
   ``u_entry_cache.u_data[3]``  R0 (114.28, 102.00)  R0 (121.824, 108.000)  the same
   ===========================  ===================  =====================  ==================================

The units are planned in three regions. The data channel holds
``pse_entry_cache``, ``pse_update`` and ``pse_axi_master``. The tracker band
holds ``pse_dispatch``, ``pse_tracker``, ``pse_cfg`` and ``pse_mbist``. The
West strip holds ``pse_ingress``, ``pse_cpl_queue`` and the fabric half of
``pse_cmd_queue``. The margins and regions follow from the macro positions and
are listed below.

.. table:: Planned margins

   ========================================  ========  ===========================================
   Margin                                    Value     Reason
   ========================================  ========  ===========================================
   Data channel                              30.0 um   way select, update unit and AXI registers
   East column to East edge                  5.0 um    port buffers of 504 East pins
   Data columns to North and South edges     18.0 um   (204 - 2 x 84) / 2, flush-by-key and
                                                       shootdown logic
   West data column to keep-out              5.66 um   67.56 - 61.90
   Tracker band, x                           20.4 to   queue macros and West data column, each
                                             65.6 um   with its 2 um halo
   Tracker band, y                           64 to     South and North tag pairs, each with its
                                             138 um    2 um halo
   West strip, x                             0 to      West edge to the queue macros, ingress
                                             10 um     and completion egress
   Halo around each macro                    2.0 um    no cells on the sides without pins
   ========================================  ========  ===========================================

The fakeram inputs need about 50 ps of hold at every corner, so the pin edge
of every macro faces a channel with room for hold buffers.

6. Power grid and IR drop
=========================

6.1 Grid
--------

Signals use M1 to M7. The supply grid is built from the layers below. Every
layer from M1 to M7 stops at the edge of the keep-out.

.. table:: Supply grid

   =====  ==========  ============================================================
   Layer  Direction   Use
   =====  ==========  ============================================================
   M1     horizontal  cell rails along every row
   M2     horizontal  rails over the M1 rails
   M5     vertical    straps over the cells and over the macros, joined to the
                      macros' M4 supply bars, at 1.08 um a net over the command
                      queue banks
   M6     horizontal  straps
   M7     vertical    sparse straps, dense over the data and tag banks
   M8     horizontal  mesh of 2.0 um straps, 10 um a net
   M9     vertical    mesh of 2.0 um straps, 10 um a net, bumps land here
   =====  ==========  ============================================================

6.2 Bumps
---------

C4 bumps on a 50 um grid land on M9, with VDD and VSS alternating in both
directions. In block coordinates the bumps are at ``(25 + 50i, 25 + 50j)`` um,
VDD where ``i + j`` is even and VSS where it is odd. Each bump feeds the grid
over its pad footprint. Because the rails alternate in both directions, each
rail has one bump per 5,000 um2. A bump belongs to the block when its centre
lies in the outline. The count stays at six per rail while the width lies
above 125 um and up to 175 um and the height above 175 um and up to 225 um.

The frozen outline of 139.968 x 209.952 um holds 12 bumps, listed below from
the final DEF of the release 1.0 layout (commit c7c3244). The pins of each
bump are the pieces of its rail's 2 um M9 straps under its 16 um pad, two for
a VDD bump and one for a VSS bump.

.. table:: Bumps of the frozen outline

   ====  ===========================================================  ==========
   Rail  Bump centres (um)                                            M9 pins
   ====  ===========================================================  ==========
   VDD   (25, 25), (125, 25), (75, 75), (25, 125), (125, 125),         12
         (75, 175)
   VSS   (75, 25), (25, 75), (125, 75), (75, 125), (25, 175),          6
         (125, 175)
   ====  ===========================================================  ==========

6.3 IR limit
------------

The static drop must stay within 3% per rail at 1.25 times the power-virus
power. Static drop is proportional to current, so the limit at the virus power
itself is 3% / 1.25 = 2.4%, the specification's ``ir_drop_pct``. At the
0.7 V of the typical corner these are 21.0 mV and 16.8 mV.

The virus run of the testbench gives the activity for this power (section 8).
The sign-off command judges 2.4% at the virus power, and the project's IR map
shows the drop at every instance at 1.25 times the virus power against 3%.

6.4 Per-bump budget
-------------------

The estimate of the grid gives a drop of about 3.4% at 10.4 mW a bump at 1.25
times virus power, or 0.33% a milliwatt, which puts 3% at about 9.2 mW. The budget is 8.6 mW a bump at 1.25 times virus power, which holds the
estimate near 2.8% and leaves the rest for the spread of current within a
bump's region. The budget at the virus power follows below.

.. table:: Per-bump budget

   =================================  ===================  ====================
   Quantity                           1.25 x virus power   Virus power
   =================================  ===================  ====================
   Power per bump, each rail          8.6 mW               6.9 mW
   Current per bump at 0.7 V          12.3 mA              9.8 mA
   Mean density over 5,000 um2        1.72 W/mm2           1.38 W/mm2
   Block total, six bumps a rail      51.6 mW              41.4 mW
   Macros (section 4)                 23.0 mW              18.4 mW
   Left for cells and clock tree      28.6 mW              23.0 mW
   =================================  ===================  ====================

The budget of 6.9 mW a bump at virus power covers the macros, the standard
cells and the clock tree together. The rule has two parts.

1. Under every bump of each rail, the virus power of the macros, standard
   cells and clock tree that the bump feeds is at most 6.9 mW. A bump feeds
   what lies nearer to it than to any other bump of its rail in the block.
2. The block's total virus power is at most 6.9 mW times the number of the
   rail's bumps in the outline, 41.4 mW at six bumps.

Standard-cell power comes from the synthesized netlist with the virus run's
activity. The macros take the figures of section 4. Until a clock tree has
been built, each domain's tree is taken as drawing once more the switching
power of that domain's clock pins, and after the first tree its measured
power replaces that allowance.

The rule is checked by ``scripts/ir_budget.py`` before the outline is fixed
and again on every placed run. The script reads:

* the DEF of the floorplan or of the placed design, for the outline, the macro
  positions, the keep-out and, once placed, every instance's location,
* the per-instance power of the netlist with the virus run's activity,
* the macro power of the specification's limits (``power.macro_mw``),
* the clock tree's power from the latest routed run, where one exists.

Before placement, the power of each unit is spread evenly over its planned
region of section 5.4, and the power of the units without a region over the
whole free area. The script derives the bumps from
the outline and the rule of section 6.2, prints the power under each bump of
each rail and the block totals, and fails when a bump or a total is over, or
when an input is missing or a line cannot be read. The outline is not fixed
while it fails.

6.5 Planned bump loads
----------------------

The macro power under each bump, for the planned placement of section 5.4, is
given below with what remains for cells and clock tree. The regions of the
edge bumps differ from 5,000 um2, because the outline ends 11 um beyond the
East column of bumps and 29 um beyond the North row, and the checkerboard
leaves the VDD bump at (75, 175) alone in the North row.

.. table:: Planned macro load per bump at virus power (estimates)

   ======  ============  ===========  ===========  ===========  ==========  ==============
   Rail    Bump (um)     Region um2   Free um2     Macros       Left        Left density
   ======  ============  ===========  ===========  ===========  ==========  ==============
   VDD     (25, 25)      4,381        3,592        2.44 mW      4.46 mW     1.24 W/mm2
   VDD     (125, 25)     3,319        2,317        2.14 mW      4.76 mW     2.05 W/mm2
   VDD     (75, 75)      5,000        3,157        3.68 mW      3.22 mW     1.02 W/mm2
   VDD     (25, 125)     5,328        4,269        3.17 mW      3.73 mW     0.87 W/mm2
   VDD     (125, 125)    3,647        1,989        3.54 mW      3.36 mW     1.69 W/mm2
   VDD     (75, 175)     6,069        4,614        3.40 mW      3.50 mW     0.76 W/mm2
   VSS     (75, 25)      5,525        4,239        3.01 mW      3.89 mW     0.92 W/mm2
   VSS     (25, 75)      5,328        4,309        3.17 mW      3.73 mW     0.87 W/mm2
   VSS     (125, 75)     3,647        1,989        3.54 mW      3.36 mW     1.69 W/mm2
   VSS     (75, 125)     5,000        3,131        3.62 mW      3.28 mW     1.05 W/mm2
   VSS     (25, 175)     4,681        3,812        2.67 mW      4.23 mW     1.11 W/mm2
   VSS     (125, 175)    3,563        2,457        2.36 mW      4.54 mW     1.85 W/mm2
   ======  ============  ===========  ===========  ===========  ==========  ==============

Spread evenly over the free area, 23.0 mW of cells would draw 1.15 W/mm2,
more than seven of the twelve bumps allow. The VDD bump at (75, 175) binds
first, at 15.1 mW of evenly spread cell power for the whole block, well below
the block total of 23.0 mW. The North-middle region, which holds the
shootdown logic and the top of the West data column, must therefore stay
light; until release 1.4 it held the North tag pair too.

On the release 1.0 layout, built from commit c7c3244, with the frozen outline
and macro placement, the rule of section 6.4 holds with the worst bump at 6.33
mW at virus power, again the VDD bump at (75, 175), against 6.9 mW. The block
total is 26.92 mW against 41.4 mW. These figures come from the own checks
beside the whole sign-off run of that layout, which ended SIGNOFF PASS. They
rest on the macro power of section 4 and are estimates. A first layout of
release 1.4, with about 9,000 more cells in the same floorplan, missed the rule
at that bump with 7.56 mW, 4.91 mW of it macros. Release 1.4's layout moves the
North tag pair out of that bump's region (section 5.4): built from commit
e47c4e3, it holds the rule with the worst bump at 6.00 mW, again the VDD bump
at (75, 175), and a block total of 29.50 mW. The drop map of the same run is
VDD 0.99% and VSS 1.34% of 0.7 V against 3% (section 6.3). Release 1.5's
layouts, with 7,729 more synthesized cells for the head copies of every tracker
entry in the same floorplan, miss the rule again: release 1.0's worst bump is
the VDD bump at (25, 125), over the queue banks of the West edge, with 7.20 mW
and a block total of 30.68 mW, while the drop map is VDD 1.20% and VSS 1.39%.
These figures come from the own checks beside the whole sign-off run of commit
17cad46 (run record "Release 1.5", section 4) and are estimates.

7. Test
=======

7.1 Scan
--------

The design has full scan. Synthesis maps every flop to a DFFHQN cell, which
has a scan twin. After the floorplan, the flops are swapped for SDFH cells in
the database. The chains are stitched by location after the first global
placement. Once the clock tree is built, each chain is reordered so that the
flops of one leaf clock net follow each other, keeping its flops and its two
ends. Links inside a leaf see little skew, which saves most of the shift-mode
hold buffers that links between leaves need.

There are 16 chains, balanced to within one flop in each domain. Chains 0 to
14 hold core registers and chain 15 the fabric registers (Mopti-PSE interface
specification, section 11). The core domain has about 13,000 flops and the
fabric domain about 460, so the 15 core chains of about 870 flops each set
the shift length. No chain mixes the two domains, so no lock-up latch is
needed. The macros are not in the chains, and BIST covers them.

``scan_en`` enters on the South edge and drives a buffered tree to the scan
enable of every SDFH cell and the test enable of every clock gate. The tree is
timed in ``shift`` with 4.0 ns of input delay, and it is held at 0 in ``func``
and ``bist``. With ``test_mode`` at 1 the reset ports are ignored and the
reset synchronizers are scanned, so the tester sets every register's reset. The test ports are declared in the RTL, with the
outputs tied low until stitching. Scan shift is simulated through every chain
on the final netlist.

7.2 Memory BIST
---------------

Memory BIST runs March C- on the eight entry cache banks and four data
patterns on each command queue macro, as given in the Mopti-PSE interface
specification, section 9. It is timed in the ``bist`` mode of section 2.2.

8. Sign-off
===========

8.1 Testbench figures
---------------------

The sign-off configuration ``signoff/mopti_pse.toml`` includes the locked
limits ``signoff/mopti_pse.limits.toml``. The testbench prints the lines below,
and the throughput goals read them. The sign-off command takes a figure from
the workload run first, so only the named run prints each interval.

.. table:: Testbench figure lines

   =========================================  ==========  ===========================================
   Line                                       Run         Meaning
   =========================================  ==========  ===========================================
   ``FIGURE hit_interval_cycles X``           ``hits``    mean core cycles between validate
                                                          retirements, steady state, all hits
   ``FIGURE hit_interval_port_cycles X``      ``hits``    the same, counted between completions at
                                                          the completion port
   ``FIGURE hit_latency_port_cycles X``       ``hits``    core cycles from the command's acceptance
                                                          to the AW of its write, at most 8 plus the
                                                          command queue crossing
   ``FIGURE miss_interval_cycles X``          ``misses``  the same as the hit interval, all misses,
                                                          memory answering 160 - P after AR
   ``FIGURE miss_interval_2m_cycles X``       ``misses``  the same for 2 MiB pages
   ``FIGURE miss_interval_at_port_cycles X``  ``misses``  the same for 4 KiB pages, memory answering
                                                          160 after AR, the round trip of the
                                                          miss target (section 3.3)
   ``FIGURE tracker_depth N``                 every run   ``TRACKER_DEPTH`` of the design
   =========================================  ==========  ===========================================

The ``workload`` run is the sustained mix whose activity gives the
workload power. The ``virus`` run lasts 20,000 cycles, keeps every tracker
entry busy, reads all tag and data banks on every lookup and toggles
alternating data. Sign-off power and IR drop run on ``virus``.

8.2 Project checks
------------------

The sign-off command does not measure every target. The project's own scripts
measure the rest, as listed below. The block is flat, so no timing across
levels is needed.

.. table:: Project checks

   ===================================================  ========================================
   Check                                                Limit
   ===================================================  ========================================
   SLVT share of the cells                              at most 35%
   Skew within each domain, every corner and mode       at most 80 ps
   Floorplan and scan settings in CI                    utilization, keep-out, pin sides, macro
                                                        orientation, chains and routing layers
                                                        as sections 5 and 7
   Per-bump and total virus power                       section 6.4 (``scripts/ir_budget.py``)
   IR map at 1.25 times virus power                     at most 3% at every instance, both rails
   Virus to workload standard-cell power                at least 1.2, recorded
   Slew at every clock tree pin, every corner and mode  the SDC's clock-path limit, where set
   Scan shift on the final netlist                      every chain shifts
   Four-state simulation from reset                     no control output unknown after reset
   Validate hit latency (``hit_latency_port_cycles``)   at most 8 core cycles and the crossing
   Validate hit latency, queue read to queue write      at most 8 core cycles, counting both
   ===================================================  ========================================

Figures that rest on the fakeram views, which are the macro power, the macro
timing and the IR drop, are estimates. Measured figures are kept in the run
records, and unmet checks stand in the pending list with their figures.

9. Speed grades
===============

9.1 Configurations
------------------

Mopti-PSE is built in two speed grades from one checkout. Both lay out the
same synthesized netlist in the same floorplan, so outline, keep-out, macro
places, pins, the M8 and M9 grid and the bumps are those of sections 5 and 6
in both, and the integrator can place either grade in the same slot. Only the
core clock period and what follows from it differ, as the table below shows.

.. table:: Speed grades

   ===============================  ===================================  =======================================
   Item                             Release 1.0                          900 MHz grade
   ===============================  ===================================  =======================================
   ``core_clk`` period at SS        1.25 ns                              1.111 ns
   Sign-off configuration           ``signoff/mopti_pse.toml``           ``signoff/mopti_pse_900.toml``
   Locked limits                    ``signoff/mopti_pse.limits.toml``    ``signoff/mopti_pse_900.limits.toml``
   Constraints                      ``constraints/``                     ``constraints/grade_900/``
   Layout settings                  ``flow/config.mk``                   ``flow/config_900.mk``
   Build folder                     ``build/flow``                       ``build/flow_900``
   SRAM power for IR analysis       3.0, 1.2 and 0.8 mW                  3.375, 1.35 and 0.9 mW
   (256x128, 256x34, 64x64)
   ===============================  ===================================  =======================================

The grade's constraints set the core period and read release 1.0's, so
``fabric_clk`` at 1.0 ns, the uncertainties, derates, port budgets in ps,
driver, load and every exception with its reason are the same. The crossing
bound stays one period of the faster clock, which is still ``fabric_clk``.
The modes and clock names are those of section 2. The testbench takes the core
period from ``+period_ns``, and every power, activity and drop run of the
grade passes 1.111 ns. The testbench toggles each clock every half period at
a step of 1 ps, so the grade's core clock runs at 1.112 ns in simulation.

9.2 Timing budget
-----------------

The grade loses 139 ps of each core cycle. With 35 ps of uncertainty a path
between registers has 1,076 ps instead of 1,215 ps. A core port path keeps
the scheduler's 500 ps outside the block, so 576 ps are left inside instead
of 715 ps. An SRAM read keeps its access time of about 218 ps (240 ps with
the 10% derate), so only the cells and wires of such a path can gain. Useful
skew is bounded by the 80 ps skew limit, and at port registers by 5% of the
period around their mean arrival (55.6 ps). Hold and scan shift do not
depend on the core period.

9.3 Layout of the grade
-----------------------

The grade differs from release 1.0 only in placement, clock tree, repair and
Vt choice. Its settings are listed below, and ``scripts/check_lef.py
--same-as`` holds its abstract to release 1.0's outline, pins and
obstructions.

.. table:: Layout settings of the 900 MHz grade

   ==============================  ===============  =======================================================
   Setting                         Value            Reason
   ==============================  ===============  =======================================================
   Pins                            release 1.0's    copied from release 1.0's placed DEF, since the stock
                                                    pin placement follows each grade's own placement
   Output port buffers             held, at pins    every output has a buffer at its pin, as every input
   Input port buffers              every input      ``fk_ready``, whose loads include a held cell, gets one too
   Placement density               0.66             the fewest bank crossings over capacity at global route
   Wide clock rule                 root level only  upper clock nets that crossed a data bank took two of
                                                    the six M6 tracks there
   SRAM clock copy drivers         sized for them   a BUFx2 above one leaf drove the clock copies of two tag
                                                    banks at 112 ps of slew, 89 ps of core skew at SS
   ==============================  ===============  =======================================================

9.4 Power and IR drop
---------------------

Standard-cell dynamic power rises with the clock and SRAM power for IR
analysis scales with it. For the grade the drop map at 1.25 times the virus
power decides, against 3% at every instance. The per-bump budget of section
6.4 fixed the outline and macro places before any layout existed, and the
grade keeps them by rule, so its own checks print the bump loads but do not
judge them. The sign-off drop at the virus power is held to 2.4%, as for
release 1.0. A hot spot would be cleared with added M5 to M7 straps and vias
inside the block's routing obstruction.

10. Functional ECO 1
====================

10.1 Change
-----------

Functional ECO 1 changes the function once. The security processor marks its
own pages immutable, and in release 1.1 a failed command to such a page
disclosed part of the entry in two ways. The payload carried bits 21:0 of the
entry as read, which hold the validated bit, the size and bits 13:0 of the
owner. The order of the checks gave fields away too, because a validate
compared owner, size and guest page, and a reclaim compared size, before
immutability was checked.

With ECO 1 a validate checks immutability directly after ``BUSY`` and a
reclaim directly after ``NOT_ASSIGNED``, and a command that fails at the page
step of an assigned, immutable entry completes with a zero payload. Both rules
are given beside those of release 1.1 in the Mopti-PSE interface
specification, sections 4.2 and 5. Every other status and payload, the
configuration packets, the head steps and the timing of every completion keep
their rules. No register, port, macro, clock or mode is added or removed.

A new status code for a failure on an immutable page was set aside. All
sixteen codes of the 4-bit status held by the tracker are in use, and a fifth
status bit would add a register to each of the 48 tracker entries and to each
of the 16 words of the completion queue.

10.2 Build
----------

Release 1.2 carried the change as a scripted ECO on the routed layouts of
both grades of release 1.1, built from a patched copy of the sources. Its
patches, scripts, configurations and locked limits stay in ``eco/``,
``scripts/`` and ``signoff/`` outside the build, and run at commit 2cfb585
(run record "Release 1.2"). From release 1.3 the change is part of ``rtl/``
and ``tb/``, and both grades are synthesized and laid out from them as
section 9 gives, and signed off with ``signoff/mopti_pse.toml`` and
``signoff/mopti_pse_900.toml``.

10.3 Verification
-----------------

A directed test runs assign, validate and reclaim on an immutable page with
every field right and with each field wrong, and on a mutable page with each
field wrong. It checks the status and payload of every completion against the
reference model. The test runs inside the ``rules`` run and alone as
``+test=immutable``. Both sign-off configurations plant two faults, release
1.1's check order and a payload kept on an immutable page, and the testbench
must catch both.
