==============================
Kantele-VCache verification
==============================

The block is verified by a self-checking testbench of the top, written from
*Kantele-VCache specification* and *Kantele-VCache interface*, by a Python
reference model, and by the two protocol models described in the
specification's section *Protocol models*. The bank partition has no bench of
its own. It is tested where it stands, in all eight instances, by the top's
bench.

Testbench
=========

The bench drives every port: an assembler with ``tri_in_first``, a binner with
back-pressure, a position shader of 40 cycles that may return results out of
order, an AXI4 slave that records the parameter buffer and can answer with
errors, an AHB-Lite master and a TAP driver. Its scoreboard checks every
triangle in input order against the shader function, that each reference
reached the binner only after its write response, and that the parameter
buffer holds the right position at ``PB_BASE + 16 * ref``. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. You run all twelve with
``tb/run.sh``, or one by name.

.. table:: Runs (times from the sign-off command's bench check on commit d318c7d, resets from ``tb/run.sh`` on commit 7fe7e49)

   ================  ===========================================================  ============  =======
   Run               What it shows                                                Review rows   Time
   ================  ===========================================================  ============  =======
   workload          grid mesh, 0.55 new vertices a triangle; prints              R13, R21      0.9 s
                     ``FIGURE triangles_per_cycle``; outputs against the
                     reference model's case files
   latency           worst all-hit latency over all 512 bank patterns, equal      R4, R12       2.3 s
                     indices in every position; prints
                     ``FIGURE hit_latency_cycles``
   eviction          victims chosen while other ways are held by triangles in     R14           2.4 s
                     flight
   exhaustion        five draws on index 0, a fifth miss into four pending ways,  R1, R18, R20  2.0 s
                     every entry of a bank taken, a result queue full of hits
   conflicts         two or three vertices in one bank, equal indices             R2            0.7 s
   backpressure      every port stalled, exactly 136 triangles taken with the     R5, R6, R18   1.6 s
                     binner held, fast write responses, a release storm
   axi_error         SLVERR and DECERR, ``AXI_ERR`` capture and clear                            0.3 s
   registers         every register, ERROR responses, ``NEXT_REF`` under          R17           1.6 s
                     traffic, a fabric reset alone in traffic
   invalidate        three invalidates under traffic                                             0.8 s
   draws             32,776 draws across the sequence's wrap, successive draws    R3, R15       10.6 s
                     with one ID told apart by ``tri_in_first``
   resets            each reset alone in traffic with an access in the first      R7, R8, R16,  1.3 s
                     cycle after it; a core reset with triangles held on the      R19
                     output and misses held on dispatch
   bist              TAP reset with TCK stopped, a start refused in traffic, a    R9            4.7 s
                     passing March C- run, one faulty data SRAM reported
   ================  ===========================================================  ============  =======

The faulty SRAM is made by the bench's fault package, whose stuck bit the SRAM
models OR into their read data for the selected bank and macro.

Mutants
=======

The sign-off command's mutant check runs in CI. On commit 7fe7e49 the bench
caught 26 of 30 mutants over all modules and 19 of 20 in control logic, with
one and three proved equivalent. Sharing the output stage between the
assembler and the miss arbiter moved the draw and exposed one more survivor,
the assembler's output stage ignoring its reset, which a core reset with
triangles held on the output now catches. These survive, with the reason
found for each:

.. table:: Surviving mutants

   ====================================  =====================================================
   Place                                 Reason
   ====================================  =====================================================
   in-flight counts, hold term of one    shows only when the other three ways of that one set
   way inverted                          are pending while a new tag needs a victim; a test for
                                         every way of every set would cost about 6,000 cycles
   pending table, entry match in the     a busy entry's last-result slot always holds its own
   free condition stuck at 1             result, so the match cannot differ; the prover did not
                                         finish
   data path, lost reset of              differs only in the second cycle of a core reset, when
   ``res_valid`` in one bank             the return buffer is itself in reset
   configuration crossing, lost reset    the value is loaded in the same cycle as ``cfg_valid``
   of the core's ``PB_BASE``             and nothing reads it before that
   miss queue ``full`` stuck at 0        unreachable: two entries are always held at the top
                                         by the miss credits, so at most 19 misses wait
   ====================================  =====================================================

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
* Coverage has not been measured. Gate-level simulation, the scan shift
  simulation and BIST on the routed netlist come with the routed design.
* All runs use one seed.
