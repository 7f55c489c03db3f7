===========
Release 1.0
===========

1. Release
==========

Release 1.0 is commit c7c3244, with the RTL frozen at b61f646. A fresh clone
of that commit, with an empty ``build/``, ran the steps below one after the
other, and the figures of this record come from them.

.. list-table:: Steps of the release
   :header-rows: 1
   :widths: 34 46 20

   * - Step
     - Result
     - Time
   * - ``make eco``
     - routed layout after the ECO, which found nothing to repair
     - 6.5 min
   * - ``make`` (views and picture)
     - fourteen views built and checked, abstract check 16 of 16
     - 26 min
   * - ``make signoff SIGNOFF_FLAGS="-j 8 --record"``
     - SIGNOFF PASS; own checks 12 of 13, ``route_overflow`` failed
     - 45 min
   * - ``make views-readback``
     - PASS at SS, TT and FF
     - 1 min
   * - ``make drc-windows``
     - 56 markers of two rules judged; all of them the kit cells' own, as
       section 5 gives
     - 77 min
   * - ``signoff run signoff/mopti_pse.toml --release``
     - SIGNOFF PASS with the release bars
     - 63 min

``make signoff`` ran the own checks first and stopped on the failed
``route_overflow`` check before its ``make drc-windows``, which then ran as a
step of its own. The release run ran beside it. The first ``make`` started
beside ``make signoff`` and stopped at once,
because both rewrote the same stage hash file. It was started again once the
sign-off run was under way, and rebuilt no stage of the layout. The sign-off
command of the clone had no locked limits beside it, so its lock check read
N/A. The release run was made from a second clone of the same commit beside
them, on the same ``build/`` folder and with the ``runs/signoff.csv`` that
the first run recorded, and its lock check passed.

2. Layout changes since the last record
=======================================

The read-back of the timing models (``runs/views_readback.rst``, section 5)
found inputs whose hold read up to 8.1 ps better in the model than flat.
Global placement had drawn some held input port buffers far towards their
loads, and a Liberty pin lumps the wire between pin and buffer into one
capacitance. ``flow/place_post.tcl`` now puts each input port buffer at the
core point nearest its pin after global placement, and detailed placement
legalizes it there. The table below gives the Manhattan distance from each
input pin to the cell that its net reaches, from
``scripts/port_buffer_distance.py`` on the final DEF of each layout.

.. list-table:: Input pin to port buffer, 311 inputs with a buffer
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 6e31bc7
     - Release layout
   * - Worst
     - 148.3 um (``scan_in[14]``)
     - 29.8 um (``axi_rdata[26]``)
   * - Median
     - 5.4 um
     - 3.0 um
   * - Over 20 um, over 50 um
     - 84, 27
     - 32, 0

The remaining distances lie along the dense AXI4 read data pins of the East
edge, whose buffers fill the first rows and are legalized up to 30 um inward.
On 47 of the 311 inputs, 11 of them among the 32 over 20 um, the hold repair
put a buffer between the pin and its port buffer, so that buffer is the cell
that the pin's net reaches.

The change moved the rest of the placement too. Global route then ended with
one gcell edge of one track over the derated capacity after the last repair,
at the South-West corner of the keep-out (x 47.9 um, y 96.9 um), against five
edges before (``runs/closure_rebuild.rst``, section 3). Setup at global route
fell from +60 to +33 ps, and sign-off setup from +77.7 to +66.5 ps. Every
other figure stayed within a few percent.

A trial build in a copy of the working tree, which took its netlist from an
earlier synthesis of the same inputs, and the clean build of the release
synthesized the same netlist (SHA-256 ``0dd73092cea5d92abad0638bf3b782dff7958b9e343966a103e3135398852049``) and gave the same routed DEF (``eco/6_final.def``, SHA-256
``e740489ab727786865d36d6b4e523e03c864aed5e70f6798314539f87fa01c40``). The
ECO left the base DEF unchanged, so the two files are equal. The ECO found
no SRAM clock pin slower than the registers and no input port without a
buffer, and its own extraction read setup +46.1 ps and hold +9.3 ps, above
its 5 ps hold margin.

