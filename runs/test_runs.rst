Test runs on the final netlists
===============================

The scan, BIST and reset simulations were run on the final netlists of each
layout. The runs below were made on the top of run T17a and the partition of
run B7, with seed 1, at commit ef386e2; `Runs on T18h`_ gives the latest, and
`Runs on T18a`_ the one before. The
checks and runners there are those of commit 5e72760, which the runs on T16a
used. Every run was part of one make call with three jobs, together with the
layout, floorplan, capture drop, flat timing, port clock and chain order
checks and the pictures, with no other run on the machine:

.. code-block:: text

   make -j3 check-targets check-floorplan capture-ir flat-timing port-clock netlist-sim scan-sim-bank scan-sim-top scan-capture-bank scan-capture-top scan-capture-faults scan-sim-faults scan-order pictures

The make call passed. The simulations have no cell delays.

T17a has a placement of its own and new scan chains, so none of T16a's netlist
figures carry over to it. The runs on T17a go on from the earlier names as
S22, S23, C9 and C10, so that each name stands for one netlist. The placed top
(``make scan-sim-top-place``, as S20) and ``tck`` at 50 MHz (the run without
``--tck-with-shift``, as S21) were not simulated on T17a. The runs on T16a's
netlists (S18 to S21, C7 and C8), on T14h's (S14 to S17, C5 and C6), on
T14f's (S10 to S13, C3 and C4) and on T11's (S6 to S9, C1 and C2) are given
under each heading.

.. table:: Netlists

   ===========================  ===============================  ================
   Netlist                      File                             SHA-256 begins
   ===========================  ===============================  ================
   T17a top, final              ``build/vcache/6_final.v``       332af0187b22
   T17a top, placed             ``build/vcache/3_place.v``       b4051a8721ab
   B7 partition, final          ``build/vcache_bank/6_final.v``  226f81630f53
   Partition, placed            ``build/vcache_bank/3_place.v``  a2fce0617f7a
   ===========================  ===============================  ================

The final netlists were written with the layouts whose DEF files' SHA-256
begins f21f18a1bd12 (T17a) and de5115404c45 (B7). T16a's final and placed
netlists began 2603cc9b2291 and 225aa4d62a01 (DEF f430f4352ec2), and T14h's
8defcd515bc3 and a5000ce0e339. The partition's netlists are those that the
runs on T11, T14f, T14h and T16a read.

.. table:: Runs on T17a

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S22   ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            3 s
   S23   ``make scan-sim-top``               pass, 40 chains, 4,244 cycles           44 s
   --    ``make scan-sim-faults``            8 of 8 broken copies caught             --
   C9    ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     11 s
   C10   ``make scan-capture-top``           pass, 6 patterns, 506,922 bits equal    235 s
   --    ``make scan-capture-faults``        2 of 2 bad inputs caught                --
   --    ``make scan-order``                 40 chains and 104 lockup latches        --
                                             written to the chain order file
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      --
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          --
   --    ``make reset-sim``                  pass, no unknown control output         --
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                --
   --    ``make capture-ir``                 pass, VSS 2.878% of both levels         --
                                             against 3%
   ====  ==================================  ======================================  ======

The times are the totals that the checks print. The rows without a time are
checks that print none, and the make call's log has no time stamps. The four
rows from ``make bist-sim`` on ran as ``make netlist-sim``, and the log gives
the simulator's time of each of its runs (see `BIST and reset`_). Make ran C10
once, as the prerequisite of ``make scan-capture-faults``, which then read
C10's unload files. The log shows no synthesis or layout step, so every run
read the netlists in the table above. ``make scan-order`` wrote the chain
order file from T17a's netlists, with 328 segment rows against T16a's 348.

Runs on T18h
------------

The one ``make -j2 -k signoff`` from a clean clone of commit 90e0445 (*Top
BIST launch mend*) ran the project's checks on the final netlists of T18h
(SHA-256 begins 0387c35c0d5d) and of B12, which equals B7's (226f81630f53),
beside the sign-off command's runs. Their names go on as S26, S27, C13 and
C14. The chain order file and the layout tables were written from T18h's
netlist and DEF in the trial tree of that run, whose DEF the clean clone
repeated byte for byte (SHA-256 begins d132ea9522ad).

