===============================
Mopti-PSE integration notes
===============================

1. Design
=========

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant, and the chip carries four copies, one per quadrant. Each copy takes
commands from the fabric stop on its West edge, writes its ownership table
through the controller's scheduler on its East edge, where the flush-by-key
requests to the cache also leave, and sends TLB shootdowns to 16 agents from
its North edge. The test ports are on the South edge.

The ports, commands, registers and resets are specified in the Mopti-PSE
interface specification, and the clocks, floorplan and power grid in the
Mopti-PSE specification. These notes give what the logic around the block,
the chip floorplan and software must do for the block to work as specified.

Release 1.5 ships both speed grades laid out from RTL that holds functional
ECO 1 (Mopti-PSE specification, section 10) and the repairs of the Mopti-PSE
interface specification, sections 4.2, 7, 8.1 and 10.2. ECO 1 changes what
software learns from a failed command to an immutable page (section 4), and
after a core reset software sends again each command that had no completion.
The ports, pins, outline, abstract, clocks, modes and port budgets are those
of release 1.1. Since release 1.4 two tag banks stand inside the block
(section 9) and a buffer stands at each clock pin (section 8). The timing
and power figures of section 10 were measured on release 1.5's layouts.
Other figures name the layouts they were measured on.

2. Scheduler and cache
======================

The scheduler is the point of serialization for the ownership table. A
transition completes once the scheduler has accepted the write of its last
changed entry (the AW and W handshakes), before the B response. The scheduler
must therefore meet the rules below.

* A read must be ordered after every accepted write to the same address. This
  holds for the engine's own reads and for the page-table walkers, which read
  the table from memory.
* A page-table walker must give no translation from an entry whose ``busy``
  bit is set. The reclaim's first write sets ``busy``, and the entry stays
  busy until its shootdown and flush are done, so a walk in that window must
  not reload a translation that the shootdown has just removed.
* Writes with the same ID must take effect in the order of acceptance. The
  engine writes every entry with AWID 0, so all its writes take effect in the
  order in which they were accepted.
* Read data returns with the ARID of its request. Reads with different IDs may
  return in any order, and up to ``TRACKER_DEPTH`` reads are outstanding.
* The scheduler shares ``core_rst_n`` with the engine, because AXI4 resets
  both ends of the port together.

The flush-by-key target answers each accepted request (``fk_valid`` and
``fk_ready`` high) with one ``fk_done`` pulse, once no line of that page
under that key remains in the cache. It also shares ``core_rst_n``.

3. Agents
=========

Every agent present in ``AGENT_MASK`` pulses its ``sd_ack`` bit once for each
shootdown request, after it has removed the translation and finished every
access through it. The engine starts the flush-by-key only after all these
pulses, so an access through the old translation after an agent's pulse could
leave a line of the page under the old key once the flush has passed. The pulse carries no request identity, and the rules
for late pulses are given in the Mopti-PSE interface specification, section
8.3.

The agents share ``fabric_rst_n``, which clears the record of owed
acknowledgements. An agent that is reset by other means is reported to the
engine by a write of ``AGENT_RELEASE``.

4. Software
===========

Software must clear the ownership table in memory before it writes
``TABLE_BASE``, because an entry of zero is an unassigned page and the engine
never initializes the table. It does so again after a reset of both domains,
since a table kept through one may hold wrong counts (interface specification,
section 10.2). It sets ``AGENT_MASK`` to the agents present and
``SD_TIMEOUT`` to a time-out that the slowest agent meets. A reclaim that
completes with ``SD_TIMEOUT``, ``AGENT_OWED`` or ``SD_ABORTED`` leaves the page
busy, and the page can be used again only after a repeated reclaim succeeds.

In release 1.2 a validate or reclaim of an immutable page fails with
``IMMUTABLE`` before the owner, size or guest page is compared, and a command
that fails at the page step of an assigned, immutable entry returns a zero
payload, an assign that fails with ``ALREADY_ASSIGNED`` included (Mopti-PSE
interface specification, sections 4.2 and 5). A driver written for releases
1.0 and 1.1 that read the validated bit, size or owner of an immutable page
from the payload of a failed validate, or of any other failed command, now
gets zero. A driver that took ``WRONG_OWNER``, ``WRONG_SIZE`` or
``WRONG_GUEST_PAGE`` to name the wrong field of an immutable page gets
``IMMUTABLE`` instead. Every other status and payload, the configuration
packets and the timing of the completions are unchanged.

