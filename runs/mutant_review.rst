=====================================
Review draws of mutants
=====================================

1. Runs
=======

Sign-off draws 30 mutants of the whole RTL and 20 of its control logic, and
catches 28 and 19 of them (``runs/signoff_reorder.rst``). To see how much
that draw flatters the testbench, the mutants check ran alone with two other
draws, ``--seed 1`` and ``--seed 2``, on the RTL frozen at b61f646 and the
testbench of commit 8f28384. Both failed their bars, as the table below
shows.

=========  ==============  ==============  ==========================
Draw       All RTL         Control logic   Set aside by sign-off
=========  ==============  ==============  ==========================
seed 1     26 of 30        13 of 20        1 and 1
seed 2     21 of 30        12 of 20        0 and 2
=========  ==============  ==============  ==========================

The last column counts the mutants that the sign-off command's own check
judged equivalent and left out of the counts. Those verdicts are the
command's, and no formal check of this review repeated them.

Each survivor was traced from its mutated line to the ports and judged
against the Mopti-PSE interface specification. Where the change breaks a
stated rule, a check was added inside one of the twelve runs. Where it does
not, the reason is given below. No check was removed or eased, no RTL changed,
and no new check failed on the unmutated design.

2. Survivors caught by new checks
=================================

The table below lists each survivor that a new check catches, with the run
that now fails under it. Numbers are those of the draw's ``mutants.csv``.

.. list-table:: Survivors caught
   :header-rows: 1
   :widths: 10 45 12 33

   * - Draw and number
     - Mutation
     - Run
     - Check
   * - 1: 24
     - Tag bit 22 (frame bit 30) stored as 0
     - ``hits``
     - every frame bit from 8 to 39 in one page, each page hits on its
       second lookup with no parity fault counted
   * - 1: 103
     - Descending March C- elements end after one word
     - ``bist``
     - BIST takes at least 10 x 256 + 256 core cycles after the packet
   * - 1: 21
     - Every entry takes a shootdown response
     - ``shootdown``
     - finished validates behind a full completion queue keep their status
       through another reclaim's shootdown
   * - 1: 90
     - Entry 28 records no holder when it waits
     - ``ordering``
     - lookups in entries 28 to 31 behind a held way complete before an
       unrelated reclaim
   * - 1: 106
     - The shootdown page reloads every cycle
     - ``resets``
     - a request not taken at once, across a fabric reset, names its page
   * - 2: 0
     - A shootdown response sets a status bit in entry 16
     - ``shootdown``
     - every entry ends a reclaim with ``AGENT_OWED``
   * - 2: 11, 101
     - Replay order and entry 47's outcome decode
     - ``misses``
     - five-step assigns in every entry at once, heads and pages in one set
   * - 2: 92, 99
     - Entries 13 and 36 lose their step payload
     - ``misses``
     - the same run, with each assign's payload checked
   * - 2: 24, 26
     - Held-way compare of way 2 and entry 35's held set
     - ``ordering``
     - a held way waits in every tracker entry, and exactly one of the
       set's four lines waits
   * - 2: 28
     - The last write stage loses its final flag
     - ``pressure``
     - a miss's write waits in the last stage behind three hits
   * - 2: 94
     - Pseudo-LRU bits of one set group never update
     - ``hits``
     - the newest line of every set outlives the next miss
   * - 2: 12
     - Agent 15's done bit inverted in its synchronizer
     - ``resets``
     - an aborted shootdown names both slow agents
   * - 2: 106
     - BIST element counter not cleared at start
     - ``bist_fail``
     - a second BIST without reset reports the same fault
   * - 2: 108
     - Command queue macros never read back
     - ``bist_fail``
     - a command queue fault beside the data bank fault

The run ``bist_fail`` now injects a fault into command queue macro 1 as well
as data bank 1 (``+bist_queue_fault=1``, a plusarg of the macro model), so that
one run checks the report of both kinds of macro. The scoreboard also compares
the payload of every transition's completion, which it had left at zero.

3. Survivors without a check
============================

