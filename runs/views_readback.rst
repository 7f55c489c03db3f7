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

5. Resets cut and ports compared one by one
===========================================

5.1 Run
-------

``make views`` wrote the views again on the layout of section 4, which
``make eco`` built from commit 6e31bc7, with the view writing and read-back
of this section on the tree of commit 817e1aa. All fourteen views passed
their check, and the abstract check passed 16 of 16. ``make views-readback``
then read the three models back, and ``make test-views-checks`` ran the
bad-input suite on the same views.

5.2 Reset ports
---------------

Flat timing bounds each reset only by the maximum delay of 1 ns with hold cut
to the first synchronizer stages, and the model writer had turned that into
four setup and hold arcs at each reset pin, against both clocks. The view
writing (``flow/views_timing.tcl``) now cuts both reset ports with a false
path before the model is written, with its reason. Each model keeps the pins
and their capacitance, and carries no arc at either of them.

The read-back counts the arcs of the block's cell at each reset pin in the
wrapper, which must be none, and fails where the model times a reset. From
flat timing it takes every register that each reset reaches, which must be
the first stage of a reset synchronizer, and reports the block's share of the
bound: the delay from the pin to the first stage whose share is largest, and
that stage's setup time. Its lines for this run are given below.

::

    corner reset         arcs stages   delay   setup   share  stage
    ss     core_rst_n       0      2   149.0    34.7   183.7  u_core_rst_fabric_sync.stage1$_SDFF_PP0_/D
    ss     fabric_rst_n     0      2    56.4    43.2    99.6  u_fabric_rst_sync.stage1$_SDFF_PP0_/D
    tt     core_rst_n       0      2   112.8    22.3   135.2  u_core_rst_fabric_sync.stage1$_SDFF_PP0_/D
    tt     fabric_rst_n     0      2    37.3    27.2    64.5  u_fabric_rst_sync.stage1$_SDFF_PP0_/D
    ff     core_rst_n       0      2    91.6    17.1   108.7  u_core_rst_fabric_sync.stage1$_SDFF_PP0_/D
    ff     fabric_rst_n     0      2    27.1    20.4    47.5  u_fabric_rst_sync.stage1$_SDFF_PP0_/D

Flat timing starts each reset path at the clock arrival of the register that
the port budgets count from, because the input delays that give the resets
an arrival are set on the clocks there, and ``-ignore_clock_latency`` does
not remove that arrival. Its reset slack (454.5 ps at SS) is therefore
smaller than the share above gives, by about the insertion delay. This is
pessimistic and was left in the constraints.

5.3 Flush-by-key hold at SS
---------------------------

The worst hold path of the group is the same port in both, from ``fk_ready``
to ``u_flush_seq.fk_valid$_DFFE_PP_``. The table below follows it part by
part, from ``report_checks`` on the flat design and on the wrapper at SS.

.. list-table:: Hold from fk_ready at SS, flat and model (ps)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Flat
     - Model
     - Model minus flat, in slack
   * - Input delay, early arrival of the reference register
     - 291.5
     - 291.5
     - 0.0
   * - BUFx4 driver to the ``fk_ready`` pin
     - 19.6
     - 30.8
     - +11.2
   * - BUFx4 driver to the ``core_clk`` pin
     - 17.1
     - 18.9
     - -1.8
   * - Hold requirement at the pins (insertion, register hold and data path
       inside the block)
     - 186.2
     - 188.7
     - -2.5
   * - Hold slack
     - 97.75
     - 104.71
     - +7.0

The port net of ``fk_ready`` runs from its pin on the East edge to its port
buffer ``input587`` at x = 16.5 um, about 124 um away, and holds 25.6 fF. In
flat timing the driver sees that wire with its resistance, which shields part
of its capacitance, and the wire then adds 23.7 ps up to the buffer. A
Liberty input pin is one lumped capacitance, so in the wrapper the driver
sees all 25.6 fF at the pin, while the model's arcs hold the 23.7 ps of wire
as well. The lines of the two reports are given below, flat first.

