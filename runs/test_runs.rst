Test runs on the final netlists
===============================

The scan, BIST and reset simulations were run on the final netlists, the top
of run T14h and the partition of run B7, with seed 1 and two simulator
threads, all with the checks and runners of commit 6e46870, which are those
of commit 2d626cf. Every run except S17 ran in one make run with two jobs side
by side (``make -j2``). They started in this order: the BIST and reset runs,
S14, C5, S16, the chain order, S15, the broken netlists, C6 and the bad
capture inputs. S17 followed alone. Times are wall-clock on a shared machine whose load average
stood at about 3 on its 15 cores when the make run started and at 10 to 15
during C6 and the bad capture inputs. The simulations have no cell delays.

T14h keeps T14f's placement and scan chains and adds one clock buffer. The
runs on T14f keep their names, S10 to S13, C3 and C4, and the runs on T14h go
on from them as S14 to S17, C5 and C6, so that each name stands for one
netlist. The runs on T14f's netlists and those on T11's, S6 to S9, C1 and C2,
are given under each heading.

.. table:: Netlists

   ===========================  ===============================  ================
   Netlist                      File                             SHA-256 begins
   ===========================  ===============================  ================
   T14h top, final              ``build/vcache/6_final.v``       8defcd515bc3
   T14h top, placed             ``build/vcache/3_place.v``       a5000ce0e339
   B7 partition, final          ``build/vcache_bank/6_final.v``  226f81630f53
   Partition, placed            ``build/vcache_bank/3_place.v``  a2fce0617f7a
   ===========================  ===============================  ================

The final netlists were written with the layouts whose DEF files' SHA-256
begins 52ace33bbddb (T14h) and de5115404c45 (B7). T14h's placed netlist is
T14f's, byte for byte, and T14f's final netlist began df262dfc6b08. The
partition's netlists are those that the runs on T11 and T14f read.

.. table:: Runs

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S14   ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            8 s
   S15   ``make scan-sim-top``               pass, 40 chains, 4,244 cycles           113 s
   S16   ``make scan-sim-top-place``         pass, 40 chains, 4,244 cycles           122 s
   S17   ``checks/scan_shift.py top``        fail as expected, chains 15 to 18       98 s
         without ``--tck-with-shift``
   --    ``make scan-sim-faults``            8 of 8 broken copies caught             73 s
   C5    ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     23 s
   C6    ``make scan-capture-top``           pass, 6 patterns, 506,892 bits equal    663 s
   --    ``make scan-capture-faults``        C6, then 2 of 2 bad inputs caught       1,088 s
   --    ``make scan-order``                 40 chains and 104 lockup latches        15 s
                                             written to the chain order file
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      44 s
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          29 s
   --    ``make reset-sim``                  pass, no unknown control output         19 s
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                62 s
   ====  ==================================  ======================================  ======

The last four rows ran as ``make netlist-sim``. Make judges the chain order
file by its date, and a freshly checked-out file looks newer than the
netlists, so the file was removed before the make run. The target then wrote
it again from T14h's netlists, and it differs from T14f's in its first line
alone, which names the netlists. The make run took 1,329 s in all.

Scan shift
----------

The chains of the routed and the placed top are the same, and so are their
figures: 40 chains of 2,110 to 2,114 flops, 84,482 flops and 104 lockup
latches. The top's 364 ``hclk`` flops are in chains 10 to 19 and its eight
``tck`` flops in chains 15 to 18. Each chain's length, lockup count and
inversion are those of T14f. Driven at 50 MHz, ``tck`` loses about half of
the bits of the four chains that hold its flops, as on the earlier netlists.
S17 fails on those four chains, with 1,010 to 1,096 wrong bits each, the same
counts as S13, and the other 36 pass.