3. Sign-off
===========

The whole run of ``make signoff`` ended with the line below, in 45 minutes at
eight threads beside the own checks on three processors.

::

    SIGNOFF PASS mopti_pse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table gives its main figures beside those of the layout signed off before
(``runs/closure_rebuild.rst``, section 5). The power and drop figures rest on
the abstract SRAM models and are estimates.

.. list-table:: Main figures of the whole sign-off run
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout of 6e31bc7
     - Release layout
     - Limit
   * - Setup slack, worst (func, SS)
     - +77.7 ps
     - +66.5 ps
     - 0
   * - Setup slack, bist at SS
     - +78.9 ps
     - +69.8 ps
     - 0
   * - Hold slack, worst (func and shift, FF)
     - +14.1 ps
     - +10.7 ps
     - 0
   * - Port register skew, worst
     - 22.6 ps
     - 17.5 ps
     - 62.5 ps core, 50 ps fabric
   * - Clock-pin slew at typical
     - 32.2 ps
     - 33.2 ps
     - 60 ps
   * - Logic cells placed
     - 57,614
     - 57,806
     -
   * - Hold buffers
     - 3,873
     - 3,723
     -
   * - Standard-cell area, design area
     - 9,519 um2, 17,251 um2
     - 9,547 um2, 17,278 um2
     -
   * - Wire length, vias
     - 616,225 um, 722,000
     - 619,344 um, 729,304
     -
   * - Power at virus activity, typical (macros 47.0 mW)
     - 55.3 mW
     - 55.4 mW
     -
   * - Static drop at virus power
     - VDD 1.55%, VSS 1.91%
     - VDD 1.56%, VSS 1.91%
     - 2.4%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 85%, 70%
   * - DRC markers judged, stock markers
     - 0, 62,068
     - 0, 63,064
     -
   * - Die area
     - 29,387 um2
     - 29,387 um2
     - at most 29,387 um2

The three surviving mutants are those of ``runs/signoff_frozen.rst``, section
3. DRC ran the kit's deck on 59 of the die's 294 windows, as every run does.

The release run, ``signoff run signoff/mopti_pse.toml --release -D
layout=build/flow/results/asap7/mopti_pse/eco``, read the same layout with the
release bars and compared its figures with the ``runs/signoff.csv`` of the
run above. It ended with the line below in 63 minutes at eight threads. Its
record check passed all 36 figures. Of its 161 figures, all but the RTL
simulation time equalled the whole run's.

::

    SIGNOFF PASS mopti_pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own rows in ``signoff/pending`` (``route_overflow`` and
``drc_windows``) are not sign-off's checks, and the release run did not read
them as open items.

4. Own checks
=============

The own checks ran beside the sign-off run on three processors in 30
minutes. Twelve of the thirteen passed.

.. list-table:: Own checks of the release layout
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figure
   * - floorplan
     - PASS
     - die 139.968 x 209.952 um, placed utilization 58.4%, starting 53%
   * - slvt_share
     - PASS
     - SLVT 2.3% of 57,806 logic cells (limit 35%)
   * - scan_shift
     - PASS
     - 16 chains of 458 to 848 flops shift 128 bits each
   * - xprop_rtl, xprop_netlist
     - PASS
     - no control output unknown in 800 core cycles after both resets
   * - hit_latency
     - PASS
     - 8 core cycles, limit 8
   * - clock_skew
     - PASS
     - 53.5 ps (core clock, func, slow), limit 80 ps
   * - route_overflow
     - FAIL
     - 1 gcell edge of one track over capacity after the last global route
   * - workload_power, virus_power
     - PASS
     - 32.1 mW and 36.9 mW in total, typical corner (estimates)
   * - power_ratio
     - PASS
     - virus to workload standard-cell power 2.21 (8.51 against 3.85 mW)
   * - ir_budget
     - PASS
     - worst bump VDD (75, 175) at 6.33 mW, budget 6.9 mW (estimate)
   * - ir_map
     - PASS
     - VDD 0.98%, VSS 1.40% at 1.25 times virus power, limit 3% (estimate)