::

     1   25.595   71.416   19.571  311.061 v fk_ready (in)
                 102.315   23.729  334.790 v input587/A (BUFx3_ASAP7_75t_SL)

     1   25.595   61.749   30.805  322.294 v fk_ready (in)
                  61.749    0.000  322.294 v u_block/fk_ready (mopti_pse)

The model's data thus arrive 11.2 ps late. The same effect on the 12.5 fF of
``core_clk`` makes its clock 1.8 ps late, and the hold table reads 2.5 ps high
(2.1 ps at flat timing's slews, 0.3 ps from the faster slews of the lumped
pins), which leaves 7.0 ps. A probe at SS with a copy of the read-back script
took the drivers off both sides and gave every input a 40 ps transition. The
hold of every input then agreed within 1.3 ps, and the flush-by-key hold read
75.9 ps flat against 76.4 ps in the model. The input slew, the clock insertion
of the model, its tables and the wrapper's budgets are therefore not the
cause. The probe was not run at TT or FF.

The cause is a limit of the model format, which cannot carry a resistance at
an input pin, together with the long port wire of the layout. Writing a
smaller minimum capacitance on these pins would make hold read right for a
BUFx4 driver alone and would misstate the pin's load, so it was not done. A
layout that places each port buffer at its pin removes the wire. This layout
was not changed for it, so the miss stayed and its read-back failed on it.
The release 1.0 layout places the buffers so (section 6).

5.4 Ports compared one by one
-----------------------------

The read-back had compared the worst port of each group flat with the worst
port of the group in the model, which can be different ports. At TT it
compared ``fk_ready`` flat (70.6 ps) with ``fk_done`` in the model (71.0 ps),
while ``fk_ready`` itself reads 5.5 ps better in the model, and the worst scan
input hid ``scan_in[14]``. It now compares every port with itself, shows the
most optimistic port of each group in its table and lists every port in
``ports.csv``. Three inputs are over the bound, each with its port buffer
far from the pin, as the table below gives.

.. list-table:: Inputs whose hold reads better in the model than flat (ps)
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Port
     - Pin capacitance at SS
     - Pin to port buffer
     - SS
     - TT
     - FF
   * - ``scan_in[14]``
     - 24.3 fF
     - 148 um
     - +8.1
     - +6.4
     - +4.6
   * - ``fk_ready``
     - 25.8 fF
     - 124 um
     - +7.0
     - +5.5
     - +3.8
   * - ``scan_in[11]``
     - 22.2 fF
     - 137 um
     - +5.6
     - +4.7
     - +3.5

Every other input lies within 5 ps, the closest being ``sd_ack[9]`` at +5.0
ps (4.98) at SS. Setup is at most 3.9 ps optimistic at any port, the latest
clock-to-output of the model is at most 0.9 ps early, and the earliest is up
to 3.7 ps late, within the 4 ps of hold margin that section 3 asks for.

5.5 Before and after
--------------------

The table below sets the read-back of section 4 against this run, model
minus flat in ps. Before, a figure is the worst port of the group on either
side; after, it is the most optimistic port compared with itself.

.. list-table:: Read-back before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Arcs at each reset pin, before
     - 4
     - 4
     - 4
   * - Arcs at each reset pin, after
     - 0
     - 0
     - 0
   * - Reset setup slack, before
     - +144.4
     - +97.8
     - +71.5
   * - Reset setup slack, after
     - no arc
     - no arc
     - no arc
   * - Flush-by-key hold, before
     - +7.0
     - +0.4
     - -1.2
   * - Flush-by-key hold, after
     - +7.0 (``fk_ready``)
     - +5.5 (``fk_ready``)
     - +3.8 (``fk_ready``)
   * - Core scan hold, before
     - -1.8
     - -1.8
     - -2.1
   * - Core scan hold, after
     - +8.1 (``scan_in[14]``)
     - +6.4 (``scan_in[14]``)
     - +4.6 (``scan_in[14]``)
   * - Shootdown hold, before
     - +3.5
     - +3.2
     - +2.8
   * - Shootdown hold, after
     - +5.0 (``sd_ack[9]``)
     - +4.3
     - +3.5

