=====================================
Timing models read back against flat
=====================================

1. Run
======

``make views-readback`` read each Liberty view of ``make views`` in a wrapper
whose ports carry the budgets of the port table (integration notes, section
6), and compared its setup and hold slack and its clock-to-output delays with
flat timing of the final netlist and parasitics at the same corner. The run
was made on the layout signed off at commit f16e02b, which the ECO stage had
built from commit 1111c7e. It was not repeated on the layout of
``runs/closure_rebuild.rst``. A positive difference means that the model
shows more slack, or a later output, than flat timing.

2. Result
=========

The table below gives the differences at SS, model minus flat, in ps, by
port group. TT and FF lie within the same bounds for the data groups.

.. list-table:: Model minus flat timing at SS (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup slack
     - Hold slack
     - Clock to output, max
     - Clock to output, min
   * - command
     - +2.3
     - -1.1
     - +1.3
     - +2.1
   * - completion
     - +2.2
     - -1.0
     - +1.3
     - +2.1
   * - shootdown
     - +2.3
     - 0.0
     - +1.6
     - +2.2
   * - AXI4
     - +3.4
     - -1.9
     - +2.7
     - +3.6
   * - flush-by-key
     - +3.7
     - -1.3
     - +2.7
     - +3.6
   * - scan, core
     - +3.9
     - +2.5
     - +2.9
     - +3.6
   * - scan, fabric
     - +2.1
     - -0.8
     - +1.8
     - +1.9
   * - resets
     - +239.8
     - model -69.2, flat none
     -
     -

3. Meaning for the level above
==============================

The data ports agree within 4 ps. The earliest clock-to-output of the model
lies up to 3.6 ps later than flat timing, which is optimistic for hold at the
level above, so at least 4 ps of hold margin must be kept on paths from the
block's outputs. The model's delay arcs carry no derate, so the level above
must derate the block instance as it derates its own cells.

The reset ports fail the comparison, and ``make views-readback`` fails. Flat
timing bounds each reset by a maximum delay of 1 ns that ignores the clock
latency, with no hold check, while the model gives the resets setup and hold
arcs against the clock. The level above must time the resets as asynchronous
inputs (integration notes, section 5) and not by these arcs. Writing the
views with the reset arcs cut was not done.

4. Rebuilt layout
=================

On the views of the layout of ``runs/closure_rebuild.rst``, built at commit
9296e81, the read-back failed on four figures. The resets' setup slack reads
144.4, 97.8 and 71.5 ps better in the model than flat at SS, TT and FF, as
above, and at SS the hold slack of the flush-by-key inputs reads 7.0 ps
better in the model, over the check's 5 ps bound. The other data groups agree
within 3 ps. The flush-by-key hold difference was not traced further.
