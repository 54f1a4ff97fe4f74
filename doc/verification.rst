==============================
Kantele-VCache verification
==============================

The block is verified by a self-checking testbench of the top, written from
*Kantele-VCache specification* and *Kantele-VCache interface*, by a Python
reference model, and by the two protocol models described in the
specification's section *Protocol models*. The bank partition has no bench of
its own. It is tested where it stands, in all eight instances, by the top's
bench, and the sign-off command judges its mutants and coverage with that
bench.

Testbench
=========

The bench drives every port: an assembler with ``tri_in_first``, a binner with
back-pressure, a position shader of 40 cycles that may return results out of
order or hold chosen ones back, an AXI4 slave that records the parameter buffer
and can answer with errors, an AHB-Lite master and a TAP driver. Its scoreboard
checks every triangle in input order against the shader function, that each
reference reached the binner only after its write response, and that the
parameter buffer holds the right position at ``PB_BASE + 16 * ref``. Each run
ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. Its random
choices come from the simulator's seed, or from ``+seed=N`` where a run gives
one. You run all twelve with ``tb/run.sh``, or one by name. Set ``BUILD_DIR``
to build somewhere other than ``build/tb/sim``, and ``SEEDS`` to repeat each
run once for each seed listed (``SEEDS="2 3"``).

.. table:: Runs (core cycles and times from the bench check of ``make ci`` at commit 586a8eb)

   ================  ===========================================================  ============  ======  =======
   Run               What it shows                                                Review rows   Cycles  Time
   ================  ===========================================================  ============  ======  =======
   workload          grid mesh, 0.55 new vertices a triangle; prints              R13, R21      2,950   1.1 s
                     ``FIGURE triangles_per_cycle``; outputs against the
                     reference model's case files
   latency           worst all-hit latency over all 512 bank patterns, equal      R4, R12       9,017   2.4 s
                     indices in every position; prints
                     ``FIGURE hit_latency_cycles``
   eviction          victims chosen while other ways are held by triangles in     R14           22,454  5.5 s
                     flight, the count sweep of every set and way, every set of
                     every bank held behind the binner
   exhaustion        five draws on index 0, a fifth miss into four pending ways   R1, R18, R20  5,675   2.2 s
                     and the misses behind it, all 21 pending entries of every
                     bank taken at once, a result queue full of hits
   conflicts         two or three vertices in one bank, equal indices             R2            2,636   0.9 s
   backpressure      every port stalled, exactly 136 triangles taken with the     R5, R6, R18   4,995   1.8 s
                     binner held, fast write responses, a release storm
   axi_error         SLVERR and DECERR, ``AXI_ERR`` capture and clear, a fabric                 1,254   0.5 s
                     reset alone over a held error
   registers         every register, ERROR responses, a ``PB_BASE`` whose         R17           3,954   1.5 s
                     addresses carry across every block of the writer's adder,
                     ``NEXT_REF`` under traffic, a fabric reset alone in traffic
   invalidate        three invalidates under traffic, each vertex missing                       2,887   1.2 s
                     exactly once between two clears
   draws             32,776 draws across the sequence's wrap, successive draws    R3, R15       33,461  10.5 s
                     with one ID told apart by ``tri_in_first``
   resets            each reset alone in traffic with an access in the first      R7, R8, R16,  4,909   1.9 s
                     cycle after it; a core reset with triangles held on the      R19
                     output and misses held on dispatch; three core resets of
                     a single cycle
   bist              TAP reset with TCK stopped, Pause-IR walks and skipped       R9            48,584  14.7 s
                     shifts, a start refused in traffic, a passing March C- run,
                     one faulty data SRAM reported, starts cut by core resets
                     of 3 to 10 cycles from 0 to 8 cycles after the update with
                     ``test_mode`` 0 and 1, test-mode starts during the tag
                     clear after an invalidate and after core resets, and
                     test-mode starts over held shader results, over held
                     write responses and over an invalidate waiting behind
                     them, then traffic after a core reset
   ================  ===========================================================  ============  ======  =======

