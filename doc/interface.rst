=====================================
Mopti-PSE interface specification
=====================================

1. Design
=========

Mopti-PSE is the page-ownership transition engine of one memory-controller
quadrant. It receives assign, validate and reclaim commands and configuration
packets on a 128-bit command channel in the fabric clock domain, keeps a 128-bit
ownership entry for every 4 KiB page frame in a table in memory, and changes an
entry only through its own check-and-rewrite pipeline in the core clock domain.
Each command returns one 64-bit completion. Changed entries are written through
to memory over a 128-bit AXI4 master port, and a reclaim removes the page from
every agent's translations (TLB shootdown) and from the caches (flush-by-key)
before it completes.

This document specifies what is seen at the ports. It is the reference for the
testbench and for the reference model. It gives the rules of release 1.5,
whose RTL holds functional ECO 1 (Mopti-PSE specification, section 10) and the
repairs of sections 4.2, 7, 8.1 and 10.2. ECO 1 changes only the order of the page checks of a validate and
a reclaim (section 4.2) and the payload of a command that fails on an
immutable page (section 5). Releases 1.0 and 1.1 keep the earlier rules, which
are given beside the new ones. Sizes and parameters:

.. table:: Parameters

   ===================  ========  ===============================================
   Name                 Value     Meaning
   ===================  ========  ===============================================
   ``TRACKER_DEPTH``    48        in-flight transitions N (allowed range 16 to 48)
   Command queue        64        128-bit commands, fabric to core
   Completion queue     16        64-bit completions, core to fabric
   Entry cache          4 x 256   4 ways of 256 sets, one entry per line
   Agents               16        shootdown acknowledgement inputs
   ===================  ========  ===============================================

2. Ports
========

All ports are listed below. Inputs are sampled and outputs are driven on the
rising edge of the clock named in the table. ``core_rst_n`` and
``fabric_rst_n`` are asynchronous.

.. table:: Port list

   ==================  ===  ======  ======  ==============================================
   Port                Dir  Width   Clock   Description
   ==================  ===  ======  ======  ==============================================
   ``core_clk``        in   1       --      core clock, 800 MHz
   ``core_rst_n``      in   1       async   core reset, active low
   ``fabric_clk``      in   1       --      fabric clock, 1.0 GHz, asynchronous to core
   ``fabric_rst_n``    in   1       async   fabric reset, active low
   ``cmd_valid``       in   1       fabric  command valid
   ``cmd_ready``       out  1       fabric  command accepted when high with valid
   ``cmd_data``        in   128     fabric  command word (section 3)
   ``cpl_valid``       out  1       fabric  completion valid
   ``cpl_ready``       in   1       fabric  completion taken when high with valid
   ``cpl_data``        out  64      fabric  completion word (section 5)
   ``sd_valid``        out  1       fabric  shootdown request, held until done
   ``sd_asid``         out  16      fabric  owner of the page being reclaimed
   ``sd_page``         out  40      fabric  page frame number
   ``sd_size``         out  2       fabric  page size code
   ``sd_ack``          in   16      fabric  one pulse per agent and request
   ``axi_aw*``         --   --      core    write address: id 6, addr 52, len, size, burst
   ``axi_w*``          --   --      core    write data: data 128, strb 16, last
   ``axi_b*``          --   --      core    write response: id 6, resp 2
   ``axi_ar*``         --   --      core    read address: id 6, addr 52, len, size, burst
   ``axi_r*``          --   --      core    read data: id 6, data 128, resp 2, last
   ``fk_valid``        out  1       core    flush-by-key request valid
   ``fk_ready``        in   1       core    flush-by-key request taken
   ``fk_asid``         out  16      core    key (owner) to flush
   ``fk_page``         out  40      core    page frame number
   ``fk_size``         out  2       core    page size code
   ``fk_done``         in   1       core    one-cycle pulse, flush finished
   ``scan_en``         in   1       --      scan shift enable, 0 in functional use
   ``test_mode``       in   1       --      test mode, 0 in functional use
   ``scan_in``         in   16      --      scan chain inputs
   ``scan_out``        out  16      --      scan chain outputs
   ==================  ===  ======  ======  ==============================================

