============================
Kantele-VCache specification
============================

Kantele-VCache is the vertex position cache of one geometry pipe's binning
pass. It takes one triangle a cycle from the primitive assembler, finds the
clip-space position and parameter-buffer reference of each vertex in one of
eight cache banks, has missing vertices shaded, writes each new position once
to the parameter buffer over AXI4, and hands complete triangles to the binner
in the order in which they arrived. It is built in ASAP7 for a core clock of
1.1 GHz.

The block has two levels. The top (``vcache``) holds the input port, the two
crossbars, the triangle window, the miss arbiter, the writer and the control
block, together with eight instances (``u_bank0`` to ``u_bank7``) of one
hardened bank partition (``vcache_bank``). Each bank owns one slice of the
cache, with a tag SRAM, a data SRAM and, in flops, the in-flight counts, the
pending-miss table and the result queue. You will find what is seen at the
ports and the registers in *Kantele-VCache interface*.

Design overview
===============

An accepted triangle has each of its distinct indices hashed to a bank and a
set, and one lookup per distinct index is queued for its bank. Every bank
answers its lookups in request order with a position and a reference. A hit
answers from the cache. A miss reserves a way and a pending-miss entry and is
sent to the top, which dispatches the vertex to the position shader. When the
shaded position returns, the writer gives it the next reference, writes it to
the parameter buffer, sends the position to the bank, and releases the
reference to the bank after the write response. The bank then answers the miss
and every later lookup that merged into it. The top gathers the answers of each
triangle and sends the triangle on. Peak throughput is one triangle a cycle,
and the sustained target is 0.85 triangles a cycle on a grid mesh against a
40-cycle shader.

Vertex key and hash
===================

A vertex is cached under its 32-bit index together with a 15-bit draw sequence
number (``seq``). The 8-bit draw ID is not enough on its own, because it comes
back after 256 draws and can also repeat between two successive draws. The draw
ID travels with the lookup and the miss so that dispatch can present it.

The input port advances ``seq`` for an accepted triangle when ``tri_in_first``
is 1 or when ``tri_in_draw`` differs from that of the previous accepted
triangle. After a core reset ``seq`` is 0, and the first accepted triangle
always counts as the start of a draw, so it takes ``seq`` 1. When ``seq`` would
wrap from 0x7FFF to 0, the input port holds that triangle at the pins with
``tri_in_ready`` low, lets the block drain, clears every tag with the
invalidate sequence and then accepts the triangle with ``seq`` 0. A vertex
cached before the wrap cannot match one after it.

The bank, set and tag come from a fold of the index and the low bits of
``seq`` (``hash_fold`` and ``rebuild_index`` in ``vcache_pkg``)::

   fold[8:0] = index[8:0] ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]} ^ seq[8:0]
   bank      = fold[2:0]
   set       = fold[8:3]
   tag       = index[31:9]

The fold is reversible, so the tag SRAM does not store the low nine index bits.
The top rebuilds the index of a miss from its bank, set, tag and ``seq``::

   index[31:9] = tag
   index[8:0]  = {set, bank} ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]} ^ seq[8:0]

Because ``seq`` is folded in, small draws that all index from 0 start in
different sets. For example, index 0x1234 with ``seq`` 5 gives fold 0x038, so
bank 0, set 7 and tag 0x9. The same index with ``seq`` 6 goes to bank 3, set 7.

Top level
=========

.. table:: Top units

   ================  ========================  =========================================
   Unit              Module                    Function
   ================  ========================  =========================================
   Input port        ``vcache_input``          port register at the west pins, draw
                                               sequence, hash, equal-index merge, input
                                               credits
   Request crossbar  ``vcache_request_xbar``   input queue of 6 triangles, acceptance
                                               rules, 3-to-8 crossbar, per-bank request
                                               queues, request credits
   Triangle window   ``vcache_window``         FIFO of 128 triangles holding the bank
                                               and rank of each vertex
   Return buffers    ``vcache_return_buffer``  one a bank, 8 entries with 3 head slots,
                                               result credits
   Assembler         ``vcache_assembler``      8-to-3 return crossbar and two-entry
                                               output stage
   Miss arbiter      ``vcache_miss_arbiter``   per-bank miss queues of two, round-robin
                                               choice, two-entry dispatch stage
   Writer            ``vcache_writer``         shaded results, references, AXI4 writes,
                                               positions and releases
   Spine stages      ``vcache_spine_stage``    transport registers along the spine
   Sequencer         ``vcache_sequencer``      drain and tag clear after invalidate,
                                               sequence wrap and BIST, opening and
                                               closing the hub to new triangles
   Control           ``vcache_control``        AHB-Lite registers, clock-domain
                                               transfers, event counters, TAP and MBIST
                                               controller
   ================  ========================  =========================================

Kit cells and macros are used only through wrappers: ``vcache_clock_gate``,
``vcache_sync``, ``vcache_reset_sync``, ``vcache_tap_flop``,
``vcache_tag_ram`` and ``vcache_data_ram``. The assembler and the miss arbiter
share one two-entry output stage (``vcache_output_stage``), and both SRAM
wrappers share one BIST check (``vcache_ram_bist_check``).

Acceptance
----------

The input port (``vcache_input``) sits at the west pins. Its port register
takes each accepted triangle with nothing but a capture enable between the
pins and its flops, and ``tri_in_ready`` is driven from a flop. In the next
cycle the port numbers the draw, hashes the three indices, merges equal
indices, ranks each lookup and loads the result into its hash register. A
transport register in the hub takes the triangle from that register in the
following cycle, so the 480 um wire along the spine starts at a flop with no
logic behind it.

The hub applies every acceptance rule, and the port follows its decision. The
port holds 6 credits, one for each entry of the input queue in the hub's
request crossbar, and gets one back whenever the hub issues a triangle. It
takes a triangle while the hub is open and it holds a credit. The hub is open
while all of these hold:

* the configuration has landed since the last core reset (``cfg_valid``), and
  ``CTRL.enable`` is 1
* every bank reports ``bank_ready``
* no drain, tag clear or BIST run is under way

The hub issues the triangle at the head of its input queue into the window and
the request queues when the window has a free slot and every bank's request
queue has room for all of that triangle's lookups.

