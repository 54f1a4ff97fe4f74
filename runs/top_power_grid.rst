==========================================
Top power grid: the capture-case drop
==========================================

Run T14h met timing but its capture-case drop, both levels together, read
3.26% on VDD and 3.93% on VSS (``make capture-ir``), against the
specification's 3%. The bank's own share is 0.50% and 0.53%, so the top's
grid had to come down from 2.76% and 3.40% to about 2.4%. Runs T15a to T15c
change the top's grid and keep everything else of T14h, and run T16a then
changes the writer's RTL.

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
  bottom rows now have a VSS strap about 5 um above them on M8.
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

The writer's port gate
----------------------

The gate's enable comes from a pin and meets the gate's own clock, which runs
ahead of the gate's registers by the depth of the tree below it, so the path
has no margin by construction and each new draw moves it by tens of
picoseconds. Run T16a takes the gate out: the writer's two port registers are
clocked with the other port registers and hold their value through a
multiplexer, whose select has the whole port budget. This changes the frozen
RTL, with this record as its reason. The testbench's twelve runs pass on the
new RTL.

.. code-block:: text

   T16a, SS alone with the bank's timing views, extracted routes
   func      setup: no endpoint but the scan lockup latches within 15 ps (latches 0.0, borrowing)
             TNS 0
   capture   setup TNS 0, worst 0.0 (the same latches)
   func, FF  hold +5.0 ps
   final stage: setup 0.0, hold +5.0 ps, hold buffers 2.22%, SLVT 0.04%,
                cell area 15,265.6 um2, router check 0 violations
   synthesis:   48,509 cells, 48,429 without buffers and ties

.. figure:: vcache_congestion.png

   Global route of T16a, drawn by ``flow/congestion_map.py``: gcell edges at or
   over capacity, red for horizontal, yellow for vertical. Global routing ended
   with 6 edges short of tracks, as in T14h.

The new draw moved the capture drop, and VSS is again over its limit by a
little.

.. list-table::
   :header-rows: 1

   * - Run
     - Final VDD / VSS, top alone (%)
     - Both levels VDD / VSS (%)
     - Worst VSS point
   * - T15a
     - 2.06 / 2.32
     - 2.56 / 2.85
     - gated-tree buffers at (335, 55) um
   * - T16a
     - 2.37 / 2.52
     - 2.86 / 3.05
     - the hub's bottom rows at x = 310 to 340 um, under the writer

VSS's bump rows lie at y = 37.5 + 50j, so the hub's bottom rows are 25 to
37 um from the nearest VSS bump and 0 to 12 um from a VDD bump, and the
writer's registers and their clock buffers sit there. A further M8 and M9
strap of each rail in each 6.25 um gap (a strap every 3.125 um, 1.125 um
apart) was tried as run T16b. The grid generator left every one of the new
straps out without a message, the layout came out byte for byte as T16a's,
and the attempt is not counted.

Open
----

T16a is the top's layout on the main line. Its capture-case drop misses by
0.05% on VSS at the hub's bottom edge, and flat timing (``make flat-timing``)
misses hold by 1.0 ps at FF in capture mode at one register, a return
buffer's back entry into its head slot. In func and bist the worst hold at
FF is +4.6 ps, and setup is met in every mode at SS and FF. The other project checks
pass on T16a: the layout targets, the floorplan check, port skew (35.9 ps at
SS, 22.6 ps at FF), the BIST and reset runs on the routed netlist, scan shift
through all 40 chains and capture against the placed top (*Test runs*), and
the hand-off views (*Hand-off views*).

.. code-block:: text

   T16a, make flat-timing, FF, capture
   Startpoint: g_return[2].u_return_buffer.g_back[0].entry_q[141]$_DFF_P_
   Endpoint:   g_return[2].u_return_buffer.g_head[1].slot_q[141]$_DFF_P_
   clock network delay, launch 347.0 ps, capture 431.4 ps
   slack -1.0 ps (VIOLATED)

Run T16c tried a fix of the hold miss on T16a's routes, with the flow of commit 5e72760
and one more step in the timing ECO: hold repair with ``test_mode`` held at 1
and ``scan_en`` at 0, as in capture. It found 57 endpoints under the 5 ps
margin, the one above among them, and inserted 1,219 buffers. Flat timing
then passes in every mode at SS and FF, with hold +3.8 ps at FF, and hold
buffers grow from 2.22% to 2.82% of cell area. T16c is not on the main line,
because its netlist differs from the one that the test runs and hand-off
views of T16a read.

.. code-block:: text

   T16c, timing ECO, hold repair in capture
   Found 57 endpoints with hold violations.
   iteration 0: WNS -1.004 ps at g_return[2].u_return_buffer.g_head[1].slot_q[141]/D
   final: 76 cells resized, 1219 hold buffers, WNS +11.092 ps
   final stage: setup 0.0, hold +11.0 ps, router check 0 violations, cell area 15,360.3 um2
   make flat-timing: passed, hold +3.8 ps at FF in func, shift, capture and bist

Next for the drop is the VSS path from the hub's bottom rows to the bumps at
y = 37.5 um, either by straps in the gaps above (the grid generator dropped
them, and the cause is not yet known) or by a VSS bump row nearer the south
edge, agreed with the chip team.

Run T17a (*Top BIST mend*) lays the top out again on this grid with the
capture-mode hold repair in the timing ECO. Flat timing passes there, and the
capture drop reads 2.62% and 2.88% with its worst VSS point still on the hub's
bottom rows.
