Top back end: clock tree, routing and the first routed top
==========================================================

Runs T6 to T8 took the placed top through the clock tree, global and detailed
routing, the final stage and the GDS merge with ``make top-final`` on eight
threads, on the routed bank's views. Timing is the flow's own mode at SS and FF
with 5% derates; the final stage reads extracted wires.

Clock tree
----------

The first tree (commit 23d5d45 before its clock-gate change) was built in one
pass. Each clock gate landed high in the tree with up to five levels of padding
below it, and the gate enables lost up to 450 ps to the early gate clock:

.. code-block:: text

   clk reaches a clock gate or divider 446.5 ps before its last register
   u_window.head_q[11] -> g_return[1].u_return_buffer.g_head[1].u_gate.u_icg/ENA   -176.6 ps
   tri_out_ready -> u_assembler.u_output.u_main_gate.u_icg/ENA                      -138.4 ps

Neither copying the gates nor useful skew moved the tree. Building the 313
gated trees first and the trees that feed them afterwards left -7.0 ps at the
tree (run T6). The stage check also failed on 118 scan endpoints, because the
flow's own exceptions on the lockup hops outlived the re-read of the functional
constraints; the flow now treats those hops as the functional modes do.

Hold in shift
-------------

T6 stitched its chains by position alone. After the tree 9,957 endpoints missed
hold, nearly all of them scan hops between two gated branches of the tree, and
the repair stopped at its buffer limit with 15,000 buffers. The final layout
had 13.17% of its cell area in hold buffers, against a limit of 10%. Keeping
each clock gate's flops together in the chain order (run T7) left 775
endpoints after the tree, and hold repair added 250 um2 instead of 1,587 um2.

Long wires on the spine
-----------------------

At T6's global route the worst path crossed 33 repair buffers that zigzagged
along the spine between x = 164 and 477 um:

.. code-block:: text

   g_link[0].g_far.u_spine_control.flag[22] -> u_bank0/bist_clear   830 ps of buffers   -332.3 ps

The buffers came from repairs on estimated wires at placement and after the
tree. Removing them before global routing and rebuilding them from the
placement gave -101.2 ps on the same database in a trial run, against -332.3 ps,
and the global route stage now does so at the top.

Power grid
----------

The capture-case check on T6 read 6.67% (VDD) and 12.99% (VSS) for both levels
together, against 3%. The lower arm had one VSS M8 strap at y = 49.5 and one at
99.5 um, so the bottom of the hub was 49 um of M7 away from VSS. T7 added an M8
strap of each rail between the bump rows, doubled the M7 straps and widened M5
and M6. At placement this read 3.38% and 5.37% for the top alone. The wider M5
and M6 straps cost the spine's corner its routing, though: T7's global route had
344 gcell edges short of tracks (136% in the corner at (408, 116) um, 0.7% of
the die over 100%), against none short in T6, and setup fell back to -118.1 ps.
T7 was stopped before detailed routing.

Run T8
------

Run T8 (commit 9e4d822 with the constraints of a0c948d) kept the chains by clock
gate, the rebuilt repair buffers and the spread north row, and took the grid
with M7 straps 1.056 um wide at a 5.4 um pitch, a second M8 and M9 strap of each
rail between the bump rows and columns, and clock gates padded apart in
placement. Wider M5 and M6 straps were left out. It reached GDS.

.. code-block:: text

   cts: worst slack max 0.0     worst slack min 10.1     hold repair added 264.2 um2
   grt: worst slack max -150.6  worst slack min -25.9    323 gcell edges short of tracks
   route: 1 short on M3 left by the router, rerouted; no shorts between signal nets
   final: worst slack max -107.5 (TNS -10.0 ns)  worst slack min -49.9 (TNS -1.33 ns)
   final: hold buffers 5.37% of cell area, SLVT 0.01% of cells

The worst setup paths run from the north banks' result outputs to their
transport registers in the hub (``u_bank5`` to ``g_link[5].g_far.u_spine_result``,
-107.5 ps) and inside the request crossbar from the queue read pointer to the
bank slots (-103.7 ps). Hold misses are left by the extraction after the last
repair and sit on return buffer and request crossbar paths.

The router's 1,844 markers are 916 end-of-line and 916 short markers between
the 458 output pins on the notch edges and the notch itself, which the router
counts as an obstruction, and 12 spacing markers between the ends of M8 straps
and the notch. The router reports that no wire can mend the first kind.

The project's checks on T8:

.. code-block:: text

   targets    pass: SLVT 0.01%, hold buffers 5.37%, channels 10.15 / 11.88 / 6.70 um,
              40 chains of 2,116 to 2,119 flops, 124 lockups all DLLx1
   capture IR FAIL: VDD 0.497 + 3.048 = 3.544%, VSS 0.529 + 4.048 = 4.576% (limit 3%)
   flat       func SS setup -104.8 ps, FF hold -49.9 ps; inside the banks as alone
   BIST       pass on the routed netlists, 5,149 cycles, faulty bank 5 data SRAM named
   reset      pass, no unknown control output
   scan       pass, 40 chains with tck driven with the shift clock

