===================================
900 MHz speed grade: layout closure
===================================

1. Start
========

The 900 MHz grade lays out release 1.0's synthesized netlist (SHA-256
``0dd73092cea5d92abad0638bf3b782dff7958b9e343966a103e3135398852049``) in
release 1.0's floorplan, with ``core_clk`` at 1.111 ns in its own
constraints (``constraints/grade_900``). The synthesis of this session gave
the same netlist hash, so no new synthesis was made.

The first layout used release 1.0's layout settings unchanged. The sign-off
command, run on its timing alone (``--only slack,electrical``), passed it at
+26.1 ps of setup at SS and +10.5 ps of hold at FF. Its five worst setup
endpoints were two register paths, none of them through an SRAM.

.. table:: Worst setup endpoints of the first layout, func at SS

   ====  ========  ========  ========  ==================================================
   Rank  Slack     Path      SRAM      Startpoint to endpoint
   ====  ========  ========  ========  ==================================================
   1     +26.1 ps  892 ps    0         ``u_cfg.g_counter[3].value[1]`` to ``value[39]``
   2     +29.4 ps  897 ps    0         ``u_entry_cache.c3_frame[8]`` to ``c4_address[47]``
   3     +30.9 ps  896 ps    0         ``c3_frame[8]`` to ``c4_address[46]``
   4     +31.0 ps  899 ps    0         ``u_cfg.g_counter[2].value[1]`` to ``value[39]``
   5     +31.1 ps  896 ps    0         ``c3_frame[8]`` to ``c4_address[51]``
   ====  ========  ========  ========  ==================================================

The counter path is a 40-bit increment of a configuration counter, and the
entry cache path adds a frame number to the table base. Both are register
paths that the repair had already sized, with about 25 ps to spare, so the
grade needed no change for setup. The AXI4 handshake inputs, which the plan
named as the tightest port class, did not reach the five worst. The layout's
open item was the same as release 1.0's: one gcell edge one track over the
derated capacity after the last global route, at the South-West corner of the
keep-out. Its outputs kept release 1.0's port buffering, which the repair
can take out.

2. Global route overflow
========================

Every layout of the grade was judged at global route first. The table gives
each trial's settings on top of the previous row named, the gcell edges over
the derated capacity after the last global route, and the flow's own setup
slack there. The router stops its rounds once every edge over the derated
capacity still has a free track, so a trial ends with a few such edges where
the crossing nets happen to bunch.