The channels follow the AXI valid/ready rules. A source holds valid and its
payload until the transfer, and never waits for ready before it asserts valid.

3. Commands
===========

3.1 Command word
----------------

Every command is one 128-bit word on ``cmd_data``. Reserved fields must be
zero. The fields of a transition command are given below.

.. table:: Transition command word

   ===========  ==============  ===================================================
   Bits         Field           Meaning
   ===========  ==============  ===================================================
   3:0          ``opcode``      1 assign, 2 validate, 3 reclaim, 8 configuration
                                write, 9 configuration read
   15:4         ``tag``         returned in the completion
   31:16        ``asid``        owner (guest key) of the page
   33:32        ``size``        0 4 KiB, 1 2 MiB, 2 1 GiB
   34           ``immutable``   assign: the new entry is immutable
   35           ``validated``   validate: value written to the validated bit
   39:36        reserved
   79:40        ``page``        system page frame number (address bits 51:12)
   119:80       ``guest_page``  guest page frame number
   127:120      reserved
   ===========  ==============  ===================================================

A configuration packet uses the fields below. All other bits are reserved.

.. table:: Configuration packet word

   ===========  ==============  ===================================================
   Bits         Field           Meaning
   ===========  ==============  ===================================================
   3:0          ``opcode``      8 write, 9 read
   15:4         ``tag``         returned in the completion
   23:16        ``register``    register address (section 6)
   127:64       ``data``        write data, bits 39:0 used
   ===========  ==============  ===================================================

A field that the command does not use is ignored and need not be zero: the
``immutable`` bit of a validate or reclaim, the ``validated`` bit of an assign
or reclaim, ``asid`` and ``guest_page`` of a reclaim, the ``data`` of a
configuration read, and bits 63:40 of the ``data`` of a configuration write.

3.2 Packet check
----------------

A command is malformed when its opcode is not listed, a reserved bit is set,
``size`` is 3, ``page`` is not aligned to ``size`` (bits 8:0 for 2 MiB, bits
17:0 for 1 GiB), or an assign's ``guest_page`` is not aligned to ``size``. A
malformed command takes no part in any transition. It completes with status
``MALFORMED``, opcode 0, its own tag and payload 0.

3.3 Acceptance
--------------

``cmd_ready`` is high when the command queue has room, both clock domains are
out of reset, and no memory BIST is pending. The command queue holds 64
commands. Commands are taken from the queue in arrival order. A command that
must wait (section 7) holds the head of the queue, and the commands behind it
wait too. Up to 65 more commands are accepted behind it before ``cmd_ready``
falls.

4. Ownership table
==================

4.1 Entry format
----------------

The table holds one 128-bit entry for each 4 KiB frame. The entry of frame
``F`` is at address ``TABLE_BASE * 4096 + F * 16``. Software clears the table
before it writes ``TABLE_BASE``, so an entry of zero is an unassigned page. An
entry describes the page that starts at its frame, and the entries of 2 MiB and
1 GiB aligned frames also count the smaller owned pages inside their region.

.. table:: Entry format

   ===========  ==============  ===================================================
   Bits         Field           Meaning
   ===========  ==============  ===================================================
   0            ``assigned``    the page starting here has an owner
   1            ``validated``   the owner has validated the page
   2            ``immutable``   the entry cannot be validated or reclaimed
   3            ``busy``        a reclaim has started and not yet finished
   5:4          ``size``        0 4 KiB, 1 2 MiB, 2 1 GiB
   7:6          reserved        written 0
   23:8         ``owner``       owner asid
   63:24        ``guest_page``  guest page frame number
   73:64        ``count_2m``    owned 4 KiB pages in this 2 MiB region (2 MiB
                                aligned frames only)
   92:74        ``count_1g``    owned 4 KiB and 2 MiB pages in this 1 GiB region
                                (1 GiB aligned frames only)
   127:93       reserved        written 0
   ===========  ==============  ===================================================