5. Clocks and resets
====================

``core_clk`` (800 MHz) enters on the East edge and ``fabric_clk`` (1.0 GHz) on
the West edge. The two are asynchronous. In scan shift both run at 100 MHz.
The port budgets are counted from the mean clock arrival at the block's port
registers, and the Liberty views carry the block's insertion delay.

The reset ports follow the rules below.

* Both resets are asserted asynchronously and released in any order.
* Each reset is held low for at least 8 core cycles and 8 fabric cycles
  (10 ns at the rated clocks), with both clocks running, because every
  register is reset synchronously (Mopti-PSE interface specification, section
  10.1).
* ``core_rst_n`` is shared with the scheduler and the flush-by-key target, and
  ``fabric_rst_n`` with the agents.
* A core reset alone drops the commands in flight without completion
  (Mopti-PSE interface specification, section 10.2). The issuer of those
  commands must not wait for their completions.
* ``test_mode`` and ``scan_en`` are tied to 0 in functional use.

Each reset reaches only the first stages of two reset synchronizers, one in
each clock domain, so it has no setup or hold relation to either clock. The
Liberty views therefore carry no timing arc for ``core_rst_n`` or
``fabric_rst_n``, and the level above must time both as asynchronous inputs.
The functional constraints bound each reset by 1 ns up to those first stages,
their setup time included, and the block and the level above share that
bound. The block's share is the delay from its pin to a first stage plus
that stage's setup time, the larger of the two stages. The figures below come
from flat timing of the final netlist and parasitics of release 1.4's release
1.0 layout, built from commit e47c4e3, in the ``make views-readback`` run on
its views at commit 0890837. The level above must bring each reset from its
source to the block's pin within the rest.

.. table:: Shares of the 1 ns reset bound, release 1.4's release 1.0 layout (commit e47c4e3)

   ================  ======  ==============  ===========  ====================
   Port              Corner  Delay in block  Block share  Left for level above
   ================  ======  ==============  ===========  ====================
   ``core_rst_n``    SS      185.5 ps        202.3 ps     797.7 ps
   ``core_rst_n``    TT      132.4 ps        141.6 ps     858.4 ps
   ``core_rst_n``    FF      100.7 ps        109.6 ps     890.4 ps
   ``fabric_rst_n``  SS      127.7 ps        155.2 ps     844.8 ps
   ``fabric_rst_n``  TT      85.4 ps         102.9 ps     897.1 ps
   ``fabric_rst_n``  FF      61.5 ps         76.8 ps      923.2 ps
   ================  ======  ==============  ===========  ====================

The port buffer of ``core_rst_n`` stands at its pin on the East edge, and the
reset synchronizers lie across the block from it, which gives that reset the
larger share.

6. Port budgets
===============

The logic around the block must meet the budgets below. An input delay is the
share of the period that the outside logic uses before the block's port, and
an output delay is the share that it needs after the port.

.. table:: Port budgets of the surrounding logic

   ==================  ======  ===========  =========  ===============  ================
   Interface           Side    Clock        Period     Input delay      Output delay
   ==================  ======  ===========  =========  ===============  ================
   Command             West    fabric       1.00 ns    450 ps           450 ps
   Completion          West    fabric       1.00 ns    450 ps           450 ps
   Shootdown and ack   North   fabric       1.00 ns    500 ps           500 ps
   AXI4 master         East    core         1.25 ns    500 ps           500 ps
   Flush-by-key        East    core         1.25 ns    500 ps           500 ps
   Test, in shift      South   either       10.0 ns    4.0 ns           4.0 ns
   ==================  ======  ===========  =========  ===============  ================

Every input must be driven by a cell at least as strong as BUFx4_ASAP7_75t_L,
and every output must see at most 10 fF of wire and pins outside the block.

7. Chip floorplan
=================

7.1 Outline
-----------