The twelve runs take 142,776 core cycles. The core clock is stopped during the
TAP steps of ``+test=bist`` that need no core, and ``hclk`` during most of
its long waits. The times are the simulator's own CPU seconds and add up to
44.2 s in this check, over the 40 s that the sign-off command asks for, on a
machine that the check shared with the other steps of ``make ci`` and with
``make bench-seeds``. The bench item passed with a note on it. In the bench
check of the top's sign-off run at commit edf9506, before the fabric reset of
``+test=axi_error`` was added, the runs took 33.9 s. The bist run
took 14,777 cycles on the bench of commit 15c67fe, before the starts cut by
core resets and the starts during a tag clear were added, 24,810 at commit
ef386e2, before the starts over held work were added, and 48,584 now.

In the bist run a start during a tag clear is placed from the pins: the TAP
waits in Pause-DR and updates while ``tri_in_ready`` is low for the clear, and
the bank's own assertion on ``bist_en`` fails the run if a bank that is
clearing sees it. On the RTL before the mends of commit b531a37 the first start
cut by a reset read ``MBIST_STATUS`` 0x40000, and with only the start crossing
mended the first start during a clear stopped on that assertion.

A start over held work follows one triangle of three new indices whose
shader results, or whose write responses, the bench's models hold back. An
invalidate can wait behind them as well. The bench then raises ``test_mode``,
starts through the TAP 50 to 300 cycles later and polls ``MBIST_STATUS`` every
1,000 cycles. It must read 0x20000 at the first poll and 0x10000 within the
run's length plus 1,100 cycles, and a core reset then returns the block to
service. The polls bound the run's end only from above, so a run that ended
up to about 900 cycles early would pass. On the RTL of commit 8d103cd all
five cases still read 0x20000 after the limit.

The faulty SRAM is made by the bench's fault package, whose stuck bit the SRAM
models OR into their read data for the selected bank and macro.

Count sweep
-----------

Each way of a bank has its own in-flight count, so a fault in one count shows
only in that set and way. The last part of ``+test=eviction`` therefore sweeps
the counts of every set and way of every bank. A lookup stream is kept for each
bank and sent as triangles that take three banks in turn, which keeps each
bank's order and lets all eight banks work side by side.

.. table:: Parts of the count sweep

   ============  ==============================================  ============================================
   Part          Stimulus                                        Check
   ============  ==============================================  ============================================
   Fill          four new vertices in every set of every bank,   each vertex misses exactly once
                 three lookups of each and seven in the deep
                 sets, interleaved, behind their own misses
   Replacement   four more new vertices in every set, three      each vertex misses exactly once
                 lookups of each
   Held set      in one set of each bank at a time, every way    the new vertex is not dispatched while every
                 with results held, one of them leaving from a   way has a result in flight
                 count of two or more, then a new vertex
   Binner hold   in set k of every bank, k from 0 to 63, with    the fifth vertex is not dispatched while
                 the binner held: ten hits in another set, then  every way has a result in the bank
                 four new vertices of set k and a fifth
   ============  ==============================================  ============================================

The deep sets and the held sets of bank b are b, b + 8 and so on up to b + 56,
so each set and way of the bank's logic gets seven lookups in flight at once
and a held round in one of the eight instances. In the fill every count rises
while the other ways of its set are looked up, and then drains to zero. The
new vertices of the replacement must then take all four ways, so a count that
did not return to zero leaves one of them without a victim until it evicts
another new vertex, which misses again on its next lookup.

In the held round the bench sends three misses to a set outside the held sets
and has the shader hold them back, so that the results behind them in the
bank's result queue keep their counts. The first is returned once every lookup
has reached the bank, and each way then has one result leave while more are in
flight. The third is returned 40 cycles later and makes the waiting vertex
retry. It is needed because the counts are read a stage early with the steps of
that cycle predicted, so a count that falls to zero wrongly is seen only on a
later read. A wrong victim also shows as a wrong position at the binner, since
the new vertex's position is written before the held results read their way.
With the sweep the eviction run takes 14,018 core cycles, against 8,353
before.

