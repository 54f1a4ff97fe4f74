========================
Kantele-VCache interface
========================

Kantele-VCache sits between the primitive assembler and the binner of one
geometry pipe. Besides those two it connects to position-shader dispatch, to
the fabric as an AXI4 write master and an AHB-Lite slave, and to the test
controller through a JTAG TAP and the scan ports. How the block works inside is
described in *Kantele-VCache specification*.

Ports
=====

Each interface belongs to one clock. The budget is the external delay on its
ports, counted from the mean clock arrival at the port registers, with a
minimum of 0 on both sides. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF. In shift mode every port outside the TAP and scan groups is
held to 40% of the shift period.

.. table:: Interfaces

   =================================  ===========  ====================================  ============
   Interface                          Clock        Edge                                  Budget
   =================================  ===========  ====================================  ============
   Triangle input                     ``clk``      west, at spine height                 320 ps
   Triangle output                    ``clk``      both notch edges, next to the corner  365 ps
   Shader dispatch and shaded result  ``clk``      south                                 500 ps
   AXI4 write master                  ``clk``      south                                 455 ps
   AHB-Lite slave                     ``hclk``     south                                 940 ps
   JTAG TAP                           ``tck``      south                                 40% of 20 ns
   Scan and test                      shift clock  south                                 40% of 10 ns
   =================================  ===========  ====================================  ============

No output of the block depends combinationally on an input.

.. table:: Clocks and resets

   ===========  ===  =====  =================================================
   Port         Dir  Width  Description
   ===========  ===  =====  =================================================
   ``clk``      in   1      core clock, 1.1 GHz
   ``hclk``     in   1      fabric clock, 533 MHz
   ``tck``      in   1      JTAG clock, 50 MHz
   ``rst_n``    in   1      core reset, active low, asserted asynchronously
   ``hresetn``  in   1      fabric reset, active low, asserted asynchronously
   ``trst_n``   in   1      TAP reset, active low, asserted asynchronously
   ===========  ===  =====  =================================================

.. table:: Triangle input and output (``clk``)

   ========================  ===  ========  ============================================
   Port                      Dir  Width     Description
   ========================  ===  ========  ============================================
   ``tri_in_valid``          in   1         a triangle is offered
   ``tri_in_ready``          out  1         the block takes the triangle
   ``tri_in_first``          in   1         first triangle of a draw that this pipe
                                            receives
   ``tri_in_index0..2``      in   32 each   vertex indices
   ``tri_in_draw``           in   8         draw ID
   ``tri_out_valid``         out  1         a complete triangle is offered to the binner
   ``tri_out_ready``         in   1         the binner takes it
   ``tri_out_position0..2``  out  128 each  clip-space positions, four FP32 values from
                                            x in [31:0] to w in [127:96]
   ``tri_out_ref0..2``       out  24 each   parameter-buffer references
   ========================  ===  ========  ============================================

.. table:: Shader dispatch and shaded result (``clk``)

   ===================  ===  =====  ====================================================
   Port                 Dir  Width  Description
   ===================  ===  =====  ====================================================
   ``dispatch_valid``   out  1      a vertex to shade is offered
   ``dispatch_ready``   in   1      dispatch takes it
   ``dispatch_index``   out  32     vertex index
   ``dispatch_draw``    out  8      draw ID of the triangle that missed
   ``dispatch_tag``     out  8      {bank[2:0], pending entry[4:0]}, returned with the
                                    result
   ``shaded_valid``     in   1      a shaded position is offered
   ``shaded_ready``     out  1      the block takes it
   ``shaded_tag``       in   8      tag of the dispatch that this result answers
   ``shaded_position``  in   128    the shaded position, laid out as
                                    ``tri_out_position0``
   ===================  ===  =====  ====================================================