Before, the read-back failed on four figures, the resets' setup at each
corner and the flush-by-key hold at SS. After, it fails on five:

::

    views_readback: ss flush: hold slack +7.0 ps at fk_ready, optimistic
    views_readback: ss scan_core: hold slack +5.6 ps at scan_in[11], optimistic
    views_readback: ss scan_core: hold slack +8.1 ps at scan_in[14], optimistic
    views_readback: tt flush: hold slack +5.5 ps at fk_ready, optimistic
    views_readback: tt scan_core: hold slack +6.4 ps at scan_in[14], optimistic

5.6 Checks of the read-back and what stays open
-----------------------------------------------

``make test-views-checks`` gained three cases, each refused with its
message: a slow model whose ``core_rst_n`` carries the two arcs of
``fk_done``, a slow model whose hold at ``cmd_data[80]`` reads 20 ps short,
which the comparison of group worsts could not see (+20.3 ps, refused), and a
netlist whose ``core_rst_n`` also drives the port buffer of ``fk_ready``, so
that it reaches registers beyond the synchronizers. The case of a layout
without the keep-out's blockage had failed on its expected text since the
abstract script began to name a hard blockage (commit d6d956c). It now
removes the hard blockage alone, keeps the soft band and expects the present
text. All 21 cases passed.

On this layout the read-back stayed failed on the five figures above, a limit
of the model format on the three long port wires. The views of the release
1.0 layout replace these views, and their read-back passes (section 6).
Sign-off was not run on these views.

6. Release layout
=================

6.1 Cause and fix
-----------------

The misses of section 5 came from the port nets. Global placement had drawn
the held input port buffers towards their loads, and on the layout of commit
6e31bc7 the net from pin to port buffer ran up to 148 um (``scan_in[14]``),
with 84 inputs over 20 um. A Liberty input pin holds that wire as one lumped
capacitance, up to 25.8 fF at SS, while flat timing sees its resistance, so
the model's data arrived late and hold read better than flat.

For release 1.0 (commit c7c3244), ``flow/place_post.tcl`` puts each input
port buffer at the core point nearest its pin after global placement, and
detailed placement legalizes it there. In the final DEF of the release layout
the first cell of every input net but the clocks stands at most 29.8 um from
its pin (``axi_rdata[26]``), against 148.3 um before, measured from the pin
to the cell's origin. The median fell from 5.4 to 3.0 um, and no input is
over 50 um, against 27 before. The 32 inputs still over 20 um are AXI4 read
data inputs whose pins lie behind the East data banks. Those banks stand
0.34 um from the core edge, so the buffers are legalized in the gap between
them (y 103 to 106 um). The slow model now gives the pins of ``fk_ready``,
``scan_in[14]`` and ``scan_in[11]`` 1.0, 0.8 and 0.8 fF, against 25.8, 24.3
and 22.2 fF.

6.2 Run
-------

In the clean build of commit c7c3244, from an empty build folder, ``make``
built the fourteen views of the release layout. Every view passed its check,
and the abstract check passed 16 of 16. ``make views-readback`` then read the
three models back against flat timing at SS, TT and FF. Lines of its report
are given below.

::

    corner group         inputs outputs             setup slack              hold slack    clock to output, max    clock to output, min
                                           flat   model    port    flat   model    port    flat   model    port    flat   model    port
    ss     axi          143/143 243/243    58.2    62.8     4.8    29.4    26.3    -2.0   866.1   870.1     2.4   456.6   460.9     4.6
    ss     flush            2/2   59/59   201.7   206.3     4.6   111.9   108.8    -3.0   796.0   799.9     2.2   467.8   472.2     4.5
    ss     scan_core      15/15   15/15   426.0   430.6     4.7    23.3    20.0    -3.0   782.0   786.3     3.0   456.4   460.9     4.6

    corner reset         arcs stages   delay   setup   share  stage
    ss     core_rst_n       0      2   244.4    16.1   260.5  u_core_rst_sync.stage1$_SDFF_PP0_/D
    ss     fabric_rst_n     0      2    59.1    44.3   103.4  u_fabric_rst_sync.stage1$_SDFF_PP0_/D

    views_readback: PASS 3 corners, every port of every model within 5 ps of flat timing or pessimistic, no arc at the resets