``tri_in_ready`` rises 3 cycles after the hub opens and falls 3 cycles after
it closes, because the hub's decision reaches the port through a register in
the hub, a transport register and the ready flop. Up to 6 triangles (the
port's credits) can therefore reach the hub after it has closed, both those
taken during the lag and those already on their way. They wait in the input
queue. After an invalidate command and before a sequence wrap they are issued
during the drain. After a BIST run they wait for the clear.

Near the sequence wrap, from two draws before it, the port takes one triangle
at a time and looks at the next triangle's draw before it raises
``tri_in_ready``. A triangle that would wrap the sequence waits at the pins
with ``tri_in_ready`` low until the hub has drained the block and cleared every
tag, and is then accepted with ``seq`` 0. This look relies on the sender
keeping a triangle offered until it is taken.

Equal indices within a triangle make one lookup. The window marks which slots
share it, and the assembler copies its result into each of them.

Request path and window
-----------------------

The request crossbar writes up to three lookups a cycle into per-bank request
queues of 4 entries at the top. Three different indices in one bank go into
that bank's queue in the same cycle. When a bank's queue is empty and the bank
holds a request credit, the first lookup goes straight into the bank's launch
register. For each vertex the window records its bank and its rank (0 to 2)
among the triangle's lookups in that bank. Each bank receives at most one
lookup a cycle over the spine, under credit flow control (see `Flow control
between the top and the banks`_).

Return path
-----------

Each bank returns its results in request order, one a cycle, into its return
buffer at the top. A buffer holds 8 entries, made up of 3 head slots in a ring
and 5 back entries that refill the head slots one a cycle. Only the head slots
feed the 8-to-3 return crossbar, so the crossbar does not grow with the depth.
The assembler looks at the window's head triangle, takes from each bank's
buffer the one to three results that the head names once they are all
present, and loads them into the output stage. It returns one result credit
for each result taken.

The spine links of the far banks (0, 3, 4 and 5) have one transport
register toward the hub for results, misses and status, and one toward the
bank for credits, the clear and the BIST broadcast. Lookups have none. They go
from the request crossbar's launch register straight to the bank's port
register, which the port's budget of 640 ps outside the bank allows up to about
500 um from the hub. The near banks (1, 2, 6 and 7) have no transport registers.
The assembler can take a far bank's result straight from its transport register
when that result is the next one the head needs and nothing waits in the back
entries, so a far bank's result reaches the output stage on the same edge as a
near bank's.

The output stage holds two triangles. ``tri_out_ready`` reaches only the
output stage, and the assembler loads a triangle only while the stage has room
for one more, whatever the binner does in the next cycle.

Misses and the writer
---------------------

A bank sends each miss to its miss queue at the top. The arbiter takes one miss
a cycle from the eight queues in round-robin order, rebuilds the index, and
issues it on the dispatch port with the tag {bank, pending entry}.

The writer accepts shaded results in any order. For each one it allocates the
next reference from a wrapping 24-bit counter, writes the 16-byte position to
``PB_BASE + 16 * ref`` as a single-beat AXI4 write with ID 0, sends the
position to its bank in the next cycle, and keeps {tag, ref} in a FIFO until
the write response. Responses come back in order because all writes use one ID.
On each response the writer sends a release {entry, ref} to the bank. A
reference reaches the binner only after its release, so the binner never reads
a parameter-buffer entry that has not been written. An error response is
recorded in ``AXI_ERR`` and the reference is still released, because the block
does not retry a write.

All-hit pipeline
----------------

The table gives the edge after acceptance at which each stage is loaded, for a
triangle whose vertices all hit in three different banks, with no other
triangle in flight. Edge E0 accepts the triangle into the port register.

.. table:: All-hit pipeline

   ====  =====  ================================================================
   Edge  Level  Stage
   ====  =====  ================================================================
   E0    top    port register at the west pins
   E1    top    hash register at the port, after draw sequence, hash and merge
   E2    top    transport register in the hub (the triangle crosses the spine
                in this cycle)
   E3    top    request crossbar into the bank's launch register
   E4    bank   bank input register (the lookup crosses the spine in this cycle)
   E5    bank   tag SRAM read
   E6    bank   tag SRAM output register
   E7    bank   compare, in-flight increment, result queue write
   E8    bank   data SRAM read at the result queue head
   E9    bank   data SRAM output into the bank's output register
   E10   top    return buffer head slot (the result crosses the spine in this
                cycle)
   E11   top    return crossbar into the output stage
   ====  =====  ================================================================

A triangle's latency L is counted so that ``tri_out_valid`` rises right after
edge E(L). A far bank takes its lookup on the same edge as a near bank, and its
result is taken from the transport register toward the hub, which adds
nothing. Each further lookup in one bank adds one cycle, because a bank takes
one lookup a cycle. A triangle therefore leaves at the latest of its banks,
each giving L = 11 + n - 1, where n is the number of lookups in that bank.

.. table:: All-hit latency (smoke run of the top after commit da2b50c with the hash register, real banks and control)

   ==================================================  ==
   Bank pattern                                        L
   ==================================================  ==
   one lookup in each of near banks 2, 3 and 7         11
   one lookup in each of far banks 0, 1 and 4          11
   three equal indices in far bank 0 (one lookup)      11
   two lookups in near bank 3, one in far bank 6       12
   two lookups in far bank 0, one in far bank 1        12
   an equal pair and a third index, all in far bank 0  12
   three lookups in near bank 2                        13
   three lookups in far bank 0, or in far bank 5       13
   ==================================================  ==

That run had the far banks of the earlier floorplan (0, 1, 4, 5 and 6). A far
bank's result reaches the output stage on the same edge as a near bank's, so
the far set does not change L, and ``+test=latency`` found 13 again with the
far banks 0, 3, 4 and 5.

The same run swept all 192 bank patterns (every bank multiset with three
different indices, with an equal pair and a third index, and with three equal
indices). Of these, 120 leave with L = 11, 64 with L = 12 and 8 with L = 13.
The worst case, three different indices in one bank, leaves with L = 13, which
is the bound. ``+test=latency`` of the testbench measures the worst L over
every bank pattern and found 13 on the same RTL.

The hash register (E1) was paid for by removing the far banks' transport
register toward the bank, so the bound still leaves no margin. A stage added
anywhere on this path must be paid for elsewhere on the same path.

Bank partition
==============

Each bank is a single-issue tag pipeline that owns its tag SRAM, a data SRAM
port shared by position writes and result reads, and tables in flops. Its
inputs are registered at the port and its outputs are driven from flops. The
port data registers load every cycle, because a valid pin arrives too late to
drive a clock-gate enable.

Tag pipeline
------------

Every operation reads the whole set, computes the new set, and writes all four
ways back if anything changed, because the macro has no write mask. The stages
follow the all-hit pipeline, with issue and SRAM read on E4, the output
register on E5, compare and decision on E6, and the SRAM write on E7. Only a
miss that allocates a way and a release write the SRAM. A hit or a merge
changes only flops.

At issue the bank chooses, in this order:

#. a release from a pending-miss entry that is waiting to release
#. the lookup in the replay register
#. the next lookup from the request FIFO

Nothing issues in a cycle in which a write-back holds the SRAM port. While the
replay register is full, no lookup from the FIFO issues, so that results stay
in request order.

At compare a lookup matches a way whose state is valid or pending and whose
``seq`` and tag are equal to its own. A match on a valid way is a hit, which
returns the way's reference. A match on a pending way merges into that way's
pending-miss entry. Without a match the lookup is a miss, which takes a free
pending-miss entry and a victim way, writes the way as pending with its
``seq``, tag and entry number, and queues the miss for the top.

A victim is a way that is not pending and whose in-flight count is zero.
Invalid ways are taken first. Among several valid ways the bank chooses by a
rotating pointer, and the testbench must not depend on the choice.

Set bypass
----------

An operation issued one or two cycles after an older operation on the same set
reads the SRAM before the older write-back. At compare it takes the set
computed by the older operation instead of the SRAM data. An operation issued
three or more cycles later reads the written set. Operations on one set
therefore take effect in issue order.

Replay register
---------------

The replay register is a queue of four lookups. A lookup that cannot go on at
compare enters it. That happens when the lookup needs a victim and all four
ways are pending or in use, when it needs a pending-miss entry and none is
free, or when the result queue is full. The younger lookups already in the
pipeline (at most two) follow it into the queue without acting on their
compare, so that results keep request order. Releases in the pipeline go on.

While the queue holds a lookup, no new lookup issues from the request FIFO.
After a failure the queue waits until a release has been written or a result
has left the bank, because only those events can free a way, an entry or a
queue slot. It then reissues its lookups in order, each reading its set again,
whenever no release is waiting. A replayed lookup that fails again takes the
younger replays in flight back into the queue with it. Because releases keep
priority at issue, a stalled lookup cannot hold back the release that it is
waiting for.

Pending-miss table
------------------

``PENDING_ENTRIES`` is the sizing parameter of the bank. It is set to 21, the
count whose synthesized bank came nearest the planned 24,000 cells (16 entries
gave 23,075 cells, 21 gave 24,047 and 24 gave 24,471, in synthesis of the bank
at commit 0d4bbdc). You can set it anywhere from 8 to 24. Entry numbers stay 5
bits wide.

.. table:: Pending-miss entry (planned fields)

   ============================  ============  =========================================
   Field                         Bits          Meaning
   ============================  ============  =========================================
   busy                          1             entry in use
   set, way                      6, 2          the pending way
   miss waiting, seq, tag, draw  1, 15, 23, 8  the miss is not yet taken by the top, and
                                               what it carries
   written                       1             the position is in the data SRAM
   release waiting               1             a release has arrived and its tag write
                                               has not issued
   released                      1             the tag write of the release is done
   ref                           24            the reference from the release
   waiting results               7             results in the result queue that wait on
                                               this entry
   ============================  ============  =========================================

An entry is freed when it is released and its last waiting result has left. A
bank sends its waiting misses in an order that it chooses, one a cycle while it
holds a miss credit.

In-flight counts
----------------

Each of the 256 ways of a bank has a 7-bit in-flight count in flops. Every
lookup (hit, merge or new miss) increments its way's count at compare, and the
count is decremented when the result leaves the bank. A result leaving in the
same cycle as a compare on the same way is applied in the same cycle. Whether
that compare sees the count before or after the decrement affects only when a
replay succeeds, not any result.

Only a count of zero is ever tested, so the counts step through a 7-bit LFSR
sequence instead of counting in binary, which saves an adder on each count.
The zero flags of a lookup's set are read one stage before compare, and the
steps made in that cycle are applied at compare. An assertion checks the early
read against the counts.

Result queue
------------

The result queue holds 64 entries in request order. Each entry is {set, way,
kind, ref or entry}, where kind says whether it is a hit carrying its reference
or a pending result carrying its entry number. The head and the item behind it
are kept in flops, so that the head's send condition starts from flops. The
head is sent when the bank holds a result credit and the head is a hit, or its
entry is both written and released. Sending reads the data SRAM at {set, way}
on E7, loads {position, ref} into the output register on E8, and decrements the
way's in-flight count and the entry's waiting count.

Release handling
----------------

Write responses can arrive one a cycle, while a release needs both a read and a
write of the tag SRAM. A release is therefore not executed as it arrives. On
``rel_valid`` the bank stores the reference and sets the release-waiting bit in
the entry. The port does not need to stall, because each entry receives one
release only. The tag pipeline issues releases from waiting entries ahead of
lookups, for entries whose written bit is already set, and writes the way valid
with its reference. The entry's released bit is set when that tag write is
done.

Data SRAM port
--------------

A position from the writer (``pos_valid``) is written at the entry's {set, way}
and sets the entry's written bit. It cannot be stalled, so a position write has
priority over a result read in the same cycle, and the read follows one cycle
later.

Clear, ready and idle
---------------------

After every core reset, and on ``clear_req``, the bank writes all 64 sets
invalid, one a cycle, with ``bank_ready`` low until it finishes. This is needed
because the tag SRAM keeps its contents through a reset and powers up at
random. The top sends ``clear_req`` only after draining the block.
``bank_idle`` is high when no request waits, no operation is in the pipeline,
the result queue is empty, no entry is in use and every result credit has come
back, so that a drained top also has an empty return path.

Assertions in the bank check that ``clear_req`` reaches an idle bank, that
``bist_en`` rises only while ``bank_ready`` is high, and that a merge joins a
live entry whose release has not been written.

Memories
========

.. table:: SRAM macros

   ===================  ========  =============  =====================================
   Macro                Per bank  Size (um)      Contents
   ===================  ========  =============  =====================================
   ``fakeram7_64x256``  1         33.25 x 46.80  64 sets of four 64-bit ways
   ``fakeram_256x128``  1         16.72 x 84.00  256 positions addressed by {set, way}
   ===================  ========  =============  =====================================

Both macros have the ports ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in`` and ``rd_out``. Read data appears after the clock edge that takes the
address. Both have typical-only Liberty (218 ps clock to output, 50 ps setup
and hold), timed with a 10% derate, so each timing figure that involves them is
an estimate. The kit ships no model for the 64x256 macro, so the project
provides a behavioral model with plain writes and a one-cycle read. Each macro
sits behind its own wrapper with a BIST port.

.. table:: Tag SRAM word (way w in bits [64w+63:64w], address = set)

   =======  =====  =====================================================================
   Bits     Field  Meaning
   =======  =====  =====================================================================
   [63:62]  state  00 invalid, 01 pending, 10 valid, 11 never written by the design and
                   treated as invalid
   [61:47]  seq    draw sequence number
   [46:24]  tag    ``index[31:9]``
   [23:0]   ref    reference of a valid way, or the pending-miss entry number in the low
                   bits of a pending way
   =======  =====  =====================================================================

The data SRAM word at address {set, way} is the position, four FP32 values with
x in bits [31:0], y in [63:32], z in [95:64] and w in [127:96]. The block does
not interpret them.

Flow control between the top and the banks
==========================================

Every buffer between the top and a bank that can fill is under credit flow
control. Both ends reset with the core reset, so the credit counters start
full. The input port and the hub's input queue use the same scheme with 6
credits (see `Acceptance`_).

.. table:: Credit loops

   ========  ==============================  ===========  ==================================
   Loop      Buffer                          Credits      Returned
   ========  ==============================  ===========  ==================================
   Requests  bank request FIFO, 4 entries    4, at top    ``req_credit``, one a cycle, when a
                                                          lookup leaves the FIFO
   Results   top return buffer, 8 entries    8, at bank   ``res_credit``, 0 to 3 a cycle,
                                                          when the assembler takes entries
   Misses    top miss queue, 2 entries       2, at bank   ``miss_credit``, one a cycle, when
                                                          the arbiter takes a miss
   ========  ==============================  ===========  ==================================

Positions and releases use no credits. A position is written in the cycle after
it arrives, and a release lands in the pending-miss entry that it names. The
writer sends each position before the write that carries it can be answered, so
a bank always sees a position before the release of its entry.

Configuration and status
========================

The configuration and status registers sit on 32-bit AHB-Lite in the ``hclk``
domain. The register map is in *Kantele-VCache interface*, section *Register
map*. The core uses a copy of the configuration (enable, parameter-buffer base,
``awcache`` and ``awprot``) together with two one-shot commands (a ``NEXT_REF``
load and an invalidate). Status goes the other way (idle, invalidate and BIST
state, configuration landed, the writer's next reference, the event counters
and AXI errors).

Both directions use four-phase request and acknowledge handshakes with held
data. Status is transferred continuously. A write to ``CTRL``, ``PB_BASE``,
``NEXT_REF`` or ``CMD`` starts a configuration transfer, and so does the core
when it asks for one after its own reset. Each configuration transfer carries
every configuration register as it reads at that moment. A fabric reset alone therefore starts no transfer and
leaves the core's values as they were. A register write made while the core
is in reset waits until the core has left reset, so that its command is not
lost. These rules keep a reset of either side from corrupting a transfer:

* The sending side's holding registers are not cleared by its reset. Only the
  request is.
* The holding registers reload only while the request and the synchronized
  acknowledge are low, and only after the request has been low for a quiet
  time (four ``hclk`` cycles for configuration, eight ``clk`` cycles for
  status). The count restarts at every request and at the
  sending side's reset. It outlasts the time that the receiving side needs to
  see the request fall, so the receiver never samples the holding registers
  while they change, whichever side was reset. A plain acknowledge handshake is
  not enough, because a reset of the receiving side clears the acknowledge in
  the middle of a handshake.
* A one-shot command (a ``NEXT_REF`` load or an invalidate) is carried by one
  transfer only. If the core leaves reset while a transfer is already under
  way, it takes that transfer's configuration and drops its commands, since
  the core may have taken them before its reset.

After every core reset the core keeps ``cfg_valid`` low, and with it
``tri_in_ready``, until a configuration transfer has landed. A register write
lands in the core within 32 ``hclk`` cycles, and a core event shows in a status
read within 32 ``hclk`` cycles (both planned, from a handshake of about 12
``hclk`` cycles a round).

Clocks, resets and crossings
============================

.. table:: Clocks

   ========  =========  ========  ======================================================
   Port      Frequency  Period    Domain
   ========  =========  ========  ======================================================
   ``clk``   1.1 GHz    0.909 ns  all datapath units, banks, MBIST controller, event
                                  counters
   ``hclk``  533 MHz    1.876 ns  AHB-Lite registers and the fabric side of the
                                  transfers
   ``tck``   50 MHz     20 ns     TAP controller and its registers
   ========  =========  ========  ======================================================

The three clocks are mutually asynchronous. Uncertainty is 27 ps for setup and
8 ps for hold. The bank partition receives only ``clk``.

The frequencies may differ from the table within limits set by the crossings
between ``clk`` and ``hclk``. After a reset of one side, each handshake keeps
its request quiet for four ``hclk`` cycles on the fabric side and for eight
``clk`` cycles on the core side, and that quiet time must outlast the three
cycles that the other side's synchronizer needs after its own reset. So
4 / f(``hclk``) must exceed 3 / f(``clk``), and 8 / f(``clk``) must exceed
3 / f(``hclk``):

* f(``clk``) must exceed 0.75 f(``hclk``), so ``clk`` above 400 MHz with
  ``hclk`` at 533 MHz.
* f(``hclk``) must exceed 0.375 f(``clk``), so ``hclk`` above 413 MHz with
  ``clk`` at 1.1 GHz.

Clock distribution
------------------

``clk`` enters on the south edge under the hub. A trunk runs along the spine
and feeds each partition's ``clk`` pin and the top's registers on the way. The
top's registers are balanced against the partition's clock latency from its
timing view, about 230 to 300 ps at SS behind the ``clk`` pin. In run T16a the
register nearest the mean gets its clock at 615.7 ps at SS, and the port
registers of ``clk`` from 584.5 to 651.6 ps.

The trees behind the clock gates are built first and the trees that feed them
afterwards, so each gate sits just above its own registers. Built in one pass,
the gates landed high in the tree with up to five levels of padding below
them, and their enables lost up to 450 ps to the early gate clock. The triangle
output stage's two gates, which drive 456 registers each, are split into four
copies of the same gate before the tree is built, each over a group of the
registers by place, and one buffer ahead of the four copies moves their
clock later, so that their enable from ``tri_out_ready`` meets a later clock.
Every clock cell of the top's tree is LVT, so that gated and ungated
branches scale alike between corners. The far banks' result valid registers
are clocked from three levels up their branch, 63 to 123 ps ahead of the rest
of their transport stage at SS, because their paths on into the return
buffers' head-slot gates are the tight ones. ``hclk`` and ``tck`` stay inside the hub. Clock
gates are ``ICGx1_ASAP7_75t_R`` cells behind ``vcache_clock_gate``, whose test
enable is ``test_mode``. The timing ECO swaps a gate whose enable still misses
for ``ICGx1_ASAP7_75t_L``, the same gate in LVT, which needs about 15 ps less
setup at SS. A gate's enable meets the gate's own clock, which runs ahead of its
registers by the depth of the tree below it. The writer's shaded-result port
registers hold their value through a multiplexer instead of a gate, because
that gate's enable came from ``shaded_valid`` and missed by 16.3 ps in run
T15a.

Resets
------

``rst_n`` (core), ``hresetn`` (fabric) and ``trst_n`` (TAP) are active low and
asserted asynchronously. ``rst_n`` and ``hresetn`` are released through a
two-stage reset synchronizer in their own domain. Every flop uses a synchronous
reset from its domain's synchronized reset, because no ASAP7 scan flop has an
asynchronous reset. The exceptions are the holding registers, which have no
reset, the reset synchronizers themselves, and the TAP controller and its
registers.

The TAP's flops are ``DFFASRHQNx1_ASAP7_75t_R`` cells, instantiated through the
wrapper ``vcache_tap_flop``, because IEEE 1149.1 requires the reset to act with
``tck`` stopped. ``trst_n`` clears and releases them directly. Its release
needs no synchronizer because ``tms`` must be high while it rises, which holds
every TAP flop at its reset value. Only the eight ``tck`` flops of the BIST
status synchronizer use a synchronized copy of ``trst_n``. The TAP's flops are
not scanned, so the TAP keeps control during test.

The synchronized core reset reaches every top unit, spine stage and bank
through a register of its own, so that no reset net has to cross the die in
one cycle. The handshake outputs are held low from the first ``clk`` edge after
``rst_n`` falls. The top units and the control block's core-clock logic are in
reset from the second edge. Each bank registers ``rst_n`` at its port, so it
enters and leaves reset one cycle after its pin, and its flops are in reset
from the third edge. Since ``tri_in_ready`` waits for every ``bank_ready``,
these offsets are not seen at the ports.

``rst_n`` is also the reset of each partner on a core-clock interface (the
assembler, the binner, shader dispatch and the AXI slave port, as AMBA requires
of ARESETn), so no request outlives a core reset on either side.

A reset of one domain leaves the other domains running:

* A core reset alone resets the core units and all eight banks. The banks
  clear their tags, the core asks for the configuration again, and
  ``tri_in_ready`` rises only after both. The registers keep their values,
  and ``AXI_ERR`` keeps what it has recorded.
* A fabric reset alone returns the registers to their defaults and clears
  ``AXI_ERR``. The core keeps the configuration that it last took, and goes on
  accepting triangles, until the next transfer lands. That transfer follows
  the next register write or core reset, and carries the registers as they
  then read.
* A TAP reset alone puts the TAP in Test-Logic-Reset. No BIST run starts,
  and a run already started goes on to its end in the core.

No port accepts a transfer while the logic behind it is in reset. The outcome
at each port, including an access in the first cycle after each reset ends, is
given in *Kantele-VCache interface*, section *Reset of one domain*.

Crossings
---------

.. table:: Clock-domain crossings

   ===================  ============================================  ======================
   Direction            Signals                                       Scheme
   ===================  ============================================  ======================
   ``hclk`` to ``clk``  configuration and one-shot commands           four-phase handshake
   ``clk`` to ``hclk``  status, next reference, counters, AXI error   four-phase handshake
   ``tck`` to ``clk``   BIST start and its two skip bits              synchronized start,
                                                                      held skip bits
   ``clk`` to ``tck``   BIST done, running, refused and fail bits     held fail bits,
                                                                      synchronized levels
   outside to domain    ``rst_n``, ``hresetn``, and ``trst_n`` for    reset synchronizer
                        the BIST status synchronizer
   ===================  ============================================  ======================

Every signal that crosses goes through ``vcache_sync`` or is held data
qualified by a synchronized request.

Modes and test
==============

.. table:: Modes

   =======  =======  ========  =============  ===========  ===========================
   Mode     ``clk``  ``hclk``  ``test_mode``  ``scan_en``  Use
   =======  =======  ========  =============  ===========  ===========================
   func     1.1 GHz  533 MHz   0              0            normal operation
   shift    100 MHz  100 MHz   1              1            loading and unloading the
                                                           scan chains
   capture  1.1 GHz  533 MHz   1              0            at-speed capture
   bist     1.1 GHz  533 MHz   0 or 1         0            memory BIST through the TAP
   =======  =======  ========  =============  ===========  ===========================

In shift ``clk``, ``hclk`` and ``tck`` are driven in phase at 100 MHz, because
the BIST status synchronizer's eight ``tck`` flops are on the chains, and
``trst_n`` holds the TAP in reset. In the other modes ``tck`` runs at 50 MHz.
``test_mode`` opens every clock gate and makes the reset
synchronizers pass ``rst_n`` and ``hresetn`` straight through, so that the
tester controls the resets.

Keep ``test_mode`` low for functional traffic. While it is high, hold
``tri_in_valid``, ``shaded_valid`` and ``m_axi_bvalid`` low. Only shift,
capture and BIST are defined then.

Scan
----

Full scan uses 40 chains, the tester's channel count. Each partition has five
balanced chains (``scan_in[4:0]``, ``scan_out[4:0]``). Top chain ``i`` runs
from ``scan_in[i]`` through one fortieth of the top's flops, then through chain
``i % 5`` of partition ``i / 5``, to ``scan_out[i]``. All partitions are
identical, so the chains differ only by the top's share, which is balanced to
within one flop. Every chain must be within 5% of the mean length. A bank's
chains hold 1,590 or 1,591 flops (run B2), and the top has 20,803 registers
(synthesis at commit 8fb99b5), so a chain holds about 2,110 flops
(estimate).

Chains are stitched in placement order after global placement. At the top, the
flops of each clock gate stay together in the order, because a scan hop between
two gated branches of the tree sees their skew in shift. Stitched by position
alone, about 10,000 such hops needed hold buffers, 13% of the top's cell area in
the first routed top. A lockup latch (``DLLx1_ASAP7_75t_R``, kept from resizing)
is placed wherever a chain passes from one clock tree to another, which is at
the entry and exit of every partition and between ``clk`` and ``hclk`` flops.
No chain ends on the first stage of a synchronizer.
The RTL declares the scan ports, ties ``scan_out`` low and leaves ``scan_in``
unread until scan insertion.

Memory BIST
-----------

One controller at the top, on ``clk``, runs March C- with a solid and a
checkerboard background on all 16 macros at once. Its commands reach the
wrappers as a registered broadcast along the spine, so that no path crosses
more than a quarter of the die in a cycle. ``bist_en`` hands the SRAM ports to
BIST and stops functional operations. Each operation carries ``bist_write`` and
``bist_addr[7:0]``, and the tag SRAM takes only operations whose
``bist_addr[7:6]`` is zero.

With background 0 the data is all zeros. With background 1, bit ``i`` of the
word at address ``a`` is ``(i + a) mod 2``. The data is then inverted when
``bist_invert`` is 1. Each wrapper compares its read data with the expected
word in two stages after the read. The first compares groups of bits, and the
second gathers the groups into a sticky fail bit. A run takes 10 operations on
each of 256 addresses for each background, 5,120 cycles or about 4.7 us
(estimate).

The TAP starts a run and reads the 16 fail bits and a done bit, under the start
rule given in *Kantele-VCache interface*, section *JTAG TAP*. A run can skip
either background. The fail bits are cleared at the start of each run.
``tri_in_ready`` stays low during the run, and the sequencer clears every tag
after it.

The start crosses from ``tck`` as a level that the core acknowledges, and the
TAP drops it once it sees the acknowledge. After a core reset the acknowledge
stays high until the synchronized start has been seen low once, so that a
start still pending at the reset is dropped rather than taken. A start that is
taken waits before its first broadcast until no tag clear is under way or due,
and the sequencer starts no clear from then until the run has ended. A drain
for an invalidate or a sequence wrap that meets the run ends in the clear after
it. Only a test-mode start can meet a clear, for example after a core reset, an
invalidate or an earlier run, because an ordinary start needs an idle block.

A test-mode start does not wait for the banks to go idle, because the shaded
results and write responses that would free their entries cannot arrive while
``test_mode`` is high. The run then overwrites both SRAMs under work that the
block still holds, and the clear after it waits until the block has drained.
Apply a core reset before functional traffic after such a run.

Floorplan
=========

The outline is a W x H rectangle whose northeast quarter belongs to the binner,
so the block is an L. A horizontal spine runs through the middle over the full
width. One row of banks lies south of it over the full width (the long arm),
and a second row lies north of it over the west half. The hub holds the top's
logic apart from the input port and the transport registers: the request
crossbar with its input queue, the window, the return buffers, the assembler
with the output stage, the miss arbiter, the writer, the sequencer and the
control block. Every lookup, result, miss and position passes through it. It
sits in the south row between ``u_bank1`` and ``u_bank2``, under the notch
corner, and touches both the spine and the south edge.

The hub is 171 um wide, wider than a bank, and ends 17 um east of the notch
corner, so its centre (x = 364 um) lies near the banks' centroid (x = 361 um),
with five banks west of it and three east. Its top edge runs 154 um under the
full 60 um height of the west spine, so the wires of the west banks and the
index input drop into it along a long edge. The three east banks' wires reach
it along the 32 um east spine and drop in at its north-east corner or continue
over its top edge. The notch corner stays at W/2, as the binner's quarter
requires. The south row sits 1.1 um above the south edge, which has pins only
under the hub, and the height won goes to the spine.

Up to run T12 the hub sat east of the notch corner, from 414.7 to 585.8 um,
with three banks on each side of it in the south row. The 2,031 wires of the
west spine could then turn down into it only in the 30 um between the north
row's end and the corner. Global routing filled that strip to 137% (run T8),
and every detailed route that failed (runs T9, T10 and T12) failed there.

::

      y
    292  +----+----+----+
         | B5 | B6 | B7 |    binner
    174  +----+----+----+    (not part of the block)
         |   spine 60 um  +-----------------+  notch corner (432.0, 145.8)
    146  |                     spine 32 um   |
    113  +----+----+-------+----+----+----+
         | B0 | B1 |  hub  | B2 | B3 | B4 |
      0  +----+----+-------+----+----+----+
         0            432                   864   x (um)

.. table:: Regions of the top (run T13f, banks of 129.8 x 112.3 um)

   ==========================  ================  ==============
   Region                      x (um)            y (um)
   ==========================  ================  ==============
   B0, B1                      5.2 to 271.5      1.1 to 113.4
   Hub                         278.2 to 449.3    0 to 113.4
   B2, B3, B4                  454.5 to 857.3    1.1 to 113.4
   West spine                  0 to 432.0        113.4 to 173.9
   East spine                  432.0 to 864.0    113.4 to 145.8
   B5, B6, B7                  10.4 to 420.1     173.9 to 286.2
   Binner (outside the block)  432.0 to 864.0    145.8 to 291.6
   ==========================  ================  ==============

Channels between banks are 12 um or less. The south row's banks are 6.7 um
apart, and 5.2 um from the hub. The north row is spread evenly between the
west edge and the notch, so the strips beside its banks are 10.2 to 11.9 um
wide. ``u_bank7`` lies right above the hub. ``u_bank3`` and ``u_bank4`` are
mirrored (MY), so that the lookup pins at the east end of a bank's pin edge
face the hub. The spine carries all wires between a
bank and the hub on M2, M4 and M6, because the top has only vertical M7 over a
partition. The index pins are on the west edge at spine height, with the input
port unit next to them. The output pins are on the notch's horizontal edge
next to the corner, over the east spine, and on its vertical edge next to the
corner. The outputs leave the hub's north-east corner northward across the
spine on vertical layers. All other pins, 578 of them, lie on the hub's part
of the south edge, about one every 0.26 um.

A near bank's result pins lie within about 130 um of the hub, so its result
reaches a return buffer in the cycle it leaves the bank. The far banks are the
four whose result pins lie farther away: ``u_bank0`` and ``u_bank5`` in the
west, ``u_bank3`` and ``u_bank4`` in the east (see `Return path`_). Their
transport registers toward the hub lie in a strip along the inside of the
hub's top edge, west banks to the west. Each side's position and release
transport stage sits in the spine halfway between the hub's edge and its far
banks.

The per-bank units stay in the hub, beside the shared units that they feed. A
return buffer beside its bank would send its three head slots to the
assembler, 3 x 152 wires against the 155 of one result, and a request queue
beside its bank would take up to three lookups a cycle from the crossbar,
3 x 54 wires against 54. Either would add about 100 to 300 wires to each bank's
share of the spine.

Every bank's pin edge faces the spine. The north row's instances are mirrored
(MX) for that reason. Inside the partition both macros are placed R0 or MY
only, with their pin edge (west, M4) facing the logic and a halo for the escape
of the tag SRAM's 520 pins.

Partitions route M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, using M7 only over the partitions, and carries its grid on
M8 and M9. The grid is fed from VDD and VSS bumps on a 50 um pitch over the
whole L, VDD at (25 + 50i, 12.5 + 50j) um and VSS at (50 + 50i, 37.5 + 50j) um,
which gives 78 VDD and 75 VSS bumps on the outline. Each rail then has three
bump rows in each arm. With VDD at (25 + 50i, 25 + 50j) and VSS at
(50 + 50i, 50 + 50j), as up to run T13f, VSS had two rows in the 145.8 um arm
and 58 bumps, and its capture-case drop read about a point worse than VDD's.

.. table:: Top power grid

   =====  ==========  ============  ============  =====================================
   Layer  Direction   Width (um)    Pitch (um)    Role
   =====  ==========  ============  ============  =====================================
   M1/M2  horizontal  0.018         0.54          rails along the cell rows
   M5     vertical    0.12          5.4           straps over the hub and the spine,
                                                  laid from the hub's west edge
   M6     horizontal  0.288         5.4           straps over the hub and the spine
   M7     vertical    0.544         2.7           straps over the whole L, joined to the
                                                  banks' M6 supply pins
   M8     horizontal  2.0           12.5          four straps of each rail every 50 um
   M9     vertical    2.0           12.5          four straps of each rail every 50 um
   =====  ==========  ============  ============  =====================================

Each rail has an M8 and an M9 strap under its bumps and three more in every
50 um, so that on each layer a strap of one rail or the other comes every
6.25 um, and no cell is more than about 10 um away from an M8 or M9 strap of
either rail. M8 and M9 are about 0.35 ohm a square and at most 2 um wide
(M8.W.5, M9.W.5), and with two straps of each rail in 50 um most of the
capture-case drop lay along them. The M5 straps are laid from the hub's west
edge, so that a pair stands 0.3 um inside the west end of the hub's rows; on
the die's own pitch the first pair lay 4.4 um inside, and the clock tree roots
at the row ends drew their current along rails fed from one side. The two
changes took the capture-case drop of both levels from VDD 3.26% and VSS 3.93%
(run T14h) to 2.86% and 3.05% (run T16a, whose placement differs), with VSS
still worst along the hub's bottom rows, 25 to 37 um from the nearest VSS bump
row.
The first routed top had one M8 and M9 strap of each rail every 50 um and M7
straps half as wide and half as dense as the 1.056 um straps every 5.4 um that
followed, and its capture-case drop was several times the limit (see *IR drop
budget*). The 1.056 um straps broke the rule deck's maximum M7 width of
0.64 um (M7.W.2), so each rail now has a
0.544 um strap every 2.7 um, which keeps 40% of M7 for the grid, as the wide
straps did (39%). Where a strap's edge meets a bank's edge by a few
nanometres, the grid generator leaves out the M6 to M7 via (42 places, on the
east edge of ``u_bank0`` and the west edge of ``u_bank3``); each bank pin is
still joined by the other straps that cross it. Wider M5 and M6 straps lowered
the drop further but took the routing tracks of the spine's corner.

Sizes and margins
=================

Window of 128 triangles
-----------------------

At 0.85 triangles a cycle each bank sees 0.32 lookups and 0.05 misses a cycle.
A miss holds its triangle for about 90 cycles, made up of the pipeline (10),
arbitration (3), the shader (40), the AXI write (20 to 30), and the release and
return (10). Since output is in order, about 0.85 x 90 = 77 triangles arrive
behind it while it waits. The window of 128 covers that with 51 slots to spare,
and its pointers are 7 bits. The 90-cycle figure rests on the shader and AXI
models, so it is an estimate. If the round trip grows, the window and the entry
count must grow in proportion.

Pending-miss entries
--------------------

By Little's law a bank has on average 0.05 x 90 = 4.8 entries in use on the
sustained run (estimate). The 21 entries leave a factor of 4.4 for bursts,
such as the start of a new row of the mesh, and the accepted minimum of 8
leaves 1.7. A stream without vertex reuse misses on all 0.32 lookups a cycle,
which would need 0.32 x 90 = 29 entries a bank. With 21 entries such a stream
runs at about 21 / 90 x 8 / 3 = 0.62 triangles a cycle (estimate), and the
no-reuse stream of ``+test=exhaustion`` ran at 0.319 triangles a cycle on the
RTL of commit 8fb99b5. No target covers it.

In-flight counts and result queue
---------------------------------

Every in-flight result of a way sits in the bank's result queue, so a count
cannot exceed the queue's 64 entries and needs 7 bits (0 to 64). The 256 counts
of a bank take 1,792 flops. The 64 entries hold about twice the 29 lookups that
reach a bank during one miss round trip, and about 1.5 times a full window's
share (128 x 3 / 8 = 48). A full queue stalls the bank through the replay
register, which is safe but slow.

Request queues and request credits
----------------------------------

A request credit is out from the edge that loads the bank input register until
the top can use it again. The bank returns the credit when the lookup leaves
its FIFO at issue, one cycle later at the earliest, and the credit takes one
more cycle to reach the top, so the loop is 3 to 4 cycles (planned). Four
credits therefore let one bank take a lookup every cycle, against an average of
0.32 and a burst of three. Lookups that fail later wait in the replay queue and
need no FIFO entry. The bank's FIFO has 4 entries to match the credits and
cannot overflow. The top's per-bank request queue needs at least three entries,
since a triangle can put three lookups into one queue in one cycle, and has
four.

Return buffers and result credits
---------------------------------

A return buffer must show three entries, so that the assembler can take a
triangle whose three vertices are in one bank. Its depth follows the result
credit loop, from the bank's decision to read the data SRAM to the credit
arriving back, which is about 7 cycles for a far bank. A bank sends at most as
many results in one loop as it holds credits, and results of a bank come in
bursts behind each completed miss. With 4 entries the grid mesh ran at 0.32
triangles a cycle, and with 8 it runs at 0.987 (smoke run of the top at
commit 8fb99b5, real banks). The buffer therefore has 8 entries, 3 head slots
and 5 back entries, and each bank starts with 8 result credits.

Miss queues and the writer
--------------------------

Two miss credits on a loop of about 4 cycles let a bank send 0.5 misses a
cycle, ten times its average of 0.05. The arbiter issues one miss a cycle,
against 0.4 for the whole block. The writer's {tag, ref} FIFO holds the writes
whose response is outstanding. On the sustained run that is 0.4 a cycle for up
to 30 cycles, or 12 writes. It has 32 entries, which also carries a stream
without reuse at one write a cycle.

Spine widths
------------

Each bank has 465 signal wires besides ``clk``. Of these, 181 can be shared by
all banks along the spine, because the writer sends at most one position and
one release a cycle, and the BIST broadcast and static controls are common. The
remaining 284 are each bank's own.

.. table:: Wires of one bank

   =======================================================  ===  ======
   Group                                                    Own  Shared
   =======================================================  ===  ======
   Lookup (valid, set, seq, tag, draw) and its credit       54
   Result (valid, position, ref) and its credit             155
   Miss (valid, entry, set, seq, tag, draw) and its credit  59
   ``pos_valid``, ``rel_valid``                             2
   ``bank_ready``, ``bank_idle``, ``bist_fail``             4
   Scan in and out                                          10
   Position bus (entry, position)                                133
   Release bus (entry, ref)                                      29
   BIST broadcast                                                15
   ``clear_req``, ``rst_n``, ``test_mode``, ``scan_en``          4
   Total                                                    284  181
   =======================================================  ===  ======

The cross-section just west of the hub carries four banks (``u_bank0``,
``u_bank1``, ``u_bank5`` and ``u_bank6``), the shared buses, and the hashed
triangle from the input port with its flags and credits (146 wires), so
4 x 284 + 181 + 146 = 1,463 wires. ``u_bank7`` lies over the hub and its wires
drop straight into it. The cross-section just east of the hub carries three
banks and the shared buses, 3 x 284 + 181 = 1,033 wires. M2, M4 and M6 give
62.4 horizontal tracks per um (7 tracks per 0.27 um row on M2, 0.048 um pitch
on M4, 0.064 um on M6). The plan counts 70% of them as usable, about 44 per
um, for the vias of the grid and the pins of the repeaters and registers.

.. table:: Spine cross-sections (estimate)

   ========================  =====  ============  =============  =============
   Cross-section             Wires  Width needed  Width planned  Use of tracks
   ========================  =====  ============  =============  =============
   West of the hub           1,463  33 um         56 um          59%
   East of the hub           1,033  23 um         28 um          84%
   West, earlier floorplan   2,031  46 um         56 um          82%
   ========================  =====  ============  =============  =============

The east spine fits only if the position, release and BIST buses are shared,
so the top drives them as one bus for all banks, with one transport stage for
each side's far banks. The wires turn into the hub along its 154 um top edge
under the west spine, against 30 um in the earlier floorplan, where the
turn overflowed in global routing (runs T1, T2 and T8). Global routing of the
top confirms both cross-sections (see the run records).

Partition size
--------------

The partition's rectangle follows from 54% utilization, counting cells, taps
and macros over the core area::

   A_core = (A_cells + A_taps + A_macros) / 0.54

The macros take 1,556 + 1,404 = 2,961 um2. Of the planned 24,000 cells of a
bank, about 7,000 are flops (1,792 in the in-flight counts, 2,112 in the result
queue, about 1,440 in the pending-miss table, and the rest in the FIFO, port
registers, tag pipeline and BIST wrappers). As scan flops of 0.3645 um2 these
take about 2,550 um2. The other 17,000 cells, at about 0.09 um2 each, take
about 1,530 um2, and taps about 70 um2. Then A_core is about (4,080 + 70 +
2,961) / 0.54 = 13,200 um2, or 118 x 112 um. All these figures are estimates.

The first estimate of 130 x 112 um (14,560 um2) is about 10% larger, which is
close to the growth in cell area that timing repair and hold buffers usually
add after scan insertion. The planned size of a bank stays at about 24,000
cells. With 21 pending-miss entries it synthesizes to 24,047 cells, and its
scan chains hold about 7,950 flops (run B2).

The flow computed the rectangle from the synthesized netlist with scan flops,
at 54% utilization and the plan's aspect of 130 to 112, until RTL freeze. The
RTL was frozen at commit 5197fe4. Its partition netlist has 4,573 um2 of cells
with scan flops, the taps take 60 um2 and the macros 2,961 um2, so::

   A_core = (4,573 + 60 + 2,961) / 0.54 = 14,063 um2

The core is then 127.656 x 110.160 um, with the height snapped to pairs of
rows and the width to sites, and the die adds a margin of 1.08 um on each side:
129.816 x 112.320 um. This rectangle is now fixed in the partition's settings,
and the floorplan reports the utilization that the netlist gives in it. The
height exceeds the data SRAM's 84 um with its halo and the port strip.

The top's outline follows from the partition's. The south row holds five banks
and the 171.072 um hub with 5.184 um channels and edge margins, each placed on a
1.728 um grid, which gives W = 864.0 um. The height is two banks, the 56.16 um
west spine and the edge margins, H = 291.6 um. The notch corner lies at
(W/2, 145.8 um), where the 28.08 um east spine ends. These outlines are fixed
with the partition's rectangle.

Synthesis of the top at commit 8fb99b5 gives 47,614 logic cells, 20,803 of
them registers. The requirements' 18,000 cells were an estimate until trial
synthesis, and the planned size of the top is now about 48,000 cells. The
locked ceiling is 54,000 synthesized logic cells. Most of the registers are in
the return buffers (8 banks x 8 entries x 152 bits = 9,728), the window, the
request queues and the transport registers. The top's cells take 9,105 um2 in
that synthesis, against 14,560 um2 for the hub's one bank slot. They are
placed in the hub and the spine, and the hub's width is to be confirmed by
placement of the top.

IR drop budget
--------------

The static drop limit is 3% per rail at 1.25 times sustained-run power, and the
drops of the two levels add. The split is 0.6% in the bank and 1.8% in the top
at sustained-run power, 2.4% in all, which becomes 3.0% at 1.25 times that
power because a static drop scales with current. The sign-off command checks
each level against its share at the workload's power. The macros are counted at
2.5 mW a tag SRAM and 2.0 mW a data SRAM, both estimates.

Capture is the harder case. With all clock gates open and half of the flops
toggling at 1.1 GHz, storage that the sustained run barely touches switches
every cycle, so capture power is expected to exceed 1.25 times sustained power.
The grid and bumps are therefore sized for capture, where both levels together
must stay within 3%. Capture power is estimated at the first placement, and a
project script checks the capture case.

You check the capture case with ``make capture-ir``. It runs the router's static
grid analysis on each level at the SS corner, whose cells give a nominal supply
of 0.63 V, and adds the worst drops of the two levels rail by rail. The sum must
stay within 3% of 0.63 V on VDD and on VSS. Each level's worst point is taken
wherever it lies, so the sum errs high.

The activity follows the capture mode of the constraints. ``test_mode`` is held
at 1 and ``scan_en`` at 0, and at the top both resets are held released, so
every clock gate is open and its output switches at the full rate of its clock.
Every register output toggles with a probability of 0.5 in each 0.909 ns cycle,
and so does every other input. The few ``hclk`` and ``tck`` registers are
counted at the core rate too, which overstates them. Combinational nets take the
activity that the timer propagates through each cell's logic function, because
a fixed figure would ignore how reconvergent logic adds or removes toggles.
Structural patterns switch more nodes than functional operation, and clock
gating is switched off in test (*Power Issues During Test*, sections 2.1 and
2.4.3.4), which is why this case is judged apart from the sustained run.

The tag and data SRAMs are counted at 2.5 and 2.0 mW, and each bank instance of
the top at the capture power of the bank's own run. The bank is fed at its M6
supply pins, so its drop is its own share. The top is fed from its bumps on M9,
and every bump must land on an M9 strap of its own rail. The kit gives no wire
resistance above M7, so M8 and M9 take the extraction rules' values (0.34 and
0.36 ohm/sq). Bump and package resistance are taken as zero, and dynamic drop
and electromigration are not checked.