.. table:: AXI4 write master (``clk``)

   =================  ===  =====  ======================================================
   Port               Dir  Width  Value or description
   =================  ===  =====  ======================================================
   ``m_axi_awvalid``  out  1      write address offered
   ``m_axi_awready``  in   1      slave takes the address
   ``m_axi_awid``     out  4      always 0
   ``m_axi_awaddr``   out  32     ``(PB_BASE + 16 * ref) mod 2**32``, bits [3:0] always
                                  0
   ``m_axi_awlen``    out  8      always 0 (one beat)
   ``m_axi_awsize``   out  3      always 3'b100 (16 bytes)
   ``m_axi_awburst``  out  2      always 2'b01 (INCR)
   ``m_axi_awcache``  out  4      ``CTRL[7:4]``, reset 4'b0011
   ``m_axi_awprot``   out  3      ``CTRL[10:8]``, reset 3'b000
   ``m_axi_wvalid``   out  1      write data offered
   ``m_axi_wready``   in   1      slave takes the data
   ``m_axi_wdata``    out  128    the position
   ``m_axi_wstrb``    out  16     always all ones
   ``m_axi_wlast``    out  1      always 1
   ``m_axi_bvalid``   in   1      write response offered
   ``m_axi_bready``   out  1      high while a write awaits its response
   ``m_axi_bid``      in   4      not used
   ``m_axi_bresp``    in   2      OKAY, or an error that is recorded
   =================  ===  =====  ======================================================

.. table:: AHB-Lite slave (``hclk``)

   =================  ===  =====  ===============================
   Port               Dir  Width  Description
   =================  ===  =====  ===============================
   ``ahb_hsel``       in   1      slave select
   ``ahb_haddr``      in   12     byte offset of the register
   ``ahb_htrans``     in   2      IDLE, BUSY, NONSEQ or SEQ
   ``ahb_hwrite``     in   1      write when 1
   ``ahb_hsize``      in   3      must be 3'b010 (word)
   ``ahb_hwdata``     in   32     write data, in the data phase
   ``ahb_hready``     in   1      the previous transfer has ended
   ``ahb_hreadyout``  out  1      low to extend the data phase
   ``ahb_hresp``      out  1      0 OKAY, 1 ERROR
   ``ahb_hrdata``     out  32     read data, in the data phase
   =================  ===  =====  ===============================

.. table:: JTAG and test

   ================  ===  ======  ======================================================
   Port              Dir  Width   Description
   ================  ===  ======  ======================================================
   ``tms``, ``tdi``  in   1 each  IEEE 1149.1 mode select and data in, on ``tck``
   ``tdo``           out  1       data out, driven low outside Shift-IR and Shift-DR
   ``scan_en``       in   1       selects shift in the scan flops
   ``test_mode``     in   1       opens every clock gate and passes the core and fabric
                                  resets straight through. Keep it low for functional
                                  traffic. While it is high, hold ``tri_in_valid``,
                                  ``shaded_valid`` and ``m_axi_bvalid`` low. Only
                                  shift, capture and BIST are defined then
   ``scan_in``       in   40      scan chain inputs
   ``scan_out``      out  40      scan chain outputs
   ================  ===  ======  ======================================================

Handshakes
==========

Every valid and ready pair on ``clk`` follows the same rules, whichever side
sends.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both high.
* The sender raises valid without waiting for ready. Once valid is high, it
  stays high and the data stays unchanged until the transfer.
* The receiver may raise or drop ready at any time, and ready may depend on
  valid.

The block keeps these rules on ``tri_out``, ``dispatch``, AW and W, and relies
on its partners to keep them on ``tri_in``, ``shaded`` and B. ``tri_in_ready``
can stay low for long stretches, for example while the tags are cleared.

Triangles
=========

Triangles leave in the order in which they were accepted. For each k,
``tri_out_position<k>`` and ``tri_out_ref<k>`` belong to ``tri_in_index<k>``,
and the binner may rely on the following:

* The position is the one that the shader returned for that vertex's key,
  which is its index together with its draw sequence (see
  *Kantele-VCache specification*, section *Vertex key and hash*).