The block is a rectangle, 3:2 tall, whose size was fixed at RTL freeze. The
figures below are in block coordinates, with the origin at the lower-left
corner of the die, and are read from the final DEF of the release 1.0
layout, built from commit c7c3244. The block uses every layer up to M9, so no
chip wiring passes over it.

.. table:: Outline

   ===========  ======================================================
   Item         Value
   ===========  ======================================================
   Die          (0, 0) to (139.968, 209.952) um, 29,386.6 um2
   Core         (1.080, 1.080) to (138.888, 208.710) um, 137.808 x
                207.630 um, 28,613.1 um2
   ===========  ======================================================

7.2 Bumps
---------

All four copies sit on the chip's 50 um bump grid with the same alignment and
the same orientation. Each copy's lower-left corner lies 25 um left of and 25
um below a VDD bump, so that the block's own bumps fall at
``(25 + 50i, 25 + 50j)`` um, with VDD where ``i + j`` is even. The M8 and M9
meshes are aligned to those bumps. The width of 139.968 um is not a multiple
of 50 um, so a mirrored copy would lose that alignment.

The outline holds twelve bumps, six on each rail. Each bump has a 16 x 16 um
pad, and the block's pins of that rail are the pieces of its M9 straps under
the pad, each 2.0 x 16.0 um. A VDD pad covers two straps of its rail and a VSS
pad one. The bump centres and pin shapes below are those of the DEF, and they
equal what ``flow/bumps.tcl`` derives from the outline.

.. table:: Bumps and their pins on M9

   ====  ===========================================  =============================================
   Rail  Bump centres (x, y) in um                     Pin shapes of a bump at (x, y)
   ====  ===========================================  =============================================
   VDD   (25, 25), (125, 25), (75, 75), (25, 125),     x - 5.72 to x - 3.72 and x + 4.28 to x + 6.28,
         (125, 125), (75, 175)                         y - 8 to y + 8
   VSS   (75, 25), (25, 75), (125, 75), (75, 125),     x - 0.72 to x + 1.28, y - 8 to y + 8
         (25, 175), (125, 175)
   ====  ===========================================  =============================================

7.3 Keep-out
------------

The chip's voltage and process monitor goes in the block's 15 x 15 um
keep-out, centred at mid-height and 40% of the width in from West, with its
corner on the 0.048 um grid. The hole holds no block cells and no block
routing on M1 to M7. The block's M8 and M9 meshes pass over it. Its corners in
the DEF (the hard placement blockage) are given below.

.. table:: Keep-out corners

   ============  ==========  ===========
   Corner        x (um)      y (um)
   ============  ==========  ===========
   Lower left    48.480      97.488
   Upper right   63.480      112.488
   ============  ==========  ===========

7.4 Pins
--------

Every signal pin lies on the edge of its interface. West and East pins are M6
shapes of 0.069 x 0.032 um, and North and South pins M5 shapes of 0.024 x
0.084 um, all touching the die edge. The table gives the span of the pin
centres along the edge, from the DEF. The LEF view gives each pin's shape.

.. table:: Pin edges and layers

   ====================  =====  =====  ====  ==============================
   Interface             Edge   Layer  Pins  Span (um)
   ====================  =====  =====  ====  ==============================
   Command               West   M6     130   y 82.320 to 121.872
   Completion            West   M6     66    y 23.952 to 142.480
   ``fabric_clk``        West   M6     1     y 90.640
   ``fabric_rst_n``      West   M6     1     y 107.152
   AXI4 master           East   M6     442   y 1.040 to 208.912
   Flush-by-key          East   M6     61    y 5.904 to 124.816
   ``core_clk``          East   M6     1     y 64.400
   ``core_rst_n``        East   M6     1     y 107.408
   Shootdown and ack     North  M5     75    x 0.780 to 64.044
   Test                  South  M5     34    x 1.260 to 118.284
   ====================  =====  =====  ====  ==============================

The command pins lie among the completion pins, and the flush-by-key pins
among the AXI4 pins. Neighbouring pins are at least 0.128 um apart on M6 and
0.096 um apart on M5.

8. Hand-off views
=================