5. DRC windows
==============

``make drc-windows`` ran the kit's deck on all 294 windows of 10 um and the
latch-up rule over the whole die. The whole-die rule found no device without
a tap within 30 um. In the windows it found 56 markers of two rules that the
sign-off run's draw had not met, so the check did not count them among the
stock rules.

::

    drc_windows: 294 windows of 10 um on 15 processors
      GATE.ACTIVE.S.4: 1 markers in 1 windows, first at window 7,10
      GATE.S.1: 55 markers in 5 windows, first at window 5,16
    drc_windows: FAIL 56 markers in 2 judged rules over 294 windows

The GATE.ACTIVE.S.4 marker lies at x 73.48 um, y 105.73 um, inside the
block's only ``AO211x2_ASAP7_75t_SL``, 5 nm between the cell's second gate and
its active area. The kit's cell alone, in the same orientation, gives the
same marker. The GATE.S.1 markers lie where kit cells abut, such as a scan
flop, a tap cell and a decap in window 7,1, and the same cells placed alone in
the same arrangement give them too. Both rules are in sign-off's list of
rules that stock blocks break (its ASAP7 module, which its DRC notes name),
and GATE.S.1 stood among the stock markers of an earlier passing sign-off
run.

The check now sets a judged marker aside only where the kit's cells within
0.3 um of it, placed as in the block with no wire, give the same rule's marker
at the same place when the deck runs on them alone. It still fails on two M1
wires 10 nm apart beside a kit cell (``tests/cases/drc_windows``). Judged again
from the same reports, the release layout passed.

::

      GATE.ACTIVE.S.4: markers that the kit's cells under them give alone, as placed, not judged (AO211x2_ASAP7_75t_SL, AO21x1_ASAP7_75t_L, DECAPx2_ASAP7_75t_R, INVx1_ASAP7_75t_R and more)
      GATE.S.1: markers that the kit's cells under them give alone, as placed, not judged (AND2x2_ASAP7_75t_R, AND4x1_ASAP7_75t_R, AO21x1_ASAP7_75t_R, AO21x2_ASAP7_75t_L and more)
    drc_windows: 247036 markers in 13 rules that stock blocks break, not judged
    drc_windows: PASS no judged marker in any of the 294 windows, nor of ACTIVE.LUP.1 over the whole die

That judgement first used the reports of the run above (``--reports``). The
command of ``make drc-windows`` then ran again as a whole on the release build
with the changed check, and passed with the same lines in 49 minutes on 15
processors.

6. Views and their read-back
============================

``make`` built and checked the fourteen views below. The file sizes and
hashes are those of ``build/flow/views/MANIFEST.txt``, which ``make views``
writes.

