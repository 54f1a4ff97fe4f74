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
ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. You run all
twelve with ``tb/run.sh``, or one by name. Set ``BUILD_DIR`` to build
somewhere other than ``build/tb/sim``.

.. table:: Runs (times from the bench check of ``signoff run signoff/vcache.toml --only bench,mutants -j 4`` on the RTL of commit dae0afa)

   ================  ===========================================================  ============  =======
   Run               What it shows                                                Review rows   Time
   ================  ===========================================================  ============  =======
   workload          grid mesh, 0.55 new vertices a triangle; prints              R13, R21      1.3 s
                     ``FIGURE triangles_per_cycle``; outputs against the
                     reference model's case files
   latency           worst all-hit latency over all 512 bank patterns, equal      R4, R12       3.2 s
                     indices in every position; prints
                     ``FIGURE hit_latency_cycles``
   eviction          victims chosen while other ways are held by triangles in     R14           5.3 s
                     flight, and the count sweep of every set and way
   exhaustion        five draws on index 0, a fifth miss into four pending ways,  R1, R18, R20  2.6 s
                     all 21 pending entries of every bank taken at once, a
                     result queue full of hits
   conflicts         two or three vertices in one bank, equal indices             R2            1.3 s
   backpressure      every port stalled, exactly 136 triangles taken with the     R5, R6, R18   2.5 s
                     binner held, fast write responses, a release storm
   axi_error         SLVERR and DECERR, ``AXI_ERR`` capture and clear                            0.5 s
   registers         every register, ERROR responses, a ``PB_BASE`` whose         R17           2.4 s
                     addresses carry across every block of the writer's adder,
                     ``NEXT_REF`` under traffic, a fabric reset alone in traffic
   invalidate        three invalidates under traffic                                             1.5 s
   draws             32,776 draws across the sequence's wrap, successive draws    R3, R15       15.7 s
                     with one ID told apart by ``tri_in_first``
   resets            each reset alone in traffic with an access in the first      R7, R8, R16,  1.6 s
                     cycle after it; a core reset with triangles held on the      R19
                     output and misses held on dispatch
   bist              TAP reset with TCK stopped, Pause-IR walks and skipped       R9            7.9 s
                     shifts, a start refused in traffic, a passing March C- run,
                     one faulty data SRAM reported
   ================  ===========================================================  ============  =======

The twelve runs take 108,862 core cycles in that check. Before the count sweep,
the Pause-IR walks and the carrying ``PB_BASE`` were added they took 100,485
(``tb/run.sh`` on the bench of commit dae0afa). On the
loaded build machine of that check they took 45.8 s together, which is over the
40 s that the sign-off command asks for. The check still passes and notes that
mutants and gate-level simulation will be slow. The draws run alone takes a
third of the time.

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

Each of the six count mutants named under `Mutants`_, planted in a copy of the
RTL, makes ``+test=eviction`` fail. So do a ``PAUSE_IR`` state that leaves for
``SHIFT_IR`` on ``+test=bist``, and a writer address that drops the carry
between blocks on ``+test=registers``.

Mutants
=======

The sign-off command's mutant check runs in CI. It draws the bank partition's
mutants from the bank's own RTL and judges them with the top's bench and its
twelve runs, so a mutant of the bank's draw is present in all eight instances.
The top's draw takes its mutants from the whole top, and a mutant there sits in
one instance only.

.. table:: Mutants caught (RTL of commit dae0afa)

   ========================  ===========  ===============  ==============
   Draw                      Bar          Earlier bench    This bench
   ========================  ===========  ===============  ==============
   bank, all modules         26 of 30     21               27
   bank, control logic       14 of 20     19               19
   top, all modules          26 of 30     26               26
   top, control logic        14 of 20     19               19
   ========================  ===========  ===============  ==============

The bank's figures come from ``signoff run signoff/vcache_bank.toml --only
mutants -j 4`` and the top's from ``signoff run signoff/vcache.toml --only
bench,mutants -j 4``. The earlier bank figures were taken on the bench of
commit dae0afa and the earlier top figures on commit 7fe7e49. In the bank's
draw the count sweep catches the six mutants that survived before, in the
counts of set 59 way 2, set 34 ways 1 and 2, set 49 way 2, set 9 way 3 and set
27 way 3. One further mutant there, the gate enable of set 52's counts held
open, was proved equivalent. The top's draw is unchanged and still meets both
bars. These survive:

.. table:: Surviving mutants

   ===========================================  ===============================================
   Place                                        Reason
   ===========================================  ===============================================
   bank, pending table, the condition that      The written bit matters only if an entry's
   sets entry 14's written bit inverted         release is written before its position. At the
                                                bank a position is written two cycles after
                                                ``pos_valid``, and a release's tag write comes
                                                at least six cycles after ``rel_valid``. The
                                                writer sends every position before the write
                                                that carries it can be answered, so no input at
                                                the top's pins can show the fault.
   bank, pending table, entry 1 ready without   For the same reason. The term counts only when
   the position written in the same cycle       the position is written in the cycle in which
                                                the release is already done.
   bank, tag pipeline, issue allowed during     The top sends ``clear_req`` only after draining
   the tag clear                                the block and keeps the hub closed until every
                                                bank raises ``bank_ready``, so nothing waits to
                                                issue while a bank clears.
   bank, replay queue, the waiting bit set      Only the first waiting lookup is reissued after
   when no lookup fails (control)               each retry event. Each reissued lookup makes a
                                                later retry event of its own, its result leaving
                                                or its release being written, so the queue still
                                                empties and only timing changes. No run measures
                                                replay timing.
   top, bank 2's in-flight count of set 39      The fault clears that count whenever another
   way 0, hold term inverted                    way of the set is looked up, so it reads zero
                                                while results are still in flight. Only the held
                                                round shows an early zero, and it holds set 39
                                                in bank 7 alone. Holding every set of every bank
                                                would take 64 rounds of about 250 cycles.
   top, bank 0's pending table, entry match in  A busy entry's last-result slot always holds its
   the free condition stuck at 1                own result, so the match cannot differ. The
                                                prover did not finish.
   top, bank 2's data path, lost reset of       It differs only in the second cycle of a core
   ``res_valid``                                reset, when the return buffer is itself in
                                                reset.
   top, configuration crossing, lost reset of   The value is loaded in the same cycle as
   the core's ``PB_BASE``                       ``cfg_valid``, and nothing reads it before that.
   top, bank 3's miss queue, ``full`` stuck at  Unreachable. Two entries are always held at the
   0 (control)                                  top by the miss credits, so at most 19 misses
                                                wait.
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
   top     commit dae0afa  1,081 of 1,087 (99.4%)    551 of 564 (97.7%)
   top     this bench      1,083 of 1,087 (99.6%)    561 of 564 (99.5%)
   bank    commit dae0afa  327 of 327 (100%)         178 of 178 (100%)
   bank    this bench      327 of 327 (100%)         178 of 178 (100%)
   ======  ==============  ========================  ======================

The figures come from ``signoff run signoff/vcache.toml --only coverage -j 4``
and ``signoff run signoff/vcache_bank.toml --only coverage -j 4``, on the RTL
of commit dae0afa. These points of the top are still not reached:

.. table:: Points that no run reaches

   ==================================  ============================================================
   Place                               What would reach it
   ==================================  ============================================================
   ``vcache_mbist.sv`` lines 106-108   a BIST start that skips both backgrounds
   ``vcache_reset_sync.sv`` line 24    ``test_mode`` high, which only the scan simulation drives
   ``vcache_sequencer.sv`` line 72     an invalidate, or the end of a BIST run, before the first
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

The netlist figures come from ``make netlist-sim`` on the final top of run T11
(``6_final.v``, SHA-256 beginning 1e435f354a26) with the routed bank
(``6_final.v``, 226f81630f53) in all eight instances. The routed top of run T8
(941c726b064a) gave the same figures. The RTL figures come from
``DESIGN=rtl tb/run_netlist.sh`` with every run named, at commit 9e4d822. The
BIST time is counted from the update of ``MBIST_CTRL`` to ``STATUS[2]`` reading
0 over AHB, and so includes the crossings and the status transfer. A run took
1 to 30 s of wall time, with other jobs sharing the machine.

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

The lockup check was added later and ran on the routed top of run T11
(``6_final.v``, SHA-256 beginning 1e435f354a26) with the same routed bank, at
commit 537ef5b. All 124 latches reach one scan input each and nothing else, and
in all nine runs every watched flop had SE at 0 on every edge, from 113,969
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

* ``+test=invalidate`` places the tag clear from the pins, since it cannot be
  seen there: no earlier than 67 cycles before ``tri_in_ready`` rises. A
  triangle from before the pause that is looked up after the clear is caught
  only if it takes a second reference, is still in flight at the rise, or
  dispatches its miss inside those 67 cycles.
* A mixed configuration word after a fabric reset cannot appear in a
  zero-delay simulation. The fix is structural, and the sign-off crossing
  check, which has not been run yet, judges the qualified handshake.
* The count sweep fills and replaces every set and way of every bank, but
  gives seven lookups in flight and a held round to each set in one bank only.
  A count that reads zero too early in a single instance passes unless that
  set is held in that bank, as the top's surviving mutant in bank 2 shows.
* The written bit of the pending-miss entries and its same-cycle term cannot be
  tested from the pins, because the top never lets a release overtake its
  position. The RTL's bit is not tested at all. The tag pipeline model checks
  the rule on its own abstraction, with releases sent ahead of positions.
* No run measures how quickly the replay queue reissues, so a fault that only
  slows reissue passes.
* The twelve runs take longer than the 40 s that the sign-off command asks for
  on a loaded machine.
* Gate-level simulation of the bench's own runs comes with the routed design.
  The scan shift and capture simulations are described in *Kantele-VCache
  test*.
* All runs use one seed.