Protocol models
===============

Two Murphi models check the protocol between the top and the banks. You run
both with ``make model``, which is not part of CI. The target needs the rumur
model checker (Debian package ``rumur``) and a C compiler. It generates each
verifier into ``build/model/``, compiles it with ``-O2 -mcx16``, runs it with
two threads, and fails if a model reports an error, runs past five minutes or
ends without its closing status. It then runs two weakened variants of the tag
pipeline model and fails unless each still finds its recorded counterexample.

Message model
-------------

``model/vcache_messages.m`` has the top and two banks as message-level state
machines. It covers lookup, miss, dispatch, shaded result, position, release,
result and the three credit loops (request, result and miss). Every bank
operation is atomic. A message that its receiver's state does not expect is an
error, and so is a transfer into a full queue or a credit beyond a queue's
depth. The checks are:

* ownership: no way with an in-flight result is evicted, and no position
  overwrites a way that another vertex's result still reads,
* data: each result leaves the bank with its vertex's position and reference,
* order: the assembler finds each vertex's result at the bank and rank that
  the window recorded,
* credits: each credit loop keeps its total,
* deadlock: a state with no enabled transition is an error.

.. table:: Message model sizes

   =====================  ==================================================
   Item                   Size in the model
   =====================  ==================================================
   Banks                  2 (vertices 0 and 1 in bank 0, vertex 2 in bank 1)
   Triangle               2 vertices, equal indices make one lookup
   Triangle window        2
   Ways, entries          1 set of 1 way, 1 pending-miss entry per bank
   Result queue           2
   Request FIFO           2 credits
   Return buffer          2 entries (result credits)
   Miss queue             1 per bank
   =====================  ==================================================

