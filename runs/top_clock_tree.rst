=====================================
Top clock tree: one threshold voltage
=====================================

Run T13h missed setup in two places, and both came from the clock tree rather
than from the floorplan. Runs T14a to T14h keep T13h's floorplan and placement
and change only the tree stage. Each ran from T13h's placement to the final
stage on 8 threads, about 14 minutes a run. The figures below come from the
flow's own reports (the ECO stage, which times both corners in one session)
and from the functional mode timed at one corner alone with the bank's timing
views, which is how the sign-off command times the top.

Causes in T13h
--------------

The return buffers' head-slot clock gates missed by up to 22.1 ps. Their
enables depend on whether the whole triangle is ready, so a far bank's result
valid, which the assembler can take straight from the transport register,
reaches every return buffer. The path starts at the transport register's
clock, 707 ps into the tree at SS, and ends at a gate whose clock is at
472 ps, because each gate sits above its own 152 registers. The same paths
from the near banks, which do not pass the bypass, had 111 to 139 ps in hand,
and the paths from the far banks into their transport registers had 233 to
350 ps.

The writer's port registers behind ``shaded_position`` missed by up to 25.8 ps
at SS, over 253 registers, with eleven hold buffers on each input. The tree
stage builds the gated trees first from RVT buffers, but the second pass over
the clock roots re-sizes them from the whole library: the tree held 3,389 LVT
buffers behind the gates and 482 RVT buffers above them. The two threshold
voltages scale apart between corners, so the gated port registers arrived
96 ps ahead of the reference register at SS and 59 ps behind it at FF. Hold
repair at FF padded the inputs, and setup at SS then missed.

.. code-block:: text

   T13h, SS alone, shaded_position[86] into the writer's port register
   reference register clock (input delay starts)    779.8 ps
   port register clock                               683.1 ps
   hold buffers on the input                         11, 262 ps
   slack                                             -25.8 ps

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change, each on T13h's placement
     - ECO stage WNS / TNS (ps / ns)
     - SS alone WNS / TNS / endpoints (ps / ns)
     - FF hold (ps)
     - Global route: edges short of tracks (tracks over)
   * - T13h
     - none
     - -22.1 / -0.17
     - -25.8 / -3.56 / 279
     - +4.8
     - 6 (81)
   * - T14a
     - far banks' result valids clocked three levels up the tree
     - -9.8 / -0.033
     - -26.1 / -4.11 / 285
     - not timed
     - 6 (203)
   * - T14b
     - T14a, every clock cell RVT
     - -78.3 / -1.58
     - not timed
     - not timed
     - 6 (186)
   * - T14c
     - T14a, every clock cell LVT
     - -28.7 / -0.045
     - -28.4 / -0.044 / 4
     - +6.6
     - 6 (173)
   * - T14d
     - T14c, the tree builder's own gate copying on the gated pass
     - stopped after the tree stage, no gate copied
     -
     -
     -
   * - T14e
     - T14c, every gate above 128 registers split into copies
     - -28.5 / -0.36
     - -15.3 / -0.27 / 63
     - -8.5 (scan inputs)
     - 6 (137)
   * - T14f
     - T14c, the output stage's two gates of 456 registers split in four
     - -5.6 / -0.006
     - -5.4 / -0.005 / 1
     - +5.9
     - 6 (158)
   * - T14g
     - T14f with copies of 64 registers
     - -4.4 / -0.004
     - -15.2 / -0.015 / 1
     - +5.4
     - 6 (119)
   * - T14h
     - T14f, a buffer ahead of the output stage's four main gates
     - 0.0 / 0 (a lockup latch's borrowed time)
     - +5.5 / 0 / 0
     - +6.1
     - 6 (166)

Every run's global route left 6 edges short of tracks, with its tightest area
in the hub's core at 110 to 112% of what detailed routing can fill, and each
detailed route ended with no violation other than the notch
pins' markers that the final stage removes.

T14a moved the head-slot misses off the far valids: its ECO stage read -9.8 ps,
and ``make flat-timing``, with the banks' netlists flat, read -9.8 ps at SS
(TNS -0.06 ns). With the bank views, which is the sign-off command's model, the
writer's port registers still missed. Flat timing takes the reference register
from among the banks' flops as well, so it does not show port registers that
are out of step with the top's own.

T14b built the whole tree from RVT. The gated trees became slower, each gate
moved further ahead of its registers, and the window's head pointer into the
head-slot gates missed by 78.3 ps. T14c built it from LVT alone. The writer's
ports then met, with no hold padding at their inputs, and four endpoints were
left, worst the triangle output stage's main gate: its enable depends on
``tri_out_ready``, and its 456 registers put it six levels, 246 ps, above them
(-28.4 ps).

The tree builder's own option to copy gates does nothing on the gated pass,
whose nets start below the gates (T14d). ``flow/cts.tcl`` therefore splits the
large gates itself before the tree is built: each copy takes the same clock,
enable and test enable, and a group of the registers cut along the longer side
of their spread. Splitting every gate above 128 registers (T14e, 89 copies)
fixed the output gate but moved placement enough that the assembler's data
paths into ``main_q`` missed by 15.3 ps at 46 registers. Splitting only the
output stage's two gates into four copies each (T14f, 6 copies) left one
endpoint at -5.4 ps. Copies of 64 registers (T14g) read -15.2 ps at the same
endpoint, so the difference between T14f and T14g is within the spread of the
layout, and T14f's setting was kept.

The sign-off command's slack check (``--only slack``, on T14f's DEF) read the
same single endpoint at -9.0 ps at SS in func and in capture, 3.6 ps worse than
the flow, and met every other setup and hold check that it had finished (func
at SS, TT and FF, capture and shift at SS, shift at TT; hold +5.7 ps at FF).
T14h therefore puts one buffer ahead of the clock pins of the four main gates,
which moves them and their 456 registers later. The gate's enable then has
+15.7 ps at SS alone, and the worst endpoint at SS alone is a request crossbar
launch register at +5.5 ps. T14h is the layout that was kept.

