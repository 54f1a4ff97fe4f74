Top placement: pins, scan tails and the notch corner
====================================================

Runs T1 and T2 placed the top on the first top RTL (before commit 8fb99b5,
46,232 cells, four-entry return buffers) with the bank's placed views, using
``make top-place`` on four threads. Timing is the functional mode at SS with
5% derates and 27 ps uncertainty on estimated wires.

T1 missed by far:

.. code-block:: text

   tri_out_ready -> u_assembler.out_word_q[56]          path runs 560 um     -739.8 ps
   tri_in_draw[6] -> u_input.seq_next_q                 510 um from the pins
   rst_n -> u_bank5/rst_n                                                    -454 ps
   routability: 332% at the mouth of the channel between u_bank2 and the hub, 1% of the die over capacity

The floorplan check found the triangle output pins on the outer north and east
edges of the L instead of the notch edges: the pin placer had pushed them to
the bounding box of the outline. The input stage's acceptance waited on the
crossbar in the hub, so the placer pulled the input registers 510 um away
from their pins, and ``tri_out_ready`` fanned out to every return buffer.
The synchronized reset drove 15,000 flops and eight banks directly.

T2 placed the notch pins at their exact positions and ended each scan chain on
a clk flop next to its output pin. WNS improved to -639.9 ps, but the notch
corner still overflowed (406%). About 2,040 to 2,190 nets cross the line
x = notch corner below the notch, against about 1,350 usable horizontal
tracks in the 28 um east spine and 285 vertical tracks in the channel.

The RTL was restructured in response (commit 8fb99b5): an input port unit at
the west pins with credits, a transport register to the hub, a two-entry
output stage, a reset register for every unit and bank, and eight-entry return
buffers with three head slots, which the sustained run needed anyway. The hub
is widened so that the west spine reaches into it before the notch corner.

.. table:: Before and after

   =====  ===============================  =========  ========  ==================
   Run    Change                           WNS (ps)   TNS (ns)  Worst congestion
   =====  ===============================  =========  ========  ==================
   T1     first floorplan                  -739.8     -392      332%, 1% of die
   T2     notch pins, scan tails           -639.9     -264      406%, 1% of die
   =====  ===============================  =========  ========  ==================

Not run: clock tree, routing, hold, IR drop.

Run T3 (commit da2b50c, RTL of commit 8fb99b5) widened the hub to 171 um,
which moves the notch corner to W/2 = 432.0 um, 24 um east of ``u_bank2``, so
the west spine drops into the hub over its full 56 um height. The die became
864.0 x 291.6 um. Global routing is then predicted clean: the worst gcell is
113% and 7 tracks are over 115%, against 406% before. The 2,024 nets of the
west spine and the 743 of the east spine were counted on the netlist. The
worst path was then the input stage:

.. code-block:: text

   u_input.port_q[89] -> u_spine_input.data[270]   ~480 um, 8 logic levels   -389.5 ps

Its hash and merge logic shared one cycle with the wire from the west port to
the hub. Commit 8633858 registers the hashed triangle at the port and pays for
the cycle by sending lookups to the far banks straight from the hub's launch
flops, so the all-hit latency stays at 13.

Run T4 (flow of commit f80e0dd) added setup repair to the placement stage: in the
functional mode, with repeaters every 150 um and a second round after
legalization, and with the constraints read again after stitching so that the
lockup latches' bounds apply. Before that, placement with the flow's own mode
had stalled at -158.7 ps on scan hops that only shift uses, and the first
repaired but unlegalized result lost up to 630 ps again when legalization
moved its repeaters.

.. code-block:: text

   place: worst slack max -10.56
   place: tns max -16.75
   u_assembler.main_q[453]$_DFF_P_/D    829.18  839.75  -10.56 (VIOLATED)
   place: routability check passed

.. table:: T3 against T4

   =====  ==========================================  =========  ========  ==========================
   Run    Change                                      WNS (ps)   TNS (ns)  Congestion
   =====  ==========================================  =========  ========  ==========================
   T3     hub 171 um wide, no repair at placement     -389.5     -27.4     routable, 113% peak
   T4     hash register at the port, repair in func   -10.6      -0.017    routable
   T5     shaded, response and dispatch ports         0.0        0         routable
          registered
   =====  ==========================================  =========  ========  ==========================

T4 synthesized a working tree in which the shaded-result port was being
registered (48,175 logic cells), so it is not the state of any commit. Its
worst path, ``shaded_valid`` through about ten levels to the writer's
outstanding count, was -109.5 ps in an earlier repair of the same placement,
and commit 0996c6d registers that port and the write-response and dispatch
ports.

Run T5 (commit 0996c6d, from a clean clone with ``make top-place`` on four
threads, 2 min 11 s from RTL for both levels) is the state that lands:

.. code-block:: text

   place: routability check passed
   place: worst slack max 0.00
   place: tns max 0.00
   place: Design area 129540 um^2 52% utilization.
   u_assembler.spare_valid_q$_DFF_P_/D   830.46  706.67  123.79 (MET)
   tri_out_valid (output)                517.00  399.10  117.90 (MET)

The zero worst slack is a lockup latch that borrows time on a scan hop. T5 has
48,426 synthesized logic cells with 21,153 registers, and the floorplan check
passed with plain channels of at most 6.70 um and 40 chains of 2,116 to 2,119
flops. Still not run: clock tree,
routing, hold, IR drop.