A lookup that cannot go on waits at the head of the request FIFO. This stands
for the replay queue, which the tag pipeline model covers. The miss arbiter
may pick any bank with a queued miss, which includes round robin. Shaded
results return in any order. AXI write responses return in order, because the
writer uses one ID. Positions and releases travel to a bank in one ordered
channel, because they share the spine and a release always follows its
position.

Tag pipeline model
------------------

``model/vcache_tag_pipeline.m`` has one bank's tag pipeline cycle by cycle. It
covers the tag SRAM and its set bypass, in-flight counts, pending-miss entries
with their written, released and release-waiting bits and waiting counts, the
in-order result queue, the replay queue and the request FIFO. Each cycle the
top may send a request, a position, a release, a result credit and a miss
credit. In addition to the message model's ownership, data and order checks,
it asserts the following:

* the compare stage always sees the newest set,
* an in-flight count never passes the result queue depth (R14), and each
  count equals the results that are queued on its way,
* a pending way always belongs to a live entry,
* a result of a pending entry leaves only after its position was written and
  its release done (R6),
* every release that reaches the bank is waiting, in the pipeline or done, so
  a release storm loses none,
* no deadlock (R1).

The deadlock check is rumur's stuttering check. A replay issues again only
after a release or a result that leaves, and both happen finitely often unless
the bank makes progress. A hang therefore always reaches a state that no input
can change, and the check reports it.