.. table:: Global route trials of the grade (flow's estimates)

   =====  =============================================================  =====  ==========  ==========================================
   Trial  Settings                                                       Edges  Setup       Where
   =====  =============================================================  =====  ==========  ==========================================
   1      release 1.0's settings                                         1      +14.0 ps    keep-out, South-West corner
   2      output buffers held at their pins                              9      +17.6 ps    West pin edge of tag bank 0, keep-out
   3      2, wide clock rule on the root level only                      6      +15.2 ps    tag bank 0, North-West
   4      output buffers held, where the placer puts them                8      +13.9 ps    tag bank 0, keep-out
   5      2, density 0.66                                                3      +36.5 ps    both edges of the lower West data bank
   6      2, density 0.64                                                69     +29.4 ps    both West data banks
   7      5, soft band of 3 um around every macro                        3      +28.1 ps    tag bank 0, data bank, keep-out
   8      5, the gaps between stacked banks kept free (soft)             10     +26.4 ps    lower West data bank, tag bank 0
   9      8 and 7 together                                               11     +12.4 ps    lower West data bank, tag bank 0
   10     5, wide clock rule on the root level only                      1      +18.0 ps    East (pin) edge of the lower West data bank
   11     5, global route blind to timing                                2      +23.3 ps    lower West data bank
   12     10, scan links across a macro counted 30 um longer             4      +21.1 ps    lower West data bank
   13     10, the same at 60 um                                          7      +20.6 ps    lower West data bank, keep-out
   14     10, fk_ready buffered at its pin, not held                     1      +15.9 ps    East (pin) edge of the lower West data bank
   15     10, fk_ready's buffer held at its pin                          1      +16.5 ps    keep-out, South-West corner
   =====  =============================================================  =====  ==========  ==========================================

Over a data bank only M6 runs across, so a gcell there has six tracks after
derating. The nets on the edges that overflowed in trials 10 to 14 were
three kinds, each crossing the lower West data bank between the tracker
registers on either side of it: scan links, output nets to port buffers
that stand in the data channel because their pins lie behind the East banks,
and upper clock nets. Trials 10, 14 and 15 differ in one buffer, and their
one edge moved from the bank to the keep-out corner. The wide clock rule
(double spacing) gave each clock net two tracks, and on the root level alone it took trial 2 from 9 edges to 6
and trial 5 from 3 to 1. It also cleared the keep-out corner, where upper
clock nets turn, in most trials. Scan links across a macro were 192 in trial
10, and 135 once the reorder counted them 30 um longer, but the overflow did
not fall. A lower density spread the tracker over the data channel and
crossed the banks more, and soft bands and free bank gaps moved the
overflow without removing it.

Trial 14 put a port buffer on ``fk_ready``, whose loads include a held cell
so that the stock port buffering skips it, but did not hold it, since the
buffer had taken a name of its own, and the repair replaced it by one 89.5 um
from the pin. Trial 15 holds it.

The views of trial 15's layout then showed that the grade did not fit
release 1.0's slot: 767 of the 814 pins of its abstract stood elsewhere,
since the stock pin placement follows each grade's own cell placement. The
grade now takes every signal pin, with its layer and shape, from release
1.0's placed DEF before its global placement (``flow/pins_release.tcl``), and
its placed DEF has the same 814 pins as release 1.0's. With these pins the
grade's global route left 4 edges, each one track over the derated capacity:
two on the M6 rows over tag bank 0 and the lower West data bank, as in the
trials, and two at x 49.6 um and y 71.3 to 72.4 um, below the keep-out.

The grade takes trial 15's settings with release 1.0's pins
(``flow/config_900.mk``): held output port buffers at their pins, density
0.66, the wide clock rule on the root level only, and a held port buffer at
the pin of every input. The route_overflow check fails on its 4 edges.
Three different kinds of attempt missed them: density and port buffer
placement (trials 2 to 6), bands and free gaps around the macros (trials 7 to
9), and less crossing demand over the banks (trials 10 to 15). The trials ran
with the pins that the stock pin placement gave, so their counts are not
those of the final pins. It stays in ``signoff/pending`` with that figure and
cause. Detailed routing of the grade ends with no violation.

3. Final layout
===============

Two builds of the grade from an empty ``build/flow_900`` gave the same routed
DEF (SHA-256 ``5a402d0541f51010db3f6dfa623f686e653240b35962a82c1974e6b910fc59ee``),
and so did two builds of trial 15 before the pins changed. The ECO found
nothing to repair: setup +17.7 ps and hold +12.1 ps on its own extraction,
no slew, capacitance or fanout miss, no input without a buffer and no SRAM
clock pin slower than the registers. Detailed routing ended with no
violation.

.. table:: The two grades' layouts

   ==============================  ==================  ==================
   Figure                          Release 1.0         900 MHz grade
   ==============================  ==================  ==================
   Placed cells                    57,806              58,495
   Design area                     17,278 um2          17,373 um2
   SLVT, LVT, RVT share            2.3, 4.5, 93.2%     5.5, 9.6, 84.9%
   Wire length                     619,344 um          654,159 um
   Worst input pin to its buffer   29.8 um             37.4 um
   Worst output pin to its buffer  no buffer on five   49.2 um
   Global route overflow           1 edge              4 edges
   ==============================  ==================  ==================

The worst output pin stands 49.2 um from its buffer where the pin lies behind
an East data bank, flush with the die edge, so that the nearest free row is
on the far side of the bank.

The sign-off command's whole run on this layout ended SIGNOFF PASS with 28
checks, and its figures are recorded in ``runs/signoff.csv``. The own checks
beside it ended OPEN: 11 of 12 judged checks passed, and ``route_overflow``
failed on the 4 edges listed in ``signoff/pending``.

.. table:: Sign-off and own checks of the grade

   ==========================================  =================  =======================
   Figure                                      Limit              Grade
   ==========================================  =================  =======================
   Setup, worst mode and corner (SS)           met                +26.9 ps (func, bist)
   Hold, worst mode and corner (FF)            met                +12.1 ps
   Skew at core port registers (SS)            55.6 ps            40.7 ps
   Skew within a domain (own)                  80 ps              78.3 ps
   Clock slew at a register pin (TT)           60 ps              31.4 ps
   Static drop at virus power                  2.4%               VDD 1.66%, VSS 2.03%
   Static drop at 1.25 times virus power       3%                 VDD 1.13%, VSS 1.17%
   Virus to workload standard-cell power       at least 1.2       2.30
   SLVT share                                  35%                5.5%
   ==========================================  =================  =======================

The skew within the core domain, 78.3 ps against 80 ps, leaves the least
margin of any figure of the grade. The tree's own bound (``-max_skew 70``) is
release 1.0's, and the SRAM clock pins hung on the tree after it add to the
spread. The next step, if the grade changes, is a bound of 60 ps for the
grade's tree.

4. Power and IR drop
====================

The grade's power runs pass 1.111 ns to the testbench, which steps its clocks
in whole picoseconds, so the core clock runs at 1.112 ns: the virus window of
20,000 cycles measured 22,239.9 ns (``FIGURE virus_core_period_ns 1.1120``).
Sign-off's power check, with the same period named in its workload, found
61.37 mW, of which 52.01 mW are the macros (estimate), and the own check
40.6 mW, of which 31.1 mW are the macros from the fakeram views alone.

The sign-off drop at virus power is 1.66% on VDD and 2.03% on VSS, at the
two command queue macros, against 2.4%. The plan expected about 1.76% and
2.15%. The project's map at 1.25 times the virus power, with the grade's SRAM
power (3.375, 1.35 and 0.9 mW), gives 1.13% and 1.17% against 3%, so no
strap was added. The per-bump budget of 6.9 mW was set for the floorplan at
800 MHz. The grade keeps that floorplan by rule, so its own checks print the
bump loads without judging them: the worst bump, the VDD bump at (75, 175),
carries 7.08 mW at virus power, and the block 30.21 mW. The drop map decides.

5. Worst paths
==============

``make GRADE=900 worst-paths`` read the final layout with the parasitics of
the recorded sign-off run, and its worst slack equals sign-off's in every
mode and corner (setup +26.9 ps at SS, hold +17.3 ps at SS and +12.1 ps at
FF). The five worst setup endpoints are the same in func and bist at SS,
but for the fifth.

.. table:: Worst setup endpoints, func and bist at SS (limit: 0 ps)

   ====  ========  =======  ====  =======================================================  ===============================
   Rank  Slack     Path     SRAM  Startpoint to endpoint                                   Next step
   ====  ========  =======  ====  =======================================================  ===============================
   1     +26.9 ps  901 ps   0     ``u_cfg.g_counter[3].value[1]`` to ``value[39]``         SLVT on the OR chain of the
                                                                                           increment
   2     +38.3 ps  871 ps   0     ``u_cfg.table_base[0]`` to ``c4_address[49]``            SLVT on the carry chain
   3     +40.5 ps  872 ps   0     ``u_cfg.table_base[0]`` to ``c4_address[51]``            the same
   4     +41.4 ps  865 ps   0     ``u_cfg.table_base[0]`` to ``c4_address[46]``            the same
   5     +41.6 ps  459 ps   0     ``axi_bvalid`` to ``u_axi_master.error_backlog[0]``      its input buffer and AND gate
                                                                                           nearer the register (func)
   5     +41.9 ps  899 ps   0     ``u_cfg.g_counter[0].value[0]`` to ``value[39]``         as rank 1 (bist)
   ====  ========  =======  ====  =======================================================  ===============================

None of the five runs through an SRAM, so their whole data delay is cells
and wires. The counter's path is a 40-bit increment built as a chain of OR
gates, and the entry cache's adds the table base to the frame through a
chain of full adders. The AXI4 handshake inputs, the tightest port class in
the plan, reach the five worst only through ``axi_bvalid`` in func, with
459 ps of its 576 ps inside the block used.

.. table:: Worst hold endpoints (limit: 0 ps)

   ======  ======  ========  ==========================================================  ===========================
   Mode    Corner  Slack     Worst endpoint, and the other four                           Next step
   ======  ======  ========  ==========================================================  ===========================
   func    SS      +17.3 ps  ``sd_ack[4]`` to ``u_flush_seq.ack_reg[4]``; the other      none needed; the ports'
                             four are ``sd_ack`` inputs too (+22.4 to +24.7 ps)           own budget of 0 ps
   shift   SS      +17.3 ps  the same                                                    the same
   bist    SS      +17.3 ps  the same                                                    the same
   func    FF      +12.1 ps  ``sd_ack[4]``; then scan links in the tracker and the       a delay cell on the scan
                             completion queue (+12.2 to +13.8 ps)                        links, if margin is needed
   shift   FF      +12.1 ps  the same                                                    the same
   bist    FF      +12.1 ps  ``sd_ack[4]`` (fifth +14.2 ps)                               the same
   ======  ======  ========  ==========================================================  ===========================
