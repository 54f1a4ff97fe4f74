=====================
Kantele-VCache test
=====================

Kantele-VCache is tested in production through full scan and memory BIST.
Every flop of the top and of the eight bank partitions is a scan flop, apart
from the TAP and the reset synchronizers, and the scan flops are stitched into
40 chains, one for each tester channel.
Each top chain runs through one of the five chains of one partition. The 16
SRAM macros are not scanned. They are tested by the MBIST controller at the
top, which you start and read through the IEEE 1149.1 TAP.

The functional ports and the TAP's registers are specified in
*Kantele-VCache interface*, and the test structures in *Kantele-VCache
specification*, section *Modes and test*. The figures here are read from the
netlists.

Test ports
==========

.. table:: Test ports of ``vcache``

   =============  ===  =====  =========================================================
   Port           Dir  Width  Use in test
   =============  ===  =====  =========================================================
   ``test_mode``  in   1      opens every clock gate and passes ``rst_n``, ``hresetn``
                              and ``trst_n`` around their reset synchronizers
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
The shift constraints time every scan port at 40% of the 10 ns period and hold
both resets released. A chain moves one bit on each rising edge.

Chains 20 to 23 also hold the eight flops of the BIST status synchronizer
(``u_control.u_bist_sync.u_status_sync``), which run on ``tck``. ``tck`` is
therefore one of the scan clocks, and you drive it with ``clk`` and ``hclk``
from the same source in shift. The shift constraints time it at 10 ns with the
other two. Driven at 50 MHz instead, these four chains lose about half of their
bits (runs S2 and S4 below).

Hold ``trst_n`` low through scan test. The TAP is not scanned, and in
Test-Logic-Reset its outputs into the core stay constant, so no BIST start or
skip bit can reach a captured state.

Capture
-------

For an at-speed capture you hold ``test_mode`` high, bring ``scan_en`` low and
give the launch and capture pulses at 1.1 GHz on ``clk`` and 533 MHz on
``hclk``. The capture constraints hold ``rst_n`` and ``hresetn`` high, so keep
both resets released through launch and capture. Sign-off times the capture
mode. No capture has been simulated.

Resets in test
--------------

Outside test, each of ``rst_n``, ``hresetn`` and ``trst_n`` is released
through a two-stage synchronizer in its own domain. With ``test_mode`` high
each synchronizer passes its reset pin straight through, so the tester
controls every reset directly. Every other flop with a reset has a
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

.. table:: Bank chains (run S1)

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

A lockup latch (``DLLx1_ASAP7_75t_R``, resized in places by the flow's
repair) is placed wherever a chain passes from one clock tree to another. Each chain has
one at the entry of its partition and one at the exit. A chain that holds
``hclk`` or ``tck`` flops has two more, one into that domain and one out of it.
The latch is open while the launching clock is low, so it adds no cycle to the
chain. The routed top has 124 lockup latches in all.

The SDFH flop has only an inverted output, so every flop inverts its bit. A
chain's output is its input delayed by the chain's length in cycles, and
inverted when the length is odd. The bit that ends in the ``k``-th flop from
``scan_in`` is stored inverted ``k - 1`` times.