.. table:: Tag pipeline model sizes

   =====================  ==========================================
   Item                   Size in the model
   =====================  ==========================================
   Sets, ways             1 set of 2 ways
   Vertices               3
   Pending-miss entries   2
   Result queue           2
   Request FIFO           2
   Result credits         1
   Miss credits           1
   =====================  ==========================================

The plan leaves the following open. The model decides it as stated here.

* The tag SRAM is read in the issue cycle, registered, and compared one cycle
  later. A tag write is made from a write register in the cycle after the
  compare, and nothing issues in that cycle, because the SRAM has one port.
* The set bypass takes the older operation's compare result or the write
  register when either addresses the same set. Only misses and releases write
  the tag SRAM.
* A lookup that fails moves to the replay queue and cancels the younger
  lookups already issued, so that results keep request order. While the
  replay queue holds a lookup, no lookup issues from the FIFO.
* Issue priority is a waiting release, then the replay, then the FIFO.
* The replay issues again after a release's tag write and after a result
  leaves the result queue.
* The victim is an invalid way, else a valid way whose count is zero. Pending
  ways are never victims.
* Misses leave from the entries whenever a miss credit is free, so the
  pipeline never waits for a miss credit.
* The release-waiting bit clears when the release issues. The released bit is
  set when its tag write is done.