.. table:: Runs

   =====  ================================  ==========  ==========  ==========  ==============
   Run    Change                            Tree WNS    GRT WNS     GRT hold    Final WNS
   =====  ================================  ==========  ==========  ==========  ==============
   T6     gated trees first                 -7.0        -332.3      -58.2       -290.7, hold
                                                                                -54.7
   T7     chains by clock gate, rebuilt     -2.9        -118.1      -46.2       stopped
          buffers, wide M5 to M7
   T8     as T7 with M5 and M6 as before,   0.0         -150.6      -25.9       -107.5, hold
          wide M7, M8 and M9 between                                            -49.9
          bumps, padded clock gates
   =====  ================================  ==========  ==========  ==========  ==============

.. table:: Capture-case drop, both levels together (limit 3%)

   =====  ===============  ===============  ====================================
   Run    VDD              VSS              Layout read
   =====  ===============  ===============  ====================================
   T6     6.67%            12.99%           routed
   T7     3.26%            5.43%            global route, estimated wires
   T8     3.54%            4.58%            routed
   =====  ===============  ===============  ====================================

Worst paths of T8
-----------------

The paths were read again on T8's extracted wires, one corner at a time in the
functional mode.

.. code-block:: text

   setup, SS   u_bank5/res_position[95] -> g_link[5].g_far.u_spine_result.data[247]   -107.5 ps
               clock 566.1 at the bank, 768.7 at the register; bank clock to output 451.4 ps,
               then 16 buffers over the spine (707 ps)
   setup, SS   u_request_xbar.queue_read_q[0] -> g_bank[7].g_slot[1].slot_q[16]     -103.7 ps
               12 hold buffers (about 480 ps) on the path
   hold, FF    u_request_xbar.g_bank[6].write_q[0] -> g_slot[2].slot_q[30]          -49.9 ps
               clock 381.3 at the launch, 588.9 at the capture

The far banks' result paths already borrow 200 ps of clock skew, and of their
1,159 ps of data path 451 ps lie inside the partition, from the data SRAM to
its pin. Inside the request crossbar the clock reaches the slots about 200 ps
after the registers that feed them at FF, so hold repair put buffers on paths
that setup also needs. The hold path's two clock paths share the tree down to
one buffer. Below it, the launching register's clock takes 86 ps more through
four buffers, and the slot's clock 253 ps through its clock gate and the four
stages of the gate's own subtree, one of them 118.5 ps (FF). Both findings point
at the tree's balance between gated and free branches, and at the
partition's output path, rather than at repair.

Trials after T8
---------------

Three trials looked for the cure of the notch markers and for a timing ECO. None
of their flow changes was kept. Run T11 below took their findings up.

*Run T9* rebuilt the top from floorplan with the notch blockage moved 0.048 um
beyond both notch edges. Placement came out almost the same (HPWL 1,540,559 um
against 1,540,570 um), but the tree stage read -38.1 ps against 0.0 ps, and the
repair after global routing ended at -437.3 ps (TNS -255 ns) against -150.6 ps,
with its worst ends on the far banks' transport registers. Detailed routing
hovered between 185 and 355 violations after twelve iterations and was stopped.
So a small change upstream can swing the top by some 300 ps at global route,
and the far-bank paths have no margin to absorb it.

*Notch trials* routed T8's own global routes again with only the blockage moved:

.. code-block:: text

   gap 0.000 um (T8)    1,844 markers: 916 end-of-line + 916 short, pins against the notch
   gap 0.048 um           916 markers: metal spacing, pins against the notch (wide-metal rule 0.072 um)
   gap 0.096 um             2 markers: one net's wire 5 to 11 nm outside the die, in the gap

With the gap the router can leave the L outline, so the gap alone is not the
cure. Its timing matched T8 (setup -103.0 ps, hold -51.7 ps on extracted wires).

*ECO trial* on the 0.096 um route: setup repair, then hold repair on extracted
wires, with incremental global and detailed routing of the changed nets.

.. code-block:: text

   before    setup -103.0 ps, hold -51.7 ps (extracted)
   repair    1,075 hold buffers (84.7 um2), setup -116.7 ps, hold -0.8 ps (global routes)
   route     10 violations left, then 13 and 15 shorted nets in two reroute rounds

Every violation left lay in one spot at (406 to 411, 116 to 118) um, the hub's
north-west corner where the west spine's wires turn down into the hub and which
global routing already filled to 137% in T8. Hold repair there needs room that
the corner does not have, so the corner's routing must be eased before an ECO
can route clean.

