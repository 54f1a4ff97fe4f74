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
