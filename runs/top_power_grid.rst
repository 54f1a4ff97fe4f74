==========================================
Top power grid: the capture-case drop
==========================================

Run T14h met timing but its capture-case drop, both levels together, read
3.26% on VDD and 3.93% on VSS (``make capture-ir``), against the
specification's 3%. The bank's own share is 0.50% and 0.53%, so the top's
grid had to come down from 2.76% and 3.40% to about 2.4%. Runs T15a to T15c
change the top's grid and keep everything else of T14h.

Causes in T14h
--------------

Both rails' worst points in T14h lay at the west end of the hub's rows, at
x = 278 to 280 um. The hub's rows start at x = 278.208 um, and on the die's
own 5.4 um pitch the nearest M5 pair lay 1 um outside them, over the channel
next to bank 1, so the first pair that met the hub's rails lay 4.4 um inside.
Twenty roots of gated clock trees (``BUFx12f``) stand at those row ends, and
their capture current ran along M1 and M2 rails fed from one side only.

The second cause lies above M7. M8 and M9 are about 0.35 ohm a square and
at most 2 um wide (rule M8.W.5 and M9.W.5), and T14h had two straps of each
rail on each layer in every 50 um. A probe fed the same layout from VSS bumps
at (50 + 50i, 12.5 + 50j), on the same M9 straps but 12.5 um off the M8
straps, and VSS then read 6.06% for the top alone, against 3.40%. Most of the
drop therefore lies in the strap lengths between a bump and the M7 straps,
not in the vias and rails below them.

.. code-block:: text

   T14h, make capture-ir, top alone (the bank adds 0.50% and 0.53%)
   VDD  17.40 mV  2.76%  clkbuf_1_0_0__022929_ at (279.1, 74.8) um
   VSS  21.40 mV  3.40%  clkbuf_0__022945_     at (278.8,  5.4) um
   probe, VSS bumps 12.5 um off the M8 straps
   VSS  38.20 mV  6.06%  clkbuf_1_0__f__022889_ at (333.7, 58.3) um

Fix
---

* M8 and M9 get three straps of each rail between its bump rows and
  columns instead of one, so both layers carry a 2 um strap every 6.25 um
  and each rail one every 12.5 um on average. The straps under the bumps
  stay where they were, so the bump map, the sign-off configuration's
  supply sources and the block's supply pins keep their places. The hub's
  bottom rows now have a VSS strap 1.3 um above them on M8.
* The M5 straps are laid from the hub's west edge, so that a pair stands
  0.3 um inside the west end of the hub's rows.

The change touches only the grid, yet placement moves (62,972 of 72,531
cells, by 1 um at the median): the repair before the tree moves cells off
the rails that sag most, so the layouts from placement on differ from T14h.

Runs
----

The capture-case drop below is the top's share alone. The tree-stage
figures use placement estimates of the wires, and the final ones the
extracted routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Tree stage VDD / VSS (%)
     - Final VDD / VSS (%)
     - Both levels VDD / VSS (%)
   * - T14h
     - two straps a rail in 50 um
     - 1.98 / 2.76
     - 2.76 / 3.40
     - 3.26 / 3.93
   * - probe
     - M8 and M9 straps only
     - 1.97 / 1.98
     - not routed
     - not routed
   * - T15a
     - M8 and M9 straps, M5 from the hub's edge
     - 1.62 / 1.97
     - 2.06 / 2.32
     - 2.56 / 2.85

Timing of the new draw
----------------------

The new grid left the capture drop within its limit but gave a new draw of
placement and tree, and setup then missed in one place. Each run went from
floorplan or tree to the final stage on 3 or 4 threads, beside the sign-off
run of T14h.

.. list-table::
   :header-rows: 1

   * - Run
     - Change on T15a's grid
     - ECO stage setup / hold (ps)
     - Final setup / hold (ps)
   * - T15a
     - none
     - -16.3 / +6.1
     - -18.3 / +6.1
   * - T15b
     - the writer's two port gates one buffer later, as the output stage's
     - -30.7 / +10.6
     - -16.0 / -20.8
   * - T15c
     - T15a, and the ECO swaps each gate whose enable misses for the LVT gate
     - 0.0 / +6.1
     - -0.4 / +6.1

In T15a the writer's gate for its second port missed by 16.3 ps at the ECO
stage. Its enable comes from ``shaded_valid``, whose budget of 500 ps counts
from the port registers' mean clock, 676.8 ps into the tree at SS, while the
gate itself is clocked at 399.5 ps, above the 136 registers that it drives.
That leaves 46 ps for the input buffer and the AND gate, which take 62 ps.
T14h met the same path by a few picoseconds, so the path is open to every
new draw.

.. code-block:: text

   T15a, final stage, SS
   clock network delay, port registers' mean    676.76 ps
   input external delay                         500.00 ps
   shaded_valid -> input33967 (BUFx6f) -> remap35183 (AND2x4) -> u_writer.g_port[1].u_gate.u_icg/ENA
   gate clock                                   399.46 ps
   library setup time (ICGx1, RVT)               60.83 ps
   slack                                        -16.34 ps

Clocking the writer's gates a buffer later (T15b) moved their 272 port
registers later too, and the inputs from ``shaded_position`` then missed
hold at FF by up to 20.8 ps. The LVT clock gate needs 43 ps of setup against
the RVT gate's 61 ps and has the same footprint, so T15c's ECO swaps only the
two gates whose enables miss, and no cell moves. The final stage then reads
-0.4 ps at the same gate, and on earlier layouts the sign-off command read
such paths 3.6 to 8 ps worse than the flow. Hold buffers are 2.67% of cell area and SLVT
cells 0.04%.

Open
----

T15c is not committed to the main line. The grid change is needed for the
capture case, but each new draw of this design moves the writer's gate by
tens of picoseconds. The enable path of a gate whose enable comes from a pin
has no margin by construction, so the lasting fix is in the writer's RTL: a
hold multiplexer on the two port registers, clocked with the other port
registers, instead of the clock gate. That is a change to the frozen RTL,
with this record as its reason, and it gives a new layout that needs the
project's checks and a whole sign-off run.
