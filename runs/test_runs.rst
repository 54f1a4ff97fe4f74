Test runs on the final netlists
===============================

The scan, BIST and reset simulations were run on the final netlists, the top
of run T11 and the partition of run B7, with seed 1 and three simulator
threads. The BIST and reset runners are those of commit 2820349. The shift
checks are those of commits 2820349 to 7301f17, which differ only in a record
of each chain's path. The capture runs C1 and C2 were run with the checks of
commit 033f817 and again with those of commit 4288e67, and the bad inputs of
the capture comparison with those of commit 9c7da13.
Times are wall-clock on a shared machine whose load average
stood between 12 and 15 on its 15 cores during the capture runs. The
simulations have no cell delays.

.. table:: Netlists

   ===========================  ===============================  ================
   Netlist                      File                             SHA-256 begins
   ===========================  ===============================  ================
   T11 top, final               ``build/vcache/6_final.v``       1e435f354a26
   T11 top, placed              ``build/vcache/3_place.v``       5cf626525c75
   B7 partition, final          ``build/vcache_bank/6_final.v``  226f81630f53
   Partition, placed            ``build/vcache_bank/3_place.v``  a2fce0617f7a
   ===========================  ===============================  ================

.. table:: Runs

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S6    ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            9 s
   S7    ``make scan-sim-top``               pass, 40 chains, 4,254 cycles           115 s
   S8    ``make scan-sim-top-place``         pass, 40 chains, 4,254 cycles           104 s
   S9    ``checks/scan_shift.py top``        fail as expected, chains 20 to 23       119 s
         without ``--tck-with-shift``
   --    ``make scan-sim-faults``            8 of 8 broken copies caught             60 s
   C1    ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     22 s
   C2    ``make scan-capture-top``           pass, 6 patterns, 508,290 bits equal    454 to
                                                                                     572 s
   --    ``make scan-capture-faults``        C2, then 2 of 2 bad inputs caught       779 s
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      23 s
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          10 s
   --    ``make reset-sim``                  pass, no unknown control output         6 s
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                33 s
   ====  ==================================  ======================================  ======

Scan shift
----------

The chains of the routed and the placed top are the same, and so are their
figures: 40 chains of 2,116 to 2,119 flops, 84,715 flops and 124 lockup
latches. Driven at 50 MHz, ``tck`` loses about half of the bits of the four
chains that hold its flops, as on the earlier netlists.

.. code-block:: text

   scan: simulation took 94 s, 108 s in all
   scan: PASS top, 40 chains
   scan: FAIL chain 20 failed: unknown 2 wrong 1055 first 2119                  (S9)
   scan faults: lockup_clock: caught, FAIL chain 0: lockup latch scan_lockup_0_in runs on hclk, launched from clk
   scan faults: 8 of 8 faults caught

Earlier shift runs read the same partition netlist. S1 was the partition
alone, S2 and S3 a placed top (SHA-256 beginning 653041af) with ``tck`` at
50 MHz and with the shift clock, and S4 and S5 the routed top of T8
(941c726b). S1, S3 and S5 passed, and S2 and S4 failed on chains 20 to 23 as
S9 does.

Scan capture
------------

C2 loads six patterns, pulses ``clk`` once with ``scan_en`` low, and unloads,
on T11's routed netlists and on its placed ones. It ran three times with the
same bits: twice as the first step of ``make scan-capture-faults``, in 572 s
(placed side 194 s, routed side 358 s) and 454 s (178 s and 257 s), and once
alone at commit 4288e67, in 516 s (193 s and 302 s). The unloaded bits agree in
every pattern, unknown bits included:

.. code-block:: text

   capture: both netlists have the same 40 chains, 84715 flops in the same order
   capture: pattern 0: 84715 bits unloaded, 3072 unknown, 35393 changed by the capture, 0 differ from the reference
   capture: 6 patterns: 508290 bits, 18432 unknown in both runs, 214135 changed by the capture
   capture: pattern 0: 2048 unknown bits in u_bank*/u_tag_pipeline.u_tag_ram.u_check.read_data$_DFF_P_
   capture: pattern 0: 1024 unknown bits in u_bank*/u_data_path.u_data_ram.u_check.read_data$_DFF_P_
   capture: PASS top, 6 patterns, unloaded bits equal to the reference's

The unknown bits are those of the SRAM black boxes' read data, taken by the
BIST checks' ``read_data`` flops, and no other.

The first two runs of C2 counted the bits changed by the capture with a fault: each
unloaded bit was paired with the wrong bit of the load, so about half of the
bits (245,028) read as changed whatever the capture did, and the check that
some bit changed could not fail, and C1 had the same fault. After the fix
(commit 7f90433) the comparison was run again on C1's and C2's unload files
without simulating, and gave 214,135 bits (41% to 44% a pattern) and 19,156
bits for C1. The runs at commit 4288e67, whose lines are given above, read
the same. The 2,232 known bits of
the ``hclk`` and ``tck`` flops, which the pulse does not clock, count no
change. Fed an unload file made by hand from the loads as a plain shift of
each chain, on the partition, the check now fails with ``no unloaded bit was
changed by the capture pulse``.

A first trial of C2 pulsed ``hclk`` and ``tck`` with ``clk`` at the capture,
with four patterns, and also passed (364 s). It was changed to a pulse on
``clk`` alone, because the clocks are asynchronous in capture and a
crossing's first stage is not timed there.

Both bad inputs were caught:

.. code-block:: text

   capture faults: flip: caught, FAIL pattern 0 chain 0: 1 of 2119 unloaded bits differ, first bit 0 (u_control.u_event_counters.lookups[26]$_DFF_P_) is 1, expected 0
   capture faults: cell: _059898_ (INVx1_ASAP7_75t_R) before u_input.hashed_q[139]$_DFF_P_ (chain 0, bit 1620) made a BUFx2_ASAP7_75t_R
   capture faults: cell: caught, FAIL pattern 0 chain 0: 1 of 2119 unloaded bits differ, first bit 1620 (u_input.hashed_q[139]$_DFF_P_) is 0, expected 1
   capture faults: 2 of 2 bad inputs caught

The first run of ``make scan-capture-faults`` stopped on the cell fault,
because it looked for the changed cell among chain 1's flops, which include
the partition's. The second run (commit 9c7da13) passed.

BIST and reset
--------------

The runs repeat the figures of T8's netlists on T11's:

.. code-block:: text

   PASS bist                 10.2 s  bist_cycles=5149 fail_bits=0000
   PASS bist-test-mode        6.4 s  bist_cycles=5149 fail_bits=0000
   PASS bist-refused          4.6 s  status=40000
   PASS bist-fault            8.2 s  bist_cycles=5149 fail_bits=0800
   [7855000] bist: fail bit 11: u_bank5 data SRAM (u_data_path.u_data_ram.u_ram, fakeram_256x128)
   [1175000] bist: after Test-Logic-Reset: IDCODE 14b56001
   PASS reset                 4.7 s
   [1729000] reset: data outputs: 644 unknown bits (not judged)
   PASS bad-reset            19.3 s  caught: tdo is x at cycle 246

Not checked
-----------

* Timing of any kind. The capture at speed misses setup at SS on T11 by
  64.3 ps, as in the functional mode, and the switch of ``scan_en`` between
  shift and capture is timed by no mode.
* A capture on ``hclk`` or ``tck``, launch and capture pulse pairs, and fault
  coverage. The patterns are random.
* The flops that capture SRAM read data, 3,072 of every pattern at the top,
  which are unknown and masked.
* The reset run leaves 644 data output bits unknown, which it does not judge.
* Seeds other than 1.
* C2 took 454 to 572 s, near the 10 minutes that a project check may take. It
  runs its two simulations one after the other.
