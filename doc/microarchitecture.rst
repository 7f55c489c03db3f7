===============================
Mopti-PSE microarchitecture
===============================

1. Units
========

The engine is one flat level, ``mopti_pse``, built from the units below. Each
unit is one module in its own file under ``rtl/``. The core units run on
``core_clk`` and the fabric units on ``fabric_clk``. Units marked "both" hold
the two halves of a clock crossing.

.. table:: Units

   ===================  ======  ==================================================
   Module               Domain  Job
   ===================  ======  ==================================================
   ``pse_ingress``      fabric  command channel, packet check, queue write,
                                BIST hold-off and BIST queue writes
   ``pse_cmd_queue``    both    64-entry asynchronous FIFO on two 64x64 two-clock
                                macros, Gray pointers
   ``pse_dispatch``     core    queue read, decode, configuration packets after a
                                drain, completion arbitration
   ``pse_tracker``      core    in-flight transitions, one-cycle conflict check,
                                steps, replay, completion holding
   ``pse_entry_cache``  core    tag and data banks, lookup, way select,
                                pseudo-LRU, victim choice, slots, forwarding
   ``pse_update``       core    transition rules, check and rewrite of an entry
   ``pse_axi_master``   core    AXI4 read and write channels
   ``pse_flush_seq``    both    shootdown and time-out (fabric), flush-by-key
                                (core), owed acknowledgements
   ``pse_cpl_queue``    both    16 x 64 completion FIFO in flops, completion
                                channel
   ``pse_cfg``          core    configuration registers and counters
   ``pse_mbist``        core    memory BIST of all ten macros
   ===================  ======  ==================================================

Wrappers keep every macro, clock gate and synchronizer out of the units.

.. table:: Wrappers

   ======================  =====================================================
   Module                  Contents
   ======================  =====================================================
   ``pse_sram_256x128``    fakeram_256x128 (``clk``, ``ce``, ``we``, ``addr[7:0]``,
                           ``wdata[127:0]``, ``rdata[127:0]``). Read data is valid
                           in the cycle after a read
   ``pse_sram_256x34``     fakeram7_256x34, the same ports at 34 bits
   ``pse_rf_64x64``        fakeregfile_64x64 (``wclk``, ``we``, ``waddr[5:0]``,
                           ``wdata[63:0]``, ``rclk``, ``re``, ``raddr[5:0]``,
                           ``rdata[63:0]``), no write mask
   ``pse_clock_gate``      ASAP7 ICG (``clk``, ``enable``, ``test_enable``,
                           ``gated_clk``), ``test_enable`` on ``scan_en``
   ``pse_sync``            two-flop synchronizer, ``WIDTH`` bits (``clk``, ``d``,
                           ``q``), no reset
   ``pse_reset_sync``      reset synchronizer (``clk``, ``rst_n_async``,
                           ``test_mode``, ``rst``), active-high synchronous
                           output, port ignored when ``test_mode`` is 1
   ======================  =====================================================

2. Lookup pipeline
==================

A transition passes these stages, each one core cycle.

.. table:: Pipeline stages

   =====  =============================================================
   Stage  Work
   =====  =============================================================
   C0     command queue read address
   C1     queue data out, decode
   C2     conflict check against every tracker entry, allocate or stall
   C3     read all four tag and all four data banks of the set
   C4     four tag compares, 512-to-128 way select, victim choice
   C5     check and rewrite of the entry, completion word
   C6     write the way, AXI write; the tracker entry is done once the write
          is accepted, and the completion queue is written in the next cycle
   =====  =============================================================

Each bank has one port. Lookups (C3) take even slots and writes (C6) odd slots,
so the distance from a read to its write, three cycles, stays odd. A lookup that
misses leaves its C5 and C6 slots free, and a returned fill uses them. A fill
that has waited 8 cycles for a slot stops the next lookup. The lookup forwards
any bank write to its set that lands between its C3 and its C4.

A transition of several steps (section 4.2 of the interface specification)
keeps its tracker entry and looks up again for each step. Replays have priority
over new commands at C3.

Each tracker entry has two 91-bit head copies, one of the 1 GiB head and one of
the 2 MiB head, loaded at C6 from the bank write data of every step that leaves
the entry of that head, written or not. A count step takes the copy at C4 when
its lookup does not hit, unless the line is in a way held by a fill. It then
reads no memory and writes no bank, and is counted as a miss. The copy is
picked by the tracker index of the replay, so no entry waits for a copy.

