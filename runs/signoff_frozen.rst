==================================
Whole sign-off run, frozen design
==================================

1. Run
======

The layout that ``make eco`` builds from commit ffaf4cb (RTL frozen at
b61f646, tracker depth 48, outline fixed) was signed off whole, in the modes
func, shift and bist at the slow, typical and fast corners, with ``--record``.
It took 81 minutes on six threads, beside the own checks of the same layout
(``runs/own_checks_frozen.rst``).

The layout changed from the one of the last whole run in three ways. The
command queue banks have their own M5 grid and the M8 and M9 straps are
2.0 um wide (``runs/ir_grid.rst``). The ECO stage put a buffer behind five
input ports whose buffers the timing repair had taken out, after sign-off's
electrical check on the routed layout found ``fk_ready`` driving two cells
directly. It also gave the seven SRAM clock buffers that were copies of BUFx3
leaves the drive of BUFx8, after the own skew check read 88.7 ps. The ECO
placed 12 cells, routed 23 nets again and left no router violation.

2. Verdict
==========

The run ended SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. The table below gives the
main figures.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst (func and bist, SS)
     - +53.5 ps
     - 0
   * - Hold slack, worst (bist, FF)
     - +9.5 ps
     - 0
   * - Port register skew, worst (shift, SS)
     - 26.6 ps
     - 62.5 ps func, 500 ps shift
   * - Clock-pin slew at typical
     - 35.1 ps
     - 60 ps
   * - Synthesized cells, as sign-off counts them
     - 47,130 (47,021 without buffers and ties)
     - 100,000 planned
   * - Power at virus activity, typical (macros 47.0 mW)
     - 55.5 mW
     -
   * - Static drop at virus power
     - VDD 1.54%, VSS 1.89%
     - 2.4%
   * - Miss interval times depth, hit interval
     - 159.8, 2.000 cycles
     - 160, 2
   * - Coverage, lines and branches
     - 100% (1,133), 100% (475)
     - 90%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 85%, 70%
   * - DRC judged, LVS opens and shorts
     - 0, 0 and 0
     - 0

The worst setup path runs from ``c3_frame[9]`` to ``c4_address[49]`` in the
entry cache. The worst hold path runs from ``axi_rdata[28]`` into a fill
buffer. The drop peaks at the command queue banks, 10.8 mV at the low bank on
VDD and 13.2 mV at the high bank on VSS. The macro power and the IR drop rest
on the abstract SRAM models and are estimates.

3. Surviving mutants
====================

Four mutants survived, two of each kind. The check passes with them. Each was
read in the mutated netlist and run against the unmutated design with every
port transfer logged. None of them is proved equivalent to the design. The
formal checks later run on three of them, with the sign-off command's own
mutated netlist of this draw, are recorded in the run record "Formal checks
of surviving mutants", and their results are given below.

* ``pse_dispatch`` line 204 makes the configuration completion flag a
  one-cycle pulse. Where the completion queue is full in that cycle, the
  completion is lost and the packet runs again until there is room, so a BIST
  behind a full queue ran twice and its completion left 493 ns late. The
  specification set no bound on that, and now says that a packet takes effect
  once and that its completion is written within two core cycles of the first
  room (interface specification, section 6). The ``bist`` run checks that the
  BIST completion leaves within 48 fabric cycles of the port running again,
  which catches this mutant. A run of the function checks after the change is
  recorded below.
* ``pse_tracker`` line 569 holds one entry's operand match at 0 in its hold
  set (mutant 100 of the draw). The mutated register differs only when that
  entry has an operand and a miss or conflict outcome in one cycle, and the
  port traces were the same to the cycle in six runs. Equivalence is not
  proved. The formal check that compares every register of the mutant with
  the design's found no difference in the first 80 steps (72 after reset),
  and property-directed reachability was undecided at its 1,500 s limit. A
  first run with the resets, scan and test mode left free from the start
  found the mutant's registers different after 58 steps.
* ``pse_mbist`` line 117 lets the march write decode hold in the idle state
  (mutant 5). The bank ports are ignored there while ``bist_active`` is low,
  and the one extra write after the start repeats the first write of the
  first march element. The BIST port traces were the same. Equivalence is not
  proved. The formal check found the mutant's registers different from the
  design's in the first reset step. A proof at the ports has to show that the
  extra write leaves every later read unchanged, which needs the data and tag
  banks modelled, and that check was not run.
* ``pse_flush_seq`` line 84 lets the shootdown request's ready ignore the core
  reset (mutant 0). Only the held request fields can load in the first reset
  cycle, which shows as ``fk_asid``, ``fk_page`` and ``fk_size`` changing
  while ``fk_valid`` is low. The specification leaves those values open, so
  no check is written against them. This is not proved either. With those
  three ports compared only while ``fk_valid`` is high, a bounded check found
  no difference in the first 19 steps, 11 of them after reset, and
  property-directed reachability was undecided after 240 s.

4. Not covered
==============

The DRC deck ran on 59 of the die's 294 windows, as it draws them, and 58,885
markers lie in 14 rules that the stock blocks break too and that sign-off
does not judge. The RTL check proves 12,901 of 13,176 register next states
equal to the RTL, and the equivalence of the routed netlist to the
synthesized one proves all 13,176.

5. Function checks after the configuration rule
===============================================

After the ``bist`` run gained the bound on the BIST completion behind a full
completion queue, the sign-off command ran its function checks alone (lock,
design, bench, coverage and mutants) on the same RTL. All passed: the twelve
bench runs, 100% of lines (1,133) and branches (475), and 28 of 30 and 19 of
20 mutants caught. The ``pse_dispatch`` mutant is now caught, and the three
others above survive. None of them was seen at the ports in the twelve runs,
and none is proved equivalent (``runs/mutant_proofs.rst``). The layout
checks of section 2 do not depend on the testbench and were not run again.