.. code-block:: text

   top: 40 chains, 2110 to 2114 flops, mean 2112.1, 84482 flops and 104 lockup latches in all
   top: 8 of its own flops on tck, in chains 15, 16, 17, 18
   scan: simulation took 100 s, 113 s in all                                    (S15)
   scan: PASS top, 40 chains
   scan: simulation took 112 s, 122 s in all                                    (S16)
   scan: PASS top, 40 chains
   scan: FAIL the simulator exited with 1                                       (S17)
   scan: FAIL no SCAN PASS line
   scan: FAIL chain 15 failed: unknown 2 wrong 1049 first 2113
   scan: FAIL chain 16 failed: unknown 1 wrong 1010 first 2114
   scan: FAIL chain 17 failed: unknown 2 wrong 1096 first 2111
   scan: FAIL chain 18 failed: unknown 1 wrong 1055 first 2113
   scan faults: lockup_clock: caught, FAIL chain 0: lockup latch scan_lockup_0_in runs on hclk, launched from clk
   scan faults: 8 of 8 faults caught

The broken partition copies report the same figures as on T11 and T14f,
since the partition's netlist is the same.

Earlier shift runs read the same partition netlist. S1 was the partition
alone, S2 and S3 a placed top (SHA-256 beginning 653041af) with ``tck`` at
50 MHz and with the shift clock, and S4 and S5 the routed top of T8
(941c726b). S10 to S13 were the same runs on T14f's routed and placed tops
(df262dfc and a5000ce0) and gave S14 to S17's figures, with
``make scan-sim-top`` in 99 s and ``make scan-sim-faults`` in 50 s. S6 to S9
repeated them on T11's tops (1e435f35 and 5cf62652), with three simulator
threads: 40 chains of 2,116 to 2,119 flops, 84,715 flops and 124 lockup
latches, and ``make scan-sim-top`` in 115 s. S1, S3, S5 to S8, S10 to S12
passed, and S2, S4 and S9 failed on chains 20 to 23, which held the ``tck``
flops on those netlists, as S13 and S17 do on chains 15 to 18.

Scan capture
------------

C6 loads six patterns, pulses ``clk`` once with ``scan_en`` low, and unloads,
on T14h's routed netlists and on its placed ones. It ran once, as the first
step of ``make scan-capture-faults``, in 663 s (placed side 245 s, routed side
390 s). The unloaded bits agree in every pattern, unknown bits included, and
the capture changed 39% to 44% of the bits of each pattern:

.. code-block:: text

   capture: both netlists have the same 40 chains, 84482 flops in the same order
   capture: pattern 0: 84482 bits unloaded, 3072 unknown, 34321 changed by the capture, 0 differ from the reference
   capture: 6 patterns: 506892 bits, 18432 unknown in both runs, 210288 changed by the capture
   capture: pattern 0: 2048 unknown bits in u_bank*/u_tag_pipeline.u_tag_ram.u_check.read_data$_DFF_P_
   capture: pattern 0: 1024 unknown bits in u_bank*/u_data_path.u_data_ram.u_check.read_data$_DFF_P_
   capture: PASS top, 6 patterns, unloaded bits equal to the reference's

The unknown bits are those of the SRAM black boxes' read data, taken by the
BIST checks' ``read_data`` flops, and no other. The 2,232 known bits of the
``hclk`` and ``tck`` flops, which the pulse does not clock, count no change.
C5 gave the same figures as C1 and C3, 47,712 bits of which 2,304 unknown and
19,156 changed, since the partition's netlists are the same.

C3 and C4 were the same runs on T14f's netlists. C3 gave C5's figures, and
C4 gave C6's totals and the same 34,321 changed bits in pattern 0, the one
pattern whose line was kept. C4 ran once, in 590 s (placed side 219 s, routed
side 350 s). Its placed side read the same netlists as C6's, so only the
routed top differs between the two runs.

C1 and C2 were the same runs on B7 and on T11's netlists. C2 gave 508,290
bits, 18,432 unknown and 214,135 changed (41% to 44% a pattern). It ran three
times with the same bits: twice as the first step of
``make scan-capture-faults``, in 572 s (placed side 194 s, routed side 358 s)
and 454 s (178 s and 257 s), and once alone at commit 4288e67, in 516 s (193 s
and 302 s).