* The reference is one whose AXI write carried that position and whose write
  response arrived before the triangle left.
* Slots with equal indices carry the same position and reference.

Which vertices hit, and so which reference a vertex gets, depends on timing and
on the bank's choice of victim. A testbench checks references against the AXI
writes, not against a fixed sequence.

At most 136 triangles can be accepted and not yet delivered: 128 in the
triangle window, 6 in the hub's input queue or on their way to it, and 2 in
the output stage. This is the bound to check when the binner holds
``tri_out_ready`` low.

The all-hit latency, its limit of 13 cycles and the way it is counted are given
in *Kantele-VCache specification*, section *All-hit pipeline*.

Misses and parameter-buffer writes
==================================

Each miss is dispatched once, with the full 32-bit index, the draw ID of the
triangle that missed, and a tag that no other outstanding dispatch uses. The
shader must return exactly one shaded result for each dispatch, carrying its
tag, in any order. A result with a tag that is not outstanding is outside this
specification.

The writer takes accepted results in order from a two-entry input register.
Counting from 0, the n-th result that it takes after the counter was last set
gets reference ``(start + n) mod 2**24``, where ``start`` is 0 after a core
reset and the written value after a ``NEXT_REF`` write. Each result becomes
one single-beat write of the position to ``PB_BASE + 16 * ref``, and the
writes leave in the order of their references.

The writer offers AW and W of each write separately, each in write order, and
either can run up to two writes ahead of the other. Each stays high until its
own transfer. Every write uses ID 0, so responses return in order. Up to 32
writes can be outstanding, and ``shaded_ready`` falls while the writer cannot
take another result.

A load of ``NEXT_REF`` does not clear the tags, so a vertex cached before it
keeps its reference, and a later miss can get the same reference and rewrite
that parameter-buffer entry. The same happens after 2**24 misses without a
clear. Invalidate with ``CMD`` whenever you load ``NEXT_REF``, and before the
count can come round to a reference that is still cached.

A response other than OKAY is treated as follows. The reference is still
released to the bank, and the triangle that uses it still leaves. The error
sets ``AXI_ERR[0]`` and ``STATUS[4]``, and if ``AXI_ERR[0]`` was 0 it also
records the response in ``AXI_ERR[2:1]`` and the reference in
``AXI_ERR[31:8]``. Those fields keep the last recorded error until the next
one is recorded, also after ``AXI_ERR[0]`` is cleared.

AHB-Lite behaviour
==================

A transfer addresses the block when ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait
OKAY and do nothing.