The survivors below were judged by reading the RTL and by running all twelve
runs under each of them, which caught none of them. None of them is proved
equivalent to the design at the ports. Each item gives the reading, then the
result of the formal check recorded in the run record "Formal checks of
surviving mutants". Those checks took each mutant by number from the sign-off
command's mutated netlist of its draw, with the macros as black boxes unless
an item says otherwise. A "state" difference there means only that the
mutant's registers leave the design's, not that a port changes. Steps are
counted from the start, and the first 8 of them hold both resets.

* Draw 1, 4: bit 108 of a filled entry is a reserved bit, cleared before any
  changed entry is written, and outside the completion payload. Not proved:
  the step check found the mutant's registers different in the first reset
  step, and no check at the ports was run.
* Draw 1, 14: the command queue's read enable held high changes its output
  only in cycles in which nothing samples it. Not proved: with the command
  queue macros modelled and every payload port compared only while its valid
  is high, a bounded check found no difference in 19 steps (11 after reset),
  and property-directed reachability was undecided after 240 s.
* Draw 1, 110 and draw 2, 10: an extra write enable on a bank during BIST
  leaves every read unchanged, since the model returns the old word on a
  write, and the invalidation after BIST clears the tags. Not proved. For
  number 110 the step check, which also compares the bank pins, found no
  difference in 40 steps and was undecided after 240 s. For number 10 the
  script could not pair the registers of the two copies, because the mutation
  sits on a register output, so no check ran. A proof needs the banks
  modelled, and that was not run.
* Draw 1, 91: the time-out result follows the pending agents while the
  shootdown runs, and the core side reads it only after the done flag
  crossed, when it no longer changes. Not proved: the step check found no
  difference in 40 steps and was undecided after 240 s.
* Draw 1, 94: an ``AGENT_RELEASE`` write raises the BIST answer once while no
  BIST is busy, which has no effect. Not proved: the step check found no
  difference in 40 steps and was undecided after 240 s.
* Draw 1, 105: the answers to a table-base write and to BIST come one core
  cycle later. By this reading the mutant changes the ports and is not
  equivalent, and the specification sets no latency for these answers. The
  step check found the registers different in the first reset step. No port
  check was run.
* Draw 2, 2: the BIST result could also load in the idle state, in which the
  BIST done pulse cannot come. Not proved: the step check found no difference
  in 40 steps and was undecided after 240 s.
* Draw 2, 13: ``cpl_data`` may reload while ``cpl_valid`` is low during a
  fabric reset. Its value while valid is low is left open. Not proved: the
  step check, which compares every register and so the reload too, found no
  difference in 40 steps and was undecided after 240 s.
* Draw 2, 90 and 98: entries 28 and 18 would change their hold state only when
  a lookup result and an operand reach one entry in one cycle. A monitor
  counted none over all twelve runs. Not proved: for each of them the step
  check found no difference in 40 steps and was undecided after 240 s.

4. Results after the change
===========================

Both draws ran again on commit f16e02b, with the RTL unchanged, and both
passed their bars, as the table below shows. Every survivor left is one of
section 3.

=========  ==============  ==============  ==================================
Draw       All RTL         Control logic   Survivors
=========  ==============  ==============  ==================================
seed 1     28 of 30        16 of 20        4, 14, 91, 94, 105, 110
seed 2     27 of 30        18 of 20        2, 10, 13, 90, 98
=========  ==============  ==============  ==================================

On the unmutated RTL the twelve runs pass in the four-state simulator and in
the bench check of the whole sign-off run of the same commit
(``runs/signoff_reorder.rst``, section 7).

Both draws ran once more on the patched copy of release 1.2 (ECO 1 RTL and
testbench, ``signoff/mopti_pse_eco1.toml``, working build at commit
64d2696, three jobs each, 667 s and 653 s). They gave the same counts and
the same survivors as the table above: draw 1 caught 28 of 30 and 16 of
20, draw 2 27 of 30 and 18 of 20, both passing their bars. ECO 1's rules
add no survivor to these draws.

5. Weaknesses still open
========================

* The ``bist`` run prints the BIST results after fabric resets without
  checking them.
* In the aborted shootdown, the acknowledgement synchronizer is checked only
  for the two slow agents, 4 and 15.
* A shootdown request that is not taken at once is checked only across a
  fabric reset.
* The ``bist_ns`` figure is timed from the queueing of the packet, while the
  new lower bound counts from its acceptance.
* Each review draw is one sample of 50 mutants. Other draws may find other
  survivors.