The 2 MiB head of frame ``F`` is ``F`` with bits 8:0 cleared, and its 1 GiB
head is ``F`` with bits 17:0 cleared. A frame can be its own head. One entry
then holds the page's own fields and the counts of its regions.

4.2 Transition rules
--------------------

A transition reads and rewrites one or more entries, one step after another.
Every step reads the entry from the entry cache or from memory and, when the
entry changes, writes it to the cache and to memory, except a head step after
the commit whose line is not in the cache, which takes a copy instead (end of
this section). The step that reads the command's own page ``P`` and makes its
checks is the page step, and a step that reads the 2 MiB or 1 GiB head of ``P``
is a head step. The checks are made in the order listed, and the first that
fails gives the status. A command that fails a check changes nothing, except a
reclaim that has already written ``busy``.

Assign (opcode 1), page ``P`` of size ``S``:

1. If ``S`` is below 1 GiB, read the 1 GiB head ``G``. ``OVERLAP`` if ``G`` is
   assigned with size 1 GiB.
2. If ``S`` is 4 KiB, read the 2 MiB head ``M``. ``OVERLAP`` if ``M`` is
   assigned with size 2 MiB.
3. Read ``P``. ``BUSY`` if ``busy``, ``ALREADY_ASSIGNED`` if assigned,
   ``OVERLAP`` if ``S`` is 2 MiB and ``count_2m`` is not zero, ``OVERLAP`` if
   ``S`` is 1 GiB and ``count_1g`` is not zero. Otherwise write ``P`` with
   assigned 1, validated 0, ``immutable`` from the command, busy 0, ``size``,
   ``owner`` and ``guest_page`` from the command, counts unchanged.
4. If ``S`` is 4 KiB, increment ``count_2m`` of ``M``.
5. If ``S`` is below 1 GiB, increment ``count_1g`` of ``G``.

Validate and reclaim make their page checks in the order below. A page check
fails with ``NOT_ASSIGNED`` if the entry is not assigned, ``BUSY`` if it is
busy, ``IMMUTABLE`` if it is immutable, ``WRONG_OWNER`` if ``owner`` differs
from ``asid``, and ``WRONG_SIZE`` or ``WRONG_GUEST_PAGE`` if ``size`` or
``guest_page`` differs from the command's. Release 1.2 checks immutability
before it compares owner, size or guest page, so that a command that fails on
an immutable page learns none of them. Releases 1.0 and 1.1 check it last.

.. table:: Order of the page checks

   ========  ========================================  ========================================
   Command   Release 1.2 (ECO 1)                       Releases 1.0 and 1.1
   ========  ========================================  ========================================
   Validate  ``NOT_ASSIGNED``, ``BUSY``,                ``NOT_ASSIGNED``, ``BUSY``,
             ``IMMUTABLE``, ``WRONG_OWNER``,            ``WRONG_OWNER``, ``WRONG_SIZE``,
             ``WRONG_SIZE``, ``WRONG_GUEST_PAGE``       ``WRONG_GUEST_PAGE``, ``IMMUTABLE``
   Reclaim   ``NOT_ASSIGNED``, ``IMMUTABLE``,           ``NOT_ASSIGNED``, ``WRONG_SIZE``,
             ``WRONG_SIZE``                             ``IMMUTABLE``
   ========  ========================================  ========================================

Assign keeps its checks in every release, and an assign of an immutable page
fails with ``ALREADY_ASSIGNED``. A reclaim refuses an immutable page before it
writes ``busy``, so no entry is both busy and immutable, and the place of
``BUSY`` among the checks of a validate makes no difference.

Validate (opcode 2), page ``P``: read ``P`` and make the page checks. If they
pass, set ``validated`` to the command's ``validated`` bit. A validate that
leaves the entry unchanged writes nothing and still completes with ``OK``.

Reclaim (opcode 3), page ``P`` of size ``S``:

1. Read ``P`` and make the page checks. If they pass, write ``P`` with busy 1
   and validated 0 (section 8 gives the order of what follows).
2. Once the scheduler has accepted that write, shoot down the translation and
   then flush the key (section 8). If the shootdown fails, complete with its
   status and leave ``P`` busy.
