=======================================
Scan reorder and whole sign-off run
=======================================

1. Cause
========

The frozen layout of commit ffaf4cb (``runs/signoff_frozen.rst``) held 11,294
hold buffers in 65,903 logic cells. ``scripts/repair_buffers.py`` traced each
hold buffer to the pins it finally drives. 9,509 of them protected only scan
inputs. The chains are stitched by location after the first global placement,
before the tree exists, and only 2,282 of the 13,160 links between registers
joined two flops of one leaf clock net. A link between leaves sees their skew
in shift mode, and at the fast corner most such links needed one or two
buffers. Links inside one leaf needed almost none (22 of 2,231).

2. Change
=========

Once the tree is built, ``flow/scan_reorder.tcl`` traces each chain from its
``scan_in`` port to its ``scan_out`` port and reorders it. A chain keeps its
flops and its first and last flop, so the chain report, the chain lengths and
the rule that no chain ends on a synchronizer's first stage stand. In between,
the flops of one leaf follow each other, nearest first, and the leaves follow
in the order in which the location stitching met them. Runs of falling-edge
flops keep their place. The step runs before the repair after the tree, so the
repair sees the new links. The layout is the one that ``make eco`` builds from
commit 1111c7e, with the RTL frozen at b61f646. A second build from the same
files gave the same routed DEF.

3. Effect
=========

The table below compares the two layouts after the ECO stage. The counts come
from ``scripts/repair_buffers.py`` on the final netlists, the area, wire and
timing figures from the whole sign-off runs.

.. list-table:: Frozen layout against the reordered layout
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Frozen (ffaf4cb)
     - Reordered (1111c7e)
   * - Scan links inside one leaf
     - 2,282 of 13,160
     - 10,752 of 13,159 traced
   * - Hold buffers inserted after the tree, after global route
     - 9,092, 2,202
     - 2,721, 1,492
   * - Hold buffers in the final netlist, on scan inputs only
     - 11,294, 9,509
     - 4,213, 2,181
   * - Setup repair buffers
     - 5,045
     - 5,070
   * - Logic cells placed
     - 65,903
     - 58,780
   * - Standard-cell area (sign-off)
     - 10,182 um2
     - 9,614 um2
   * - Global route overflow after repair
     - 62 on 59 edges
     - 71 on 66 edges
   * - Wire length, vias
     - 634,642 um, 759,813
     - 655,156 um, 741,613
   * - Router violations after detailed route and ECO
     - 0
     - 0
   * - Setup slack, worst (func and bist, SS)
     - +53.5 ps
     - +75.2 ps
   * - Hold slack, worst (FF)
     - +9.5 ps (bist)
     - +10.2 ps (func and shift)

One link in the reordered netlist passes a cell that the count does not trace
through, so 13,159 links are counted. The scan shift check traces all 16
chains and shifts every one of them. The longer scan wires add 3.2% of wire
length, while the removed buffers take 18,200 vias out. The power at virus
activity did not change (55.53 mW against 55.51 mW), since scan links do not
toggle in functional use.

4. Verdict
==========

The whole sign-off run on the reordered layout, in every mode and corner with
``--record``, ended SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. It took 71 minutes on
eight threads. The table below gives its main figures.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst (func and bist, SS)
     - +75.2 ps
     - 0
   * - Hold slack, worst (func and shift, FF)
     - +10.2 ps
     - 0
   * - Port register skew, worst
     - 24.3 ps
     - 62.5 ps func, 500 ps shift
   * - Clock-pin slew at typical
     - 35.6 ps
     - 60 ps
   * - Power at virus activity, typical (macros 47.0 mW)
     - 55.5 mW
     -
   * - Static drop at virus power
     - VDD 1.54%, VSS 1.89%
     - 2.4%
   * - Lines and branches covered
     - 100%, 100%
     - 
   * - Mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 85%, 70%
   * - DRC markers judged, stock markers
     - 0, 60,028
     -
   * - LVS
     - clean
     -

The IR and power figures rest on the abstract SRAM models and are estimates.
The DRC deck ran on 59 of the die's 294 windows, as sign-off draws them.

5. Own checks
=============

``make own-checks`` ran all twelve own checks on the same layout in 23
minutes on three pinned processors, and all passed. The table below gives
their figures.

=============================  ==============  ============================================  =======
Check                          Limit           Figure                                        Verdict
=============================  ==============  ============================================  =======
Outline and utilization        3:2, 53%        139.968 x 209.952 um, 58.4% placed            pass
SLVT share                     at most 35%     1.6% of 58,780 logic cells (LVT 6.4%)         pass
Skew, ``core_clk``             80 ps           67.9 ps slow, 44.7 ps typical, 31.0 ps fast   pass
Skew, ``fabric_clk``           80 ps           43.8 ps slow, 31.0 ps typical, 25.5 ps fast   pass
Clock-pin slew at typical      none in SDC     64.3 ps at ``clkbuf_2_0__f__013970_/A``       printed
Virus to workload ratio        at least 1.2    2.204, 8.64 mW against 3.92 mW                pass
Static drop, 1.25 x virus      3% of 0.70 V    VDD 1.01%, VSS 1.08%                          pass
Bump budget, virus power       6.9 mW a bump   worst 5.99 mW at the VDD bump (75, 175)       pass
Scan shift, netlist            every chain     16 chains, 13,176 flops, 458 to 848 a chain   pass
Four-state check, RTL          none unknown    no control output unknown in 800 cycles       pass
Four-state check, netlist      none unknown    no control output unknown in 800 cycles       pass
Hit latency, queue to queue    8 core cycles   8 core cycles, counting both ends             pass
=============================  ==============  ============================================  =======

The own drop map reads VDD 1.01% where the frozen layout read 0.77%, with the
same bump budget. It rests on the specification's SRAM powers and is an
estimate. The hit latency check is new: it runs the ``hits`` run on the RTL
and watches the command queue read and the completion queue write inside the
design, which the testbench itself may not do.

6. DRC in other windows
=======================

Sign-off's DRC deck runs on 59 of the die's 294 windows of 10 um. Six more
draws (``--only drc --seed 1`` to ``--seed 6``) ran on the same layout, and
each passed with no marker judged. Together with sign-off's own draw they
covered 189 of the 294 windows, counted from the window files of each run.
Each draw found 57,047 to 61,819 markers in the 14 rules that stock blocks
break too, which sign-off does not judge. The other 105 windows were not
checked.

7. Whole run after the testbench change
=======================================

After the testbench gained the checks of ``runs/mutant_review.rst``, the
whole sign-off ran again with ``--record`` at commit f16e02b, on the same
layout, in 91 minutes on eight threads beside other runs. It ended SIGNOFF
PASS with the same 28 checks passed. Every layout, timing, power and drop
figure equals that of section 4. The twelve runs took 11.0 s of simulation
together. Coverage stayed at 100% of lines and branches, and sign-off's draw
of mutants caught 28 of 30 and 19 of 20, with the same three survivors as in
``runs/signoff_frozen.rst``, section 3.
