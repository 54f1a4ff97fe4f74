Top sign-off: the first whole run
=================================

The first whole run of ``signoff run signoff/vcache.toml`` on four jobs read
the routed top of run T8 (rebuilt unchanged at commit baa26b0) with the
partition's views and GDS of run B5, in the configuration of commit 30524cd.
It started after the partition's SIGNOFF PASS. The checks below had finished
when this record was written; the rest of the run (routing, power, IR drop, timing,
DRC and the levels check) was still going after 1 h 50 min and is not recorded.

.. code-block:: text

   PASS  lock, size, design, placement, bench, coverage, mutants, grid, macros
   FAIL  structure    3 of 6 items passed
         fail latch: 124 latches not listed under [[allow]]
         fail constant_output: 38 constant outputs not listed
         fail unread_input: 7 unread inputs not listed
   FAIL  equiv        5 of 6 items passed
         fail macros: 40 of 1952 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0] ...
   FAIL  rtl          4 of 6 items passed (the same 40 inputs)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones:
         vcache_bank_inflight_counts.sv:106: Assertion failed ... early idle read differs from the counts of set 25
   FAIL  crossings    3 of 6 items passed
         fail unlisted/func: 353 crossings with no [[crossing]] entry
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: u_bank5, u_bank6, u_bank7 (vcache_bank) are not at their place in the GDS

Mutants: 26 of 30 over all modules and 19 of 20 in control logic, both at their
bars. Coverage: 99.6% of lines and 99.5% of branches.

Diagnosis and fixes
-------------------

* Structure: the lockup latches, the AXI fields that the aligned single-beat
  writes fix, and the inputs that the block does not read are now listed under
  ``[[allow]]`` with their reasons; ``--only structure`` then passes (134 s).
* Equivalence: the RTL ties each partition's ``scan_in`` low and the stitch
  drives it from the chains. The comparison now holds those pins low with
  ``scan_en``; ``--only equiv,rtl`` then passes (243 s).
* Crossings: the configuration now lists the request, acknowledge and status
  synchronizers, the three resets, the TAP's asynchronous clear, the held
  configuration and status words, the BIST mode bits and the fail bits.
  ``--only crossings`` then passed 15 of 16 items, and the one miss was a name
  in the entry that matched nothing. With that name removed it passes (860 s
  for the first try); the TAP's clear and the fail bits are taken on their
  reasons and printed as not verified.
* LVS: the GDS merge placed the mirrored north row of banks by their origin,
  112.32 um below their DEF boxes (at y = 61.56 um instead of 173.88 um). The
  merge now moves every block to its DEF box and reports it; the top's GDS has
  not been checked again.
* Gate-level simulation: every run fails at time 0, before reset, from random
  starts and from all ones, on an assertion in the partition's RTL (the top's
  bench simulates the banks as RTL). The assertion compares the early idle read
  with the counts in every cycle, whether or not a lookup is active, and its
  reset is already released in a random start. Conditioning it on an active
  lookup after a known reset is the fix; it changes the partition's RTL after
  freeze, so its sign-off must run again, and it is not made yet.

Second whole run
----------------

The second whole run, ``signoff run signoff/vcache.toml -j 8 --record``, read
the same routed top of run T8 with the GDS merged again by the fixed merge, the
partition of run B7, and the configuration and RTL of commit cadf8ca. It
started at once after B7's SIGNOFF PASS.

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench, equiv, rtl, coverage,
         crossings (16 of 16), mutants (26 of 30, 19 of 20), grid
   FAIL  gatesim      24 of 25 items passed, 1203 s
         fail pending/*: nothing fails under the pending row vcache:gatesim: remove the row
   FAIL  lvs          7 of 8 items passed, 2181 s
         fail pending/*: nothing fails under the pending row vcache:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 6298 s
         fail rule/M7.W.2: 310 of 'Max. horizontal width of M7 : 640nm' at (499.34, 72.24) ...
         note: the deck ran on 522 of the die's 2610 windows

   PASS  parasitics, corners (17 of 17), power, macros
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 7 pins over; worst load_slew65842/A 0.376 ns (at most 0.32),
              u_bank2/req_seq[4] 0.3656 ns (at most 0.3199); the same pins in every mode
   OPEN  slack        73 of 87 items passed
         fail setup/func/SS: -0.11534 ns, u_bank5/res_position[95] to
              g_link[5].g_far.u_spine_result.data[247]; 201 of 44615 endpoints miss
         fail hold/func/FF: -0.050492 ns, u_request_xbar.g_bank[6].write_q[1] to
              g_bank[6].g_slot[2].slot_q[30]; 56 of 44490 endpoints miss
         fail hold/func/TT: -0.020516 ns, 8 of 44490 endpoints miss
         fail removal/shift/SS: -0.050035 ns, rst_n to u_core_reset.stage1_n; 4 of 4 endpoints miss

When this record was written, 3 h 55 min into the run, the constraint audits
(exceptions, constrained, clocks, sdc), routing, IR drop and the levels check
had not finished, so the run's verdict line is not recorded. With drc and
electrical failing outside the pending list when the run started, it cannot
end better than SIGNOFF FAIL.

Every gate-level run now passes on both netlists from all four starts, and the
merged GDS passes LVS, so both pending rows were removed. The four checks that
failed in the first run on their configuration pass in whole.

DRC fails on the top's M7 straps. They are 1.056 um wide (run T8's grid, for the
capture-case drop), and the kit's deck allows M7 at most 0.64 um wide, so each
strap over the top's rows is a marker; the 310 lie in the sampled windows only.
Straps of at most 0.64 um, at a pitch that keeps the same metal, are the fix.
They change the grid, so they need a new top layout.

Timing reads as the flow's extraction did, 8 ps worse in setup: the far bank's
result path and the request crossbar's slot clocks (*Top back end*, worst paths
of T8). Two misses are new. In shift mode the four reset synchronizer flops miss
removal by up to 50 ps at SS. The report times ``rst_n`` with a minimum input
delay of 0 from a port register's clock arrival (720 ps), and the synchronizer's
clock arrives later than that. Seven pins break the slew
limit, among them repair buffers' inputs on the spine and bank 2's request
input. The flow's final report lists the same seven pins, and the run records
of T8 had left them out.

