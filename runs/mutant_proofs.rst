==================================
Formal checks of surviving mutants
==================================

1. Design and mutants
=====================

The checks compare a mutant of Mopti-PSE with the unmutated design at the
block's ports. Both come from the sign-off command's own mutated netlist of a
draw (``mutated.v`` in its mutants folder), which holds every mutation of the
draw behind a select bus. The unmutated copy ties that bus to 0 and the mutant
ties one bit of it, so each mutant is the one that the bench ran under its
number. The RTL is that of the freeze (b61f646), unchanged since.

The netlists of the three draws were taken from these runs.

==============  ===========================================================
Draw            Source of ``mutated.v``
==============  ===========================================================
default         the release sign-off run, with its ``mutants.csv``
``--seed 1``    ``signoff run signoff/mopti_pse.toml --only mutants --seed 1
                -j 4``, stopped once ``mutated.v`` was written
``--seed 2``    the same with ``--seed 2``
==============  ===========================================================

The two review draws were stopped before their bench runs, so no
``mutants.csv`` was written for them. Their mutants are taken by number from
the netlist. The mutated nets agree with the descriptions of the mutant
review where they could be read (draw 1, number 4 inverts bit 108 of a word,
and number 14 forces the read enable of the command queue macros high), but
the descriptions themselves were not regenerated.

2. Method
=========

``scripts/mutant_equivalence.py`` builds the formal model from the netlist
and runs Yosys and ABC on it. The model differs from the netlist in three
ways.

* Clocks. Every register runs on one formal clock and loads only in a step
  where its domain's tick input is high (``core_clk`` or ``fabric_clk``). A
  register behind a clock gate also needs the gate's enable or scan enable.
  The two ticks are free inputs, so every order of edges of the two clocks is
  covered, as are clock ratios that the block never sees.
* Macros. The ten SRAM macros are black boxes unless a run names a model. A
  black box's input pins are compared like outputs, and its read data is a
  free input shared by both copies. A proof with black boxes therefore also
  proves the macro pins equal, and a mutant that changes a macro pin without
  any port effect can't be proved that way. A modelled macro is read from
  ``models/`` without its fault injection, and every word starts at 0.
* Start. Every register starts at 0 in both copies. Both resets are held low
  for the first 8 steps with both clocks ticking, and the comparison starts
  after them. ``scan_en`` and ``test_mode`` are held at 0, so only functional
  mode is checked. All other inputs are free in every step.

Two miters are used.

* Pair. Two copies with shared inputs, each with its own registers. The ports
  are compared in every step after reset. Where a claim concerns values that
  the specification leaves open, the named outputs are compared only while
  their valid is high in the unmutated copy, and the valid itself is always
  compared.
* Step. One set of registers, those of the unmutated copy. Both copies compute
  their ports, macro pins and next state from it, and a difference in any of
  them is flagged. A proof means that the mutant never leaves the trajectory
  of the unmutated design, which implies port equivalence. A difference in
  the next state alone shows nothing about the ports, so it is reported as
  not proved. A port or macro pin difference found this way is real, because
  the mutant's state still equals the unmutated state in that step.

ABC first merges the signals of the two copies that it proves equal
(``&scorr``), then runs a bounded check (``bmc3``) and, where that finds no
difference, property-directed reachability (``pdr``) on the merged miter. Only
``pdr`` ending in "Property proved" gives EQUIVALENT. A bounded check that
ends without a difference is reported with its depth, in steps after the
start, and is not a proof. A time-out or an undecided engine is NOT PROVED.
A counterexample on a port gives NOT EQUIVALENT. Every ABC run was pinned to
one processor.

3. Check on caught mutants
==========================

Two mutants that the bench catches were run to see that the script reports
them. The table below gives the results.

.. list-table:: Caught mutants
   :header-rows: 1
   :widths: 16 34 12 38

   * - Mutant
     - Change
     - Miter
     - Result
   * - default 95
     - ``axi_wvalid`` inverted (caught by ``bist_fail``)
     - pair
     - NOT EQUIVALENT, a port differs in step 8, the first step after
       reset (bounded check, 2 s)
   * - default 15
     - data bank 0 write enable stuck at 1 (caught by ``rules``)
     - step
     - NOT PROVED, the macro pins differ in step 8 (bounded check, 1 s)

4. Results
==========