The binner hold gives a round to every set of each of the eight instances,
where the held round reaches one instance only. The ten hits fill the output
stage and the return buffers, so the results of the four new vertices stay in
the bank's result queue once their misses are answered. The fifth vertex finds
every way pending or in use, and retries after each of the four releases. Its
failed compare has passed over the counts of the set by then, so a count that
a lookup of another way clears, in whichever way it lies, gives it a victim.
The hits of each round are on the fifth vertex of the round before, the last
vertex to enter its set, so no round depends on the bank's choice of victim.
The 64 rounds add 8,351 core cycles to the eviction run.

Each of the six count mutants that the bench of commit dae0afa let through, in
the bank's counts of set 59 way 2, set 34 ways 1 and 2, set 49 way 2, set 9 way
3 and set 27 way 3, planted in a copy of the RTL, makes ``+test=eviction``
fail. So do a ``PAUSE_IR`` state that leaves for
``SHIFT_IR`` on ``+test=bist``, a writer address that drops the carry
between blocks on ``+test=registers``, and a register block whose reset leaves
the error bit of ``AXI_ERR`` set on ``+test=axi_error``, where ``AXI_ERR``
reads 0x0000_0001 after the fabric reset.

The new checks were run against copies of the RTL with faults planted in
every bank, built and run with ``tb/run.sh`` without assertions. A count of
set 39 way 0 that a lookup of another way clears fails the binner hold in
every bank, and a lost reset of ``res_valid`` fails ``+test=resets`` on a
wrong position after the first short reset. In ``+test=invalidate``, a clear
that starts at set 32 fails the first-lookup check, and a sequencer that leaves
its settle state without waiting for the banks' clear fails the drain check.
The exactly-once check of ``+test=invalidate`` and the reissue check of
``+test=exhaustion`` have not been seen to fail. On a copy whose sequencer
clears without waiting for the drain, the lookups that found the clear were
dispatched after ``tri_in_ready`` rose, which the check counts in the new
epoch, and the older checks caught that copy.

Invalidate
----------

The tag clear cannot be seen at the pins, so ``+test=invalidate`` places it
from them. The block drains before it clears, so the clear starts after the
last handshake of the old contents on the output and the miss path: a triangle
out, a dispatch, a shaded result, a write or a write response. The clear writes
one set a cycle, and ``tri_in_ready`` rises 3 cycles after the hub opens, so
the clear starts at least 67 cycles before the rise. The run checks that the
drain ends by then and prints the window that is left for the clear, which was
12, 12 and 8 cycles wide in the three rounds.

The clear itself is checked by its effect on each vertex. The pool never
overfills a set, so no vertex is evicted, and between two clears each vertex
that is looked up must miss exactly once. A vertex with no miss hit contents
from before the clear that opened its epoch, and a vertex with two misses was
looked up after a clear that started too early. The first lookup of each vertex
after the rise must also take its reference from a miss dispatched after its
triangle was accepted.

Seeds
-----

The sign-off command runs every run on one seed of its own. ``make
bench-seeds``, one of the project's checks in ``make signoff``, repeats the
eleven runs that draw random choices, all but ``latency``, on the seeds 2, 3, 4
and 5 through ``tb/run.sh``. A seed that fails is listed below and in
``signoff/pending`` as ``bench_seeds``.

.. table:: Seed runs of ``make bench-seeds`` at commit d5203cb

   ====  ===============================  ==========
   Seed  Runs                             Result
   ====  ===============================  ==========
   2     the eleven random runs           all pass
   3     the eleven random runs           all pass
   4     the eleven random runs           all pass
   5     the eleven random runs           all pass
   ====  ===============================  ==========

