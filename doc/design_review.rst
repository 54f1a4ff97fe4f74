==============================
Kantele-VCache design review
==============================

The plan was reviewed by reading it against the requirements, which gave
findings R1 to R19. Findings R20 to R25 came later, from the protocol models,
the testbench, placement and the floorplan check. R26 came from the top's
global routes, and R27 to R31 from a second review of the floorplan that
moved the hub west of the notch corner, made against the requirements and the
changed plan alone.

Each row gives the failing case, its severity, the fix that
*Kantele-VCache specification* now contains, and the run that covers it. A
serious finding makes the block hang, return wrong data or miss a target, and a
minor one wastes area or throughput. Runs named ``+test=...`` are runs of the
top-level testbench, and the tag pipeline and message models are the two
protocol models that ``make model`` runs. Runs T1 to T4 are placements of the
top, recorded in *Top placement: pins, scan tails and the notch corner*, and
B1 to B3 are placements of the bank, recorded in *Bank placement: reset and
compare-stage paths*.

All twelve testbench runs pass on the RTL of commit d318c7d, in the sign-off
command's bench check, and its mutant check passes both bars there. Both
protocol models pass, and each weakened variant finds its counterexample.
Runs marked *not run* have not been made.

.. table:: Findings

   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | #    | Failing case                           | Severity | Fix                              | Covered by             |
   +======+========================================+==========+==================================+========================+
   | R1   | A lookup stalled in the single-issue   | serious  | A stalled lookup moves to a      | tag pipeline model     |
   |      | tag pipeline blocks the release it     |          | replay queue and gives up its    | (deadlock),            |
   |      | waits for. A fifth miss into a set of  |          | issue slot. Releases issue       | +test=exhaustion       |
   |      | four pending ways, or a 17th miss with |          | first, and the replay reads its  |                        |
   |      | 16 entries in use, hangs the bank.     |          | set again on each attempt.       |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R2   | With one crossbar input per bank, a    | serious  | Return buffers show three head   | +test=conflicts,       |
   |      | triangle with two vertices in one bank |          | slots. The window keeps each     | message model (order)  |
   |      | (34% of random triangles) took one     |          | vertex's bank and rank, and the  |                        |
   |      | result twice, and that bank's later    |          | assembler takes one to three     |                        |
   |      | results shifted.                       |          | results from one bank.           |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R3   | Draw 263, also ID 7 but another mesh,  | serious  | The key holds a 15-bit draw      | +test=draws            |
   |      | hit vertex 900 left valid by draw 7    |          | sequence. On its wrap the block  |                        |
   |      | and took its position and reference.   |          | drains and clears every tag.     |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R4   | Three indices in one bank (1 triangle  | serious  | Equal indices make one lookup,   | +test=latency over     |
   |      | in 64) reached the output at cycle 13, |          | and the data SRAM output goes    | every bank pattern     |
   |      | so any added stage broke the bound.    |          | straight into the bank's output  | (worst 13)             |
   |      |                                        |          | register. The input transport    |                        |
   |      |                                        |          | cycle took the spare cycle, and  |                        |
   |      |                                        |          | the hash register at the port is |                        |
   |      |                                        |          | paid for by sending lookups to   |                        |
   |      |                                        |          | the far banks without a          |                        |
   |      |                                        |          | transport stage, so the worst    |                        |
   |      |                                        |          | pattern, three in one bank,      |                        |
   |      |                                        |          | leaves at cycle 13.              |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R5   | With the binner stalled, about 50      | serious  | The hub issues a triangle only   | +test=backpressure     |
   |      | triangles beyond the 128-entry window  |          | into a free window slot, and the | (tri_out_ready low,    |
   |      | were accepted without a record, and    |          | port's 6 credits bound what      | exactly 136 taken)     |
   |      | outputs mixed triangles.               |          | waits before it: at most 136 are |                        |
   |      |                                        |          | accepted and not delivered.      |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R6   | A release could make a result sendable | serious  | Each pending entry has written   | tag pipeline model     |
   |      | before its position was in the data    |          | and released bits, and its       | (data),                |
   |      | SRAM, so the old way's position left   |          | results leave only with both     | +test=backpressure     |
   |      | with the new reference.                |          | set.                             | with fast responses    |
   |      |                                        |          |                                  | (fails, see R5)        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R7   | The tag SRAM keeps its contents        | serious  | After every core reset each bank | +test=resets, gate     |
   |      | through a core reset and powers up at  |          | writes all 64 sets invalid       | simulation from random |
   |      | random, so a lookup merged into a      |          | before tri_in_ready rises.       | starts (not run)       |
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
   |      | capture clocks about 36,000 storage    |          | capture, checked at 3% for both  | analysis (not run)     |
   |      | flops idle in the sustained run, at    |          | levels together. Capture power   |                        |
   |      | least 55 mW more and about 3.7% of     |          | is estimated at the first        |                        |
   |      | drop.                                  |          | placement.                       |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R11  | A 20 um spine east of the notch corner | serious  | The hub moves east of the corner | wire count on the      |
   |      | carried about 924 wires against about  |          | and is 171 um wide, so the west  | netlist, placement T3  |
   |      | 880 usable tracks.                     |          | spine (2,024 nets) drops into it | and T4 (routable);     |
   |      |                                        |          | before the corner and the east   | global route not run   |
   |      |                                        |          | spine (743 nets) serves two      |                        |
   |      |                                        |          | banks in 28 um.                  |                        |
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
   | R16  | A core reset alone cleared the core's  | serious  | After every core reset the core  | +test=resets (core     |
   |      | copy of the configuration while the    |          | asks for a configuration         | reset alone)           |
   |      | registers still showed it, so the      |          | transfer, and tri_in_ready stays |                        |
   |      | block ran disabled or with base 0.     |          | low until it has landed.         |                        |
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
   | R20  | A replay retried only after every      | serious  | A replay is retried after a      | tag pipeline model,    |
   |      | release, as the plan said, hangs once  |          | release's tag write or after a   | its variant without    |
   |      | the result queue fills with hits,      |          | result leaves the result queue.  | the fix (expected      |
   |      | because no release is left to come.    |          |                                  | counterexample),       |
   |      | The tag pipeline model found it in 14  |          |                                  | +test=exhaustion       |
   |      | cycles.                                |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R21  | Return buffers of 4 entries held the   | serious  | Return buffers of 8 entries, 3   | +test=workload         |
   |      | grid mesh to 0.32 triangles a cycle,   |          | head slots and 5 back entries,   |                        |
   |      | because a far bank's result credit     |          | with 8 result credits a bank.    |                        |
   |      | loop is about 7 cycles.                |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R22  | Acceptance waited on the crossbar in   | serious  | An input port unit at the west   | top placement T1       |
   |      | the hub, so placement put the input    |          | pins takes triangles under 6     | (found), T4 (-10.6 ps) |
   |      | registers 510 um from their pins.      |          | credits, and the hub applies     |                        |
   |      |                                        |          | every acceptance rule.           |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R23  | The triangle output pins were placed   | serious  | The notch pins are placed at     | floorplan check (found |
   |      | on the outer north and east edges of   |          | their positions on the notch     | in T1), placement T2   |
   |      | the L instead of the notch edges.      |          | edges.                           |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R24  | The bank's rst_n pin drove about 7,400 | serious  | rst_n enters a port register,    | bank placement B2      |
   |      | flops directly and missed timing by    |          | which resets the bank a cycle    | (+29.5 ps), B3 (+42.3  |
   |      | 235 ps.                                |          | later.                           | ps)                    |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R25  | The input stage's hash and merge logic | serious  | A hash register at the port      | top placement T4       |
   |      | shared one cycle with the 480 um wire  |          | starts the wire from a flop; the | (-10.6 ps),            |
   |      | from the west port to the hub (-389.5  |          | cycle is paid as in R4.          | +test=latency          |
   |      | ps in T3).                             |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R26  | With the hub east of the notch         | serious  | The hub moves west of the        | top global route       |
   |      | corner, the west spine's 2,031 wires   |          | corner, between ``u_bank1`` and  | T13a (found in the     |
   |      | could turn down into it only in the    |          | ``u_bank2``, under 154 um of     | east spine, R27),      |
   |      | 30 um between the north row and the    |          | the west spine. The far banks    | T13b, T13c (6 edges    |
   |      | corner: 137% at global route (T8), and |          | become 0, 3, 4 and 5.            | short, none in the     |
   |      | T9, T10 and T12 failed to route there. |          |                                  | spine), detailed route |
   |      |                                        |          |                                  | of T13b (0 violations) |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R27  | The 384 position pins on the notch's   | serious  | Only ``tri_out_position0`` stays | top global route T13a  |
   |      | horizontal edge, up to 90 um east of   |          | on the horizontal edge, over the | (341 edges short, east |
   |      | the corner, add about 310 wires to the |          | hub. The rest go to the notch's  | spine at 140%), T13b   |
   |      | east spine beside the hub: 3 x 284 +   |          | vertical edge. The south row     | (6 edges short, all    |
   |      | 181 + 310 = 1,343 wires against about  |          | moves to 1.1 um from the south   | in the hub)            |
   |      | 1,230 usable tracks in 28 um (109%).   |          | edge, so the east spine is       |                        |
   |      |                                        |          | 32.4 um.                         |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R28  | A bank's lookup pins lie at the east   | serious  | ``u_bank3`` and ``u_bank4`` are  | top global route T13a  |
   |      | end of its pin edge. For ``u_bank4``   |          | mirrored (MY), so their lookup   | (found, -357.6 ps),    |
   |      | unmirrored the lookup runs about 420   |          | pins face the hub and their      | T13b, T13c             |
   |      | um from the hub, 680 to 760 ps against |          | results, which pass a transport  |                        |
   |      | the port's 640 ps.                     |          | register, run the long way.      |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R29  | The transport strip ordered input, 0,  | minor    | The strip is ordered 5, 0,       | T13b, T13c             |
   |      | 5, 3, 4 puts ``u_bank5``'s register 70 |          | input, 3, 4, the west far banks  |                        |
   |      | um from the hub's west end, so its     |          | at the hub's west end.           |                        |
   |      | result path grows to about 400 um.     |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R30  | The plan's power grid table gave M7    | minor    | The table and the text give the  | specification          |
   |      | straps of 1.056 um every 5.4 um while  |          | grid that is built, and the      |                        |
   |      | the settings build 0.544 um every 2.7  |          | floorplan's gaps, strips,        |                        |
   |      | um, and the floorplan text gave gaps,  |          | centroid and far-bank rule are   |                        |
   |      | strips and a centroid that the region  |          | restated from the region table.  |                        |
   |      | table contradicts.                     |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R31  | The output stages' spare-slot clock    | serious  | The spare slot copies every word | top ECO stage of T13b  |
   |      | gate took ``dispatch_ready`` in its    |          | that arrives behind a full main  | (found, -45.5 ps),     |
   |      | enable. The gate's clock runs about    |          | slot, so its gate's enable no    | T13f, testbench        |
   |      | 300 ps ahead of the registers' clock   |          | longer waits for ready.          |                        |
   |      | that the port budget counts from, so   |          |                                  |                        |
   |      | the 500 ps input budget missed by 45.5 |          | The main slot's gate still takes |                        |
   |      | ps (T13b).                             |          | ready (-33.8 ps in T13f).        |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R32  | The tree stage built the gated trees   | serious  | Every clock cell of the top's    | top runs T14b, T14c,   |
   |      | in RVT and re-sized them in LVT on its |          | tree is LVT, the far banks'      | T14f, T14h, ``make     |
   |      | second pass, above an RVT tree. The    |          | result valids are clocked three  | port-clock``           |
   |      | two scale apart between corners: the   |          | levels up the tree, and the      |                        |
   |      | writer's gated port registers arrived  |          | triangle output stage's two      |                        |
   |      | 96 ps ahead of the reference at SS and |          | gates of 456 registers are split |                        |
   |      | 59 ps behind it at FF, so hold repair  |          | into four copies each, clocked   |                        |
   |      | padded their inputs and setup missed   |          | one buffer later. T14h meets     |                        |
   |      | by 25.8 ps at 253 registers (T13h).    |          | setup at SS by 5.5 ps in the     |                        |
   |      |                                        |          | flow, and its port registers lie |                        |
   |      |                                        |          | within 35.9 ps of the reference. |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R33  | The top's capture-case drop of both    | serious  | Four M8 and M9 straps of each    | top runs T15a, T16a,   |
   |      | levels read VDD 3.26% and VSS 3.93%    |          | rail in 50 um, and M5 straps     | ``make capture-ir``    |
   |      | (T14h). M8 and M9, about 0.35 ohm a    |          | laid from the hub's west edge.   |                        |
   |      | square and at most 2 um wide, had two  |          | T15a reads 2.56% and 2.85%, and  |                        |
   |      | straps of each rail in 50 um, and the  |          | T16a 2.86% and 3.05%, with VSS   |                        |
   |      | hub's rows began 4.4 um west of their  |          | along the hub's bottom rows      |                        |
   |      | first M5 pair, so the gated-tree roots |          | still over by 0.05%.             |                        |
   |      | at the row ends drew current along     |          |                                  |                        |
   |      | rails fed from one side.               |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
   | R34  | The writer's port gate took its enable | serious  | The two port registers hold      | top runs T15a, T15c,   |
   |      | from ``shaded_valid``. The gate's      |          | their value through a            | T16a, testbench        |
   |      | clock runs about 277 ps ahead of the   |          | multiplexer on the core clock.   |                        |
   |      | port registers' mean clock, which the  |          | The timing ECO swaps a gate      |                        |
   |      | 500 ps budget counts from, so 46 ps    |          | whose enable still misses for    |                        |
   |      | were left for two cells that take 62   |          | the LVT gate.                    |                        |
   |      | ps: -16.3 ps in T15a.                  |          |                                  |                        |
   +------+----------------------------------------+----------+----------------------------------+------------------------+