* A word access (``ahb_hsize`` 3'b010) completes with
  OKAY and no wait state. A write takes ``ahb_hwdata`` in the data phase. A
  read returns ``ahb_hrdata`` in the data phase.
* Any other size gets the two-cycle ERROR response and changes nothing.
  ``ahb_haddr[1:0]`` is not decoded, since AHB requires a word transfer to be
  aligned.
* An offset that is not in the register map reads 0, ignores writes, and
  completes with OKAY.
* A read right after a write to ``CTRL`` or ``PB_BASE`` returns the written
  value.

Apart from the first cycle of an ERROR response, the only wait states are those
of the reset rule in `Reset of one domain`_.

Register map
============

Offsets are bytes from the block's base. Bits not listed read 0 and ignore
writes.

.. table:: Registers

   ======  ===============  ======  ===========  =======================================
   Offset  Name             Access  Reset        Fields
   ======  ===============  ======  ===========  =======================================
   0x000   ``ID``           RO      0x4B56_0001  block identifier
   0x004   ``CTRL``         RW      0x0000_0030  [0] enable, [7:4] ``awcache``, [10:8]
                                                 ``awprot``
   0x008   ``PB_BASE``      RW      0x0000_0000  [31:4] parameter-buffer base, [3:0]
                                                 read as 0
   0x00C   ``NEXT_REF``     RW      0x0000_0000  [23:0] a write loads the writer's
                                                 reference counter, and a read returns
                                                 the reference of the next result that
                                                 the writer takes
   0x010   ``CMD``          WO      0x0000_0000  [0] write 1 to invalidate (drain, then
                                                 clear every tag), reads 0
   0x014   ``STATUS``       RO      0x0000_0000  [0] idle, [1] invalidate in progress,
                                                 [2] BIST running, [3] configuration
                                                 landed, [4] AXI error seen
   0x018   ``AXI_ERR``      RW1C    0x0000_0000  [0] error seen, write 1 to clear it.
                                                 [2:1] BRESP and [31:8] reference of
                                                 the last recorded error, kept until
                                                 the next one
   0x020   ``EVT_TRI_IN``   RO      0x0000_0000  triangles accepted
   0x024   ``EVT_TRI_OUT``  RO      0x0000_0000  triangles sent to the binner
   0x028   ``EVT_LOOKUPS``  RO      0x0000_0000  lookups sent to the banks, after equal
                                                 indices are merged
   0x02C   ``EVT_MISSES``   RO      0x0000_0000  misses dispatched to the shader
   ======  ===============  ======  ===========  =======================================

The registers live in the ``hclk`` domain, and the core works on a copy that
reaches it by a transfer. A write to ``CTRL``, ``PB_BASE``, ``NEXT_REF`` or
``CMD`` starts a transfer, and so does the core when it asks for one after its
own reset. Writes to other offsets do not. A transfer carries every
configuration register as it reads at that moment, so write ``PB_BASE``
before the ``CTRL`` write that sets the enable. You should change
``PB_BASE``, ``awcache`` and ``awprot`` only while ``CTRL.enable`` is 0 and
``STATUS[0]`` is 1. A change under traffic applies to every write whose
result the writer takes after it lands, including writes of misses that were
already pending. Up to two writes already queued in the writer keep the
earlier values.

``STATUS``, the ``NEXT_REF`` read value and the counters are copies of core
state, taken by the status transfer. The counters are 32-bit, wrap, and are
cleared by a core reset. ``STATUS[0]`` means that the window, every queue, the
output stage and every bank are empty and no AXI write is outstanding. It
stays 1 during a BIST run started from an idle block and is 0 while the tags
are cleared after the run. ``STATUS[3]`` follows ``cfg_valid``. ``STATUS[4]``
is a copy of ``AXI_ERR[0]``.

While the core is in reset the copies keep their last values, and they show
the reset values within 32 ``hclk`` cycles after it ends. After a fabric reset
they read 0 until the first status transfer lands. That transfer can carry
copies taken before the reset ended, and the copies are current from 64
``hclk`` cycles after it ends.

Clearing ``CTRL.enable`` stops the block from accepting triangles once the
write lands. Triangles already accepted are completed.

JTAG TAP
========

The TAP's state machine, instruction register and ``tdo`` timing follow IEEE
1149.1. It has no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are
not provided. ``trst_n`` clears and releases the TAP's flops directly, without
``tck``, and the TAP then sits in Test-Logic-Reset with ``IDCODE`` selected.
Its release needs no synchronizer because ``tms`` must be high while it rises,
which holds every TAP flop at its reset value.
``tdo`` changes on the falling edge of ``tck``. The instruction register is 4
bits long and captures 4'b0001. Every code that the table does not list
selects ``BYPASS``.

.. table:: TAP instructions and data registers

   ====================  =================  ======  =====================================
   Instruction           Code               Length  Data register
   ====================  =================  ======  =====================================
   ``IDCODE``            4'b0010            32      identification, 0x14B5_6001
   ``MBIST_CTRL``        4'b1000            3       [0] start, [1] skip the solid
                                                    background, [2] skip the
                                                    checkerboard background
   ``MBIST_STATUS``      4'b1001            19      [15:0] fail bits {bank 7 data, bank
                                                    7 tag, ..., bank 0 data, bank 0
                                                    tag}, [16] done, [17] running, [18]
                                                    refused
   ``BYPASS``            every other code   1       bypass bit, captures 0
   Instruction register  not applicable     4       selects the data register
   ====================  =================  ======  =====================================