No seed failed, so ``signoff/pending`` has no ``bench_seeds`` row. ``make
bench-seeds`` ran end to end at commit d5203cb, with ``tb/run.sh`` building the
bench without optimization: 44 runs passed, the runs took 355 s and the whole
target 5 min 57 s. After the writer's port registers lost their clock gate
(commit 5e72760), the target passed its 44 runs again, with the runs taking
425 s and the target 11 min 14 s beside layout and sign-off jobs, and the
twelve runs on the default seed passed as well. At commit ef386e2, with the new BIST cases,
the target passed its 44 runs again, with the runs taking 379 s and the
target 9 min 23 s. At commit 586a8eb, with the fabric reset in
``+test=axi_error``, it passed its 44 runs with the runs taking 518 s and the
target 11 min 42 s beside ``make ci``. The seeds change the stimulus, for example at
commit 15c67fe ``+test=conflicts`` took 2,570, 2,579 and 2,618 core cycles on seeds 2, 3 and 4
against 2,616 on the sign-off command's seed.

Mutants
=======

The sign-off command's mutant check runs in CI. It draws the bank partition's
mutants from the bank's own RTL and judges them with the top's bench and its
twelve runs, so a mutant of the bank's draw is present in all eight instances.
The top's draw takes its mutants from the whole top, and a mutant there sits in
one instance only.

.. table:: Mutants caught, with the RTL frozen at commit 5197fe4

   ========================  ===========  =================  ==================
   Draw                      Bar          Bench of 2820349   This bench
   ========================  ===========  =================  ==================
   bank, all modules         26 of 30     27                 27
   bank, control logic       14 of 20     19                 19
   top, all modules          26 of 30     26                 27
   top, control logic        14 of 20     19                 19
   ========================  ===========  =================  ==================

The figures come from ``signoff run signoff/vcache.toml --only
lock,design,bench,mutants`` and the same on ``signoff/vcache_bank.toml``, each
with its own ``--out`` folder, with ``-j 3`` on the bench of commit 2820349 and
with ``-j 2`` for the top and ``-j 1`` for the bank on the bench of commit
15c67fe. The draw is the same in both columns, because the RTL is unchanged. Mutants that a proof showed to change no output
are left out of the counts (one in the bank's draw, four in the top's).

The BIST mends of commit b531a37 changed the top's RTL, so the top's draw
changed with them. In the top's whole sign-off run of T17a at commit ef386e2
the bench caught 27 of 30 mutants over all modules and 18 of 20 in control
logic, with four proved equivalent. The bank's draw in run B9 at the same
commit caught 27 of 30 and 19 of 20, as before. The BIST launch mend of commit
c86fce6 changed the top's RTL again. In the top's sign-off run of T18a, in
the one ``make signoff`` at commit edf9506, the bench caught 27 of 30 and 18
of 20 in control logic, and the bank's run B10 27 of 30 and 19 of 20. The
survivors are the same mutants in both runs, those of the table below: in
the top's draw bank 0's pending table, bank 2's data path, the configuration
crossing, bank 3's miss queue and the spine stage of the east positions.

Two better tests were added for survivors of the earlier bench in the top's
draw. The binner hold of the count sweep is meant for the fault in bank 2's
count of set 39 way 0, which cleared that count whenever another way of the set
was looked up. The core resets of a single cycle in ``+test=resets`` are meant
for the lost reset of ``res_valid`` in bank 2's data path, which lets a result
sent just before a short reset reach a return buffer that has already left it.
The binner hold catches the fault in bank 2. The short resets catch the lost
reset when it is planted in every bank of a copy of the RTL, but in bank 2
alone it survives, so that reason stands below.

The reissue check in ``+test=exhaustion`` was meant for the bank's replay
queue that sets its waiting bit after every lookup. It does not separate it:
on the RTL and on a copy with that fault, the last of the two misses behind
the fifth was dispatched 5 cycles after it, inside the bound of 12. A copy
whose replays retry only after releases gave the same 5 cycles there and hung
later in the run. The check has not been seen to fail on a bad input, and the
mutant still survives.

