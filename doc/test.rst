=====================
Kantele-VCache test
=====================

Kantele-VCache is tested in production through full scan and memory BIST.
Every flop of the top and of the eight bank partitions is a scan flop, apart
from the TAP and the reset synchronizers, and the scan flops are stitched into
40 chains, one for each tester channel.
Each top chain runs through one of the five chains of one partition. The 16
SRAM macros are not scanned. They are tested by the MBIST controller at the
top, which you start and read through the JTAG TAP.

The functional ports and the TAP's registers are specified in
*Kantele-VCache interface*, and the test structures in *Kantele-VCache
specification*, section *Modes and test*. The figures here are read from the
final netlists, those of run T18h for the top and run B12 for the partition,
which is B7's layout (*Top BIST launch mend* and *Bank back end*), unless a
run is named.

Test ports
==========

.. table:: Test ports of ``vcache``

   =============  ===  =====  =========================================================
   Port           Dir  Width  Use in test
   =============  ===  =====  =========================================================
   ``test_mode``  in   1      opens every clock gate and passes ``rst_n`` and
                              ``hresetn`` around their reset synchronizers
   ``scan_en``    in   1      selects the scan input of every scan flop
   ``scan_in``    in   40     chain inputs, bit ``i`` feeds chain ``i``
   ``scan_out``   out  40     chain outputs, bit ``i`` ends chain ``i``
   ``clk``        in   1      core clock, the shift clock in shift
   ``hclk``       in   1      fabric clock, driven with ``clk`` in shift
   ``tck``        in   1      TAP clock, also clocks eight scan flops (see `Shift`_)
   ``tms``        in   1      TAP mode select
   ``tdi``        in   1      TAP data in
   ``tdo``        out  1      TAP data out, changes on the falling edge of ``tck``
   ``trst_n``     in   1      TAP reset, active low, acts with ``tck`` stopped
   ``rst_n``      in   1      core reset, active low
   ``hresetn``    in   1      fabric reset, active low
   =============  ===  =====  =========================================================

Each bank partition has its own ``test_mode``, ``scan_en``, ``scan_in[4:0]``
and ``scan_out[4:0]`` pins, which only the top drives.

Modes
=====

.. table:: Modes

   =======  ==============  ==============  =============  ===========  ==========================
   Mode     ``clk``         ``hclk``        ``test_mode``  ``scan_en``  Use
   =======  ==============  ==============  =============  ===========  ==========================
   func     1.1 GHz         533 MHz         0              0            normal operation
   shift    100 MHz         with ``clk``    1              1            loading and unloading the
                                                                        chains
   capture  1.1 GHz         533 MHz         1              0            at-speed capture
   bist     1.1 GHz         533 MHz         0 or 1         0            memory BIST through the TAP
   =======  ==============  ==============  =============  ===========  ==========================

Shift
-----