To start a run, update ``MBIST_CTRL`` with bit 0 set and the skip bits that
you want. Bit 0 reads 1 until the core has taken the request, and an update of
``MBIST_CTRL`` in that time is ignored. A capture reads bit 0 as the pending
start and bits [2:1] as last written. A start is taken only while
``CTRL.enable`` is 0 and ``STATUS[0]`` is 1, or while ``test_mode`` is 1. A
start at any other time is refused. No run starts, and ``MBIST_STATUS[18]`` is
set. A start that is taken clears done and refused and sets running. During a
run ``STATUS[2]`` is 1 and ``tri_in_ready`` is low. At the end of the run done
is set, the fail bits are captured and every tag is cleared once the block has
drained. The fail bits read 0 while done is 0. Done and the fail bits stay
readable until the next start is taken or a core reset. A core reset drops a
pending start, as `Requests that meet`_ gives.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Equal indices in one triangle (any two, or all three)
     - One lookup is made. The equal slots carry the same position and
       reference, and ``EVT_LOOKUPS`` counts one lookup.
   * - One key looked up again while its earlier lookup is in flight
     - The second lookup gets the same reference, because a way with a
       result in flight is not evicted. When the two reach one set in
       consecutive cycles, the set bypass gives the second the first's
       update, so it merges into the first's pending entry or hits.
   * - Different indices in one set in consecutive cycles
     - Lookups take effect in issue order. A later miss does not take the
       way that an earlier miss has just made pending.
   * - A release and a lookup on one set
     - Releases issue first, and operations on a set take effect in issue
       order. A lookup of the released vertex that issues before the release
       merges into its entry, and one that issues after it hits. Both return
       the same position and reference.
   * - A position write and a result read in one bank in one cycle
     - The position write goes first, and the read follows one cycle later.
       Since a result is read only from a way whose position has been
       written, a read of the way being written does not occur.
   * - A result leaving and a compare on one way
     - Both are applied in that cycle. Whether the compare sees the count
       before or after the decrement is free, and changes only timing.
   * - Misses from several banks in one cycle
     - The arbiter takes them in round-robin order. The order of dispatch is
       free.
   * - Shaded results in any order
     - References are given in the order of acceptance.
   * - A ``NEXT_REF`` write and a reference allocation
     - The write lands on one ``clk`` edge. A result that the writer takes on
       that edge gets the old value, so up to two results accepted before the
       write can get the written one. A read of ``NEXT_REF`` shows the
       written value only after the following status transfer.
   * - An ``AXI_ERR`` clear and a new error in one ``hclk`` cycle
     - The clear removes the errors seen before it. The new error sets
       ``AXI_ERR[0]`` again and records its response and reference in
       ``AXI_ERR[2:1]`` and ``AXI_ERR[31:8]``, which until then keep the last
       recorded error.
   * - Invalidate under traffic
     - ``tri_in_ready`` falls 3 cycles after the command lands in the core.
       Every triangle accepted before it falls, including those in the lag,
       is completed from the old contents. Once the block has drained, every
       tag is cleared, ``STATUS[1]`` falls and ``tri_in_ready`` rises. Every
       triangle accepted after that is looked up after the clear, so each
       vertex misses on its first lookup. The command lands some cycles after
       its AHB write, so whether a triangle offered near the write is taken
       before or after the clear is free.
   * - Invalidate during an invalidate, a sequence wrap or a BIST run
     - No second clear is started. The clear under way, or the one after the
       BIST run, serves the command.
   * - ``tri_in_first`` with an unchanged draw ID
     - The draw sequence advances, and no vertex of the previous draw hits.
   * - Draw sequence wrap (the draw after the one with sequence 0x7FFF)
     - From two draws before the wrap the block takes one triangle at a time.
       The triangle that starts sequence 0 waits at the pins with
       ``tri_in_ready`` low while the block drains and the tags are cleared,
       and is then accepted. No vertex from before the wrap hits.
   * - AXI error response
     - The reference is released and the triangle leaves as after an OKAY
       response. The error is recorded as in `Misses and parameter-buffer
       writes`_.
   * - BIST start during traffic
     - Refused, with ``MBIST_STATUS[18]`` set, unless ``test_mode`` is 1.
       With ``test_mode`` 1 a start is taken whatever the block holds, and
       the run begins once no tag clear is under way. Pending misses and
       writes that wait for a response do not delay it. The run overwrites
       both SRAMs, so the work that the block holds is lost. Apply a core
       reset before functional traffic.
   * - ``NEXT_REF`` write or invalidate at a core reset
     - A write made while the core is in reset waits, and its command takes
       effect after the reset. A command already on its way when the reset
       comes takes effect before the reset, which then undoes it, or is
       dropped. A write made within 4 ``hclk`` cycles after ``rst_n`` falls
       can still be on its way. Read ``NEXT_REF`` to see the outcome.
   * - An AXI error response and a reset
     - An error whose response arrives within 24 ``clk`` cycles before
       ``rst_n`` falls can be lost, because the core holds it until a status
       transfer carries it. One that arrives during a fabric reset is recorded
       when the reset ends.
   * - BIST start and a core reset
     - A start made while the core is in reset, or still pending when it
       comes, is dropped without a refusal, and ``MBIST_CTRL[0]`` reads 0. A
       run taken just before the reset is cut by it, and ``MBIST_STATUS``
       reads 0.