.. table:: Surviving mutants

   ===========================================  ===============================================
   Place                                        Reason
   ===========================================  ===============================================
   bank, pending table, the condition that      Equivalent in the block. The bit matters only
   sets an entry's written bit inverted         while the entry's release is done and its
                                                position is not yet written. The writer raises
                                                ``pos_valid`` when it takes the shaded result
                                                and ``rel_valid`` only after the write response
                                                to the write that carries that position, at
                                                least two cycles later, and both reach the bank
                                                through the same spine stages. The bank writes
                                                the position two cycles after ``pos_valid`` and
                                                the release at least six cycles after
                                                ``rel_valid``, so the bit is set in both
                                                designs before the release is done.
   bank, pending table, an entry ready without  Equivalent in the block, for the same reason.
   the position written in the same cycle       The term counts only when the position is
                                                written in a cycle in which the release is
                                                already done.
   bank, replay queue, the waiting bit set      Not equivalent. It makes the queue wait for a
   whenever no lookup fails (control)           release or a result before each reissue
                                                instead of once after a failure, which
                                                changes only timing. The reissue check of
                                                ``+test=exhaustion`` saw the same timing with
                                                and without it, and no other run measures
                                                replay timing.
   bank, tag pipeline, issue allowed during     Equivalent in the block. The sequencer raises
   the tag clear                                ``clear_req`` only once the block has drained,
                                                with every bank idle (no request, replay, entry
                                                in use or result) and the input queue and the
                                                request path empty, and issues nothing more
                                                until every bank has raised ``bank_ready``
                                                again. After a core reset the request FIFO,
                                                the replay queue and the entries start empty.
                                                No lookup or release is ever waiting while a
                                                bank clears.
   top, bank 0's pending table, entry match in  Equivalent. An entry's last-result slot is
   the free condition stuck at 1                written by every lookup that joins the entry,
                                                and the result in it leaves only by the send
                                                that frees the entry, so while the entry is
                                                busy a miss result sent from that slot is its
                                                own. A free entry has its written and released
                                                bits clear, so freeing it again changes
                                                nothing. The prover did not finish.
   top, bank 2's data path, lost reset of       Not equivalent. After a core reset of a single
   ``res_valid``                                cycle, a result that the bank sent just before
                                                its reset reaches a return buffer that has
                                                already left reset. The three short resets of
                                                ``+test=resets`` catch the fault when every
                                                bank has it, in a copy of the RTL, but not in
                                                bank 2 alone, which did not send at that edge.
   top, configuration crossing, lost reset of   Equivalent under the interface, which the
   the core's ``PB_BASE``                       prover does not assume. The value feeds only
                                                the writer's address adder, whose sum is
                                                stored only when a shaded result is taken.
                                                After a core reset the shader answers only
                                                dispatched misses, a miss needs an accepted
                                                triangle, and a triangle is accepted only once
                                                ``cfg_valid`` is set, in the cycle that also
                                                loads the value.
   top, east position spine stage, its data     Equivalent in the block. The bit only enables
   enable stuck at 1 (control)                  the clock gate of the stage's data register,
                                                which then loads every cycle. The banks read
                                                that data only in a cycle in which their own
                                                valid flag from the same stage is set, and in
                                                that cycle the data is the one that the flag
                                                came with in both designs.
   top, bank 3's miss queue, ``full`` stuck at  Equivalent in the block. The queue sends
   0 (control)                                  whenever it holds a credit, so it grows past
                                                one miss only with both credits out. Each
                                                credit comes back when its miss leaves the
                                                top's miss queue, before that miss is
                                                dispatched, and the miss holds its pending
                                                entry until it is answered, so at most 19 of
                                                the 21 entries can belong to queued misses.
   ===========================================  ===============================================

Coverage
========

The sign-off command's coverage check counts the lines and branches that all
twelve runs reach. Each module counts once, whatever its number of instances.
The bar is 90% of lines and 90% of branches at each level, and no exclusion is
used.

.. table:: Coverage

   ======  ==============  ========================  ======================
   Level   Bench           Lines                     Branches
   ======  ==============  ========================  ======================
   top     commit edf9506  99.55%                    99.48%
   bank    commit edf9506  100%                      100%
   ======  ==============  ========================  ======================