.. list-table:: Hand-off views of release 1.0
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Bytes
     - SHA-256
   * - ``mopti_pse.gds``
     - 97,566,642
     - ``3bfbd3d026531c0e265b7ca0166b482789e5cec94c3cbc1bc2afaafcda7b1b8a``
   * - ``mopti_pse.lef``
     - 130,517
     - ``40f4ed86ab900b8b4a754d6ea1a9fa352adc83541dc4d1b7752f34af0fae286f``
   * - ``mopti_pse_ss.lib``
     - 2,013,721
     - ``fa050d7672e936ec4475aaf3073d92476a9a0ae563a3c5de8efb7db886ae28b2``
   * - ``mopti_pse_tt.lib``
     - 1,959,191
     - ``8637e88651638fb2badb312a9112ffb8f3030a40806bf6c3fca5ce8a2accf2ec``
   * - ``mopti_pse_ff.lib``
     - 1,973,062
     - ``044a1ab9c61fac0b6c83f85d10b44df73bda5dcba3cb04e5bd9da6c01afdb91e``
   * - ``mopti_pse.v``
     - 7,910,402
     - ``6af1c6f38053f1a2c20b6ec014c875e0a707cc3d2b73895a58c73b6526ebeb35``
   * - ``mopti_pse.spef``
     - 97,498,010
     - ``f9932835fd984130075ffa588891ed59e6c756156d4587da9635eb81ed7dcdfb``
   * - ``mopti_pse_func.sdc``
     - 361,018
     - ``6077bfb765544fda92edd33ecb93250000cc93e8f0274c3ebd9e706299ccce03``
   * - ``mopti_pse_shift.sdc``
     - 363,155
     - ``006817f010f4c4a423ead1ccef35f7465f191e2d08849558fc181d4e0670426e``
   * - ``mopti_pse_bist.sdc``
     - 364,288
     - ``4c5477ce20e60d042272d0e898db2d135f65e994078c6430b811ac9ab22a2304``
   * - ``mopti_pse_virus.vcd.gz``
     - 1,303,922,272
     - ``65b37b7a8bcf17196ee6098fc8e6c541d2e125c310124e3995ecf89670e7fa91``
   * - ``mopti_pse_virus.txt``
     - 181
     - ``c708a39810f28e4487186b464e300a44ba8bb4cca625f00e84f84bb642f4417a``
   * - ``mopti_pse_ir.csv``
     - 15,709,262
     - ``3029126c54d90083447194cb2d9645b633c4a6f5b33b9483d89e161d8506f270``
   * - ``mopti_pse_ir.png``
     - 22,461
     - ``c9ebce28899e16ba6ddbec919e41028ba9d1fcc0b1eeae28d3c297b7494edd37``

The GDS of two builds differs in the time stamp of its header, so its hash
names this build alone. The hashes of the other views were not compared
between builds. The macro arcs of the Liberty views, the macro power and
the IR map rest on the abstract SRAM models and are estimates.

``make views-readback`` compared every port of each Liberty view with flat
timing at its corner and passed at SS, TT and FF. Every port lies within 5 ps
of flat timing or reads pessimistic, no model carries an arc at a reset pin,
and the block's share of the 1 ns reset bound is 260.5 ps for ``core_rst_n``
and 103.4 ps for ``fabric_rst_n`` at SS. The details are in
``runs/views_readback.rst``.

7. Worst paths
==============

``make worst-paths`` timed the release layout on the parasitics of the whole
sign-off run, each mode and corner in a session of its own. In the layout
tool's timer, the worst bist path at SS read +36.1 ps, where sign-off read
+69.8 ps for the whole mode. The same path from
``u_entry_cache.operand_index[2]`` to
``u_axi_master.g_write_stage[3].stage_entry[72]`` read +78.0 ps in
OpenROAD's timer, in func and bist alike, and the layout tool's arrival was
42 ps later, spread over the conditional arcs of its full adders and AO32
cells. OpenROAD's timer gave every worst slack of sign-off exactly, so the
target now runs in it. The figures below come from that run.

.. list-table:: Worst setup endpoints at SS
   :header-rows: 1
   :widths: 10 10 40 40

   * - func
     - bist
     - Path
     - Limit and next step
   * - +66.5 ps
     - (sixth or later)
     - ``u_tracker.entry_state[3][3]`` to ``u_entry_cache.c3_set[5]``
     - Eighteen cells of the tracker's state decode and the cache's set
       select, four of them inverters and buffers on nets of fanout 11 to 19,
       and an XOR at the end. A copy of the
       decode next to the cache would be tried, or a register once the RTL
       is open.
   * - +68.2 ps
     - +69.8 ps
     - port ``axi_wready`` to ``u_tracker.entry_state[27][0]``
     - The port's input budget and the write handshake into the tracker
       state. A register on ``axi_wready`` would be tried, once the RTL is
       open.
   * - +70.0 ps
     - +71.5 ps
     - the same to ``entry_state[27][1]``
     - As above.
   * - +70.0 ps
     - +71.6 ps
     - the same to ``entry_state[27][2]``
     - As above.
   * - +70.4 ps
     - +71.9 ps
     - the same to ``entry_state[27][3]``
     - As above.
   * - (sixth or later)
     - +70.4 ps
     - ``u_entry_cache.operand_index[1]`` to
       ``u_axi_master.g_write_stage[0].stage_address[33]``
     - The address add of the write stage, as on the layout before.