.. table:: Runs on T18h

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S26   ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            4 s
   S27   ``make scan-sim-top``               pass, 40 chains, 4,244 cycles           39 s
   C13   ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     11 s
   C14   ``make scan-capture-top``           pass, 6 patterns, 506,922 bits equal    221 s
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      --
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          --
   --    ``make reset-sim``                  pass, no unknown control output         --
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                --
   ====  ==================================  ======================================  ======

C14 changed 209,463 of the unloaded bits, and 18,432 were unknown in both
runs. The broken copies of ``make scan-sim-faults`` and ``make
scan-capture-faults``, the placed top and ``tck`` at 50 MHz were not
simulated on T18h.

The one ``make -j2 -k signoff`` from a clean clone of commit 5e6e261 (*Top
BIST launch mend*, ninth whole run) rebuilt the same netlists (0387c35c0d5d
and 226f81630f53) and ran these checks again with the same results. In all,
bank shift took 3 s, top shift 43 s, bank capture 10 s and top capture 234 s,
top capture again changed 209,463 bits, and BIST took 5,149 cycles.

Runs on T18a
------------

The one ``make -j2 -k signoff`` from a clean clone of commit edf9506 (*Top
BIST launch mend*) ran the project's checks on the final netlists of T18a
(SHA-256 begins 99675ff43565) and of B10, which equals B7's (226f81630f53),
beside the sign-off command's runs. Their names go on as S24, S25, C11 and
C12.

.. table:: Runs on T18a

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S24   ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            3 s
   S25   ``make scan-sim-top``               pass, 40 chains, 4,244 cycles           41 s
   C11   ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     8 s
   C12   ``make scan-capture-top``           pass, 6 patterns, 506,922 bits equal    213 s
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      --
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          --
   --    ``make reset-sim``                  pass, no unknown control output         --
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                --
   --    ``make scan-order``                 40 chains and 114 lockup latches        --
                                             written to the chain order file
   ====  ==================================  ======================================  ======

``make scan-order`` ran in a second make call in the same clone, once the
project's checks had ended. The broken
copies of ``make scan-sim-faults`` and ``make scan-capture-faults``, the placed
top and ``tck`` at 50 MHz were not simulated on T18a. The capture drop and
flat timing of this run are in *Top BIST launch mend*.

.. table:: Runs on T16a

   ====  ==================================  ======================================  ======
   Run   Command                             Result                                  Time
   ====  ==================================  ======================================  ======
   S18   ``make scan-sim-bank``              pass, 5 chains, 3,198 cycles            8 s
   S19   ``make scan-sim-top``               pass, 40 chains, 4,244 cycles           118 s
   S20   ``checks/scan_shift.py top`` on     pass, 40 chains, 4,244 cycles           111 s
         the placed top, as
         ``make scan-sim-top-place``
   S21   ``checks/scan_shift.py top``        fail as expected, chains 15 to 18       129 s
         without ``--tck-with-shift``
   --    ``make scan-sim-faults``            8 of 8 broken copies caught             54 s
   C7    ``make scan-capture-bank``          pass, 6 patterns, 47,712 bits equal     27 s
   C8    ``make scan-capture-top``           pass, 6 patterns, 506,892 bits equal    729 s
   --    ``make scan-capture-faults``        C8, then 2 of 2 bad inputs caught       1,212 s
   --    ``make scan-order``                 40 chains and 114 lockup latches        21 s
                                             written to the chain order file
   --    ``make bist-sim``                   pass, 5,149 cycles, 16 macros good      --
   --    ``make bist-sim-fault``             pass, bank 5's data SRAM named          --
   --    ``make reset-sim``                  pass, no unknown control output         --
   --    ``make netlist-sim-faults``         4 of 4 bad inputs caught                --
   --    ``make capture-ir``                 **fail**, VSS 3.052% of both levels     61 s
                                             against 3%
   ====  ==================================  ======================================  ======