Reset of one domain
===================

No port accepts a transfer while the logic behind it is in reset. On the core
side the ready and valid outputs are low from the first ``clk`` edge after
``rst_n`` falls. The core's units are in reset from the second edge and the
banks from the third. After ``rst_n`` rises, the reset synchronizer releases
the core reset at the second edge, and the units and banks leave reset with
the same offsets, the banks one edge after the units. A reset of one domain
leaves the others running.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 10 30 35 25

   * - Reset
     - While asserted
     - After it ends
     - Kept
   * - ``rst_n``
     - ``tri_in_ready``, ``shaded_ready``, ``m_axi_bready``,
       ``tri_out_valid``, ``dispatch_valid``, ``m_axi_awvalid`` and
       ``m_axi_wvalid`` are low. Every partner on ``clk`` is reset with it.
     - Each bank clears its tags and the core asks for the configuration
       again. The hub opens once both are done, and ``tri_in_ready`` rises 3
       cycles later, within 128 ``clk`` cycles of the release (planned). The
       first triangle starts a draw. References and counters start from 0.
     - all registers, including ``AXI_ERR``
   * - ``hresetn``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. The master is
       reset too, and a transfer that comes anyway has no effect. Core
       traffic goes on.
     - The registers hold their reset values, and no configuration transfer
       starts. The core goes on with the configuration that it last took.
       Your next register write starts a transfer that carries every
       register as it then reads, so write ``PB_BASE`` again before
       ``CTRL``.
     - the core's configuration until the next transfer lands, the counters
       and the next reference
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and ``tdo`` is low.
     - The TAP follows ``tms`` from the first ``tck`` edge.
     - the core, the registers, and a BIST run in progress, which goes on to
       its end

An access in the first cycle after a reset ends has these outcomes:

* After ``rst_n``, an offered triangle waits with ``tri_in_ready`` low until
  the tags are cleared and the configuration has landed, and is then taken.
* After ``hresetn``, the registers stay in reset for two more ``hclk`` cycles
  while the synchronizer releases. A transfer started in those cycles is held
  with ``ahb_hreadyout`` low until the registers are out of reset, rather than
  lost, and then completes normally.