.. code-block:: text

   T14f, port registers of clk against the reference register (flow/port_clock.tcl)
   SS   reference 550.7 ps, 1,308 registers from 530.5 to 566.2 ps, 20.2 ps at most from it
   TT   reference 410.4 ps, from 394.8 to 422.7 ps
   FF   reference 331.1 ps, from 312.6 to 342.9 ps
   T13h SS reference 730.0 ps, from 695.2 to 773.6 ps, 43.6 ps at most from it

The far banks' result valids in T14f are clocked 63 to 123 ps ahead of the
other flags of their transport stage at SS, and the paths into them from the
banks keep 120 to 204 ps.

Checks of T14f
--------------

``make top-final`` at commit 2d626cf rebuilt T14f from the sources byte for
byte (DEF SHA-256 beginning 4f1ea99b1c5f) in 16.5 minutes, the bank's stages
included, and gave the bank's B7 DEF again. On that build:

.. code-block:: text

   check-targets     bank PASS, top PASS (hold buffers 2.45%, SLVT 0.03%, 40 chains 0.1% from the mean)
   check-floorplan   PASS
   netlist-sim       BIST 5,149 cycles, fault in bank 5's data SRAM named, reset PASS
   scan-sim          bank 5 chains PASS, top 40 chains PASS
   handoff-check     PASS every view (*Hand-off views*)
   flat-timing       SS setup -10.2 ps (TNS -10.7 ps), FF hold -1.5 ps in capture
   capture-ir        top VDD 2.78%, VSS 3.44%; with the bank's 0.50% and 0.53%, 3.28% and 3.97%

The first bank target check failed on its hold item: the bank's tree stage
had run again, since the tree script changed, and gave the same database, so
the later stages stayed as they were and the tree stage's log was newer than
the DEF. The check refuses such a log. The bank's later stages were then run
again on 8 threads and gave the same DEF, and the check passed. A build from
an empty folder does not meet this.

Flat timing, with the banks' netlists, names other ends than the bank views do:
``shaded_valid`` into the writer's port gate at SS, and in capture at FF a
request crossbar queue entry into a bank slot register. Its reference
registers for the port budgets come from all registers, the banks' flops
among them.

The capture-case drop read VDD 3.23% and VSS 3.66% on T13h, which has the same
grid. The worst VSS point of T14f lies at (278.8, 5.4) um and the worst VDD
point at (279.1, 74.8) um, at the west end of the hub's rows next to bank 1,
under the root buffers of gated trees. T14f's tree is the only change, so it
raised the drop there.

Checks of T14h
--------------

.. figure:: vcache_congestion_t14h.png

   Global route of T14h, drawn by ``flow/congestion_map.py``: gcell edges at or
   over capacity, red for horizontal, yellow for vertical.

``make top-final`` at commit 1e01ba2 rebuilt T14h byte for byte (DEF SHA-256
beginning 52ace33bbddb) in 18.7 minutes. The bank's later stages were run
again, as for T14f, and gave B7's DEF. On that build:

.. code-block:: text

   check-targets     bank PASS, top PASS (hold buffers 2.49%, SLVT 0.04%)
   check-floorplan   PASS
   flat-timing       PASS: setup at SS 0.0 ps in func, capture and bist (a lockup
                     latch's borrowed time, TNS 0), hold +6.1 ps at FF in all four modes
   port-clock        clk port registers 532.8 to 585.1 ps against a reference of
                     549.2 ps at SS, 35.9 ps at most from it (308.8 to 347.3 ps
                     against 329.5 ps at FF)
   capture-ir        top VDD 2.76%, VSS 3.40%; with the bank's 0.50% and 0.53%, 3.26% and 3.93%

The buffer ahead of the main gates clocks the output stage's main slot later.
In T14f its ``main_q[427]`` was the farthest port register, 20.2 ps before the
reference at SS. In T14h ``main_q[376]`` is, 35.9 ps after it, within the 5% of
the period (45.45 ps) that the specification allows.

What is left
------------

The sign-off command's slack, clock and electrical checks and its equivalence,
RTL and structure checks were started on T14h at commit 6e46870; their results
are in *Top sign-off* when they finish, and ``signoff/pending`` holds the last
figure of each open check. T14h's worst endpoint at SS alone is a request
crossbar launch register at +5.5 ps in the flow; sign-off read T14f 3.6 ps
worse than the flow, so T14h has about 2 ps in hand there, short of the
specification's aim of +10 ps.

The capture-case drop is over its limit, worst where the roots of the gated
trees sit at the west end of the hub's rows. The tree is now faster (reference
register at 549.2 ps at SS against 730.0 ps in T13h), and its clock cells are
all LVT. The bank partition keeps its own tree as signed off in B7.