In shift you hold ``test_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` high
and drive ``clk`` and ``hclk`` from one tester source, in phase, at 100 MHz.
A chain moves one bit on each rising edge. The shift constraints give each
scan port 40% of the 10 ns period outside the block. Change ``scan_in``
between a rising edge and 4 ns after it, and the next rising edge takes it.
Strobe ``scan_out`` from 6 ns after a rising edge up to the next one.
Sign-off times shift with these budgets. Every shift item of run T11 passed,
and the sign-off command's slack check of run T14f met shift at SS and TT
(*Top clock tree*). The sign-off command's whole runs of T18a and T18g met
shift in every corner (*Top sign-off*).

Chains 15 to 18 also hold the eight flops of the BIST status synchronizer
(``u_control.u_bist_sync.u_status_sync``), which run on ``tck``. ``tck`` is
therefore one of the scan clocks, and you drive it with ``clk`` and ``hclk``
from the same source in shift. The shift constraints time it at 10 ns with the
other two. Driven at 50 MHz instead, these four chains lose about half of their
bits (run S21 on T16a below).

Hold ``trst_n`` low through scan test. The TAP is not scanned, and in
Test-Logic-Reset its outputs into the core stay constant, so no BIST start or
skip bit can reach a captured state.

Capture
-------

For a capture you hold ``test_mode`` high, so every clock gate stays open,
keep ``rst_n`` and ``hresetn`` high and ``trst_n`` low, and bring ``scan_en``
low for the capture pulse. Sign-off times capture at speed, with ``clk`` at
1.1 GHz and ``hclk`` at 533 MHz. The flow's own timing of run T18h is given in
*Top BIST launch mend*. The flat timing check of T18h passed capture at SS and
FF, with hold +10.0 ps at FF, and the sign-off command's whole runs of T18a
and T18g met capture at SS, TT and FF (*Top sign-off*).

The constraints hold ``scan_en`` constant within each mode, so its change
between shift and capture is not timed. Change it only while the clocks are
low, at least half a shift period before the next rising edge, as the capture
simulation does.

``clk``, ``hclk`` and ``tck`` are asynchronous in capture, and the paths
between them are bounded, not timed as synchronous paths. Give a capture pulse
to ``clk`` alone and hold ``hclk`` and ``tck`` low for it, so that every
crossing into ``clk`` is launched by the last shift edge. The 372 flops on
``hclk`` and ``tck`` then keep their loaded bits. A capture on ``hclk`` has not
been simulated.

Capture power
-------------

The power grid and the bumps were sized for capture, where both levels
together must keep their static drop within 3% of the supply on each rail
(*Kantele-VCache specification*, section *IR drop budget*). The case assumes
every clock gate open and every flop toggling with a probability of 0.5 in
each 0.909 ns cycle. The capture simulation changed 40% to 43% of the flops
in each pattern (run C10), so random fill stays below that case, but a pattern
that toggles more than half of the flops goes beyond what the grid was checked
for.

.. table:: Capture-case power and drop at SS, 0.63 V (runs B12 and T18h, ``make capture-ir``)

   ============================  ============  ============  ============
   Level                         Power         VDD drop      VSS drop
   ============================  ============  ============  ============
   Partition, each               34.3 mW       0.497%        0.529%
   Top, with its eight banks     412.0 mW      2.016%        2.143%
   Both levels together                        2.513%        2.671%
   ============================  ============  ============  ============

The partition's power is 29.8 mW of cells and 4.5 mW of SRAMs, and the top's
is 137.6 mW of its own cells and 274.4 mW of the banks. Both rails are within
the 3% limit, so ``make capture-ir`` passes on T18h. Its M8 and M9 carry five
straps of each rail between the bump rows and columns (*Top BIST launch
mend*), and the worst point on both rails lies at the root buffers of the
return buffers' gated clock trees, under the hub. Earlier layouts read 3.54%
and 4.58% (T11), 3.23% and 3.66% (T13h), 3.26% and 3.93% (T14h), 2.86% and
3.05% (T16a), 2.62% and 2.88% (T17a), 2.81% and 3.10% (T18a) and 2.85% and
3.05% (T18d, the last two on T16a's grid).

Resets in test
--------------

Outside test, ``rst_n`` and ``hresetn`` are released through a two-stage
synchronizer in their own domain. With ``test_mode`` high each synchronizer
passes its reset pin straight through, so the tester controls both resets
directly. ``trst_n`` clears and releases the TAP's flops directly. Only the
eight ``tck`` flops of the BIST status synchronizer take it through a
synchronizer, which ``test_mode`` bypasses too. Every other flop with a reset has a
synchronous one, which acts only on a capture edge, so a reset pin never
disturbs a shift.

What is not scanned
-------------------

Every ``DFFHQN`` flop was swapped for the ``SDFH`` flop of the same drive.
The 54 flops with an asynchronous set or reset (``DFFASRHQNx1``) have no scan
twin in ASAP7 and stay out of the chains.

.. table:: Flops outside the chains

   ==========================================  =====  ===================================
   Flops                                       Count  Reason
   ==========================================  =====  ===================================
   TAP state, instruction, data, control and   48     IEEE 1149.1 needs ``trst_n`` to act
   ``tdo``                                            with ``tck`` stopped, and the TAP
                                                      must keep control during test
   Reset synchronizers of ``clk``, ``hclk``    6      asynchronous reset, bypassed by
   and ``tck``                                        ``test_mode``
   ==========================================  =====  ===================================

Scan chains
===========

A bank partition has five chains. Its core is cut into five vertical stripes
of equal flop count, west to east, and each chain runs down the west half of
its stripe and back up the east half, row by row. A synchronizer's second
stage always follows its first stage.

.. table:: Bank chains (run B7)

   =====  ======  ========  ===========================================================
   Chain  Length  Inverted  Main units
   =====  ======  ========  ===========================================================
   0      1,591   yes       result queue, data path, pending table
   1      1,591   yes       result queue, pending table, miss queue, data path
   2      1,590   no        miss queue, pending table, result queue, in-flight counts,
                            tag pipeline
   3      1,590   no        in-flight counts, tag pipeline, miss queue, replay queue,
                            request FIFO
   4      1,590   no        in-flight counts, request FIFO, tag pipeline, replay queue,
                            miss queue
   =====  ======  ========  ===========================================================

Top chain ``i`` starts on a ``clk`` flop near ``scan_in[i]`` and runs through
about one fortieth of the top's flops. It then passes through chain ``i % 5``
of partition ``i / 5`` and ends on a ``clk`` flop near ``scan_out[i]``. The
top's flops are cut into eight parts by x position, one for each bank column,
and each part into five segments. A segment holds half of its ``clk`` flops,
then its ``hclk`` and ``tck`` flops, then the rest of its ``clk`` flops.

A lockup latch (``DLLx1_ASAP7_75t_R``, which the flow's repair can resize,
though it resized none in T18h) is placed wherever a chain passes from one
clock tree to another. Each chain has one at the entry of its partition and
one at the exit. A chain that holds ``hclk`` flops has two more, one into that
domain and one out of it. Chains 15 to 18 hold the ``tck`` flops right after
their ``hclk`` flops and have three more: ``clk`` to ``hclk``, ``hclk`` to
``tck`` and ``tck`` to ``clk``. The latch is clocked by the launching side and is open while that clock is
low, so it adds no cycle to the chain.

.. table:: Lockup latches of the top (run T18h)

   ===================================  =====  ========================================
   Trees joined                         Count  Chains
   ===================================  =====  ========================================
   ``clk`` to partition ``clk``         40     every chain, at the partition's
                                               ``scan_in``
   partition ``clk`` to ``clk``         40     every chain, at the partition's
                                               ``scan_out``
   ``clk`` to ``hclk``                  15     10 to 19 and 35 to 39
   ``hclk`` to ``clk``                  11     10 to 14, 19 and 35 to 39
   ``hclk`` to ``tck``                  4      15 to 18
   ``tck`` to ``clk``                   4      the same
   ===================================  =====  ========================================

The chain order of the final top is in ``doc/scan_chains.csv``, one row for
each segment in shift order from ``scan_in[i]``: a run of flops on one tree
with its first and last flop, a lockup latch with the trees it joins, or the
partition's chain. ``make scan-order`` writes it from the top's and the
partition's final netlists with ``checks/scan_order.py``, so that it follows
a new layout. The order of every single flop is written by the capture
simulation (see `Capture simulation`_).

The SDFH flop has only an inverted output, so every flop inverts its bit. A
chain's output is its input delayed by the chain's length in cycles, and
inverted when the length is odd. The bit that ends in the ``k``-th flop from
``scan_in`` is stored inverted ``k - 1`` times.

.. table:: Top chains (run T18h)

   =====  ===================  =========  ===============  ======  =======  ======================  ========
   Chain  Partition chain      Top flops  Partition flops  Length  Lockups  Not on ``clk``          Inverted
   =====  ===================  =========  ===============  ======  =======  ======================  ========
   0      ``u_bank0`` chain 0  522        1,591            2,113   2                                yes
   1      ``u_bank0`` chain 1  522        1,591            2,113   2                                yes
   2      ``u_bank0`` chain 2  521        1,590            2,111   2                                yes
   3      ``u_bank0`` chain 3  522        1,590            2,112   2                                no
   4      ``u_bank0`` chain 4  522        1,590            2,112   2                                no
   5      ``u_bank1`` chain 0  522        1,591            2,113   2                                yes
   6      ``u_bank1`` chain 1  522        1,591            2,113   2                                yes
   7      ``u_bank1`` chain 2  521        1,590            2,111   2                                yes
   8      ``u_bank1`` chain 3  522        1,590            2,112   2                                no
   9      ``u_bank1`` chain 4  522        1,590            2,112   2                                no
   10     ``u_bank2`` chain 0  522        1,591            2,113   4        55 ``hclk``             yes
   11     ``u_bank2`` chain 1  521        1,591            2,112   4        54 ``hclk``             no
   12     ``u_bank2`` chain 2  523        1,590            2,113   4        55 ``hclk``             yes
   13     ``u_bank2`` chain 3  521        1,590            2,111   4        54 ``hclk``             yes
   14     ``u_bank2`` chain 4  522        1,590            2,112   4        55 ``hclk``             no
   15     ``u_bank3`` chain 0  522        1,591            2,113   5        3 ``hclk``, 2 ``tck``   yes
   16     ``u_bank3`` chain 1  523        1,591            2,114   5        4 ``hclk``, 2 ``tck``   no
   17     ``u_bank3`` chain 2  521        1,590            2,111   5        3 ``hclk``, 2 ``tck``   yes
   18     ``u_bank3`` chain 3  523        1,590            2,113   5        4 ``hclk``, 2 ``tck``   yes
   19     ``u_bank3`` chain 4  520        1,590            2,110   4        3 ``hclk``              no
   20     ``u_bank4`` chain 0  522        1,591            2,113   2                                yes
   21     ``u_bank4`` chain 1  521        1,591            2,112   2                                no
   22     ``u_bank4`` chain 2  522        1,590            2,112   2                                no
   23     ``u_bank4`` chain 3  521        1,590            2,111   2                                yes
   24     ``u_bank4`` chain 4  522        1,590            2,112   2                                no
   25     ``u_bank5`` chain 0  522        1,591            2,113   2                                yes
   26     ``u_bank5`` chain 1  522        1,591            2,113   2                                yes
   27     ``u_bank5`` chain 2  521        1,590            2,111   2                                yes
   28     ``u_bank5`` chain 3  522        1,590            2,112   2                                no
   29     ``u_bank5`` chain 4  522        1,590            2,112   2                                no
   30     ``u_bank6`` chain 0  522        1,591            2,113   2                                yes
   31     ``u_bank6`` chain 1  522        1,591            2,113   2                                yes
   32     ``u_bank6`` chain 2  521        1,590            2,111   2                                yes
   33     ``u_bank6`` chain 3  522        1,590            2,112   2                                no
   34     ``u_bank6`` chain 4  522        1,590            2,112   2                                no
   35     ``u_bank7`` chain 0  522        1,591            2,113   4        15 ``hclk``             yes
   36     ``u_bank7`` chain 1  522        1,591            2,113   4        15 ``hclk``             yes
   37     ``u_bank7`` chain 2  521        1,590            2,111   4        14 ``hclk``             yes
   38     ``u_bank7`` chain 3  522        1,590            2,112   4        15 ``hclk``             no
   39     ``u_bank7`` chain 4  522        1,590            2,112   4        15 ``hclk``             no
   =====  ===================  =========  ===============  ======  =======  ======================  ========

In all, the chains hold 84,487 flops, of which 20,871 are at the top (20,499
on ``clk``, 364 on ``hclk`` and 8 on ``tck``) and 7,952 in each partition. The
chains are 2,110 to 2,114 flops long, against a mean of 2,112.2, so the
longest needs 2,114 shift cycles (21.1 us at 100 MHz) for one load. There are
114 lockup latches.

Memory BIST through the TAP
===========================

The TAP's state machine, instruction register and ``tdo`` timing follow IEEE
1149.1. It has no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are
not provided. The instruction register is 4 bits long and captures 4'b0001. After ``trst_n`` it sits in Test-Logic-Reset with ``IDCODE``
selected. Every code that the table does not list selects ``BYPASS``. Drive
``tck`` at 50 MHz or less, the rate that the constraints time outside shift,
and run ``clk`` at 1.1 GHz and ``hclk`` at 533 MHz.

.. table:: TAP instructions

   ================  =========  ======  ============================================
   Instruction       Code       Length  Data register
   ================  =========  ======  ============================================
   ``IDCODE``        4'b0010    32      0x14B5_6001
   ``MBIST_CTRL``    4'b1000    3       [0] start, [1] skip the solid background,
                                        [2] skip the checkerboard background
   ``MBIST_STATUS``  4'b1001    19      [15:0] fail bits, bank 0 tag in bit 0 to
                                        bank 7 data in bit 15, [16] done, [17]
                                        running, [18] refused
   ``BYPASS``        all other  1       captures 0
   ================  =========  ======  ============================================

To run a BIST you follow these steps:

1. Reset the TAP with ``trst_n``, holding ``tms`` high while ``trst_n`` rises.
2. Load ``MBIST_CTRL`` into the instruction register.
3. Shift 3'b001 into the data register and pass Update-DR. A start is taken
   at any time while ``test_mode`` is high, and a run taken during a tag clear
   begins when the clear ends. With ``test_mode`` low it is taken only while
   ``CTRL.enable`` is 0 and ``STATUS[0]`` is 1.
4. Wait for the run. From the falling ``tck`` edge in Update-DR to done, a run
   of both backgrounds takes 5,143 or 5,144 ``clk`` cycles, about 4.7 us at
   1.1 GHz, and a run of one background 2,583 or 2,584. These counts follow
   from the RTL: the start synchronizer and the accept take the third
   ``clk`` edge after the update, the preamble four edges, each background
   2,560 March operations and the drain 17 edges. ``STATUS[2]`` shows the
   end within 32 ``hclk`` cycles after done, and the netlist simulation
   counts 5,149 cycles to that point (*Kantele-VCache verification*,
   section *Netlist simulation*).
5. Load ``MBIST_STATUS`` and read its 19 bits. Bit 16 must be 1 and bits 15 to
   0 must be 0. Bit 18 set means that the start was refused. If bit 16 is
   still 0, read again.

Fail bit ``2b`` belongs to bank ``b``'s tag SRAM and bit ``2b + 1`` to its
data SRAM. On T18h's netlists, a run with every macro good reads 0x10000, and a
run with one read bit of bank 5's data SRAM stuck at 1 reads 0x10800, which is
bit 11.

The fail bits read 0 until done is set, and stay until the next start is
taken or a core reset. During a run ``tri_in_ready`` is low, and every tag is cleared at its
end. *Kantele-VCache interface*, section *JTAG TAP*, gives the full start
rule.

Shift simulation
================

``checks/scan_shift.py`` checks the chains of a netlist in two steps. It first
traces every chain in the netlist itself, from ``scan_in[i]`` through the SI
pins, buffers, inverters and lockup latches to ``scan_out[i]``, and through
the partition's chain where the top's chain enters it. It then shifts a random
bit into every chain at once on each cycle, for twice the longest chain's
length plus 16 cycles, and compares each output with its input, delayed by
the chain's length and inverted where the trace says so.

The check fails on any of these:

* a chain that stops, branches, loops or ends on another output
* a number of chains other than 5 for a partition or 40 for the top
* a scan flop on no chain, or one whose scan enable does not come from
  ``scan_en`` through buffers and an even number of inverters
* a chain more than 5% from the mean length
* a chain that changes clock tree without a lockup latch, or a lockup latch
  not clocked by the launching side
* an output that differs from its input, or is unknown, once the chain has
  been flushed
* a missing netlist or cell model, a simulator that exits with an error, a
  missing result line, or the time-out (7,200 s by default)

The simulation runs in the simulator named in ``tools/``, with the platform's
ASAP7 cell models for the logic and the project's own models for the scan
flops, the lockup latches, the clock gate and the TAP flops. The scan flop and
latch models change their outputs 20 ps after the clock and the other cells
have no delay, so the simulation checks connectivity, order, inversion, the
opened clock gates and the reach of ``scan_en``, but not timing. Shift timing
is checked by sign-off in the shift mode.

You run it with ``make scan-sim-bank``, ``make scan-sim-top`` (the routed
top), ``make scan-sim-top-place`` (the placed top) and ``make scan-sim-faults``,
or from the project's root:

.. code-block:: text

   python3 checks/scan_shift.py top --netlist build/vcache/6_final.v \
     --bank-netlist build/vcache_bank/6_final.v --work build/scan/top [--tck-with-shift]

``--tck-with-shift`` drives ``tck`` with the shift clock, as shift requires,
and the make targets pass it. Without it ``tck`` runs at 50 MHz with
every other rising edge of the shift clock. ``--seed N`` changes the random bits, and
``--trace-only`` stops after the trace and exits with 1, because nothing was simulated. The work folder
gets the generated wrapper, cell models and file list, ``chains.json`` and
``sim.log``.

Results
-------

S26 and S27 read T18h's routed top and the B12 partition in all eight
instances, with seed 1, S24 and S25 read T18a's, and S22 and S23 T17a's
(*Test runs*). The placed top and ``tck`` at 50 MHz were simulated on none of
them, so S20 and S21, on T16a's netlists with two simulator threads, are the
latest runs of those kinds. Times are wall-clock on a shared machine.

.. table:: Shift simulation runs on the final netlists

   ====  ===========  ===========  ======  =============================  ==========
   Run   Top          ``tck``      Chains  Result                         Simulation
   ====  ===========  ===========  ======  =============================  ==========
   S26   none (bank)  not used     5       pass, 3,198 cycles             2 s
   S27   T18h routed  with shift   40      pass, 4,244 cycles             34 s
   S24   none (bank)  not used     5       pass, 3,198 cycles             2 s
   S25   T18a routed  with shift   40      pass, 4,244 cycles             36 s
   S22   none (bank)  not used     5       pass, 3,198 cycles             2 s
   S23   T17a routed  with shift   40      pass, 4,244 cycles             40 s
   S20   T16a placed  with shift   40      pass, 4,244 cycles             99 s
   S21   T16a routed  50 MHz       40      **fail**, chains 15 to 18      118 s
                                           differ in 1,002 to 1,055 of
                                           about 2,131 bits, 36 pass
   ====  ===========  ===========  ======  =============================  ==========

S21 drives ``tck`` at its functional 50 MHz, which is not the shift mode, and
shows what a tester that leaves ``tck`` slow would read. On T17a the capture
comparison C10 found the same chains, flop for flop, in the placed and the
routed top. Runs S18 and S19 on T16a's netlists, S14 to S17 on T14h's, S10 to
S13 on T14f's and S1 to S9 on earlier ones gave the same results on their own
chains.

``checks/scan_shift_faults.py`` shows that the check fails on broken
netlists. It breaks copies of the routed bank, and with ``--top-netlist`` of
the top, and runs the check on each copy. ``make scan-sim-faults`` breaks the
routed partition and the routed top.

.. table:: Broken netlists (``make scan-sim-faults`` on B7 and T17a)

   ================  ==============================================  =====================================
   Fault             Change in the copy                              Reported by the check
   ================  ==============================================  =====================================
   ``stitch``        SI of a flop in the middle of bank chain 2      chain 2 stops after the flop that
                     moved to the output of a flop in chain 3        lost its successor
   ``scan_en``       SE of a flop in the middle of bank chain 1      its scan enable comes from 1'b0
                     tied low
   ``clock_gate``    test enable of a clock gate behind bank chain   chains 0 and 1 differ in 588 and
                     0 tied low                                      679 bits, and are unknown in 302
                                                                     and 250 more
   ``clock_edge``    a flop in the middle of bank chain 3 clocked    chain 3 differs in 808 bits, and
                     on the falling edge                             follows its input after 1,589
                                                                     cycles instead of 1,590
   ``clock``         clock of a flop in bank chain 4 tied low        chain 4 changes clock tree with no
                                                                     lockup latch
   ``count``         six scan ports declared on the bank             6 scan inputs, 5 chains expected
   ``missing``       no netlist                                      missing netlist
   ``lockup_clock``  latch at the entry of ``u_bank0`` clocked by    the latch runs on ``hclk``, launched
                     ``hclk``                                        from ``clk``
   ================  ==============================================  =====================================

All eight faults were caught. The log gives no time for the target on T17a,
and on T16a it took 54 s. The ``clock_gate`` and ``clock_edge`` faults pass
the trace and are caught by the simulation alone.

Capture simulation
==================

``checks/scan_capture.py`` gives the test engineers one capture run that the
clock tree, the repair and the ECO have not changed. It runs the same
sequence on the routed netlists and on the placed netlists before the clock
tree, and requires the same unloaded bits from both. Each side is traced as in
the shift simulation, and both must have the same chains, flop for flop in the
same order. Hold buffers and resizing add cells and change cell types, but
they add or remove no flop, so the chains must agree.

The sequence loads a pseudo-random pattern into every chain (2,114 shift
cycles, seed 1), brings ``scan_en`` low for one rising edge of ``clk`` and
raises it again, and unloads while it loads the next pattern. ``test_mode``
is high throughout, so every clock gate is open, ``rst_n``, ``hresetn`` and
``tms`` are high, ``trst_n`` and every functional input are low, and ``hclk``
and ``tck`` shift with ``clk`` but stay low for the capture pulse. The
simulation has no cell delays, so it checks the captured logic, not timing.

The SRAMs are replaced by black boxes whose read data is unknown for the
whole run, because a tester cannot know their contents. The flops that take
the read data capture an unknown bit, which the comparison accepts only where
the other netlist has one too, and which a tester must mask. These are the
384 ``read_data`` flops of the two BIST checks in each partition, 3,072 bits
of every pattern at the top, and no other flop captures an unknown bit. No
other input is left unknown, every scan flop is loaded before the first
capture, and the flops outside the chains are the TAP's, held in reset by
``trst_n``, and the reset synchronizers', which ``test_mode`` bypasses.

The check fails on any of these:

* a missing netlist, a simulator error, a time-out, a missing ``CAPTURE DONE``
  line or an unload file with a missing, doubled or unparsed line
* chains that differ between the two netlists
* a load that differs between the two runs, or any unloaded bit, unknown bits
  included, that differs
* a run in which the capture pulse changed no unloaded bit, or every bit is
  unknown

You run it with ``make scan-capture-top`` (``make scan-capture-bank`` for the
partition alone, routed against placed). ``CAPTURE_PATTERNS`` sets the number
of patterns (6). The work folder ``build/scan/capture_top/`` holds, for each
side, ``unload.txt`` with one line for each pattern, chain and direction
(``PATTERN CHAIN load BITS`` in shift order, ``PATTERN CHAIN unload BITS`` from
``scan_out`` first), and ``order.json`` with every chain's flops from
``scan_in``. The ``k``-th unloaded bit of a chain comes from its ``k``-th flop
counted back from ``scan_out``. The log counts, for each pattern, the bits
that the capture changed against a plain shift.

.. table:: Capture runs on the final netlists (seed 1, six patterns)

   ====  ==============================  =========  =======  ========  ======  ======
   Run   Routed against placed           Bits       Unknown  Changed   Result  Time
   ====  ==============================  =========  =======  ========  ======  ======
   C13   B12 partition alone             47,712     2,304    19,156    pass    11 s
   C14   T18h top with B12 partitions    506,922    18,432   209,463   pass    221 s
   C11   B10 partition alone             47,712     2,304    19,156    pass    8 s
   C12   T18a top with B10 partitions    506,922    18,432   209,370   pass    213 s
   C9    B7 partition alone              47,712     2,304    19,156    pass    11 s
   C10   T17a top with the B7 partition  506,922    18,432   211,025   pass    235 s
   ====  ==============================  =========  =======  ========  ======  ======

In C14 the placed side is T18h's placed top with the partition's placed
netlist, so neither level's clock tree, repair or ECO is in the reference. The
capture changed 41.3% of the unloaded bits (41.3% in C12 on T18a and 41.6% in
C10 on T17a). C7 and C8 on T16a's top, C5 and C6 on T14h's, C3 and C4 on
T14f's, and C1 and C2 on T11's passed as well. ``make scan-capture-faults``
shows that the comparison fails on bad inputs. Make runs C10 first, as the
target's prerequisite, and the target then makes two more comparisons against
C10's placed run.

.. table:: Bad inputs of the capture comparison (``make scan-capture-faults`` on T17a)

   ========  ==============================================  ==========================================
   Input     Change                                          Reported
   ========  ==============================================  ==========================================
   ``flip``  bit 0 of chain 0 in pattern 0 flipped in the    pattern 0, chain 0: 1 of 2,113 bits
             placed run's unload                             differs, bit 0
                                                             (``u_control.u_event_counters.lookups[29]``)
   ``cell``  the inverter before ``u_input.hashed_q[131]``   chain 1 differs in bit 1,990
             made a buffer (``INVx1`` to ``BUFx2``) in a     (``u_input.hashed_q[131]``) in each of
             copy of the routed top                          the six patterns
   ========  ==============================================  ==========================================

Both were caught. The flipped bit took 9 s and the changed copy 173 s, by
the target's own logs. The make call's log gives no total for the target.

What the simulations do not cover
=================================

* Timing. The models have no cell delays, so hold at the lockup latches, the
  latch polarity and at-speed capture are left to sign-off, and the switch of
  ``scan_en`` is not timed at all.
* Fault coverage. The capture patterns are random, not from ATPG, and no fault
  coverage has been measured.
* A capture on ``hclk`` or ``tck``, and launch and capture pulse pairs.
* The paths from the SRAMs' read data, which are masked. The SRAMs are
  tested by BIST, whose runs use behavioural SRAM models (*Kantele-VCache
  verification*, section *Netlist simulation*).
* Seeds other than 1, which were not run.
