Bank placement: reset and compare-stage paths
=============================================

Runs B1 and B2 took the bank partition through synthesis, floorplan, scan flop
swap, global and detailed placement with ``make bank-place`` on four threads.
Timing is the functional mode at SS with 5% derates, 27 ps uncertainty and
estimated wires.

B1 ran on the first bank RTL (before commit 609f10a, 22,107 cells, 16
pending-miss entries). Its worst paths were:

.. code-block:: text

   rst_n (input) -> u_clear.active$_SDFFE_PP1P_/D             -235.2 ps   2,012 endpoints
   u_result_queue.read_next_ptr[5] -> u_result_queue.head_ready  -74.7 ps
   u_tag_pipeline.compare_set[1] -> u_inflight_counts.g_set[16].g_way[0].count[*]  -55 ps

The bank used its ``rst_n`` pin as the synchronous reset of every flop, which
left 242 ps inside the partition for a net of 7,400 loads. The result queue
selected its head out of 64 slots and then formed the ready condition in the
same cycle, and the compare stage read a set's idle status through a 64-way
multiplexer before the victim choice.

The fixes went into the RTL (commit 0d4bbdc): a port register on ``rst_n``,
the item behind the head kept in flops, the idle status read one stage early
with the same-cycle counter steps applied at compare, a two-stage BIST
compare, and port data registers that load every cycle. The pending-miss count
was set to 21, the value whose synthesized size came nearest 24,000 cells.

.. table:: Before and after

   =====  =======  ========  =========  ========  ===========  ==================
   Run    Entries  Cells     WNS (ps)   TNS (ns)  Utilization  Congestion
   =====  =======  ========  =========  ========  ===========  ==================
   B1     16       22,107    -235.2     -233      55%          routable, 106% peak
   B2     21       24,047    +29.5      0         55%          routable
   =====  =======  ========  =========  ========  ===========  ==================

In B2 the floorplan and placement checks passed (every supply pin connected,
both SRAMs legal, every constraint matched, every endpoint constrained), the
floorplan check passed with five chains of 1,590 or 1,591 flops, and the
placed netlist was proved equal to the RTL in 12 s.

Run B3 (commit 0996c6d, from a clean clone) ran the placement stage's setup repair in the
functional mode: WNS +42.3 ps, TNS 0, 55% utilization after placement. In
B2 the flow's own mode, which leaves ``scan_en`` free, read -122.6 ps from
``scan_en`` to the scan-enable pins; that mode is no longer what placement is
judged in, since shift runs at 10 ns.

Not run yet: clock tree, routing, hold.
