=========================================================
Top floorplan: the hub west of the notch corner (T13)
=========================================================

Runs T8 to T12 placed the hub in the south row east of the notch corner, from
414.7 to 585.8 um. The west spine's 2,031 wires could then turn down into the
hub only in the 30 um between the north row and the corner. Global routing
filled that strip to 137% in T8, and T9, T10 and T12, each a small change
upstream of T8, failed in detailed routing there. The fix for the M7 strap
width (T10, T12) could not route for the same reason.

Runs T13a to T13f move the hub west of the corner, between ``u_bank1`` and
``u_bank2`` (south row B0, B1, hub, B2, B3, B4). The hub keeps its 171 um
width and ends 17.3 um east of the corner, and its centre (364 um) lies near
the banks' centroid (361 um). The far banks, which have a transport register on
their result link, become 0, 3, 4 and 5 instead of 0, 1, 4, 5 and 6: this is a
change of two masks in the frozen top RTL, made because of these runs. Every
run here has the 0.544 um M7 straps on a 2.7 um pitch. Each went from synthesis
to global route in 5 to 9 minutes on 6 or 8 threads.

Congestion before and after
---------------------------

.. figure:: vcache_congestion_t11.png

   Global route of T11 (T8's routes): gcell edges at or over capacity, red for
   horizontal, yellow for vertical, over the banks (blue) and the top's rows.

.. figure:: vcache_congestion_t13h.png

   Global route of T13h, drawn the same way by ``flow/congestion_map.py``.

T13a (not committed) had the new row but the old pins and margins. Global
routing left 341 edges short of tracks (13,680 tracks in all), nearly all in
the east spine just east of the hub, at up to 140% of capacity. The nets that
cross x = 460 um numbered 1,369 against 1,033 in the specification's count,
because 384 position pins on the notch's horizontal edge, 437 to 511 um, drew
about 300 output wires along the east spine. Lookups to the far east bank 4,
whose lookup pins lie at the east end of its pin edge, missed by 357.6 ps. The
review of the change found the same two faults (*Kantele-VCache design
review*, R27 and R28).

T13b (commit fedfa3f) fixed both. The south row moves to 1.1 um above the
south edge, which has pins only under the hub, so the east spine is 32.4 um
and the west spine 60.5 um within the same outline. Only
``tri_out_position0`` stays on the notch's horizontal edge, over the hub, and
the other outputs go to its vertical edge. ``u_bank3`` and ``u_bank4`` are
mirrored (MY), so that their lookup pins face the hub. Global routing then
left 6 edges short (174 tracks), none of them in the spine: they lie in the
hub's core around (350, 30) um, where the return buffers fill 78% of a 60 x 30
um area and the M5 straps' via stacks narrow the horizontal tracks. Detailed
routing needed 5 minutes and ended with no violation. After the ECO stage one
endpoint failed, by 45.5 ps: ``dispatch_ready`` into the miss arbiter's output
stage, whose spare-slot clock gate took ready in its enable and is clocked
about 300 ps ahead of the port registers (R31).

T13c (commit ecd0800) moved the transport strip from the inside of the hub's
top edge into the spine above it, and the east position stage nearer the hub.
The hub's core eased (0.3% of the die over capacity against 0.9%), but 6 edges
stayed short, the worst now at the east stage's box, which spans the east
spine's height. T13d added the output stage change of commit cf002fe to T13c and
ended at -91.5 ps after the ECO stage, on the far east banks' result paths. T13f
(commit c4f0a77) takes T13b's floorplan with that RTL change.

.. code-block:: text

   run    edges short   tracks over   worst gcell          setup at      hold at
          at global     capacity      (capacity used)      global route  global route
   T8     323           --            hub NW corner 137%   -150.6 ps     -25.9 ps
   T13a   341           13,680        east spine 132%      -357.6 ps     -78.2 ps
   T13b   6             174           hub core 115%        -95.4 ps      +11.0 ps
   T13c   6             314           hub core 109%        -25.6 ps      +1.7 ps
   T13f   6             170           hub core 113%        -33.7 ps      +10.3 ps

The hub's six short edges were not cured, so the goal of no edge short of
tracks at global route is missed by six edges, by at most 4 tracks each. They
lie in the hub, not in the spine or its corners, and every detailed route of
this floorplan converged.

Detailed routing and ECO
------------------------

T13b, T13d and T13f differ upstream (RTL, the transport strip and the east
stage's box), and each routed to no violation in 3 to 5 minutes, against T8's
hours and T9, T10 and T12, which never converged. Each left only the 1,832
markers between the notch obstruction and the pins on the notch edges, which
the final stage's check does not count once the obstruction is taken out.

.. code-block:: text

   T13f, make top-final on 8 threads, 20 min 21 s from synthesis to GDS
   eco input   setup -33.9 ps (TNS -0.07 ns), hold -3.9 ps
   eco         setup -33.8 ps (TNS -0.75 ns), hold +5.6 ps, no pin over a slew limit
   final       router check 0 violations; hold buffers 3.04% of cell area, SLVT 0.03%
               setup -55.5 ps (TNS -2.9 ns), hold +3.9 ps

The ECO stage's worst ends are ``tri_out_ready`` into the clock gate of the
assembler's output stage (-33.8 ps) and the window's head pointer into the same
stage (-23 ps).

T13g (not committed) tried the same cure on the output stages' main slot,
holding it with a multiplexer instead of a clock gate. Ready then fanned out to
456 multiplexers, and the ECO stage's input read -62.1 ps (TNS -6.9 ns at
global route) on ``tri_out_ready`` into those registers, against -33.9 ps in
T13f. The change was dropped.
The final stage's worst ends are output ports (``tri_out_position1[20]``
-55.5 ps, ``dispatch_draw[6]`` -41.2 ps, ``m_axi_wdata`` -36 ps), timed from a
reference register whose clock arrives about 100 ps before the output stage's
registers, so the port registers' balance decides them.