The runs on T16a were separate make calls in two sequences side by side,
beside a third sequence of layout and timing checks, with the checks and
runners of commit 5e72760. One sequence ran the BIST and reset runs with their
bad inputs, then S18 and S19. The other ran C7, C8, the bad capture inputs
(which run C8 again first), the broken netlists and the chain order. S20 and
S21 ran one after the other, with two simulator threads, while the bad capture
inputs' target ran C8 again. Every other simulation used the simulator hook's
default of four threads. The machine had 15 cores, and its one-minute load
average ranged from about 4 to 22 from the end of S19 on. The times are the
totals that the checks print where they print one, and the make call's
otherwise. The four rows from ``make bist-sim`` on ran as
``make netlist-sim``, in 179 s together, and the log gives only the
simulator's time of each run (see `BIST and reset`_). Before C7, make
synthesized the partition again (``sum: 1_synth.sum changed``) but did not
place or route it again, so C7 and every other run read the partition's
netlists in the table above. The chain order file of the checkout was older
than T16a's netlists, so ``make scan-order`` wrote it again from them, with
348 segment rows against T14h's 328.

Scan shift
----------

S23 traced and shifted 40 chains of 2,110 to 2,114 flops on T17a's routed
top, 84,487 flops and 104 lockup latches in all. The top's 364 ``hclk`` flops
are in chains 10 to 19 only, and its eight ``tck`` flops in chains 15 to 18.
Chains 35 to 39 no longer hold ``hclk`` flops, which removes the ten lockup
latches that T16a's placement had added. The placed top was not simulated,
but C10 found the same chains in it, flop for flop.

.. code-block:: text

   top: 40 chains, 2110 to 2114 flops, mean 2112.2, 84487 flops and 104 lockup latches in all
   top: 364 of its own flops on hclk, in chains 10, 11, 12, 13, 14, 15, 16, 17, 18, 19
   top: 8 of its own flops on tck, in chains 15, 16, 17, 18
   scan: simulation took 40 s, 44 s in all                                      (S23)
   scan: PASS top, 40 chains
   scan faults: lockup_clock: caught, FAIL chain 0: lockup latch scan_lockup_0_in runs on hclk, launched from clk
   scan faults: 8 of 8 faults caught

S22 passed on the partition in 3 s, and the broken partition copies report the
same figures as on T11, T14f, T14h and T16a, since the partition's netlist is
the same.

On T16a the chains of the routed and the placed top were the same, and so
were their figures: 40 chains of 2,109 to 2,114 flops, 84,482 flops and 114
lockup latches. The top's 364 ``hclk`` flops were in chains 10 to 19 and 35
to 39, and its eight ``tck`` flops in chains 15 to 18, and 15 chains differed
in length from T14h's. Driven at 50 MHz, ``tck`` loses about half of the bits
of the four chains that hold its flops, as on the earlier netlists. S21 failed
on those four chains, with 1,002 to 1,055 wrong bits each, and the other 36
passed:

.. code-block:: text

   top: 40 chains, 2109 to 2114 flops, mean 2112.1, 84482 flops and 114 lockup latches in all
   top: 364 of its own flops on hclk, in chains 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 35, 36, 37, 38, 39
   top: 8 of its own flops on tck, in chains 15, 16, 17, 18
   scan: simulation took 107 s, 118 s in all                                    (S19)
   scan: PASS top, 40 chains
   scan: simulation took 99 s, 111 s in all                                     (S20)
   scan: PASS top, 40 chains
   scan: FAIL the simulator exited with 1                                       (S21)
   scan: FAIL no SCAN PASS line
   scan: FAIL chain 15 failed: unknown 1 wrong 1002 first 2112
   scan: FAIL chain 16 failed: unknown 1 wrong 1010 first 2114
   scan: FAIL chain 17 failed: unknown 1 wrong 1050 first 2111
   scan: FAIL chain 18 failed: unknown 1 wrong 1055 first 2113
   scan faults: lockup_clock: caught, FAIL chain 0: lockup latch scan_lockup_0_in runs on hclk, launched from clk
   scan faults: 8 of 8 faults caught