Both levels' figures come from their sign-off runs in the one ``make
signoff`` at commit edf9506 (T18a and B10); that run's summary gives the
shares, not the counts. These points of the top are not reached:

.. table:: Points that no run reaches

   ==================================  ============================================================
   Place                               What would reach it
   ==================================  ============================================================
   ``vcache_mbist.sv`` lines 120-122   a BIST start that skips both backgrounds
   ``vcache_mbist.sv`` line 150        a phase code outside the five that the controller uses,
                                       which no reset or transition gives
   ``vcache_sequencer.sv`` line 75     an invalidate, or the end of a BIST run, before the first
                                       configuration has landed
   ==================================  ============================================================

Netlist simulation
==================

A second, small testbench drives the top from its pins alone, so it runs
unchanged on the RTL and on the netlists. It is used for memory BIST on the
netlist and for a reset check in four-state logic, which the main bench does
not give, because it runs in Verilator in two states. For a netlist run, the top's netlist is
linked with the routed bank netlist for all eight instances, with the SRAM
models and fault hook of the main bench, and with the PDK's functional cell
models, which are read from the platform at run time. The PDK has models for
RVT cells only, and the L and SL cells use the RVT model of the same name. The
simulation has no delays and no timing checks, and every register and SRAM word
starts unknown.

You run it with ``tb/run_netlist.sh RUN ...`` and choose the design with
``DESIGN``: ``routed`` (the default), ``placed`` for the placed top with the
routed bank, or ``rtl``. The runner fails on a missing netlist or cell model, a
simulator error, a time-out, an unknown value where a result is read, or a log
line that it cannot place. Each run writes its log and its command to
``build/bist/DESIGN/logs/``.

.. table:: Netlist runs

   ==============  =================================================================
   Run             What it shows
   ==============  =================================================================
   bist            after reset, ``ID``, ``CTRL`` and an idle ``STATUS`` read over AHB,
                   IDCODE read through the TAP after Test-Logic-Reset and again by
                   instruction, then March C- on both backgrounds, started through
                   ``MBIST_CTRL`` with the cache disabled. ``MBIST_STATUS`` must read
                   done, not running and not refused, with all 16 fail bits 0.
   bist-test-mode  the same with ``test_mode`` held at 1
   bist-fault      one read bit stuck at 1 (bit 5 at address 37) in the SRAM that
                   ``FAULT_BANK`` and ``FAULT_MACRO`` select, bank 5's data SRAM by
                   default. Exactly that macro's fail bit must be set, and the run
                   names the macro.
   bist-refused    a start with the cache enabled. ``STATUS[2]`` must stay 0 for
                   2,000 core cycles and ``MBIST_STATUS`` must read 0x40000.
   reset           the control outputs ``tri_in_ready``, ``tri_out_valid``,
                   ``dispatch_valid``, ``shaded_ready``, ``m_axi_awvalid``,
                   ``m_axi_wvalid``, ``m_axi_bready``, ``ahb_hreadyout``,
                   ``ahb_hresp`` and ``tdo``, sampled on every falling ``clk`` edge
   ==============  =================================================================

Every run also checks the premise of the false path through the scan lockup
latches, which the top's constraints set outside shift. On a placed or routed
design the runner first traces each latch's output through buffers and
inverters, and on into the partition where a chain enters one. It stops with an
error unless every latch reaches the scan inputs (SI) of scan flops and nothing
else. The bench then watches each flop so reached, and fails if its SE pin is
not exactly 0 at any rising edge of its clock. No netlist run shifts, so the
check holds in every run. The RTL has no latches, and its runs note that
nothing was checked.

In the reset run, all three resets are asserted from time 0 with every clock
running and released after 200 ns. From eight ``clk`` cycles and one ``tck``
period into reset, each control output must hold its reset value: 1 for
``ahb_hreadyout`` and 0 for the others. From four ``clk`` cycles after the
release, each must be 0 or 1 at every sample until the run ends 1,655 samples
later, and one AHB read and one IDCODE read are made in that time. Unknown bits
on the data outputs are counted and printed, but not judged.