A plain ``make`` builds the views below from the routed layout of each grade
and writes them to ``build/flow/views/`` for the 800 MHz layout and to
``build/flow_900/views/`` for the 900 MHz grade, the folders of release 1.1,
with ``MANIFEST.txt`` giving the size and SHA-256 of each. The build fails
when a view is missing, empty or malformed. Both grades fit the same slot:
the grade's abstract must have the outline, pins and obstructions of release
1.0's (``scripts/check_lef.py --same-as``), and its constraints and Liberty
views give ``core_clk`` at 1.111 ns.

.. table:: Hand-off views

   ======================  ==============================  ==========================================
   View                    File                            Content
   ======================  ==============================  ==========================================
   Layout                  ``mopti_pse.gds``               merged GDS of the block
   Abstract                ``mopti_pse.lef``               outline, pins, obstructions, keep-out hole
                                                           on M1 to M7
   Timing, slow            ``mopti_pse_ss.lib``            Liberty at SS, 0.63 V
   Timing, typical         ``mopti_pse_tt.lib``            Liberty at TT, 0.70 V
   Timing, fast            ``mopti_pse_ff.lib``            Liberty at FF, 0.77 V
   Netlist                 ``mopti_pse.v``                 final netlist with scan
   Parasitics              ``mopti_pse.spef``              extracted from the final layout
   Constraints             ``mopti_pse_func.sdc``,         one SDC for each mode
                           ``mopti_pse_shift.sdc``,
                           ``mopti_pse_bist.sdc``
   Virus stimulus          ``mopti_pse_virus.vcd.gz``      activity of the 20,000-cycle virus run on
                                                           the final netlist
   Virus window            ``mopti_pse_virus.txt``         test, seed and the time window of the
                                                           20,000 cycles within the dump
   IR map                  ``mopti_pse_ir.csv``,           static drop of both rails at 1.25 times
                           ``mopti_pse_ir.png``            virus power
   ======================  ==============================  ==========================================

The ECO keeps the abstract, pins, clocks, modes and constraints of release
1.1, so the views of release 1.2 fit the slot of release 1.1. The other
views change with the ECO cells, so the views of release 1.2 must be taken
as one set.

Each Liberty view is written in a session of its own corner, from the
functional constraints without port drivers and with the two reset ports cut
(section 5). The extraction rules of the kit hold one corner, so one
parasitics file serves all three. The macros have a typical timing view
only, so the macro arcs in the slow and fast Liberty views, the macro power
and the IR map are estimates.

The abstract is checked against the routed DEF (``scripts/check_lef.py``) as
part of ``make views``: its size against the die area and the outline of the
flow settings, a hole in the obstructions of each of M1 to M7 over the
keep-out, and the layer, edge and position of every pin.

``make views-readback`` reads each Liberty view in a wrapper at the port
budgets of section 6 and compares, port by port, its setup and hold slack and
its clock-to-output delays with flat timing of the final netlist at the same
corner. It fails where a model is more than 5 ps optimistic at a port, lacks
a path that flat timing has, or carries an arc at a reset pin, and it gives
the reset shares of section 5. The model carries no derate on its delay arcs,
so the level above must derate the block instance as it derates its own
cells.

A Liberty input pin is one lumped capacitance, so a driver outside the block
would see the whole wire from the pin to the block's port buffer at once,
where flat timing sees that wire's resistance shield part of it. The layout
therefore puts every input port buffer at the core point nearest its pin,
after global placement and again after the repair that follows the clock
tree, which may place the die again and draw the buffers towards their
loads. In the final DEF of release 1.4's release 1.0 layout the farthest
stands 24.0 um from its pin (``axi_rdata[78]``, Manhattan distance), and the
largest input pin capacitance of its slow model is 6.0 fF
(``axi_rdata[86]``). The 900 MHz grade also puts a held buffer at the pin of
every output. In its layout the farthest input buffer stands 27.8 um from
its pin and the farthest output buffer 28.7 um, both where the pin lies
behind an East data bank.

Each clock port likewise drives a buffer at its pin, ahead of the root of
its tree, which stands among the sinks up to 70 um away. Before release 1.4's
final layouts the root took the port net directly; the lumped pin
capacitance then made the read-back's driver slower than in flat timing, and
the model's clock arrived 3.5 to 5 ps late, which read setup at the core
clock's inputs up to 5.0 ps optimistic.