.. table:: Top chains of the routed top (run S5)

   =====  ===================  =========  ===============  ======  =======  ==============  ========
   Chain  Partition chain      Top flops  Partition flops  Length  Lockups  Not on ``clk``  Inverted
   =====  ===================  =========  ===============  ======  =======  ==============  ========
   0      ``u_bank0`` chain 0  528        1,591            2,119   2                        yes
   1      ``u_bank0`` chain 1  527        1,591            2,118   2                        no
   2      ``u_bank0`` chain 2  528        1,590            2,118   2                        no
   3      ``u_bank0`` chain 3  527        1,590            2,117   2                        yes
   4      ``u_bank0`` chain 4  528        1,590            2,118   2                        no
   5      ``u_bank1`` chain 0  528        1,591            2,119   2                        yes
   6      ``u_bank1`` chain 1  527        1,591            2,118   2                        no
   7      ``u_bank1`` chain 2  528        1,590            2,118   2                        no
   8      ``u_bank1`` chain 3  527        1,590            2,117   2                        yes
   9      ``u_bank1`` chain 4  528        1,590            2,118   2                        no
   10     ``u_bank2`` chain 0  528        1,591            2,119   4        28 ``hclk``     yes
   11     ``u_bank2`` chain 1  527        1,591            2,118   4        27 ``hclk``     no
   12     ``u_bank2`` chain 2  526        1,590            2,116   4        27 ``hclk``     no
   13     ``u_bank2`` chain 3  528        1,590            2,118   4        28 ``hclk``     no
   14     ``u_bank2`` chain 4  527        1,590            2,117   4        27 ``hclk``     yes
   15     ``u_bank3`` chain 0  527        1,591            2,118   4        11 ``hclk``     no
   16     ``u_bank3`` chain 1  527        1,591            2,118   4        11 ``hclk``     no
   17     ``u_bank3`` chain 2  529        1,590            2,119   4        12 ``hclk``     yes
   18     ``u_bank3`` chain 3  527        1,590            2,117   4        11 ``hclk``     yes
   19     ``u_bank3`` chain 4  527        1,590            2,117   4        11 ``hclk``     yes
   20     ``u_bank4`` chain 0  528        1,591            2,119   4        2 ``tck``       yes
   21     ``u_bank4`` chain 1  528        1,591            2,119   4        2 ``tck``       yes
   22     ``u_bank4`` chain 2  527        1,590            2,117   4        2 ``tck``       yes
   23     ``u_bank4`` chain 3  528        1,590            2,118   4        2 ``tck``       no
   24     ``u_bank4`` chain 4  526        1,590            2,116   2                        no
   25     ``u_bank5`` chain 0  528        1,591            2,119   2                        yes
   26     ``u_bank5`` chain 1  527        1,591            2,118   2                        no
   27     ``u_bank5`` chain 2  528        1,590            2,118   2                        no
   28     ``u_bank5`` chain 3  527        1,590            2,117   2                        yes
   29     ``u_bank5`` chain 4  528        1,590            2,118   2                        no
   30     ``u_bank6`` chain 0  528        1,591            2,119   4        1 ``hclk``      yes
   31     ``u_bank6`` chain 1  528        1,591            2,119   4        1 ``hclk``      yes
   32     ``u_bank6`` chain 2  528        1,590            2,118   4        1 ``hclk``      no
   33     ``u_bank6`` chain 3  527        1,590            2,117   2                        yes
   34     ``u_bank6`` chain 4  527        1,590            2,117   2                        yes
   35     ``u_bank7`` chain 0  528        1,591            2,119   4        34 ``hclk``     yes
   36     ``u_bank7`` chain 1  527        1,591            2,118   4        33 ``hclk``     no
   37     ``u_bank7`` chain 2  527        1,590            2,117   4        34 ``hclk``     yes
   38     ``u_bank7`` chain 3  527        1,590            2,117   4        33 ``hclk``     yes
   39     ``u_bank7`` chain 4  528        1,590            2,118   4        34 ``hclk``     no
   =====  ===================  =========  ===============  ======  =======  ==============  ========

In all, the chains hold 84,715 flops, of which 21,099 are at the top (20,727
on ``clk``, 364 on ``hclk`` and 8 on ``tck``) and 7,952 in each partition. The chains are
2,116 to 2,119 flops long, against a mean of 2,117.9, so the longest needs
2,119 shift cycles (21.2 us at 100 MHz) for one load.

Memory BIST through the TAP
===========================

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
4'b0001. After ``trst_n`` it sits in Test-Logic-Reset with ``IDCODE``
selected. Every code that the table does not list selects ``BYPASS``.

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
   at any time while ``test_mode`` is high. With ``test_mode`` low it is taken
   only while ``CTRL.enable`` is 0 and ``STATUS[0]`` is 1.