3. If ``S`` is below 1 GiB, read the 1 GiB head, and if ``S`` is 4 KiB, read
   the 2 MiB head. These reads make no check.
4. Write ``P`` unassigned: assigned, validated, immutable and busy 0, size,
   owner and guest page 0, counts unchanged.
5. If ``S`` is 4 KiB, decrement ``count_2m`` of the 2 MiB head.
6. If ``S`` is below 1 GiB, decrement ``count_1g`` of the 1 GiB head.

A reclaim of a page that is already busy starts again at step 1. A busy page
refuses assign and validate until a reclaim of it succeeds. This keeps a page
that an agent may still reach from passing to a new owner.

The write of ``P`` in step 3 of an assign and the write of the unassigned entry
in step 4 of a reclaim commit the transition: once the scheduler has accepted
that write, the head steps that follow it always finish, so the counts of the
heads match the owned pages. Each tracker entry keeps a copy of every head that
its transition reads before the commit, and of every write that the transition
makes to that head, from its first head read until it completes, so no
transition waits for a copy. A head step after the commit rewrites the cached
line when the line is in the entry cache. When it is not, the step takes the
copy and reads no memory. It then writes the changed entry to memory alone,
takes no way of the cache, leaves the set's pseudo-LRU order as it was (section
7.2), and counts as a miss in ``COUNT_MISSES``. If its line lies in a way that
another command holds for a fill, it waits for that command first, as any
lookup does. It therefore finishes while reads of its head fail, and after a
core reset (section 10.2). A failed check or an error response before the
commit changes nothing, but for the busy entry of a reclaim.

4.3 Status codes
----------------

The status field of the completion takes these values.

.. table:: Status codes

   ======  ====================  ================================================
   Code    Name                  Meaning
   ======  ====================  ================================================
   0x00    ``OK``                the transition or packet took effect
   0x01    ``MALFORMED``         packet check failed (section 3.2)
   0x02    ``NOT_ASSIGNED``      validate or reclaim of an unassigned page
   0x03    ``ALREADY_ASSIGNED``  assign of an assigned page
   0x04    ``OVERLAP``           assign overlaps an owned page of another size
   0x05    ``WRONG_OWNER``       validate with another asid
   0x06    ``WRONG_GUEST_PAGE``  validate with another guest page
   0x07    ``WRONG_SIZE``        validate or reclaim with another size
   0x08    ``IMMUTABLE``         validate or reclaim of an immutable page
   0x09    ``BUSY``              assign or validate of a page being reclaimed
   0x0A    ``SD_TIMEOUT``        an agent did not acknowledge in time
   0x0B    ``AGENT_OWED``        an agent still owes an earlier acknowledgement
   0x0C    ``SD_ABORTED``        a reset ended the shootdown
   0x0D    ``MEMORY_ERROR``      a read of the table returned an error response
   0x0E    ``BAD_REGISTER``      configuration access to no such register
   0x0F    ``BIST_FAIL``         memory BIST found a fault
   ======  ====================  ================================================

In release 1.2 a validate or reclaim of an immutable page completes with
``IMMUTABLE`` whatever its fields, unless the read of the entry fails with
``MEMORY_ERROR``. ``WRONG_OWNER``, ``WRONG_SIZE`` and ``WRONG_GUEST_PAGE``
therefore name only mutable pages. In releases 1.0 and 1.1 they are also
given for an immutable page whose fields differ from the command's.

5. Completions
==============

Every command returns exactly one completion, unless a reset drops it (section
10). The completion word is given below.

.. table:: Completion word

   ===========  ==============  ===================================================
   Bits         Field           Meaning
   ===========  ==============  ===================================================
   3:0          ``opcode``      the command's opcode, 0 for a malformed command
   15:4         ``tag``         the command's tag
   23:16        ``status``      section 4.3
   63:24        ``payload``     40 bits, below
   ===========  ==============  ===================================================

The payload depends on the command, and for a command that fails on an
immutable page also on the release.