The table below gives every survivor whose claim was checked, with the
claim as the earlier records made it. Times are wall-clock seconds of each
engine, and each engine had the time-out given in section 5.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 12 30 10 48

   * - Mutant
     - Claim
     - Miter
     - Result
   * - default 100
     - tracker line 569, equivalent
     - step
     - no difference in 80 steps (463 s), ``pdr`` undecided at its 1,500 s limit, in frame 95
   * - default 5
     - BIST line 117, equivalent
     - step
     - state differs in step 0, a reset step (1 s)
   * - default 0
     - flush line 84, changes only ``fk_*`` while ``fk_valid`` is low
     - pair, ``fk_asid``, ``fk_page``, ``fk_size`` masked
     - no difference in 19 steps (242 s), ``pdr`` undecided after 240 s
   * - seed 1, 4
     - reserved bit 108
     - step
     - state differs in step 0 (1 s)
   * - seed 1, 14
     - queue read enable high
     - pair, command queue macros modelled, every payload masked
     - no difference in 19 steps (243 s), ``pdr`` undecided after 240 s
   * - seed 1, 91
     - time-out result
     - step
     - no difference in 40 steps (118 s), ``pdr`` undecided after 240 s
   * - seed 1, 105
     - answers one cycle later
     - step
     - state differs in step 0 (1 s)
   * - seed 2, 90
     - entry 28 hold state
     - step
     - no difference in 40 steps (9 s), ``pdr`` undecided after 240 s
   * - seed 1, 94
     - BIST answer raised once
     - step
     - no difference in 40 steps (7 s), ``pdr`` undecided after 240 s
   * - seed 1, 110
     - extra bank write during BIST
     - step
     - no difference in 40 steps (13 s), ``pdr`` undecided after 240 s
   * - seed 2, 2
     - BIST result loads in idle
     - step
     - no difference in 40 steps (1 s), ``pdr`` undecided after 240 s
   * - seed 2, 13
     - ``cpl_data`` reload while ``cpl_valid`` is low
     - step
     - no difference in 40 steps (237 s), ``pdr`` undecided after 240 s
   * - seed 2, 98
     - entry 18 hold state
     - step
     - no difference in 40 steps (7 s), ``pdr`` undecided after 240 s
   * - seed 2, 10
     - extra bank write during BIST
     - step
     - not run, the script could not pair the registers of the two copies
       because the mutation sits on a register output

No survivor is proved. Every verdict above is NOT PROVED, seed 2 number 10
had no check, and no port difference was found for any of them. A bounded result covers the steps from
the start, of which the first 8 hold the resets, so 80 steps are 72 steps of
operation after reset. The depth is far below the length of a bench run.

The first run of mutant 100 let the resets, ``scan_en`` and ``test_mode``
free from the start. It found the mutant's registers different in step 58,
so the claim that the pipeline never gives an operand and an outcome to one
entry in one cycle rests at least on the reset or on functional mode, and was
not proved with them either. That run used the script before it held the
resets and tied scan and test mode off.

5. Commands
===========

Each row of sections 3 and 4 is one call of the script, run from a work
folder that holds the netlists of section 1. ``--mask-payloads`` compares
every AXI, completion, shootdown and flush payload only while its valid is
high.

.. code-block:: sh

   taskset -c 9 python3 scripts/mutant_equivalence.py \
       --mutants DRAW_FOLDER --mutant N --method step|pair \
       [--mask VALID=OUT,OUT] [--mask-payloads] [--model fakeregfile_64x64] \
       --depth 40 --timeout 240 --work WORK --label LABEL

The runs of sections 3 and 4 were these, each with ``--depth 40 --timeout
240``, except mutant 100 with ``--depth 80 --timeout 1500``.

.. code-block:: text

   --mutants DEFAULT --mutant 95 --method pair
   --mutants DEFAULT --mutant 15 --method step
   --mutants DEFAULT --mutant 100 --method step
   --mutants DEFAULT --mutant 5 --method step
   --mutants DEFAULT --mutant 0 --method pair --mask fk_valid=fk_asid,fk_page,fk_size
   --mutants SEED1 --mutant 4 --method step
   --mutants SEED1 --mutant 14 --method pair --mask-payloads --model fakeregfile_64x64
   --mutants SEED1 --mutant 91 --method step
   --mutants SEED1 --mutant 105 --method step
   --mutants SEED2 --mutant 90 --method step
   --mutants SEED1 --mutant 94 --method step
   --mutants SEED1 --mutant 110 --method step
   --mutants SEED2 --mutant 2 --method step
   --mutants SEED2 --mutant 13 --method step
   --mutants SEED2 --mutant 90 --method step
   --mutants SEED2 --mutant 98 --method step
   --mutants SEED2 --mutant 10 --method step

The results of each run are appended to ``results.csv`` in the work folder,
and each run's folder keeps the generated Yosys and ABC inputs and logs.

6. Not covered
==============

* No survivor was proved equivalent. The engines ran for 240 s each, 1,500 s
  for mutant 100.
* The black-box macros make the step and pair checks stricter than the
  ports. A mutant that changes a macro pin (default 5, seed 1 number 110 and
  seed 2 number 10 by their readings) needs the data and tag banks modelled,
  and that was not run. Only the command queue macros were modelled, for
  seed 1 number 14.
* A state difference from the step check says nothing about the ports, and
  the pair check that could follow it was run only for default 0 and seed 1
  number 14.
* The pair check with ``cpl_data`` masked for draw 2, number 13, and pair
  checks for the state differences of draw 1, numbers 4 and 105, were not run.
* Every register starts at 0. Power-up values of registers without a reset
  are not covered.
* The free clock ticks cover every order of edges, but not a glitch or a
  crossing that resolves late.
* The review draws' numbers were taken from their netlists without a
  ``mutants.csv``, so their descriptions rest on the mutant review.
* The sign-off command's own equivalence verdicts (default draw, mutant 91)
  were not checked here.