On the views of release 1.4's release 1.0 layout, built from commit e47c4e3
and read back at commit 0890837, every port of every model lies within
5 ps of flat timing or reads pessimistic at SS, TT and FF, and ``make
views-readback`` passes. The table below gives, model minus flat, the most
optimistic port of each figure in that run. A higher slack or a later
earliest output in the model is optimistic, and so is an earlier latest
output.

.. table:: Model minus flat timing at the most optimistic port, release 1.4's release 1.0 layout (commit e47c4e3)

   ==================================  ============================  ============================  ============================
   Figure                              SS                            TT                            FF
   ==================================  ============================  ============================  ============================
   Setup slack at an input             +0.9 ps (``axi_rdata[65]``)   +0.7 ps (``axi_rdata[65]``)   +0.6 ps (``fk_ready``)
   Hold slack at an input              +1.1 ps (``axi_rdata[86]``)   +0.9 ps (``axi_rdata[86]``)   +0.7 ps (``axi_rdata[86]``)
   Clock to output, earliest           +0.4 ps (``fk_page[32]``)     +0.5 ps (``axi_wdata[10]``)   +0.5 ps (``axi_wdata[127]``)
   Clock to output, latest             -0.8 ps (``fk_page[3]``)      -0.2 ps (``fk_page[3]``)      -0.1 ps (``sd_valid``)
   ==================================  ============================  ============================  ============================

The 900 MHz grade's views, built from commit e47c4e3 and read back at
commit 0890837, pass the same check at all three corners. Its most
optimistic ports at SS read setup +0.9 ps (``axi_arready``) and hold +2.9 ps
(``fk_ready``, +2.2 ps at FF), and its clock-to-output delays lie within
0.5 ps of flat timing. On the grade's first layout of release 1.4, without
the clock port buffers, setup at ``axi_rdata[77]`` and ``fk_ready`` read
5.0 ps optimistic at SS and the check failed.

9. Memory footprints
====================

The ten SRAMs of the block are the kit's fakeram abstracts. The layout was
placed, routed and timed with their LEF and Liberty views, but they have no
layout, so their cells in the GDS are empty. The footprints are listed below,
from the DEF of release 1.4's layouts (commit e47c4e3), the same in both
grades; until release 1.4 tag banks 2 and 3 stood at the North edge, at
(38.880, 166.320) and (47.952, 166.320). FN is the DEF name of the orientation
mirrored about the vertical axis (MY in LEF).

.. table:: Memory footprints (lower-left corner)

   ==================================  =================  ======  ==================  ============
   Instance                            Macro              Orient  Position (um)       Size (um)
   ==================================  =================  ======  ==================  ============
   ``u_cmd_queue.u_ram_lo``            fakeregfile_64x64  N       (19.008, 75.600)    8.36 x 28.0
   ``u_cmd_queue.u_ram_hi``            fakeregfile_64x64  N       (19.008, 108.000)   8.36 x 28.0
   ``u_core.u_entry_cache.u_tag[0]``   fakeram7_256x34    N       (38.880, 2.160)     8.93 x 42.0
   ``u_core.u_entry_cache.u_tag[1]``   fakeram7_256x34    FN      (47.952, 2.160)     8.93 x 42.0
   ``u_core.u_entry_cache.u_tag[2]``   fakeram7_256x34    FN      (1.296, 146.880)    8.93 x 42.0
   ``u_core.u_entry_cache.u_tag[3]``   fakeram7_256x34    N       (19.872, 146.880)   8.93 x 42.0
   ``u_core.u_entry_cache.u_data[0]``  fakeram_256x128    FN      (75.168, 17.280)    16.72 x 84.0
   ``u_core.u_entry_cache.u_data[1]``  fakeram_256x128    FN      (75.168, 108.000)   16.72 x 84.0
   ``u_core.u_entry_cache.u_data[2]``  fakeram_256x128    N       (121.824, 17.280)   16.72 x 84.0
   ``u_core.u_entry_cache.u_data[3]``  fakeram_256x128    N       (121.824, 108.000)  16.72 x 84.0
   ==================================  =================  ======  ==================  ============