.. table:: Completion payload

   ====================================  ============================================
   Command                               Payload
   ====================================  ============================================
   assign, validate, reclaim             bits 21:0 of the page's own entry after the
                                         command (as read, when a check fails at the
                                         page; zero when it fails at a head)
   failure on an immutable page          zero in release 1.2, for an assign,
                                         validate or reclaim that fails at the page
                                         step of an assigned, immutable entry.
                                         Releases 1.0 and 1.1 return bits 21:0 of
                                         the entry as read
   reclaim with ``SD_TIMEOUT``           agents that did not acknowledge, bits 15:0
   reclaim with ``AGENT_OWED``           agents of ``AGENT_MASK`` that still owe,
                                         bits 15:0
   reclaim with ``SD_ABORTED``           agents that had not acknowledged, bits 15:0
   configuration read                    the register, bits 39:0
   configuration write                   the result of a ``BIST_CTRL`` write with
                                         bit 0 set or of an ``AGENT_RELEASE``
                                         write, else zero
   malformed, ``MEMORY_ERROR``           zero
   ``BAD_REGISTER``                      zero
   ====================================  ============================================

Completions of different commands may leave in any order. Two commands whose
regions overlap (section 7.1) complete in command order.

6. Configuration registers
==========================

Configuration packets reach the registers below. A configuration packet waits
until every earlier command has completed and every write response has
returned, and takes effect before any later command starts. It takes effect
once. When the completion queue is full, its completion waits for room and is
written within two core cycles of the first room, without running the packet
again. A write to a read-only register or an access to an unlisted address
completes with ``BAD_REGISTER`` and changes nothing.

.. table:: Configuration registers

   ======  ==================  ======  ============  ==================================
   Addr    Name                Access  Reset         Meaning
   ======  ==================  ======  ============  ==================================
   0x00    ``TABLE_BASE``      RW      0             table address bits 51:12
   0x01    ``AGENT_MASK``      RW      0xFFFF        agents present (bits 15:0)
   0x02    ``SD_TIMEOUT``      RW      4096          shootdown time-out, fabric cycles
                                                     (bits 23:0)
   0x03    ``AGENT_RELEASE``   RW      --            write: agents confirmed reset,
                                                     their owed bits clear. A read
                                                     returns the owed mask, a write
                                                     the owed mask after the clear
   0x04    ``BIST_CTRL``       RW      0             write bit 0 = 1: run memory BIST;
                                                     read: bit 10 done, bits 9:0 pass
   0x08    ``COUNT_CMDS``      RO      0             assign, validate and reclaim
                                                     commands completed, whatever
                                                     their status. Malformed
                                                     commands and configuration
                                                     packets are not counted
   0x09    ``COUNT_HITS``      RO      0             entry cache hits
   0x0A    ``COUNT_MISSES``    RO      0             entry cache misses
   0x0B    ``COUNT_ERRORS``    RO      0             read and write error responses,
                                                     and tag parity faults
   ======  ==================  ======  ============  ==================================

A write ignores the data bits above the register's width (15:0 for
``AGENT_MASK``, 23:0 for ``SD_TIMEOUT`` and 39:0 for ``TABLE_BASE``), and a
read returns them as zero.
A write of ``TABLE_BASE`` drains the engine, invalidates every cache line and
then takes effect, because the cached entries belong to the old table. The
invalidation walk takes 256 core cycles. ``TABLE_BASE`` keeps its value through
a core reset alone (section 10.2), and a reset of both domains clears it. The counters are 40 bits wide and wrap.
A ``BIST_CTRL`` write with bit 0 clear completes ``OK`` and does nothing.

7. Ordering and conflicts
=========================

7.1 Regions
-----------

Each command in flight holds a region. A validate holds its own page at its
size. An assign or a reclaim holds the whole 1 GiB region of its page, because
it rewrites the counts of the heads. Two regions overlap when their frame
numbers are equal with the lower bits of the larger region masked.

