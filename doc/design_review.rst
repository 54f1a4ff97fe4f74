==============================
Kantele-VCache design review
==============================

The plan was reviewed by reading it against the requirements.

Each row gives the failing case, its severity, the fix that
*Kantele-VCache specification* now contains, and the run that covers it. A
serious finding makes the block hang, return wrong data or miss a target, and a
minor one wastes area or throughput. Runs named ``+test=...`` are runs of the
top-level testbench, and the tag pipeline and message models are the two
protocol models that ``make model`` runs. None of these runs has been made
yet.

.. table:: Findings

   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | #    | Failing case                           | Severity | Fix                              | Covered by             |
   +======+========================================+==========+==================================+========================+
   | R1   | A lookup stalled in the single-issue   | serious  | A stalled lookup moves to a      | tag pipeline model     |
   |      | tag pipeline blocks the release it     |          | replay register and gives up its | (deadlock),            |
   |      | waits for. A fifth miss into a set of  |          | issue slot. Releases issue       | +test=exhaustion       |
   |      | four pending ways, or a 17th miss with |          | first, and the replay reads its  |                        |
   |      | 16 entries in use, hangs the bank.     |          | set again on each attempt.       |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R2   | With one crossbar input per bank, a    | serious  | Return buffers of four entries   | +test=conflicts,       |
   |      | triangle with two vertices in one bank |          | show three. The window keeps     | message model (order)  |
   |      | (34% of random triangles) took one     |          | each vertex's bank and rank, and |                        |
   |      | result twice, and that bank's later    |          | the assembler takes one to three |                        |
   |      | results shifted.                       |          | results from one bank.           |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R3   | Draw 263, also ID 7 but another mesh,  | serious  | The key holds a 15-bit draw      | +test=draws            |
   |      | hit vertex 900 left valid by draw 7    |          | sequence. On its wrap the block  |                        |
   |      | and took its position and reference.   |          | drains and clears every tag.     |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R4   | Three indices in one bank (1 triangle  | serious  | Equal indices make one lookup,   | +test=latency over     |
   |      | in 64) reached the output at cycle 13, |          | and the data SRAM output goes    | every bank pattern     |
   |      | so any added stage broke the bound.    |          | straight into the bank's output  |                        |
   |      |                                        |          | register. The worst pattern now  |                        |
   |      |                                        |          | leaves at cycle 12.              |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R5   | With the binner stalled, about 50      | serious  | tri_in_ready also needs a free   | +test=backpressure     |
   |      | triangles beyond the 128-entry window  |          | window slot.                     | (tri_out_ready low)    |
   |      | were accepted without a record, and    |          |                                  |                        |
   |      | outputs mixed triangles.               |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R6   | A release could make a result sendable | serious  | Each pending entry has written   | +test=backpressure     |
   |      | before its position was in the data    |          | and released bits, and its       | with fast responses,   |
   |      | SRAM, so the old way's position left   |          | results leave only with both     | tag pipeline model     |
   |      | with the new reference.                |          | set.                             | (data)                 |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R7   | The tag SRAM keeps its contents        | serious  | After every core reset each bank | +test=resets, gate     |
   |      | through a core reset and powers up at  |          | writes all 64 sets invalid       | simulation from random |
   |      | random, so a lookup merged into a      |          | before tri_in_ready rises.       | starts                 |
   |      | freed entry.                           |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R8   | After a core reset alone, an AW        | serious  | rst_n also resets every partner  | +test=resets with      |
   |      | without its W, late write responses    |          | on a core-clock interface, as    | writes and dispatches  |
   |      | and late shader results with reused    |          | AMBA requires of ARESETn, and    | outstanding            |
   |      | tags were taken for new traffic.       |          | the bench's models reset with    |                        |
   |      |                                        |          | it.                              |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R9   | With TCK stopped trst_n cleared        | serious  | TAP flops are cleared            | +test=bist (TCK        |
   |      | nothing, so BIST could start at        |          | asynchronously by trst_n. A      | stopped, start during  |
   |      | power-up and run over live traffic, as |          | start is taken only while        | traffic)               |
   |      | could a debugger's start.              |          | disabled and idle or in          |                        |
   |      |                                        |          | test_mode, and the tags are      |                        |
   |      |                                        |          | cleared after a run.             |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R10  | The IR split uses all of the 3%, but   | serious  | The grid and bumps are sized for | capture-case IR        |
   |      | capture clocks about 36,000 storage    |          | capture, checked at 3% for both  | analysis               |
   |      | flops idle in the sustained run, at    |          | levels together. Capture power   |                        |
   |      | least 55 mW more and about 3.7% of     |          | is estimated at the first        |                        |
   |      | drop.                                  |          | placement.                       |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R11  | A 20 um spine east of the notch corner | serious  | The hub moves east of the        | floorplan wire-count   |
   |      | carried about 924 wires against about  |          | corner. The east spine serves    | note, global route of  |
   |      | 880 usable tracks.                     |          | two banks in 28 um and the west  | the top                |
   |      |                                        |          | spine six in 56 um, with shared  |                        |
   |      |                                        |          | buses.                           |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R12  | Result queue entries held the way but  | minor    | Entries hold set, way, and ref   | +test=workload,        |
   |      | not the set, so a hit's data SRAM      |          | or entry.                        | +test=latency          |
   |      | address and count could not be formed. |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R13  | The hash ignored the draw, so small    | minor    | The fold includes the low bits   | +test=workload,        |
   |      | draws indexed from 0 all landed in the |          | of the draw sequence.            | +test=draws            |
   |      | same sets and stalled on pending ways. |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R14  | In-flight counts of 9 bits cannot pass | minor    | 7-bit counts.                    | tag pipeline model (no |
   |      | the 64-entry result queue, which       |          |                                  | overflow)              |
   |      | wasted 4,096 flops.                    |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R15  | Two successive draws of different      | serious  | tri_in_first marks the first     | +test=draws            |
   |      | meshes with the same 8-bit ID left the |          | triangle of each draw, and the   |                        |
   |      | sequence unchanged, so index 12 of the |          | sequence advances on it as well  |                        |
   |      | second draw hit vertex 12 of the       |          | as on a changed ID.              |                        |
   |      | first.                                 |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R16  | A core reset alone cleared the core's  | serious  | The fabric side repeats          | +test=resets (core     |
   |      | copy of the configuration while the    |          | configuration transfers. After   | reset alone)           |
   |      | registers still showed it, so the      |          | every core reset tri_in_ready    |                        |
   |      | block ran disabled or with base 0.     |          | stays low until the              |                        |
   |      |                                        |          | configuration has landed.        |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R17  | A fabric reset during a transfer       | serious  | hresetn does not clear the       | +test=resets (fabric   |
   |      | cleared the holding registers while    |          | holding registers. They reload   | reset during a         |
   |      | the core sampled them, giving a        |          | only while request and           | transfer)              |
   |      | corrupt base.                          |          | synchronized acknowledge are     |                        |
   |      |                                        |          | low, after a quiet time of four  |                        |
   |      |                                        |          | hclk cycles.                     |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R18  | Responses come one a cycle, but a      | serious  | The bank stores the reference    | +test=exhaustion with  |
   |      | release takes a read and a write of    |          | and a release-waiting bit in the | a response every       |
   |      | the tag SRAM, so releases to one bank  |          | pending entry, and issues        | cycle, tag pipeline    |
   |      | were lost.                             |          | releases from there ahead of     | model                  |
   |      |                                        |          | lookups.                         |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R19  | A core reset in a configuration        | serious  | The quiet time restarts at every | +test=resets (core     |
   |      | handshake clears the acknowledge, so   |          | request, not only after the      | reset across a         |
   |      | the fabric side can reload while the   |          | sender's reset, and outlasts the | transfer)              |
   |      | core still sees the old request and    |          | receiver's view of the old       |                        |
   |      | samples a mixed word.                  |          | request.                         |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