Earlier shift runs read the same partition netlist. S1 was the partition
alone, S2 and S3 a placed top (SHA-256 beginning 653041af) with ``tck`` at
50 MHz and with the shift clock, and S4 and S5 the routed top of T8
(941c726b). S14 to S17 were the same runs on T14h's routed and placed tops
(8defcd51 and a5000ce0), with two simulator threads: 40 chains of 2,110 to
2,114 flops, 84,482 flops and 104 lockup latches, ``make scan-sim-top`` in
113 s and ``make scan-sim-faults`` in 73 s, and S17 failed on chains 15 to 18
with 1,010 to 1,096 wrong bits each. S10 to S13 on T14f's tops (df262dfc and
a5000ce0) gave S14 to S17's figures, with ``make scan-sim-top`` in 99 s and
``make scan-sim-faults`` in 50 s. S6 to S9 repeated them on T11's tops
(1e435f35 and 5cf62652), with three simulator threads: 40 chains of 2,116 to
2,119 flops, 84,715 flops and 124 lockup latches, and ``make scan-sim-top``
in 115 s. S1, S3, S5 to S8, S10 to S12 and S14 to S16 passed, and S2, S4 and
S9 failed on chains 20 to 23, which held the ``tck`` flops on those netlists,
as S13 and S17 did on chains 15 to 18.

Scan capture
------------

C10 loads six patterns, pulses ``clk`` once with ``scan_en`` low, and unloads,
on T17a's routed netlists and on its placed ones. It ran once, in 235 s, of
which the placed side simulated for 90 s and the routed side for 136 s, well
within the 10 minutes that a project check may take. The unloaded bits agree
in every pattern, unknown bits included, and the capture changed 40% to 43% of
the bits of each pattern:

.. code-block:: text

   capture: both netlists have the same 40 chains, 84487 flops in the same order
   capture: pattern 0: 84487 bits unloaded, 3072 unknown, 35350 changed by the capture, 0 differ from the reference
   capture: pattern 1: 84487 bits unloaded, 3072 unknown, 36063 changed by the capture, 0 differ from the reference
   capture: pattern 3: 84487 bits unloaded, 3072 unknown, 34161 changed by the capture, 0 differ from the reference
   capture: 6 patterns: 506922 bits, 18432 unknown in both runs, 211025 changed by the capture
   capture: pattern 0: 2048 unknown bits in u_bank*/u_tag_pipeline.u_tag_ram.u_check.read_data$_DFF_P_
   capture: pattern 0: 1024 unknown bits in u_bank*/u_data_path.u_data_ram.u_check.read_data$_DFF_P_
   capture: 235 s in all
   capture: PASS top, 6 patterns, unloaded bits equal to the reference's

The unknown bits are again those of the SRAM black boxes' read data. C9 gave
the same figures as C1, C3, C5 and C7, 47,712 bits of which 2,304 unknown and
19,156 changed, in 11 s, since the partition's netlists are the same.

Both bad inputs were caught on T17a, the cell fault in each of the six
patterns. The target's own logs give 9 s for the flipped bit and 173 s for the
changed copy:

.. code-block:: text

   capture faults: reading the earlier runs in build/scan/capture_top
   capture faults: flip: caught, FAIL pattern 0 chain 0: 1 of 2113 unloaded bits differ, first bit 0 (u_control.u_event_counters.lookups[29]$_DFF_P_) is 0, expected 1
   capture faults: cell: _060304_ (INVx1_ASAP7_75t_R) before u_input.hashed_q[131]$_DFF_P_ (chain 1, bit 1990) made a BUFx2_ASAP7_75t_R
   capture faults: cell: caught, FAIL pattern 0 chain 1: 1 of 2113 unloaded bits differ, first bit 1990 (u_input.hashed_q[131]$_DFF_P_) is 0, expected 1
   capture faults: 2 of 2 bad inputs caught

C8 was the same run on T16a's routed and placed netlists. It ran twice with
the same counts: alone as ``make scan-capture-top``, in 729 s (placed side
301 s, routed side 407 s), and as the first step of
``make scan-capture-faults``, in 775 s (345 s and 409 s), while S20 and S21
ran beside it. The unloaded bits agreed in every pattern, unknown bits
included, and the capture changed 38% to 43% of the bits of each pattern:

.. code-block:: text

   capture: both netlists have the same 40 chains, 84482 flops in the same order
   capture: pattern 0: 84482 bits unloaded, 3072 unknown, 35425 changed by the capture, 0 differ from the reference
   capture: pattern 3: 84482 bits unloaded, 3072 unknown, 32532 changed by the capture, 0 differ from the reference
   capture: pattern 5: 84482 bits unloaded, 3072 unknown, 32034 changed by the capture, 0 differ from the reference
   capture: 6 patterns: 506892 bits, 18432 unknown in both runs, 208017 changed by the capture
   capture: pattern 0: 2048 unknown bits in u_bank*/u_tag_pipeline.u_tag_ram.u_check.read_data$_DFF_P_
   capture: pattern 0: 1024 unknown bits in u_bank*/u_data_path.u_data_ram.u_check.read_data$_DFF_P_
   capture: PASS top, 6 patterns, unloaded bits equal to the reference's

The unknown bits are those of the SRAM black boxes' read data, taken by the
BIST checks' ``read_data`` flops, and no other. The 2,232 known bits of the
``hclk`` and ``tck`` flops, which the pulse does not clock, count no change.
This was counted from C8's unload and order files, with the flops of each
tree taken from the chain order file. C7 gave the same figures as C1, C3 and
C5, 47,712 bits of which 2,304 unknown and 19,156 changed, since the
partition's netlists are the same.

C5 and C6 were the same runs on T14h's netlists. C5 gave C7's figures, and C6
gave 506,892 bits, 18,432 unknown and 210,288 changed (39% to 44% a pattern).
C6 ran once, as the first step of ``make scan-capture-faults``, in 663 s
(placed side 245 s, routed side 390 s).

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

Both bad inputs were caught on T16a, the cell fault in each of the six
patterns. The target took 1,212 s, of which C8 took 775 s, the flipped bit
22 s and the changed copy 386 s:

.. code-block:: text

   capture faults: flip: caught, FAIL pattern 0 chain 0: 1 of 2113 unloaded bits differ, first bit 0 (u_window.g_entry[4].entry_q[5]$_DFF_P_) is 0, expected 1
   capture faults: cell: _060608_ (INVx1_ASAP7_75t_R) before u_input.hashed_q[130]$_DFF_P_ (chain 1, bit 1821) made a BUFx2_ASAP7_75t_R
   capture faults: cell: caught, FAIL pattern 0 chain 1: 1 of 2113 unloaded bits differ, first bit 1821 (u_input.hashed_q[130]$_DFF_P_) is 1, expected 0
   capture faults: 2 of 2 bad inputs caught

On T14h the flipped bit was that of ``u_control.u_event_counters.lookups[24]``
and the changed cell the inverter before ``u_input.hashed_q[125]`` (chain 1,
bit 1,973), and both were caught. Its comparisons took 426 s after C6. T14f's
run printed the same lines as T14h's, and its comparisons took 383 s after C4.

On T11, the first run of ``make scan-capture-faults`` stopped on the cell
fault, because it looked for the changed cell among chain 1's flops, which
include the partition's. The second run (commit 9c7da13) passed, in 779 s
with C2.

BIST and reset
--------------

The runs repeat the figures of T8's, T11's, T14f's, T14h's and T16a's
netlists on T17a's, so the mended BIST control takes as many cycles for a run
as before. Since commit 537ef5b each run also watches the flops that the
lockup latches feed, 104 on T14f, T14h and T17a and 114 on T16a, and fails if
one of them has its scan enable high at a clock edge. ``lockup_hop_edges``
counts the clock edges that it watched, and no flop took its scan input in any
run. The times are the simulator's own:

.. code-block:: text

   PASS bist                  6.2 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=383438
   PASS bist-test-mode        4.5 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=820322
   PASS bist-refused          3.5 s  status=40000 lockup_hop_edges=166199
   PASS bist-fault            6.0 s  bist_cycles=5149 fail_bits=0800 lockup_hop_edges=383438
   [7855000] bist: MBIST_STATUS 10800 after 1 reads, cycle 8632
   [7855000] bist: fail bit 11: u_bank5 data SRAM (u_data_path.u_data_ram.u_ram, fakeram_256x128)
   [1175000] bist: after Test-Logic-Reset: IDCODE 14b56001
   PASS reset                 4.9 s  lockup_hop_edges=79996
   [1729000] reset: data outputs: 644 unknown bits (not judged)
   [1729000] reset: lockup hops: 104 of 104 flops clocked on 79996 edges, 0 took SI
   PASS bad-reset             5.7 s  caught: tdo is x at cycle 246 lockup_hop_edges=178667

The other three bad inputs (``bad-expect``, ``bad-reset-values`` and
``bad-refused``) were caught as well, in 3.1 to 4.8 s each. The MBIST status
lines are from the runs' own logs in ``build/bist/routed/logs/``. On T16a the
same runs read:

.. code-block:: text

   PASS bist                 13.4 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=257671
   PASS bist-test-mode       12.3 s  bist_cycles=5149 fail_bits=0000 lockup_hop_edges=884417
   PASS bist-refused          5.3 s  status=40000 lockup_hop_edges=108654
   PASS bist-fault           11.8 s  bist_cycles=5149 fail_bits=0800 lockup_hop_edges=257671
   [7855000] bist: MBIST_STATUS 10800 after 1 reads, cycle 8632
   [7855000] bist: fail bit 11: u_bank5 data SRAM (u_data_path.u_data_ram.u_ram, fakeram_256x128)
   [1175000] bist: after Test-Logic-Reset: IDCODE 14b56001
   PASS reset                12.3 s  lockup_hop_edges=52348
   [1729000] reset: data outputs: 644 unknown bits (not judged)
   [1729000] reset: lockup hops: 114 of 114 flops clocked on 52348 edges, 0 took SI
   PASS bad-reset            42.0 s  caught: tdo is x at cycle 246 lockup_hop_edges=190880

The other three bad inputs (``bad-expect``, ``bad-reset-values`` and
``bad-refused``) were caught as well.

Capture-case drop
-----------------

``make capture-ir`` read the final layouts of T17a and B7 and passed. Both
rails are within the specification's 3% for both levels together, VSS by
0.12%. *Kantele-VCache test*, section *Capture power*, gives the power of each
level.

.. code-block:: text

   capture power: bank 34.3 mW, top with its banks 412.6 mW
   rail     bank %    top %    sum %  limit %
   VDD       0.497    2.127    2.624     3.00
   VSS       0.529    2.349    2.878     3.00
   capture IR: PASS

On T16a the check failed, because VSS was over the limit:

.. code-block:: text

   capture power: bank 34.3 mW, top with its banks 411.9 mW
   rail     bank %    top %    sum %  limit %
   VDD       0.497    2.365    2.862     3.00
   VSS       0.529    2.524    3.052     3.00
   capture IR: FAIL, VSS 3.052% over 3.0%

Not checked
-----------

* Timing of any kind. The simulations have no cell delays. Timing of T17a is
  in *Top BIST mend* and *Top sign-off*. The switch of ``scan_en`` between
  shift and capture is timed by no mode.
* The placed top (``make scan-sim-top-place``) and ``tck`` at 50 MHz (the run
  without ``--tck-with-shift``) on T17a. S20 and S21 read T16a's netlists.
* A capture on ``hclk`` or ``tck``, launch and capture pulse pairs, and fault
  coverage. The patterns are random.
* The flops that capture SRAM read data, 3,072 of every pattern at the top,
  which are unknown and masked.
* The reset run leaves 644 data output bits unknown, which it does not judge.
* Seeds other than 1.
* The time of ``make scan-sim-faults``, ``make scan-capture-faults``,
  ``make scan-order`` and ``make capture-ir`` on T17a, which the log does not
  give.
* C8 took 729 s alone and 775 s within ``make scan-capture-faults``, over the
  10 minutes that a project check may take. C6 took 663 s, C4 590 s and C2
  454 to 572 s. C10 took 235 s on T17a. The check runs its two simulations one
  after the other.