The conflict check compares a new command's region with the region of every
command in flight in the same core cycle in which the command reaches the
tracker. On an overlap, or when the tracker is full, the command waits at the
head of the queue. It is taken when the command it met completes. Commands to
overlapping regions therefore take effect and complete in command order, and a
command behind a long reclaim waits for all of it (head-of-line wait). A
reclaim waits at the shootdown port only for the reclaims that became ready
before it (section 7.2), so the maximum such wait is the shootdown time-out and
flush of that reclaim and of every reclaim ahead of it at the port, at most
``TRACKER_DEPTH`` shootdowns.

7.2 Where requests meet
-----------------------

The outcome where requests meet on one resource is listed below.

.. table:: Outcomes where requests meet

   ===================================  =============================================
   Case                                 Outcome
   ===================================  =============================================
   Same page, or overlapping regions    the later command waits (section 7.1)
   Same cache set, other pages          independent. A lookup sees every write to
                                        its set that lands before its decision
   A tag matches a way that another     the later command waits for that command to
   command holds                        complete, then looks up again
   Every way of a set held on a miss    the same as above, for the first holder
   Fill and lookup in one cycle         the fill takes the write slot of a lookup
                                        that missed, or the next free one. After 8
                                        cycles without one it stops one lookup
   Two fills ready                      lower tracker index first
   Two reclaims ready to shoot down     one at a time, in the order in which they
                                        became ready. Two that became ready in
                                        one core cycle go lower tracker index
                                        first
   Two completions ready                in turn by tracker index: after the
                                        completion of entry ``i``, the first
                                        ready entry above ``i``, wrapping round.
                                        A ready completion waits for at most
                                        ``TRACKER_DEPTH - 1`` others
   Completion from a transition and     order free
   from a configuration packet
   Read after a write to one address    the scheduler orders it after the accepted
                                        write (integration notes)
   Two writes to one address            same write ID, so they take effect in the
                                        order of acceptance
   ===================================  =============================================

The entry cache shows at the ports only through the ``COUNT_HITS`` and
``COUNT_MISSES`` counters, and through the order in which commands complete.
The entry of frame ``F`` lives in set ``F[7:0] ^ F[16:9] ^ F[25:18]``. A miss
takes the lowest invalid way of its set that no other command holds, else the
way that the set's tree pseudo-LRU names, else the lowest way that no other
command holds. While no way of the set is held, a miss therefore never replaces
the line of its set that was used last. A head step after the commit that takes
its copy (section 4.2) takes no way and leaves the pseudo-LRU bits as they
were.

8. Memory and agent traffic
===========================

8.1 AXI4 master
---------------

Every read and write is one 128-bit beat: ``axlen`` 0, ``axsize`` 4,
``axburst`` INCR and ``wstrb`` all ones, ``wlast`` 1. A read that misses in the
entry cache carries the tracker index as ``arid``. Up to ``TRACKER_DEPTH``
reads are outstanding. Every write carries ``awid`` 0, so the scheduler keeps
the order of all entry writes. The engine asserts ``axi_awvalid`` and
``axi_wvalid`` in the same cycle, and ``axi_bready`` and ``axi_rready`` are
high whenever the engine can take a response. A read with ``rresp`` other than
OKAY leaves the line invalid and completes its command with ``MEMORY_ERROR``.
No read is sent after a transition's commit: a head step after the commit whose
line is not in the entry cache sends only the write of its entry, built from
the transition's copy of the head (section 4.2). Every read or write response
other than OKAY is counted in ``COUNT_ERRORS``.

A transition completes once the scheduler has accepted the write of its last
changed entry (both the AW and the W handshake). It does not wait for the B
response. A drain waits for every B response.

A step of a transition that writes an entry waits until the scheduler has
accepted that write before the next step looks up. No read of an entry is
therefore sent while a write of the same entry waits for its handshakes,
because the scheduler orders a read only after writes that it has accepted.

8.2 Reclaim order
-----------------

A reclaim that passes its checks works in this order:

1. The busy entry is written, and the AW and W handshakes complete. A
   reclaim of a page that is already busy and not validated writes nothing
   here, since the entry does not change.