4. Wait for the run. Both backgrounds take 5,120 ``clk`` cycles, about 4.7 us
   at 1.1 GHz (the specification's estimate).
5. Load ``MBIST_STATUS`` and read its 19 bits. Bit 16 must be 1 and bits 15 to
   0 must be 0. Bit 18 set means that the start was refused.

The fail bits read 0 until done is set, and stay until the next start is
taken. During a run ``tri_in_ready`` is low, and every tag is cleared at its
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

You run it from the project's root:

.. code-block:: text

   python3 checks/scan_shift.py bank --netlist build/vcache_bank/6_final.v --work build/scan/bank
   python3 checks/scan_shift.py top --netlist build/vcache/6_final.v \
     --bank-netlist build/vcache_bank/6_final.v --work build/scan/top [--tck-with-shift]
   python3 checks/scan_shift_faults.py --bank-netlist build/vcache_bank/6_final.v \
     --top-netlist build/vcache/3_place.v --work build/scan/faults

``--tck-with-shift`` drives ``tck`` with the shift clock, as shift requires,
and ``make scan-sim-top`` passes it. Without it ``tck`` runs at 50 MHz with
every other rising edge of the shift clock. ``--seed N`` changes the random bits, and
``--trace-only`` stops after the trace and exits with 1, because nothing was simulated. The work folder
gets the generated wrapper, cell models and file list, ``chains.json`` and
``sim.log``.

Results
-------

The runs below read the routed bank ``build/vcache_bank/6_final.v`` (SHA-256
starting 226f8163) in all eight partitions, with seed 1. Runs S2 and S3 read
a placed top ``build/vcache/3_place.v`` (SHA-256 starting 653041af), and S4
and S5 the routed top ``build/vcache/6_final.v`` (SHA-256 starting 941c726b)
of a later placement. Times are wall-clock on a shared machine.

.. table:: Shift simulation runs

   ====  ===========  ===========  ======  =============================  ==========
   Run   Top          ``tck``      Chains  Result                         Simulation
   ====  ===========  ===========  ======  =============================  ==========
   S1    none (bank)  not used     5       pass, 3,198 cycles             5 s
   S2    placed       50 MHz       40      **fail**, chains 20 to 23      153 s
                                           differ in 1,055 to 1,078 of
                                           about 2,136 bits, 36 pass
   S3    placed       with shift   40      pass, 4,254 cycles             175 s
   S4    routed       50 MHz       40      **fail**, as S2                137 s
   S5    routed       with shift   40      pass, 4,254 cycles             111 s
   ====  ===========  ===========  ======  =============================  ==========

Each placement stitches its own chains, so the placed top of S2 and S3 has
128 lockup latches and ``hclk`` flops in chains 10 to 19 and 30 to 39, where
the routed top has 124 and ``hclk`` flops in chains 10 to 19, 30 to 32 and 35
to 39. Their chain lengths differ by one flop in 11 chains. Two earlier
netlists, a placed top (SHA-256 starting 3fe09e90) and the routed top built
from it (d624a96c), gave the same results in the same four runs. S2 and S4 drive ``tck`` at its functional 50 MHz, which is not the shift mode,
and show what a tester that leaves ``tck`` slow would read.

``checks/scan_shift_faults.py`` shows that the check fails on broken
netlists. It breaks copies of the routed bank, and with ``--top-netlist`` of
the top, and runs the check on each copy. The run below read the routed bank
of S1 and the placed top with SHA-256 starting 653041af.

.. table:: Broken netlists (``checks/scan_shift_faults.py`` on the routed bank and a placed top)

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

All eight faults were caught, in 54 s. The ``clock_gate`` and ``clock_edge``
faults pass the trace and are caught by the simulation alone.

What the simulation does not cover
----------------------------------

* Timing. The models have no cell delays, so hold at the lockup latches and
  the latch polarity are left to sign-off.
* Capture. No pattern is launched or captured, and no ATPG has been run.
* The TAP and the BIST run. The testbench's ``bist`` run drives them on the
  RTL.
* Seeds other than 1, which were not run.