* The result queue head is not read in a cycle with a position write.
* A release may reach the bank before its position, which the top never does,
  so that the written bit is tested on its own.

The model is smaller than the RTL in two ways that you should know. It holds a
single replay register where the RTL has a queue of four, and it picks the
lowest invalid way where the RTL rotates a pointer among candidates. Neither
changes the rules above.

What the models leave out
-------------------------

Neither model has the hash or the draw sequence, because vertices map straight
to a bank and set. Both leave out the tag clear, invalidate and sequence wrap,
resets, BIST, AXI error responses, the port input registers, ``bank_ready``
and ``bank_idle``. The data SRAM read and the result output are one step. A
reference is the lowest value that no live vertex holds, and a position stands
for its vertex's key. The tag pipeline model has one set, so the set
comparison in the bypass is not checked there and is left to the testbench.
Sizes are far below the plan (64-entry result queue, 21 entries, 8 result
credits, 4 request credits, 2 miss credits).

Results
-------

.. table:: Model runs (``make model``, two threads)

   =============================  =========  ============  ======
   Run                            States     Rules fired   Time
   =============================  =========  ============  ======
   Message model                  3,318,795  17,748,600    65 s
   Tag pipeline model             3,114,988  29,178,259    166 s
   =============================  =========  ============  ======

Both models report no error.

Counterexample: replay after releases only
------------------------------------------

If a replayed lookup reads its set again only after a release, as the first
plan said, the bank hangs. In the shortest trace (14 cycles) two lookups of
vertex A miss and merge, which fills the result queue. A's position and
release arrive. The first result leaves and the next lookup of A hits, which
fills the queue again. One more lookup of A fails on the full queue and moves
to the replay queue. The results then leave, but no release is left to come,
so the replay never issues and the requests behind it wait for ever. The same
hang follows when every pending-miss entry is released while a miss waits for
a free entry, because entries become free only as their results leave.

The fix is to issue the replay again after a release's tag write and after a
result leaves the result queue, which the RTL does. ``make model`` runs the
model with this fix, and also runs the variant without it, which must still
find the hang. Two testbench cases in ``+test=exhaustion`` cover it: a full
result queue with hits only, released while no miss is outstanding in that
bank, and a 22nd miss to one bank while every release of its 21 entries is
done.

Without the written bit, a result leaves without its position as soon as a
release reaches the bank before that position (11 cycles). The top always
sends the position first, so the bank carries an assertion that a result of a
pending entry never leaves before its written bit is set.