2. ``sd_valid`` rises with ``sd_asid``, ``sd_page`` and ``sd_size`` of the page
   and holds until every agent present in ``AGENT_MASK`` has pulsed its
   ``sd_ack`` bit once. A pulse counts when it is sampled in the
   ``SD_TIMEOUT`` fabric cycles after ``sd_valid`` rises. When an agent does
   not answer, ``sd_valid`` falls ``SD_TIMEOUT + 1`` cycles after it rose, and
   a pulse in that last cycle pays the debt that the time-out gives (section
   8.3). With ``SD_TIMEOUT`` 0 every agent of ``AGENT_MASK`` times out.
   ``sd_valid`` then stays low for at least one fabric cycle.
3. When every agent has acknowledged, ``fk_valid`` rises with the owner, page
   and size, and holds until ``fk_ready``. The engine waits for ``fk_done``.
4. The heads are read, and the unassigned entry and the counts are written
   (section 4.2).
5. The completion leaves with ``OK``.

No flush starts before every acknowledgement, and no completion before
``fk_done``. Only one shootdown and one flush are in progress at a time, and
the next shootdown starts only after the flush of the one before has ended with
``fk_done``.

8.3 Owed acknowledgements
-------------------------

An acknowledgement carries no request identity. An agent that did not
acknowledge a shootdown that timed out, or that was ended by a core reset, owes
that acknowledgement. A core reset before ``sd_valid`` rises leaves nothing
owed. An owing agent's next ``sd_ack`` pulse pays its debt and is not counted for
any shootdown. A shootdown whose ``AGENT_MASK`` includes an agent that still
owes is not started, and the reclaim completes with ``AGENT_OWED``. A write of
``AGENT_RELEASE`` clears the owed bits that it names, for agents that software
knows to have been reset. The owed bits are kept through a core reset and
cleared by a fabric reset, which the agents share.

A pulse from an agent that is not in ``AGENT_MASK`` and owes nothing is
ignored, and a second pulse from one agent within one shootdown is ignored too.

9. Memory BIST
==============

A ``BIST_CTRL`` write with bit 0 set starts memory BIST once the engine has
drained. The command channel takes no new command from the cycle after that
packet is accepted until its completion has been written. BIST runs March C-
on the eight entry cache banks and tests each command queue macro with four
data patterns (all zeros, all ones, alternating bits, and their complement),
each written over all 64 words from the fabric side and read back from the core
side. The cache is then invalidated as after a ``TABLE_BASE`` write. The
completion has status ``OK`` when every macro passed, else ``BIST_FAIL``, and a
payload with one pass bit per macro.

.. table:: BIST pass bits

   =====  ==========================
   Bit    Macro
   =====  ==========================
   0      command queue, bits 63:0
   1      command queue, bits 127:64
   2-5    data banks 0 to 3
   6-9    tag banks 0 to 3
   =====  ==========================

The simulation models of the macros take the plusarg ``+bist_fault=N``, which
makes the most significant read bit of the macro with pass bit ``N`` stick at
zero, so that a testbench can check how a BIST failure is reported. The
command queue macros also take ``+bist_queue_fault=N`` with ``N`` of 0 or 1,
which adds the same fault to that queue macro, so that one run checks the
report of a queue macro and of a data or tag bank together.

10. Reset
=========

10.1 Reset of both domains
--------------------------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
in any order. Each reset is synchronized in its own domain and in the other,
and every register is then reset synchronously. A reset must be held low for
at least 8 core cycles and 8 fabric cycles (10 ns at the rated clocks), which
covers both synchronizers and one reset edge in each domain.

A reset of both domains is one in which both ports are low at once, as at
power-up. After both resets end, ``cmd_ready`` and ``cpl_valid`` stay low until both
domains are out of reset. The engine then invalidates every cache line (256
core cycles). Commands can be sent during the walk and wait in the queue.
``sd_valid`` and ``fk_valid`` are low, and the AXI valid outputs are low.

10.2 Reset of one domain alone
------------------------------

Each reset also resets both halves of every crossing: the command queue, the
completion queue, the shootdown handshake and the BIST handshake. The effect of
each reset alone is given below.