The first two runs of C2 counted the bits changed by the capture with a fault: each
unloaded bit was paired with the wrong bit of the load, so about half of the
bits (245,028) read as changed whatever the capture did, and the check that
some bit changed could not fail, and C1 had the same fault. After the fix
(commit 7f90433) the comparison was run again on C1's and C2's unload files
without simulating, and gave 214,135 bits and 19,156 bits for C1. The runs
at commit 4288e67 read the same. Fed an unload file made by hand from the
loads as a plain shift of each chain, on the partition, the check now fails
with ``no unloaded bit was changed by the capture pulse``.

A first trial of C2 pulsed ``hclk`` and ``tck`` with ``clk`` at the capture,
with four patterns, and also passed (364 s). It was changed to a pulse on
``clk`` alone, because the clocks are asynchronous in capture and a
crossing's first stage is not timed there.

Both bad inputs were caught, the cell fault in each of the six patterns. The
two comparisons took 426 s after C6, most of it the simulation of the changed
copy. T14f's run printed the same lines, the changed cell included, and its
comparisons took 383 s after C4:

.. code-block:: text

   capture faults: flip: caught, FAIL pattern 0 chain 0: 1 of 2113 unloaded bits differ, first bit 0 (u_control.u_event_counters.lookups[24]$_DFF_P_) is 0, expected 1
   capture faults: cell: _059224_ (INVx1_ASAP7_75t_R) before u_input.hashed_q[125]$_DFF_P_ (chain 1, bit 1973) made a BUFx2_ASAP7_75t_R
   capture faults: cell: caught, FAIL pattern 0 chain 1: 1 of 2113 unloaded bits differ, first bit 1973 (u_input.hashed_q[125]$_DFF_P_) is 1, expected 0
   capture faults: 2 of 2 bad inputs caught

On T11, the first run of ``make scan-capture-faults`` stopped on the cell
fault, because it looked for the changed cell among chain 1's flops, which
include the partition's. The second run (commit 9c7da13) passed, in 779 s
with C2.

BIST and reset
--------------

The runs repeat the figures of T8's, T11's and T14f's netlists on T14h's.
Since commit 537ef5b each run also watches the flops that the lockup latches
feed, 104 on T14f and T14h, and fails if one of them has its scan enable high
at a clock edge. ``lockup_hop_edges`` counts the clock edges that it watched, and no
flop took its scan input in any run.

.. code-block:: text

   PASS bist                 13.7 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=400696
   PASS bist-test-mode        8.6 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=820322
   PASS bist-refused          7.1 s  status=40000 lockup_hop_edges=174095
   PASS bist-fault           14.9 s  bist_cycles=5149 fail_bits=0800 lockup_hop_edges=400696
   [7855000] bist: MBIST_STATUS 10800 after 1 reads, cycle 8632
   [7855000] bist: fail bit 11: u_bank5 data SRAM (u_data_path.u_data_ram.u_ram, fakeram_256x128)
   [1175000] bist: after Test-Logic-Reset: IDCODE 14b56001
   PASS reset                 5.1 s  lockup_hop_edges=83790
   [1729000] reset: data outputs: 644 unknown bits (not judged)
   [1729000] reset: lockup hops: 104 of 104 flops clocked on 83790 edges, 0 took SI
   PASS bad-reset            27.3 s  caught: tdo is x at cycle 246 lockup_hop_edges=178667

Not checked
-----------

* Timing of any kind. The flow's extracted timing of T14h at SS alone, with
  the partition's views, has no setup miss, its worst endpoint a request
  crossbar launch register at +5.5 ps (*Top clock tree*, run T14h). The
  sign-off command's slack check read T14f at -9.0 ps at SS in func and in
  capture, at one endpoint, and its run on T14h had not reported when this
  was written. The switch of ``scan_en`` between shift and capture is timed by
  no mode.
* A capture on ``hclk`` or ``tck``, launch and capture pulse pairs, and fault
  coverage. The patterns are random.
* The flops that capture SRAM read data, 3,072 of every pattern at the top,
  which are unknown and masked.
* The reset run leaves 644 data output bits unknown, which it does not judge.
* Seeds other than 1.
* C6 took 663 s, over the 10 minutes that a project check may take, with the
  machine's load at 10 to 15. C4 took 590 s and C2 454 to 572 s. The check
  runs its two simulations one after the other.