* After ``trst_n``, the TAP moves on the first ``tck`` edge as ``tms`` says.
  ``tms`` must be high while ``trst_n`` rises.

Bank partition ports
====================

``vcache_bank`` has one clock, ``clk``. Its inputs are registered at the port
and its outputs are driven from flops, so each hop between a bank port and the
next register on the spine (in the hub, or a transport register for a far
bank) takes one cycle. Every spine port has a budget of 640 ps outside the
bank, enough for up to 500 um of spine wire between two port registers, and
242 ps inside. The scan and test ports have 40% of their clock period.
``rst_n`` is the top's synchronized core reset, which the top delivers through
a separate register for each bank. The bank registers it again at its port
and uses it as a synchronous reset, so the bank enters and leaves reset one
cycle after its pin.
``PENDING_ENTRIES`` is 21.

.. table:: Bank partition ports

   =====================  ===  =====  ==============================================
   Port                   Dir  Width  Description
   =====================  ===  =====  ==============================================
   ``clk``                in   1      core clock
   ``rst_n``              in   1      synchronized core reset
   ``test_mode``          in   1      test mode
   ``scan_en``            in   1      scan shift enable
   ``scan_in``            in   5      the partition's five scan chains
   ``scan_out``           out  5      the partition's five scan chains
   ``req_valid``          in   1      a lookup, at most one a cycle, only with a
                                      request credit
   ``req_set``            in   6      set of the lookup
   ``req_seq``            in   15     draw sequence of the lookup
   ``req_tag``            in   23     tag of the lookup
   ``req_draw``           in   8      draw ID of the lookup
   ``req_credit``         out  1      a lookup has left the request FIFO (4
                                      credits at reset)
   ``res_valid``          out  1      a result, one a cycle in request order, only
                                      with a result credit
   ``res_position``       out  128    position of the result
   ``res_ref``            out  24     reference of the result
   ``res_credit``         in   2      result credits returned, 0 to 3 a cycle (8
                                      at reset)
   ``miss_valid``         out  1      a miss, only with a miss credit
   ``miss_entry``         out  5      pending entry of the miss
   ``miss_set``           out  6      set of the miss
   ``miss_seq``           out  15     draw sequence of the miss
   ``miss_tag``           out  23     tag of the miss
   ``miss_draw``          out  8      draw ID of the miss
   ``miss_credit``        in   1      one miss credit returned (2 at reset)
   ``pos_valid``          in   1      a shaded position, which cannot be stalled
   ``pos_entry``          in   5      entry of the position
   ``pos_position``       in   128    the position
   ``rel_valid``          in   1      a release after the write response, which
                                      cannot be stalled
   ``rel_entry``          in   5      entry of the release
   ``rel_ref``            in   24     reference of the release
   ``clear_req``          in   1      a pulse that clears every tag, sent only
                                      while the bank is idle
   ``bank_ready``         out  1      low during reset and while the tags are
                                      cleared
   ``bank_idle``          out  1      no request waits, the pipeline and the
                                      result queue are empty, no entry is in
                                      use, and every result credit is back
   ``bist_en``            in   1      the SRAM ports belong to BIST, raised only
                                      while ``bank_ready`` is high. Lookups,
                                      releases and result sends wait while it
                                      is high, and a tag or position write
                                      under way as it rises is lost
   ``bist_valid``         in   1      one March operation
   ``bist_write``         in   1      the operation is a write
   ``bist_addr``          in   8      address of the operation
   ``bist_background``    in   1      0 solid, 1 checkerboard
   ``bist_invert``        in   1      invert the background
   ``bist_clear``         in   1      clear the fail bits
   ``bist_fail``          out  2      sticky fail bits, [0] tag SRAM, [1] data
                                      SRAM
   =====================  ===  =====  ==============================================

The top sends the position for an entry before it can send that entry's
release, and each entry receives one position and one release between its
allocation and its release.