.. table:: Reset of one domain alone

   ============================  ==============================================
   Reset                         Effect on work in flight
   ============================  ==============================================
   ``fabric_rst_n`` alone        commands in the command queue and completions
                                 in the completion queue are dropped. A
                                 shootdown in progress ends, and its reclaim
                                 completes with ``SD_ABORTED`` once the reset
                                 has ended, naming the agents whose
                                 acknowledgements had not been counted. Owed
                                 bits clear. Transitions in the tracker
                                 continue and complete normally. A memory
                                 BIST run goes on, a command queue pattern
                                 that the reset cuts is run again, and the
                                 BIST completion follows as for any packet
                                 unless it is already in the completion queue
   ``core_rst_n`` alone          every command in the queues and in flight is
                                 dropped without completion, but for the
                                 committed transitions below. The
                                 configuration registers but ``TABLE_BASE``,
                                 and the counters, return to their reset
                                 values, and the cache is invalidated. The
                                 scheduler shares this reset. A shootdown in
                                 progress ends. Its agents that had not
                                 acknowledged then owe. A page whose reclaim had
                                 written busy and not yet its unassigned entry
                                 stays busy
   ============================  ==============================================

A transition whose commit (section 4.2) the scheduler had accepted before a
core reset alone acted keeps its tracker entry and its region. It finishes its
head steps once the invalidation walk is over, with the table base that it
started with, and returns no completion, so ``COUNT_CMDS`` does not count it. Commands to its region wait for it as
for any command in flight. A command dropped before its commit has changed
nothing, but for the busy entry of a reclaim. Software sends again each
command that had no completion: an assign that had committed then fails with
``ALREADY_ASSIGNED``, a reclaim that had committed with ``NOT_ASSIGNED``, and a
reclaim that had written busy starts again. A reset of both domains drops the
committed transitions too, so the counts of their regions may be wrong, and
software initializes the table again, as at power-up, before it sends a
transition.

A shootdown is in progress from the reclaim's request until its result reaches
the core side. A fabric reset before ``sd_valid`` rises ends it with
``SD_ABORTED`` naming every agent of ``AGENT_MASK``. The result of a shootdown
and the set of acknowledgements counted are held, through a fabric reset, until
the core side has taken them, so a fabric reset up to two fabric cycles after
``sd_valid`` falls ends the reclaim in one of two ways: as the shootdown ended
(after the flush with ``OK`` when every agent had acknowledged, or with
``SD_TIMEOUT``), or with ``SD_ABORTED`` naming the agents that had not
acknowledged, without a flush.

No channel accepts or presents a transfer while the logic behind it is in
reset. An access in the first cycle after a reset ends is handled normally: a
command is accepted once ``cmd_ready`` is high.

11. Test ports
==============

In functional use ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
the reset ports are ignored and the reset synchronizers are set through the
scan chains like every other register, and with ``scan_en`` at 1 the 16 scan chains shift on the rising edge of their clock.
Chains 0 to 14 hold core domain registers and chain 15 the fabric domain
registers. Each chain shifts from its ``scan_in`` bit to its ``scan_out`` bit.

12. Performance
===============

A validate that hits goes from the command queue read to the completion queue
write in 8 core cycles, counting both, within the limit of 8, when its write is
accepted at once. Validates that hit retire one
every 2 core cycles.

The miss target is one retirement every ``160 / TRACKER_DEPTH`` core cycles
with memory answering a read 160 core cycles after ``axi_arvalid`` rises, and
the design does not meet it. A miss holds its tracker entry for that round trip
and for ``P``, the engine's own share of a miss, so misses retire one every
``(160 + P) / TRACKER_DEPTH`` core cycles. At ``TRACKER_DEPTH`` 48 the
testbench measures one every 3.543 core cycles against the target's 3.33, in
release 1.4's sign-off runs (run record "Release 1.4", section 4).

``P`` is made of 3 cycles from allocation to ``axi_arvalid``, 5 cycles from the
read data to the release, and up to 2 cycles in which the allocation and the
fill wait for their even slots. In a stream of misses at ``TRACKER_DEPTH`` 48
these waits average 1.8 cycles, so ``P`` is stated as 10.