Each instance is the ``u_macro`` cell inside the named wrapper. The chip must
put a real memory into every footprint that matches the view that the block
was built with, as listed below.

* Its size equals that of the LEF view, in the footprint's orientation.
* Every pin has the name, layer (M4), position and shape of the LEF view. All
  pins lie on the macro's West edge before mirroring, facing the logic that
  they serve.
* The supply pins are M4 bars across the whole width, as in the LEF view. The
  block's M5 straps join them from above, at 1.08 um a net over the command
  queue macros.
* The memory obstructs M1 to M4 only. The block routes signals and its M5 to
  M7 straps over the macros, so a memory that uses M5 or above collides with
  them.
* Its timing is no worse than that of the Liberty view that the block was
  timed with, given below, at every corner.
* It behaves on every cycle as the macro's simulation model (``models/``),
  which the testbench used. A read is registered on the clock edge and its
  data held until the next read. The register file has
  separate write (``wclk``, fabric) and read (``rclk``, core) clocks, which are
  asynchronous to each other.

The kit's views are typical only (TT, 0.7 V, 25 C), and the block was timed at
its slow and fast corners with those same views. The figures below are
therefore what the block assumed of each memory at every corner.

.. table:: Liberty figures of the macro views (typical, used at every corner)

   ========================================  ===============================================
   Figure                                    All three macros
   ========================================  ===============================================
   Clock to read data                        218 ps
   Setup of every input to its clock         50 ps
   Hold of every input after its clock       50 ps
   Minimum clock period                      157 ps
   Clock pin capacitance                     25 fF
   Input pin capacitance                     5 fF
   ========================================  ===============================================

A real memory comes with its own slow and fast views, and the block must be
timed again with them. The margins that it has against the views above are
those of section 10.1. In the sign-off run of release 1.1's layout, the
tightest hold path into a memory ends at a write data input of a data bank
(``u_data[3]``, +21.0 ps at FF in func and shift). In bist the tightest ends
at an address input of the same bank (+23.2 ps at FF), driven by the BIST
controller. A memory that needs more than 21 ps of hold beyond the view's
50 ps at the fast corner therefore broke those paths there. The paths into
the memories of release 1.5's layouts were not listed. Its power must stay within the macro
power of the Mopti-PSE specification, section 4, on which the IR analysis
rests.

10. Timing and power
====================

The figures of this section are those of release 1.5's layouts. Sections
10.1 and 10.2 give release 1.0, and section 10.3 the 900 MHz grade. Release
1.0's figures come from the whole sign-off run (``make signoff-grade``) of
its layout at commit 17cad46, and the grade's from that of its layout at
commit 0d48b03. Both runs ended SIGNOFF OPEN with the goals check open on
the miss target alone, and neither was run with the release bars. The own
checks beside them failed on the items that ``signoff/pending`` lists: the
placed utilization, the global route overflow, and release 1.0's bump at
(25, 125).

10.1 Timing
-----------

The worst setup and hold slack of every mode and corner are given below, as
the sign-off report gives them (``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``). Each figure is the worst over the register and
port paths of that mode and corner, with the port budgets of section 6. SS is
the slow corner (0.63 V, 100 C), TT the typical and FF the fast one. The
macro arcs rest on the typical-only views of section 9, so the slow and fast
figures of paths through the macros are estimates.

.. table:: Worst slack, sign-off of the release 1.0 layout (commit 17cad46)

   =======  ======  ==========  =========
   Mode     Corner  Setup       Hold
   =======  ======  ==========  =========
   func     SS      +43.4 ps    +21.9 ps
   func     TT      +221.1 ps   +21.0 ps
   func     FF      +286.5 ps   +8.9 ps
   shift    SS      +582.1 ps   +21.9 ps
   shift    TT      +724.4 ps   +21.0 ps
   shift    FF      +800.1 ps   +8.9 ps
   bist     SS      +43.7 ps    +34.4 ps
   bist     TT      +221.1 ps   +21.0 ps
   bist     FF      +286.5 ps   +8.9 ps
   =======  ======  ==========  =========