3. Unit boundaries
==================

The signals between the core pipeline (dispatch, tracker, entry cache, update,
AXI master) and the other units are fixed below. All are in the core domain and
active high.

.. table:: Boundary signals

   ======================  ===  =====  ==============================================
   Signal                  Dir  Bits   Meaning (direction seen from the pipeline)
   ======================  ===  =====  ==============================================
   ``cmdq_empty``          in   1      command queue empty
   ``cmdq_pop``            out  1      read the head (C0)
   ``cmdq_data``           in   128    head word, valid the cycle after ``cmdq_pop``.
                                       Opcode 0 marks a word that failed the packet
                                       check
   ``cplq_push``           out  1      write a completion
   ``cplq_data``           out  64     completion word
   ``cplq_full``           in   1      completion queue full
   ``sd_req_valid``        out  1      start a reclaim's shootdown and flush
   ``sd_req_ready``        in   1      request taken
   ``sd_req_asid``         out  16     owner
   ``sd_req_page``         out  40     page
   ``sd_req_size``         out  2      size
   ``sd_rsp_valid``        in   1      one-cycle pulse, shootdown and flush ended
   ``sd_rsp_status``       in   8      ``OK``, ``SD_TIMEOUT``, ``AGENT_OWED`` or
                                       ``SD_ABORTED``
   ``sd_rsp_agents``       in   16     agents for the payload
   ``cfg_req_valid``       out  1      configuration access, engine drained
   ``cfg_req_write``       out  1      write, else read
   ``cfg_req_register``    out  8      register address
   ``cfg_req_data``        out  40     write data
   ``cfg_req_tag``         out  12     tag of the packet
   ``cfg_rsp_valid``       in   1      one-cycle pulse, access done
   ``cfg_rsp_status``      in   8      completion status
   ``cfg_rsp_data``        in   40     completion payload
   ``table_base``          in   40     ``TABLE_BASE``
   ``inval_req``           in   1      one-cycle pulse, invalidate every line
   ``inval_busy``          out  1      invalidation walk running (also after reset)
   ``count_cmd``           out  1      one-cycle pulse per completed transition
   ``count_hit``           out  1      one-cycle pulse per lookup hit
   ``count_miss``          out  1      one-cycle pulse per lookup miss
   ``count_error``         out  1      one-cycle pulse per error response or parity
                                       fault
   ``bist_active``         in   1      the BIST controller owns the banks
   ``bist_ce``             in   8      bank enables, data banks 0-3 then tags 0-3
   ``bist_we``             in   8      bank write enables
   ``bist_addr``           in   8      bank address
   ``bist_wdata``          in   128    write data, tag banks take bits 33:0
   ``bist_rdata_data``     out  512    data bank read data, bank 0 in bits 127:0
   ``bist_rdata_tag``      out  136    tag bank read data, bank 0 in bits 33:0
   ======================  ===  =====  ==============================================

The dispatch sends a configuration access only once the tracker is empty and
every write response has returned. ``pse_cfg`` answers ``BIST_CTRL`` and
``AGENT_RELEASE`` accesses after the BIST or the owed-mask exchange with the
fabric side ends. It raises ``inval_req`` after a ``TABLE_BASE`` write and after
BIST, and answers once ``inval_busy`` falls. The dispatch pulses
``cfg_cpl_written`` when it writes a configuration completion to the completion
queue, and only then does ``pse_cfg`` release the BIST hold-off, so that the
command channel stays closed while a full queue holds the BIST completion back.

4. Resets
=========

``pse_reset_sync`` makes four synchronous resets: ``core_rst`` and
``fabric_rst`` in their own domains, and ``core_rst_fabric`` and
``fabric_rst_core``, the other domain's reset seen in each. Units of one domain
are reset by that domain's reset. The halves of each crossing are reset by
either reset, in their own clock. ``TABLE_BASE`` and the tracker's count of
head steps that each entry still owes are reset only while ``core_rst`` and
``fabric_rst_core`` are both high, and the head copies have no reset, so that a
core reset alone keeps the transitions that it cut after their commit. The
shootdown result and the acknowledged set on the fabric side are not reset at
all: they are loaded by the handshake and held through either reset until the
core side has taken them.