Four more runs give the checks a bad input, and each passes only when the
bench fails it for the stated reason.

.. table:: Bad inputs

   ================  ==================================================  =============================================
   Run               Input                                               Caught as
   ================  ==================================================  =============================================
   bad-expect        the bank 5 data SRAM fault, with no fail expected   fail bit 11 is 1, expected 0
   bad-reset         resets never asserted (``+skip_reset``)             control outputs unknown from the first sample
   bad-reset-values  every reset value expected to be 0                  ``ahb_hreadyout`` is 1 in reset
   bad-refused       a start with the cache enabled in test mode         ``STATUS[2]`` set after the start
   ================  ==================================================  =============================================

Results
-------

The netlist figures come from ``make netlist-sim`` at commit ef386e2 on the
final top of run T17a (``6_final.v``, SHA-256 beginning 332af0187b22) with the
routed bank (``6_final.v``, 226f81630f53) in all eight instances. The routed
tops of runs T8 (941c726b064a), T11 (1e435f354a26), T14f, T14h and T16a gave
the same figures. The RTL figures come from ``DESIGN=rtl tb/run_netlist.sh``
with every run named, at commit ef386e2. The BIST time is counted from the update of ``MBIST_CTRL`` to
``STATUS[2]`` reading 0 over AHB, and so includes the crossings and the status
transfer. On T17a a run took 3.1 to 6.2 s of simulator time, in one make call
with three jobs. The one ``make signoff`` at commit edf9506 ran the same
targets on the final top of run T18a (SHA-256 beginning 99675ff43565) with
the bank of run B10, which equals B7's: bist took 5,149 cycles, and the
fault, refused, reset and bad-input runs gave the results in the first column
of the table below. That run's log is not kept, so its lockup-check edge
counts are not given here. The one ``make signoff`` at commit 90e0445 ran
them again on the final top of run T18h (SHA-256 beginning 0387c35c0d5d) with
the bank of run B12: bist took 5,149 cycles, and every run gave the result in
the first column of the table below, the lockup check included, which
counted from 52,347 edges in the reset run to 884,417 in bist-test-mode. The
one ``make signoff`` at commit 5e6e261 rebuilt the same netlists and gave the
same results, with the lockup check again counting from 52,347 to 884,417
edges.

.. table:: Netlist results

   ================  ===============================  ===============================
   Run               Routed top, routed bank          RTL
   ================  ===============================  ===============================
   bist              pass, 5,149 cycles, fail 0x0000  pass, 5,149 cycles, fail 0x0000
   bist-test-mode    pass, 5,149 cycles, fail 0x0000  pass, 5,149 cycles, fail 0x0000
   bist-fault        pass, fail 0x0800 (bit 11)       pass, fail 0x0800 (bit 11)
   bist-refused      pass, status 0x40000             pass, status 0x40000
   reset             pass, no unknown sample          pass, no unknown sample
   bad-expect        caught                           not run
   bad-reset         caught (``tdo`` unknown)         not run
   bad-reset-values  caught                           not run
   bad-refused       caught                           not run
   ================  ===============================  ===============================

On T17a all 104 latches reach one scan input each and nothing else, and in
all nine runs every watched flop had SE at 0 on every edge, from 79,996 edges
in the reset run to 820,322 in bist-test-mode. The lockup check was added
later than the other checks and first ran on the routed top of run T11
(``6_final.v``, SHA-256 beginning 1e435f354a26) with the same routed bank, at
commit 537ef5b. There all 124 latches passed in the same way, from 113,969
edges in the reset run to 957,402 in bist-test-mode. Two bad inputs, in copies
that were not kept, made it fail:

.. table:: Bad inputs to the lockup check

   ============================================  ==================================================
   Input                                         Caught as
   ============================================  ==================================================
   ``scan_en`` held at 1 in the reset run        all 124 watched flops take their scan input, the
                                                 first at cycle 0
   the D pin of ``u_writer.aw_count_q[0]``       the trace stops: ``scan_lockup_0_out_q`` reaches
   fed from ``scan_lockup_0_out``                that flop's D pin
   ============================================  ==================================================

