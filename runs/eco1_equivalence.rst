=====================================
ECO 1: the undecided registers' cause
=====================================

1. Question
===========

Sign-off's equiv check of both ECO 1 layouts against the synthesized
patched copy leaves 275 of the 13,176 registers' next states undecided
(``runs/release_1_2.rst``, section 5), and its rtl check leaves the same 275
points to random runs. Release 1.1's run of the same check decided every
register of release 1.0's layout against its own synthesis. These runs
looked for the cause in the netlists, tried the reference once more where
the cause pointed, and proved the layouts with an equivalence check of the
project's own. All ran on the working build at commits f769d33 and
f3518b5, on seven processors beside the DRC window check of the release
clone. Before the proofs, ``make`` rebuilt both bases on the working build
from the floorplan on, as its stamps no longer matched their inputs'
hashes: both routed DEFs again equal release 1.1's, and both ECO 1 stages
again gave ``d01addfd...`` and ``a2f9fdb6...``.

2. Where the undecided points lie
=================================

All 275 undecided registers read, within one clock, the entry cache's tag
compare of stage C4: ``way_parity_bad[w] = ^way_tag[w]``, a parity over
each way's 34-bit tag word, where each tag bit is a choice between the
bank's read data and the write of the same cycle. The parity goes into
``way_valid``, hence into the hit, miss and conflict decisions, the
operand and outcome registers (``operand_entry`` 128 bits and the rest), and
through ``read_push`` into the AXI master's read stages (``stage_address``,
``stage_id``, ``buffer_taken``, ``read_count``). ``parity_fault`` itself is
one of the 275. No gate of ECO 1 feeds any of them.

``scripts/cone_likeness.py`` names each gate by its cell's function (drive
and threshold flavour left out, buffers passed through) and the names of
its inputs down to registers, macros and ports, and counts the gates that
two netlists compute alike.

.. list-table:: Gates before ``parity_fault`` computed alike
   :header-rows: 1
   :widths: 50 25 25

   * - Netlists
     - Gates (first, second)
     - Alike
   * - release 1.0's synthesis, release 1.0's layout with ECO 1
     - 332, 338
     - 245
   * - the patched copy's synthesis (like release 1.0), the same layout
     - 336, 338
     - 50
   * - release 1.0's synthesis, the patched copy's synthesis
     - 332, 336
     - 52

Over the cones of all 275 registers, release 1.0's synthesis and the
patched copy's share 227 of about 2,150 gates, and 58 of the registers have
the same data-pin logic in both. The printed trees show the same 34 terms
of each parity joined in another order, with full adders taking three terms
at once in the patched copy. The layout keeps release 1.0's trees, with the
repair stage's resizing and buffers.

3. Why the trees changed
========================

Synthesis draws every gate anew on a change of the text that reaches the
logic. Seven syntheses with release 1.0's script, one after the other on
three threads each, showed where that starts; each took 89 to 114 s.

.. list-table:: Syntheses of copies of the RTL
   :header-rows: 1
   :widths: 46 14 40

   * - Copy
     - Like release 1.0
     - Netlist
   * - released RTL
     - no, yes
     - byte for byte release 1.0's, both
   * - released RTL and one comment line in ``pse_update.sv``
     - no, yes
     - byte for byte release 1.0's, both
   * - released RTL and ECO 1's two new signals, which nothing reads
     - yes
     - byte for byte release 1.0's
   * - ECO 1 as an override appended after the release logic of the
       status and payload
     - yes, no
     - 46,631 and 47,083 cells; 58 of the 275 registers' logic as in
       release 1.0, as with the patch in use
   * - ECO 1 as released in ``eco/rtl.patch`` (for comparison, section 2)
     - yes
     - 47,031 cells; 58 of 275

Across the whole netlist the patched copy's synthesis drew the logic of
most registers anew: for example none of the 1,024 completion queue entry
bits and 94 of the entry cache's 1,308 register bits kept release 1.0's
data-pin logic, by the naming of section 2. Sign-off's check proves all
of those; the parity trees are the one place where the two netlists compute
almost no inner point alike, and the check leaves what they feed undecided.
So no wording of the patch, and no setting of the
synthesis that release 1.0 did not use, gives the check release 1.0's
trees back: built like release 1.0, the synthesis follows release 1.0's
record of how each operator was built (19 of 19 here) and of the registers'
polarities, not the shape of gate-level logic such as a parity. The row ``mopti_pse*_eco1:equiv:registers`` of ``signoff/pending``
is therefore a tool row: the check can't serve a functional ECO of this
design.

4. The own proof that stands in
===============================

``make eco1-equivalence`` writes the routed netlist of the grade's ECO 1
layout from its final database (fill, decap and tap cells and the scan
outputs taken off, as for the placed-design proof of CI), writes the
reference from the patched copy's RTL with the three SRAM macros as boxes,
and runs the project's equivalence checker with the patched synthesis's
stages as hints (``tools/README.rst``). Only exit status 0 passes. The claim
is the one of CI's placed-design proof: the netlist may replace the RTL,
registers not paired one to one, ``scan_en`` at 0, every clock and reset
listed, the ten macros compared at their pins.

.. list-table:: Proofs of the ECO 1 layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.0 with ECO 1
     - 900 MHz grade with ECO 1
   * - against the patched RTL, hints from the patched synthesis
     - equivalent (exit 0), 61 s by hand, 66 s by ``make``
     - equivalent (exit 0), 64 s by hand, 63 s by ``make``
   * - against the patched RTL, hints from release 1.0's synthesis
     - still searching after 300 s; stopped
     - not run
   * - against release 1.1's RTL (``make test-eco1-equivalence``)
     - not equivalent (exit 1) after 281 s by hand and 288 s by ``make``:
       the first difference at ``cpl_data[24]``, 772 clocks from the start
     - not run

The difference against release 1.1's RTL lies in a completion's payload,
which ECO 1 changes. The proof against the patched RTL covers the 275
points that the sign-off checks leave undecided or to random runs, and
every other register and output. It does not judge glitches on clocks and
resets (left to sign-off's crossing check, as in CI) and compares with
``scan_en`` at 0 only.