.. list-table:: Worst hold endpoints
   :header-rows: 1
   :widths: 12 12 38 38

   * - SS, every mode
     - FF, func and shift
     - Path
     - Limit and next step
   * - +18.1 ps
     - (sixth or later)
     - port ``sd_ack[6]`` to ``u_flush_seq.ack_reg[6]``, fabric clock
     - The port's hold budget of 0 ps and a short path from the port
       buffer. Nothing is needed.
   * - +20.4 ps, +23.0 ps, +23.5 ps
     - (sixth or later)
     - ports ``sd_ack[8]``, ``sd_ack[9]``, ``sd_ack[5]``, the same way
     - As above.
   * - +22.9 ps
     - +10.7 ps
     - ``u_tracker.g_entry[31].guest_page[8]`` to
       ``g_entry[30].guest_page[8]/SI``
     - A scan link inside one leaf, against a few ps of skew. It clears the
       ECO's 5 ps margin, and nothing is needed.
   * - (sixth or later)
     - +12.0 ps, +13.5 ps, +13.9 ps, +14.2 ps
     - four more scan links inside the tracker
     - As above.

In bist at FF the worst hold is +13.3 ps from port ``axi_rdata[78]`` to the
three fill buffers' bit 78, whose port budget holds 0 ps of hold, and then a
fabric command port and a tracker scan link at +14.3 ps.

8. Continuous integration
=========================

With each test of the testbench compiled as a function of its own, the C++
of the bench compiles in 104 s instead of 1,074 s, and the twelve runs print
the same lines. CI now starts the function step at once on the seven
processors that placement leaves, and runs the checks of the placed design in
two lanes once placement ends. In fresh clones with an empty HOME on 15
processors, ``make ci`` passed all seven steps in 903 s at commit f4232e5 and
in 838 s at commit fabc602, which holds the DRC check's new case, against the
aim of 20 minutes. The table gives the run at fabc602.

.. list-table:: CI steps, 15 processors, commit fabc602
   :header-rows: 1
   :widths: 30 20 20

   * - Step
     - Start (s)
     - Time (s)
   * - function (with coverage)
     - 0
     - 481
   * - place
     - 0
     - 216
   * - own-checks
     - 216
     - 524
   * - floorplan
     - 740
     - 26
   * - placed
     - 766
     - 4
   * - equivalence
     - 770
     - 31
   * - early
     - 216
     - 622

9. Run and not run
==================

Run on the release layout: the steps of section 1, the read-back of section
6, ``make worst-paths`` in both timers (section 7), the distance measurement
of section 2, and the DRC judgement again from the same reports. Not run: ``make
test-views-checks`` on these views, and a sign-off run with ``--seed`` draws
other than sign-off's own. The views' hashes were not compared between two
builds.

10. Open items
==============

* Global route overflow: one gcell edge of one track at the South-West
  corner of the keep-out after the last repair, against none asked. Detailed
  routing ends with no violation. It stands in ``signoff/pending`` with the
  trials of ``runs/closure_rebuild.rst``, section 3, and section 2 above.
* DRC windows: sign-off's draws cannot judge every window, a ``tool:`` row in
  ``signoff/pending``. The own check stands in and passes.
* The power, drop and macro timing figures rest on the abstract SRAM models
  and are estimates. The integrator must put real memories in the fakeram
  footprints (integration notes, section 9).
* The three surviving mutants of sign-off's draw, and those of the review
  draws in ``runs/mutant_review.rst``.