6.3 Before and after
--------------------

The table below sets the read-back of section 5 against that of the release
layout, in ps. A timing figure is model minus flat at the most optimistic
port, each port compared with itself. A reset figure is the block's share of
the 1 ns bound.

.. list-table:: Read-back of the layout of commit 6e31bc7 and of release 1.0 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Hold, most optimistic input, before
     - +8.1 (``scan_in[14]``)
     - +6.4 (``scan_in[14]``)
     - +4.6 (``scan_in[14]``)
   * - Hold, most optimistic input, after
     - +0.6 (``scan_in[15]``)
     - +0.3 (``scan_in[15]``)
     - +0.1 (``scan_in[15]``)
   * - Hold at ``fk_ready``, before
     - +7.0
     - +5.5
     - +3.8
   * - Hold at ``fk_ready``, after
     - -3.1
     - -3.1
     - -2.8
   * - Hold at ``scan_in[11]``, before
     - +5.6
     - +4.7
     - +3.5
   * - Hold at ``scan_in[11]``, after
     - -3.2
     - -3.2
     - -2.8
   * - Setup, most optimistic input, before
     - +3.9 (``axi_rdata[107]``)
     - +3.1 (``axi_rdata[107]``)
     - +2.9 (``axi_rdata[57]``)
   * - Setup, most optimistic input, after
     - +4.8 (``axi_rdata[63]``)
     - +4.0 (``axi_rdata[63]``)
     - +3.6 (``axi_rid[0]``)
   * - Earliest clock to output, before
     - +3.7 (``scan_out[8]``)
     - +3.0 (``axi_wdata[95]``)
     - +2.8 (``axi_araddr[32]``)
   * - Earliest clock to output, after
     - +4.6 (``axi_awaddr[47]``)
     - +3.9 (``scan_out[13]``)
     - +3.5 (``axi_awaddr[51]``)
   * - Latest clock to output, before
     - -0.9
     - -0.5
     - -0.2
   * - Latest clock to output, after
     - -0.9
     - -0.6
     - -0.4
   * - Figures over the 5 ps bound, before
     - 3
     - 2
     - 0
   * - Figures over the 5 ps bound, after
     - 0
     - 0
     - 0
   * - Share of ``core_rst_n``, before
     - 183.7
     - 135.2
     - 108.7
   * - Share of ``core_rst_n``, after
     - 260.5
     - 180.9
     - 139.8
   * - Share of ``fabric_rst_n``, before
     - 99.6
     - 64.5
     - 47.5
   * - Share of ``fabric_rst_n``, after
     - 103.4
     - 66.8
     - 48.8

The read-back now passes at every corner, and the integration notes carry
the figures of the release layout in place of those of section 5.

6.4 What changed besides and what stays open
--------------------------------------------

Setup at the inputs of the core clock reads 4.0 to 4.8 ps optimistic at SS,
against at most 3.9 ps before, which leaves 0.2 ps to the bound at
``axi_rdata[63]``. The fabric inputs read at most 1.1 ps. The cause of the
rise was not traced. The earliest clock-to-output of the model is now up to
4.6 ps late, so the hold margin that the level above must keep on paths from
the block's outputs rose from 4 to 5 ps (integration notes, section 8).

The share of ``core_rst_n`` rose by 76.8 ps at SS. Its port buffer now stands
at the pin on the East edge, and the reset crosses the block from there to
its synchronizers by the West edge, about 135 um, behind that BUFx3 and a
repeater at x 70.5 um. Before, the same wire lay between the pin and a port
buffer near the synchronizers. The share leaves 739.5 ps of the bound to
the level above (integration notes, section 5).

``make test-views-checks`` was not run on these views, and sign-off was not
run on them.