The skew at the core port registers is 32.5 ps, against 5% of the 1.25 ns
period (62.5 ps).

10.2 Power
----------

The power at the typical corner is given below for the ``workload`` run and
for the ``virus`` run of the testbench. Both runs take their activity from a
simulation without cell delays, so glitch power is left out. The macro power
is an estimate, because the SRAMs are abstract models whose Liberty views are
typical only. The own power check takes the macro power from those views
alone. Sign-off adds to it the macro power of the Mopti-PSE specification,
section 4 (18.4 mW for the ten macros), so its macro figure is the higher.

.. table:: Power, typical corner, release 1.0 layout (commit 17cad46, estimates)

   ========  =========  ==============  ========  ========  ===========
   Run       Source     Standard cells  Macros    Total     Macro share
   ========  =========  ==============  ========  ========  ===========
   workload  own check  5.48 mW         28.2 mW   33.7 mW   83.8%
   virus     own check  12.28 mW        28.4 mW   40.6 mW   69.8%
   virus     sign-off   12.56 mW        47.01 mW  59.57 mW  78.9%
   ========  =========  ==============  ========  ========  ===========

The own check is ``scripts/activity_power.sh`` on the final netlist and
parasitics of the same layout, and its rows come from the run of that script
among the own checks of the same commit. Its standard-cell figures give a
virus to workload ratio of 2.24. The standard-cell figure of each source is
the sum of its sequential, combinational and clock power. The static drop of
sign-off at virus power, which rests on its macro power, is 1.56% on VDD and
2.01% on VSS against 2.4%, and the project's map at 1.25 times the virus
power gives 1.20% and 1.39% against 3%.

10.3 The 900 MHz grade
----------------------

The table gives the grade's worst slack of every mode and corner in the same
form as section 10.1.

.. table:: Worst slack, sign-off of the 900 MHz grade (commit 0d48b03)

   =======  ======  ==========  =========
   Mode     Corner  Setup       Hold
   =======  ======  ==========  =========
   func     SS      +46.1 ps    +29.2 ps
   func     TT      +197.9 ps   +19.6 ps
   func     FF      +272.2 ps   +13.9 ps
   shift    SS      +555.3 ps   +29.2 ps
   shift    TT      +714.8 ps   +19.6 ps
   shift    FF      +800.5 ps   +13.9 ps
   bist     SS      +48.4 ps    +29.2 ps
   bist     TT      +198.4 ps   +19.6 ps
   bist     FF      +272.6 ps   +13.9 ps
   =======  ======  ==========  =========

The skew at the core port registers is 27.1 ps, against 5% of the 1.111 ns
period (55.6 ps). The power of the grade's virus run, at the grade's core
clock (1.112 ns in the testbench, whose clock steps are 1 ps), is given below
in the form of section 10.2.

.. table:: Power, typical corner, 900 MHz grade (commit 0d48b03, estimates)

   ========  =========  ==============  ========  ========  ===========
   Run       Source     Standard cells  Macros    Total     Macro share
   ========  =========  ==============  ========  ========  ===========
   workload  own check  6.45 mW         30.9 mW   37.4 mW   82.7%
   virus     own check  14.48 mW        31.1 mW   45.5 mW   68.2%
   virus     sign-off   14.74 mW        52.05 mW  66.78 mW  77.9%
   ========  =========  ==============  ========  ========  ===========

The virus to workload ratio of the standard cells is 2.25. The static drop
of sign-off at virus power is 1.70% on VDD and 2.17% on VSS against 2.4%,
and the project's map at 1.25 times the virus power gives 1.16% and 1.53%
against 3%.

The two grades differ as follows. The grade's outputs each have a held port
buffer at the pin, where release 1.0 leaves five outputs driven by cells deep
in the block. Its clock tree gives the wide clock rule to the root level
only, and sizes the buffer above each SRAM clock copy for the copy's load.
The grade has more LVT and SLVT cells (6.5% SLVT against 2.2%), so its
leakage is higher, and its skew within the core domain is 57.9 ps against
69.4 ps. The grade's views read back within 1.2 ps of flat timing at every
port, and release 1.0's within 1.0 ps.