Run T10: narrower M7 straps
---------------------------

Run T10 (not committed) took the top from floorplan with each rail's 1.056 um M7
strap drawn as two pieces, 0.544 and 0.416 um wide and 0.072 um apart, to meet
the deck's 0.64 um maximum (M7.W.2). The grid generator kept only the first
piece of each pair, on a floorplan trial too, whether the pieces were given per
rail or for both rails at once. So T10 had 0.544 um straps at the old pitch. Global
routing then counted 3,810,150 M7 tracks against 2,847,590 in T8 (34% more),
placement changed (HPWL 1,537,353 um), and the repair after global routing ended
at -369.2 ps (TNS -208 ns), with its worst ends at the banks' BIST address and
test-mode inputs (T8: -150.6 ps). Detailed routing stayed between 175 and 259
violations over its iterations 6 to 10 and was stopped. A strap of 0.544 um on a
2.7 um pitch, which keeps T8's metal, is drawn with 42 of the M6 to M7 vias left
out where a strap edge meets a bank's edge.

*Run T12* (not committed) took that grid, on the flow of commit 14f1838, from
floorplan. Placement came out at 1,548,704 um, the tree stage at -98.5 ps, and
global routing ended at -224.0 ps (TNS -14.1 ns, hold -10.7 ps) with 1,331 gcell
edges short of tracks against 323 in T8. Detailed routing stayed between 158 and
286 violations over its iterations 5 to 17 and was stopped. Nearly all of them lay
between (400, 110) and (440, 140) um, in the hub's north-west corner below the
notch corner, where T8's ECO trial also failed to route. T9, T10 and T12 each
changed the top a little upstream of T8, and none of their detailed routes
converged. The corner must get more room before a new top layout, the one with
narrower M7 straps included.

Run T11: timing ECO on the routed top
-------------------------------------

Run T11 rebuilt the top with the flow of commit 0c250d9 on eight threads. Its
placement (HPWL 1,540,570 um), tree (0.0 ps) and global route (-150.6 ps, hold
-25.9 ps) repeat T8's figures, and its routed database is byte-identical to
T8's. The new stage ``5_3_eco`` then repairs the extracted routes:

.. code-block:: text

   input     setup -107.5 ps (TNS -10.0 ns), hold -49.9 ps, 7 pins over the slew limit
   repair    router's rounds: 3 of 11 kept, 104 hold buffers added
             setup -60.3 ps, hold +5.3 ps, the same 7 pins over the slew limit
   slew      one buffer halfway along each of the 7 wires (two-pin nets of 186 to
             285 um of wire), then one short between two nets rerouted
   final     setup -60.2 ps (TNS -5.4 ns), hold +6.1 ps, no pin over a limit,
             hold buffers 5.42% of cell area, SLVT 0.01%, router check 0 markers

Rounds that also mended the slew pins lost about 100 ps of setup and were undone,
so the stage buffers those seven wires on its own afterwards. The same stage on
four threads gave the same figures. The worst ends left are the far bank 5's
control inputs (-60.2 ps) and the request crossbar's launch and slot registers
(about -50 ps).

The 1,844 router markers of T8 all lay between the notch obstructions and the
pins or strap ends on the notch edges. With the obstructions taken out of the
final layout, the router check counts none. The router still keeps out of the
notch while it routes, since the obstructions stay in place until the final
stage.

The sign-off command judged T11 with ``--only slack,electrical,routing``
(commit 14f1838, four jobs, 2 h 36 min), and with ``--only equiv,rtl,structure``:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  electrical   every slew, capacitance and fanout item (T8: 7 pins over the slew limit)
   OPEN  slack        81 of 84 items passed
         fail setup/func/SS: -0.064291 ns, u_bank5/res_valid to
              g_link[5].g_far.u_spine_result.g_stage[1].g_data.u_gate.u_icg/ENA;
              148 of 44615 endpoints miss, by 2.6 ns in all (the same in capture and bist)
         hold +4.7 ps at worst; no removal miss in shift
   PASS  equiv, rtl, structure

The electrical check failed only on its pending row, which is now removed. The
project's checks on T11: layout targets pass (hold buffers 5.42%, SLVT 0.01%, the
same chains and channels as T8), flat timing reads setup -62.2 ps at SS and hold
-1.4 ps at FF in capture, and the capture-case drop is unchanged at 3.54% (VDD)
and 4.58% (VSS). On T11's netlists the shift runs through all 40 chains
(``make scan-sim-top``), BIST passes in 5,149 cycles and names bank 5's faulty
data SRAM, and no control output is unknown after reset (``make bist-sim
bist-sim-fault reset-sim``).

Not closed: setup at the top, port skew at the input port registers (*Top
sign-off*, third whole run), the M7 strap width, and the capture-case drop.