On an earlier routed top, bist-fault also found a fault planted in bank 0's tag
SRAM, bank 3's tag SRAM, bank 7's data SRAM, bank 6's tag SRAM at its last
word and bit (address 63, bit 255) and bank 1's data SRAM at its last word and
bit (address 255, bit 127), each with exactly its own fail bit set.

The RTL runs first failed in the simulator, although the bench's own checks
passed. At the first ``clk`` edge each bank's reset was still unknown, because
it comes from a register that is loaded only on that edge, and a disable
condition on an unknown reset does not disable, so 200 assertions fired. The
assertions now stay off until the reset reads exactly 1 (commit 5197fe4).

The sign-off command's gate-level runs start the top's netlist from random
register values, with the banks as RTL. There the bank's reset can read 1 over
state that no reset has cleared, or fall for a single cycle, which clears the
in-flight counts but not the early read taken from them, so the count check
fired at the first edges. Each bank assertion now also waits until its reset
has been low on two edges in a row.

These are not verified by the netlist runs:

* The SRAM models are behavioural, so the runs check the BIST controller, the
  broadcast, the wrappers' compare and the path of the fail bits to the TAP in
  gates, not the memory arrays. The fault hook gives one stuck-at-1 read bit
  only, so stuck-at-0, coupling and address faults are not shown to be found.
* Timing is not simulated. No SDF is annotated.
* Outputs are sampled on falling ``clk`` edges only, so a short unknown between
  two samples would not be seen.
* Without ``trst_n``, five TCK cycles with TMS high do not bring the TAP out of
  the unknown state in the four-state netlist (IDCODE reads all unknown in
  bad-reset). A real TAP reaches Test-Logic-Reset from any state in five such
  cycles, so this is pessimism of the simulation, but no run shows the TAP
  leaving an unknown state without ``trst_n``.
* The bench runs in the project's simulator only, not in Verilator.
* The lockup check watches SE on the functional, BIST and reset runs, where the
  bench itself holds ``scan_en`` low. It shows that the netlist carries that
  value to every flop behind a latch, not that a tester keeps it low. No
  capture is simulated, and without delays a glitch on SE is not seen.

Not verified
============

* The tag clear is not seen at the pins. ``+test=invalidate`` places it between
  the end of the drain and 67 cycles before ``tri_in_ready`` rises, and checks
  it through each vertex's misses. The exactly-once check counts a miss in the
  epoch in which it is dispatched, so a lookup of the old contents that found
  an early clear and was dispatched after the rise is left to the older
  reference checks, and the check has not been seen to fail.
* A mixed configuration word after a fabric reset cannot appear in a
  zero-delay simulation. The fix is structural, and the sign-off crossing
  check, which has not been run yet, judges the qualified handshake.
* The count sweep holds every set of every bank behind the binner, but gives
  seven lookups in flight and the held round, in which counts step down from
  two or more while every way is held, to each set in one bank only.
* The written bit of the pending-miss entries and its same-cycle term cannot be
  tested from the pins, because the top never lets a release overtake its
  position. The RTL's bit is not tested at all. The tag pipeline model checks
  the rule on its own abstraction, with releases sent ahead of positions.
* Replay timing is checked in one case only, the misses that follow the fifth
  miss into one set in ``+test=exhaustion``, which must be dispatched within
  12 cycles of it once it has taken its way. That check has not been seen to
  fail on a bad input, and a fault that slows reissue passes it.
* A lost reset of ``res_valid`` in a single bank passes the short core resets
  unless that bank sends a result in the cycle before its reset.
* The twelve runs took 44.2 s in the bench check of ``make ci`` at commit
  586a8eb, over the 40 s that the sign-off command asks for, on a machine that
  the check shared with other work. The same runs took 33.9 s at commit
  edf9506 on a lighter load, and the fabric reset added since then costs 340
  core cycles.
* Gate-level simulation of the bench's own runs comes with the routed design.
  The scan shift and capture simulations are described in *Kantele-VCache
  test*.
