Top BIST mend: run T17a
=======================

Run T17a lays out the top again at commit ef386e2, after two mends of the
BIST control (commit b531a37) and with a second hold repair in the timing ECO
(commit ef386e2). The partition is B7's
layout, rebuilt byte for byte (DEF SHA-256 begins de5115404c45). The top's
floorplan, grid, clock tree and flow settings are T16a's.

Cause
-----

The bench's bist run gained two groups of cases, and both failed on the RTL
of T16a:

* A BIST start still pending at a short core reset was refused with
  ``test_mode`` 0 and taken a second time with ``test_mode`` 1, because the
  reset cleared the start synchronizer and the acknowledge fell on the first
  edge after it while the TAP still held the request.
* A test-mode start during a tag clear raised ``bist_en`` on banks that were
  still clearing, and the bank's assertion stopped the run.

.. code-block:: text

   T16a's RTL, tb/run.sh bist
   FAIL bist  ERROR cycle 14957: test_mode 0, reset of 3 cycles from 0 cycles after the update:
              MBIST_STATUS 40000 and STATUS[2] 0, expected 00000 and 0
   the same with only the start crossing mended
   FAIL bist  %Error: vcache_bank.sv:446: Assertion failed in vcache_tb.dut.u_bank1:
              bist_en raised while the bank is busy

Fix
---

The start crossing keeps its acknowledge high after a core reset until the
synchronized request has been seen low once. The MBIST controller takes a
start as before but holds its broadcast in a new phase until the sequencer
reports every bank idle and ready outside a drain or clear. Both change only
the control block, so the bank is unchanged. With the mends the bist run and
the other eleven runs pass (97.1 s of runs).

The timing ECO now repairs hold a second time with the capture mode's test
inputs held, because flat timing of T16a missed hold by 1.0 ps at FF in
capture at a return buffer register, a path that the functional repair does
not time as capture does. This is the step that run T16c tried on T16a's
routes (*Top power grid*).

Result
------

Synthesis gave 48,385 cells. Global routing ended with 6 edges short of
tracks, as on every run since T13b, and the router's final check found no
violation. The ECO inserted 743 hold buffers in the functional repair and 174
in the capture repair, and ended at setup 0.0 ps and hold +10.6 ps in its
own session of both corners. The final stage, which times SS alone, reads
two setup misses at input ports:

.. code-block:: text

   T17a, final stage, SS, func
   Startpoint: tri_out_ready (input port clocked by clk)
   Endpoint: u_assembler.u_output.u_main_gate.u_icg
                                    -0.19   slack (VIOLATED)
   Startpoint: shaded_position[76] (input port clocked by clk)
   Endpoint: u_writer.g_port[1].port_q[76]$_DFFE_PP_
                                    -0.10   slack (VIOLATED)
   worst slack min 10.4

The project's checks all passed on T17a (one make call with three jobs):
layout targets, floorplan, capture drop, flat timing, port clock, the BIST
and reset runs on the routed netlist with their bad inputs, scan shift and
capture of both levels with their broken copies, and the chain order.
``make handoff handoff-check`` passed every view.

.. list-table::
   :header-rows: 1

   * - Figure
     - T16a
     - T17a
   * - Synthesis cells
     - 48,509
     - 48,385
   * - Final stage setup and hold at SS (ps)
     - 0.0, +5.0
     - -0.19, +10.4
   * - Cell area (um2)
     - 15,266
     - 15,414.3
   * - Hold buffers (share of cell area)
     - 2.22%
     - 3.65%
   * - Flat hold at FF, func and capture (ps)
     - +4.6, -1.0
     - +8.8, +8.8
   * - Capture drop of both levels, VDD and VSS
     - 2.86%, 3.05%
     - 2.62%, 2.88%
   * - Capture drop of the top alone, VDD and VSS
     - 2.37%, 2.52%
     - 2.13%, 2.35%
   * - Farthest ``clk`` port register from the reference at SS (ps)
     - 35.9
     - 39.8
   * - Scan chains
     - 0.14% from the mean
     - 2,110 to 2,114 flops, 0.10% from the mean
   * - SLVT cells of the top
     - 0.04%
     - 0.03%

The capture drop now meets its limit, but the grid is T16a's. VSS is still
worst along the hub's bottom rows under the writer, at (345, 4.9) um, with
14.8 mV against T16a's 15.9 mV. The difference comes from the new placement
alone, and 0.12% is little margin for a drop that moved by 0.17% with it.
Capture power is 412.6 mW at SS for the top with its macros.

Not checked here
----------------

The flow's own final stage at SS reads the two setup misses above, of 0.19
and 0.10 ps, which the sign-off command's slack check does not report (see
*Top sign-off*). The flow has no check that each input port drives a buffer
of its own.
