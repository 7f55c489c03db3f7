===========================
Mopti-PSE design review
===========================

1. Review
=========

The plan of Mopti-PSE was reviewed before any design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. A second review of the
same plan added the cases S1 to S6, and the testbench found D1 and D2 in the
design and the mutant check D3 in the specification during the first full pass.
The latency check of the queues found D4 in the specification. The review of
the 900 MHz speed grade added R12 to R16, and that of functional ECO 1 added
R17 to R20. Probes of release 1.2's RTL found R21 to R25, one of release 1.3's
R26, and one of release 1.4's R27. A fault planted in release 1.5's RTL
showed the testbench gap R28. Every finding was fixed in the plan, the
specifications or the testbench, or kept with its reason, but for R9, whose
target is not met.
Later changes to the architecture are reviewed the same way.

The recomputed figures of the plan held: macro area 7,586 um2, a core of about
27,500 um2 (136 x 204 um), the keep-out at x 46.9 to 61.9 um and y 94.5 to
109.5 um, six bumps on each rail, pin counts within their edges, and both
one-cycle paths within the 1.25 ns period in LVT at SS.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and what covers it. In the table, "interface" stands for
the Mopti-PSE interface specification and "specification" for the Mopti-PSE
specification, each with its section. The Run column names testbench runs
(``+test=NAME``). Physical items are covered by the project's scripts and the
run records in ``runs/``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 34 8 33 10 10

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Run
     - Other checks
   * - R1
     - A miss picks way k of its set as victim in C4 while a command to the
       victim's page passes the conflict check in C2 and hits way k. The fill
       then overwrites the hit's update.
     - high
     - A tag match on a way that another command holds is a conflict. The
       command waits for that holder to complete and looks up again
       (interface 7.2).
     - ``ordering``
     - protocol models
   * - R2
     - With a write-back cache a reclaim's new entry stayed on chip, so a
       page-table walker read the old owner from memory after the shootdown.
     - high
     - The cache is write-through. Every changed entry is written at C6, the
       completion and the shootdown wait for the scheduler to accept the
       write, and the scheduler orders a read after an accepted write to the
       same address (interface 8.1 and 8.2).
     - ``ordering``, ``workload``
     - protocol models
   * - R3
     - Every 2 MiB and 1 GiB entry indexed set 0, so only four large-page
       misses were in flight and misses retired one every 40 cycles.
     - medium
     - The set index is frame bits 7:0 XOR 16:9 XOR 25:18, and the tag stays
       frame bits 39:8.
     - ``misses``
     -
   * - R4
     - A ``TABLE_BASE`` write left the old table's entries in the cache, and
       later commands used them against the new table.
     - high
     - A ``TABLE_BASE`` write drains, waits for every write response and
       invalidates every line before it takes effect (interface 6).
     - ``rules``
     -
   * - R5
     - A present agent that never acknowledges held the reclaim's tracker
       entry forever, and the packet that would clear its mask bit waited
       behind it.
     - high
     - A time-out in the fabric domain, set by ``SD_TIMEOUT``, ends the
       shootdown, and the reclaim completes with ``SD_TIMEOUT`` naming the
       silent agents (interface 8.2).
     - ``shootdown``
     -
   * - R6
     - A reset of one domain alone left the halves of each crossing out of
       step. Old queue words were replayed, stale completions sent, a stale
       shootdown result taken and an old read response matched a reused ARID.
       A fabric reset during BIST cleared the command hold-off.
     - high
     - Each reset is synchronized in both domains and resets both halves of
       every crossing. ``cmd_ready`` and ``cpl_valid`` stay low until both
       domains are out of reset, the scheduler shares ``core_rst_n``, and the
       effect and minimum length of each reset are stated (interface 10).
     - ``resets``, ``bist``
     -
   * - R7
     - The eight banks in one East band drew about 2.1 W/mm2 at 1.25 times
       virus power, 10.4 mW a bump, for a drop of about 3.4%.
     - high
     - The tag banks stand apart from the data columns, the data channel is
       30 um wide, each bump carries at most 8.6 mW at 1.25 times virus power,
       and dense M7 and the widest M8 and M9 straps lie over the banks
       (specification 5.4 and 6).
     - ``virus``
     - ``scripts/ir_budget.py``, IR map, run records
   * - R8
     - A fill took a lookup slot, so each miss cost 4 cycles and misses
       missed 160/N for N above 40.
     - medium
     - A fill takes the free write slot of a lookup that missed and stops a
       lookup only when none comes (interface 7.2).
     - ``misses``
     - run at N = 48 once, run records
   * - R9
     - A 160-cycle round trip counted at the AXI port could not be met,
       because the tracker entry is also held before AR and after R.
     - medium
     - Not fixed, and the target is not met. The round trip stays the
       requirements' 160 core cycles from AR to the data. The entry is also
       held for the engine's own P = 10 cycles, so misses retire one every
       (160 + P)/N cycles, 3.543 at N = 48 against 3.33, in release 1.4's
       sign-off runs (run record "Release 1.4", section 4, and specification
       3.3).
     - ``misses``
     -
   * - R10
     - A spare stage between the bank read and write made their distance
       even, so hit writes fell on lookup slots and hits retired every 4
       cycles.
     - medium
     - Spare stages go before C3, or in pairs between C3 and C6
       (specification 3.1).
     - ``hits``
     - after every pipeline change
   * - R11
     - A command to a busy page stalls the queue, so commands to other pages
       wait behind a long reclaim.
     - medium
     - None. The requirements fix the conflict check as allocate or stall.
       The head-of-line wait and its maximum are stated (interface 7.1).
     - ``shootdown``
     -
   * - R12
     - The unchanged testbench was taken to drive ``core_clk`` at 1.25 ns
       in the 900 MHz grade, so its power, activity and drop runs would
       be 11% low.
     - high
     - None in the design. The testbench takes the core period from
       ``+period_ns``, and every run of the grade passes 1.111 ns
       (specification 9).
     - ``virus``, ``workload``
     - the grade's power check, with the measured period of its virus run
   * - R13
     - A new synthesis at 1.111 ns adds cells, so the fixed outline no
       longer gives 53% starting utilization and the floorplan check
       fails.
     - medium
     - The grade lays out release 1.0's synthesized netlist. A new
       synthesis would need a reason from a report and must keep 53%
       (specification 9).
     -
     - the grade's floorplan check, the netlist hash in its record
   * - R14
     - The plan froze the grid while naming added straps as the cure for
       hot spots, and the worst bump rises about 12% with the macros
       fixed.
     - medium
     - M5 to M7 straps and vias may be added; M8, M9 and the bumps stay.
       The drop map at 1.25 times virus power decides for the grade, and
       the per-bump budget is not judged there (specification 9).
     - ``virus``
     - the grade's drop map and sign-off drop, its LEF abstract against
       release 1.0's
   * - R15
     - Useful skew at the tracker's port registers cannot supply the 71 ps
       of the ``axi_wready`` path, because port registers are bounded to
       5% of the period (55.6 ps) around their mean arrival.
     - medium
     - Port paths close by sizing, Vt choice and placement. Useful skew
       stays within 55.6 ps at port registers and 80 ps elsewhere.
     -
     - the grade's port skew item and worst-path record
   * - R16
     - The 6% speed-up ignored the fixed SRAM access time, so a bank read
       into way select needs about 8% from its cells and wires.
     - low
     - The speed-up is quoted on the cells and wires of such paths.
     -
     - the grade's worst-path record, with the SRAM share of each path
   * - R17
     - The first rule of ECO 1 moved ``IMMUTABLE`` in the validate alone. A
       reclaim of an immutable page with the wrong size still failed
       ``WRONG_SIZE`` and so gave the size away, and a reclaim or assign that
       failed on an immutable page still returned bits 21:0 of the entry, so
       its fields stayed readable.
     - high
     - A reclaim checks ``IMMUTABLE`` directly after ``NOT_ASSIGNED`` and a
       validate directly after ``BUSY``, and every command that fails at the
       page step of an assigned, immutable entry completes with a zero
       payload (interface 4.2 and 5).
     - ``immutable``, ``rules``
     - the same test on release 1.1's RTL, where it must fail
       (``scripts/eco1_release_bench.sh``), and the two fault entries of
       each ECO configuration
   * - R18
     - The plan copied into the layout the fan-in cones of the registers
       that the change feeds, about 5,000 cells, many of which feed
       registers that do not change. A tenth of the block would have been
       rebuilt beside the keep-out.
     - high
     - The ECO patches the roots of the result status and payload buses
       with 33 cells in each grade, and no gate is left without loads.
       Equivalence with the synthesized patched copy judges the patch
       (run record "Release 1.2", section 2).
     -
     - the dry run of the ECO stage, from which the frozen bounds are
       written, the equivalence and RTL checks of both ECO sign-off runs,
       and the timing of both grades
   * - R19
     - The plan routed only the touched nets again. The router also moves
       neighbouring wires and clock wires and can stop on nets that were not
       touched, so a bound on rerouted nets taken from the patch alone
       fails, and the skew can move with the clock wires.
     - medium
     - Other wires are held where the router allows it, and the count of
       rerouted nets and the skew are judged again on the ECO layout
       (run record "Release 1.2", section 3).
     -
     - the frozen figures of both ECO sign-off runs, and the skew check
       among the own checks of both grades
   * - R20
     - The ECO configurations were to include the locked limits of their
       base grade, but sign-off requires a configuration to include the
       locked limits of its own name, so their lock check would have
       failed.
     - medium
     - Locked limits ``mopti_pse_eco1`` and ``mopti_pse_900_eco1``, each
       equal to its grade's (specification 10.2).
     -
     - the lock check of both ECO configurations in the working checkout
       and in CI
   * - R21
     - An assign of 4 KiB page 0x340C06 cut by a core reset after the write
       of its entry left ``count_2m`` of its 2 MiB head at 0, and a 2 MiB
       assign of the head then passed, so two owners held the page. A reclaim
       cut after its unassigned write left the counts at 1 for ever.
     - high
     - The page write of an assign and the unassigned write of a reclaim
       commit the transition. A core reset alone keeps the tracker entry of
       a committed transition, which finishes its head steps after the walk
       without a completion, and keeps ``TABLE_BASE`` (interface 4.2 and
       10.2).
     - ``resets``
     - fault ``core_reset_frees``
   * - R22
     - An error response to the read of a head after the page write ended
       the transition with ``MEMORY_ERROR`` and the counts unchanged, with the
       same two owners or lost region as R21.
     - high
     - A head step after the commit reads no memory. It rewrites the cached
       line or the transition's own copy of the head (interface 4.2, and
       R26).
     - ``rules``
     - fault ``head_error_ends``
   * - R23
     - A reclaim at the highest tracker entry waited at the shootdown port
       behind 300 later reclaims that took lower entries, and for ever under
       a steady stream.
     - medium
     - Reclaims shoot down in the order in which they became ready, which
       bounds the head-of-line wait (interface 7.1 and 7.2).
     - ``shootdown``
     - fault ``shootdown_lowest_first``
   * - R24
     - With a slow completion consumer, a finished command was overtaken by
       1,437 later ones, since the lowest ready entry always left first.
     - medium
     - Ready completions leave in turn by tracker index (interface 7.2).
     - ``ordering``
     - fault ``completion_lowest_first``
   * - R25
     - A fabric reset just after ``sd_valid`` fell cleared the shootdown
       result while the core side still saw the done level, which then
       flushed without every acknowledgement, or named agents that had
       acknowledged in ``SD_ABORTED``.
     - high
     - The result and the acknowledged set are loaded by the handshake and
       held through either reset until the core side has taken them
       (interface 10.2).
     - ``resets``
     - fault ``fabric_reset_clears_result``
   * - R26
     - After R22's first fix, the head step of a committed assign read its
       evicted 2 MiB head again after each error response. While the line's
       fault lasted (30,000 core cycles in the case), neither the assign nor
       a configuration read behind it completed, and a fault that does not
       end held them for ever.
     - high
     - The engine keeps a copy of every head that a transition reads before
       its commit, in the transition's own tracker entry (R27). A reclaim
       reads its heads after the flush and before the unassigned write
       (interface 4.2).
     - ``rules``, ``resets``
     - faults ``head_error_ends``, ``head_copy_frames``
   * - R27
     - At tracker depth 48, R26's fix shared 16 head copies among the 48
       entries. Four reclaims holding the ways of one set and sixteen assigns
       holding every copy while they waited for the first reclaim never
       completed. A transition waiting for a copy was passed by 752 later
       assigns in a stream of 800, and the misses of assigns retired one read
       every 10.665 core cycles against 5.508 in release 1.3.
     - high
     - Every tracker entry has its own copies of both heads, so no transition
       waits for a copy (interface 4.2 and 7.2).
     - ``misses`` (``copy_deadlock``, ``copy_wait_bound``,
       ``copy_miss_rate``)
     - none
   * - R28
     - A fault that drops the second of two reclaims that become ready for
       the shootdown port in one core cycle passed every testbench run: that
       reclaim never shoots down, and the port's order sends an old entry
       instead. No run made a reclaim of a busy page reach its page result in
       the cycle in which another reclaim's busy write was accepted.
     - medium
     - None in the design. The test ``sd_pair`` sends 120 such pairs over a
       sweep of gaps and write channel settings and needs one shootdown of
       each page (interface 7.2 and 8.2).
     - ``shootdown`` (``sd_pair``)
     - fault ``shootdown_second_lost``
   * - S1
     - After the 2 MiB page at frame 0x200 is assigned to guest A, an assign
       of the 4 KiB frame 0x205 to guest B reads only its own unowned entry
       and succeeds. The reverse order fails the same way.
     - high
     - The 2 MiB and 1 GiB head entries count the owned smaller pages in
       their region. Assign and reclaim check and update the heads in several
       steps, and hold the whole 1 GiB region in the tracker (interface 4.1,
       4.2 and 7.1).
     - ``rules``
     -
   * - S2
     - A reclaim whose shootdown times out had already written the page
       unassigned, so it could be assigned to another guest while an agent
       still held its translation. A core reset during the shootdown did the
       same.
     - high
     - The reclaim writes the busy state first, and the unassigned entry only
       after every acknowledgement and the flush. After a time-out or a reset
       the page stays busy, and refuses assign and validate until a reclaim
       succeeds (interface 4.2 and 10.2).
     - ``shootdown``, ``resets``
     -
   * - S3
     - A late acknowledgement of a timed-out shootdown was counted for the
       next one, which then completed while that agent still held the new
       page's translation. A core reset alone did the same.
     - high
     - Owed acknowledgements are recorded and kept through a core reset. A
       shootdown that needs an agent that owes completes with
       ``AGENT_OWED``, and an ``AGENT_RELEASE`` write clears the owed bits of
       agents known to be reset (interface 8.3).
     - ``shootdown``, ``resets``
     -
   * - S4
     - A validate and a later reclaim of one page wrote its entry with
       different AWIDs, so the scheduler could apply them out of order and
       leave the old owner in memory.
     - high
     - Every write carries AWID 0, and writes to one address take effect in
       the order of acceptance (interface 7.2 and 8.1).
     - ``rules``, ``ordering``
     -
   * - S5
     - The flush-by-key could finish before the shootdown, so an agent wrote
       a line of the page under the old key after the flush, and the line
       later overwrote the new owner's data.
     - high
     - The reclaim orders the shootdown, all acknowledgements, the
       flush-by-key, ``fk_done`` and then the completion (interface 8.2).
     - ``shootdown``
     -
   * - S6
     - The per-bump budget gave a bump's whole 6.9 mW at virus power to the
       macros. With 2 mW of cells and clock tree more under one bump it
       carries 11.1 mW at 1.25 times virus power, for a drop of about 3.9%,
       and the outline was set from area alone.
     - high
     - The 6.9 mW budget covers macros, standard cells and clock tree
       together, with virus power from the synthesized netlist, checked for
       each bump and for the block total before the outline is fixed
       (specification 6.4).
     - ``virus``
     - ``scripts/ir_budget.py``, run records
   * - D1
     - BIST that ended while the completion queue was full released the
       command channel on the configuration answer. Commands were then taken
       while the BIST completion still waited for room in the queue.
     - medium
     - The hold-off ends only once the BIST completion is written to the
       completion queue (interface 9).
     - ``bist``
     -
   * - D2
     - From a random power-up state the RTL assertions fired at the first
       core edges, before the synchronized reset had acted, although the
       design did nothing wrong once reset.
     - low
     - The assertions hold from the first reset of their domain on. The
       design is unchanged.
     - ``resets`` from a random start
     -
   * - D3
     - A configuration completion that found the completion queue full could
       be lost and the packet run again until there was room, and a BIST
       then ran twice. The specification set no bound on the completion, so
       the testbench passed such a design.
     - low
     - A packet takes effect once, and its completion is written within two
       core cycles of the first room (interface 6). The design already did so.
     - ``bist``
     -
   * - D4
     - The specification gave the validate hit latency as 7 core cycles with
       one stage spare. The completion queue is written in the cycle after
       the write is accepted, so a hit takes 8 core cycles from the queue
       read to the queue write, counting both, and no stage is spare.
     - low
     - The specification now states 8 cycles against the limit of 8 and no
       spare stage (specification 3.1). The design is unchanged and meets the
       limit.
     - ``hits``
     - ``scripts/hit_latency.sh``