.. list-table:: T11 against T13f
   :header-rows: 1

   * - Figure
     - T11
     - T13f
   * - Placement wire length (HPWL)
     - 1,540,570 um
     - 1,327,482 um (T13b)
   * - Edges short at global route
     - 323
     - 6
   * - Detailed route
     - hours, converged on T8's draw only
     - 3 minutes, 0 violations
   * - Setup after the ECO stage
     - -60.2 ps
     - -33.8 ps
   * - Hold buffers
     - 5.42%
     - 3.04%
   * - M7 strap width
     - 1.056 um (breaks M7.W.2)
     - 0.544 um

Capture-case drop and the bump rows (T13h)
------------------------------------------

On T13f the capture-case drop of both levels read VDD 3.96% and VSS 4.53%
(``make capture-ir``), with VSS's worst point at (323, 10) um in the hub's
bottom rows and VDD's at the hub's west edge. VSS had bump rows at y = 50 and
100 um in the south arm and VDD at 25, 75 and 125 um, so VSS had 58 bumps
against VDD's 78 and none within 40 um of the hub's bottom rows. Run T13h
(commit 685910d) moves the rows to 12.5 + 50j for VDD and 37.5 + 50j for VSS,
three of each in the south arm, 78 VDD and 75 VSS bumps, with the M8 straps
under and beside them. Only M8 and its vias change, yet placement moved a
little (HPWL 1,314,487 um against 1,314,486 um), since repair moves cells off
the rails that sag most, and the layout after it differs.

.. code-block:: text

   T13h, make top-final on 8 threads, 22 min 15 s from synthesis to GDS
   global route  6 edges short (81 tracks over), tightest 112% in the hub's core
                 setup -75.8 ps, hold +8.6 ps
   eco input     setup -22.0 ps (TNS -0.88 ns), hold -5.4 ps
   eco           setup -22.1 ps (TNS -0.17 ns), hold +6.1 ps, no pin over a slew limit
   final         router check 0 violations; hold buffers 3.76%, SLVT 0.04%
                 setup -26.8 ps (TNS -3.8 ns, input ports shaded_position), hold +4.8 ps

.. code-block:: text

   capture drop, both levels   bank %   top %   sum %   limit %
   T11  VDD                    0.497    3.048   3.544   3.00
        VSS                    0.529    4.048   4.576   3.00
   T13f VDD                    0.497    3.460   3.957   3.00
        VSS                    0.529    4.000   4.529   3.00
   T13h VDD                    0.497    2.730   3.227   3.00
        VSS                    0.529    3.127   3.656   3.00

The drop is still over its limit. Its worst points in T13h lie in the hub's
core, x = 275 to 375 um and y = 0 to 75 um, where the return buffers and their
clock gates are densest.

The ECO stage's worst ends in T13h are the far bank 4's transport register
into the return buffers' head-slot clock gates (-22.1 ps). The rebuild of
commit 685910d in the main build gave a DEF byte-identical to T13h's.

A second rebuild of the same flow from an empty build folder, with the bank's
views now always taken from the routed bank, gave T13h's DEF byte for byte
again. On it, ``make flat-timing`` read setup -22.1 ps at SS in func, capture
and bist (TNS -0.80 ns) with hold met at FF, and ``flow/port_clock.tcl`` put
the 1,308 port registers of ``clk`` from 695.2 to 773.6 ps against a reference
of 730.0 ps at SS, 43.6 ps at most from it. The functional mode timed at SS
alone, on the bank's timing views as the sign-off command times it, read
-25.8 ps over 279 endpoints (TNS -3.56 ns), most of them the writer's port
registers behind ``shaded_position``. *Top clock tree* follows that up.

The sign-off command's DRC check ran on T13h with 4 jobs and was stopped after
102 of its 522 windows, to free the cores for the clock tree runs. Those
windows hold no M7.W.2 marker (T8 had 310 in 522 windows); the check as a
whole has not judged T13h.
