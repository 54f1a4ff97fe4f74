==========================
Kantele-VCache integration
==========================

Kantele-VCache (``vcache``) is a hard block in ASAP7 for a core clock of
1.1 GHz. It is an L-shaped macro whose missing northeast quarter belongs to the
binner, and it holds eight instances of one hardened bank partition
(``vcache_bank``). You place it as one macro, feed its grid from supply bumps
over it, and bring three clocks, three resets, the functional interfaces and
the test ports to its edges. How the block works is given in *Kantele-VCache
specification*, and its ports and registers in *Kantele-VCache interface*.

The block is signed off at commit 5e6e261: one ``make signoff`` from a
clean checkout gave SIGNOFF PASS for the bank partition (run B13) and the top
(run T18h), with the project's own checks passing. Read `Known limits`_
before you rely on a figure here. Every figure that depends on the layout
names its run, T18h for the top and B7 for the bank partition, whose layout
runs B10 to B13 repeat. The tables of the outline, the pins and
the supply straps are generated from the routed top by
``flow/integration_tables.py``, and are generated again when the top's layout
changes.

Outline and notch
=================

The die is an L. Its northeast quarter, from the notch corner to the die's
northeast corner, is the binner's, and no cell, wire or supply strap of run T18h
lies in it. In the block's LEF the notch is an obstruction on every layer, so
your router keeps out of it too. The triangle output pins sit on both notch
edges next to the corner, facing the binner.

.. include:: integration_layout.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The bank partition is 129.816 x 112.320 um (run B7). It is placed inside the
top only, and you need its views only to time or check the block flat.

Pins
====

Every signal pin is a 0.024 x 0.084 um shape just inside the die edge, on M4 on
the vertical edges and on M5 on the horizontal ones. Within a group the ports
are in name order, with bits ascending west to east or south to north. The
primitive assembler meets the west edge at spine height, the binner meets both
notch edges, and every other interface meets the hub's part of the south
edge.

.. include:: integration_layout.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Port budgets
============

Each port has a budget for the delay outside the block, counted from the mean
clock arrival at the block's registers of its clock (see `Clocks`_), with a
minimum of 0. A budget on an input is the time that your launching register and
wires may take after that arrival. A budget on an output is the time that your
wires and capturing register need before the next edge. Every input is timed
with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. The
hand-off constraints of each mode carry these values.

.. table:: Port budgets by mode

   =================================  =========  ========================  ================  ===========
   Ports                              Clock      func, bist                capture           shift
   =================================  =========  ========================  ================  ===========
   Triangle input                     ``clk``    320 ps                    320 ps            4.0 ns
   Triangle output                    ``clk``    365 ps                    365 ps            4.0 ns
   Shader dispatch and shaded result  ``clk``    500 ps                    500 ps            4.0 ns
   AXI4 write master                  ``clk``    455 ps                    455 ps            4.0 ns
   AHB-Lite slave                     ``hclk``   940 ps                    940 ps            4.0 ns
   ``tms``, ``tdi``, ``tdo``          ``tck``    8.0 ns                    8.0 ns            4.0 ns
   ``scan_in``, ``scan_out``          ``clk``    363.6 ps                  363.6 ps          4.0 ns
   ``hresetn``                        ``hclk``   940 ps                    held high         held high
   ``rst_n``                          none       at most 909 ps            held high         held high
   ``trst_n``                         none       at most 10 ns             at most 10 ns     at most 5 ns
   ``test_mode``                      none       low, or high in bist      held high         held high
   ``scan_en``                        none       held low                  held low          held high
   =================================  =========  ========================  ================  ===========

Shift runs every clock at 10 ns and gives each port 40% of that period. The
``tck`` ports get 40% of the ``tck`` period in every mode, and the scan ports
40% of the ``clk`` period. ``rst_n`` and ``trst_n`` are asynchronous and have
no budget. Their paths to the registers are bounded by a maximum delay without
a hold check. ``rst_n`` is released through a reset synchronizer. ``trst_n``
clears and releases the TAP's flops directly, and its release needs no hold
check because ``tms`` must be high while it rises, which holds every TAP flop
at its reset value.
``hresetn`` has the AHB budget, since AMBA releases it synchronously to
``hclk``, and only its path into its synchronizer is bounded as an asynchronous
one. Capture and shift hold both ``rst_n`` and ``hresetn`` released. With
``test_mode`` high the reset synchronizers pass ``rst_n`` and ``hresetn``
straight through, and no mode times their release, so while ``test_mode`` is
high, change ``rst_n`` and ``hresetn`` only while ``clk`` and ``hclk`` are
stopped. The modes are defined in *Kantele-VCache specification*, section
*Modes and test*.

Clocks
======

.. table:: Clocks

   ========  ========================  ===========  ==========================================
   Clock     func, capture, bist       shift        Domain
   ========  ========================  ===========  ==========================================
   ``clk``   0.909 ns (1.1 GHz)        10 ns        datapath, the eight banks, MBIST controller
   ``hclk``  1.876 ns (533 MHz)        10 ns        AHB-Lite registers
   ``tck``   20 ns (50 MHz)            10 ns        TAP
   ========  ========================  ===========  ==========================================

The three clocks are asynchronous to each other outside shift, and every
crossing between them is inside the block. In shift you drive all three from
one source, in phase. The constraints use 27 ps of setup and 8 ps of hold
uncertainty on each clock, with 5% early and late derates.

Each clock has its own tree inside the block. The insertion delay below is the
clock's arrival at the registers behind its pin, taken midway between early and
late arrival, in the functional mode on the routed top's extracted wires. The
mean over all of a clock's registers is the reference of the port budgets. The
port registers are those on a timed path from or to a port, and sign-off
requires each of them to get its clock within 5% of the clock's period of that
mean.
Balance your tree so that the registers on the far side of each interface get
their clock at that reference.

.. table:: Insertion delay in ps (run T18h, func)

   ============================================  ===============  ===============  ===============
   Registers                                     SS               TT               FF
   ============================================  ===============  ===============  ===============
   ``clk``, reference register                   611.0            458.4            371.7
   ``clk``, 1,312 port registers                 583.9 to 629.1   434.7 to 484.1   349.8 to 400.5
   ``hclk``, reference register                  99.3             72.5             57.5
   ``hclk``, 258 port registers                  98.0 to 100.3    71.3 to 73.4     56.4 to 58.4
   ``tck``, reference register                   100.3            72.1             56.4
   ``tck``, 10 port registers                    100.0 to 117.9   71.9 to 83.1     56.2 to 64.1
   ``clk`` inside ``vcache_bank``, mean behind   285.8            200.2            151.8
   its pin (run B7)
   ============================================  ===============  ===============  ===============

The reference register is the register whose clock arrives nearest the mean
over all of the clock's registers. You get these figures again with ``make
port-clock``, which runs ``flow/port_clock.tcl`` in one timing session a corner
on the routed top and its extracted parasitics. The bank's figures come from
its sign-off run B7. At SS the farthest ``clk`` port register
(``u_window.g_entry[3].entry_q[6]``) gets its clock 27.1 ps before the
reference register, within the 5% of the period (45.45 ps) that the
specification allows. Every clock cell of the top's tree is LVT, so the tree scales
alike between corners (*Top clock tree* in ``runs/``).

Resets
======

``rst_n`` (core), ``hresetn`` (fabric) and ``trst_n`` (TAP) are active low and
asserted asynchronously. ``rst_n`` and ``hresetn`` are released through a
synchronizer in their own domain, and ``trst_n`` clears and releases the TAP's
flops directly. Apart from the TAP and the reset synchronizers, every flop is reset
synchronously, so keep each clock running while its reset is low. The banks
enter reset on the third ``clk`` edge after ``rst_n`` falls, so hold ``rst_n``
low for at least three ``clk`` cycles. ``trst_n`` acts with ``tck`` stopped,
and ``tms`` must be high while it rises.

No order between the three resets is required. A reset of one domain leaves
the other two running, and a register write made while the core is in reset
waits until the core has left it. *Kantele-VCache specification*, section
*Resets*, gives what each reset alone does, and *Kantele-VCache interface*,
section *Reset of one domain*, gives what each port does during and after each
one. Reset every partner on a ``clk`` interface with ``rst_n``, as AMBA asks of
ARESETn for the AXI4 slave. After a core reset, ``tri_in_ready`` rises only
once the banks have cleared their tags and the configuration has landed.

The routed netlist was simulated with all three resets asserted at once, with
every clock running, and released together after 200 ns. Each reset alone in
traffic was simulated on the RTL only (*Kantele-VCache verification*, sections
*Netlist simulation* and *Testbench*).

Registers
=========

The configuration and status registers sit on a 32-bit AHB-Lite slave in the
``hclk`` domain, decoded from a 12-bit byte offset, so you give the block a
4 KB window on your fabric. *Kantele-VCache interface*, section *AHB-Lite
behaviour*, gives the transfers and wait states, and section *Register map*
the registers, their reset values and the order in which you program them.

Power
=====

The block has one supply domain with the rails ``VDD`` and ``VSS``. Its grid is
fed from bumps on a 50 um pitch over the whole L, ``VDD`` at (25 + 50i,
12.5 + 50j) um and ``VSS`` at (50 + 50i, 37.5 + 50j) um, which gives 78 ``VDD``
and 75 ``VSS`` bumps inside the outline. In every 50 um each rail has four M8
and four M9 straps, 2 um wide, one under its bumps and three between them, so
that on each layer a strap of one rail or the other comes every 6.25 um, and
every bump lands on an M8 and an M9 strap of its own rail.
Each strap's centre lies 0.46 um west or south of its bump column or row, and
the strap still covers the bump place.

Your grid meets the block's through these straps, which are the supply pins of
its abstract. Land your bumps on them at the places above, and keep your own M8
and M9 straps outside the block on the same centres and widths, so that the
bump grid runs on across the block's edges. The straps end inside the die edge
and short of the notch, so nothing joins them by abutment.

.. include:: integration_layout.rst
   :start-after: .. straps-start
   :end-before: .. straps-end

Below M8 the block has M7 straps over the whole L, joined to each partition's
M6 supply pins, and M5 and M6 straps over its own logic. *Kantele-VCache
specification*, section *Floorplan*, lists them.

The block's drop budget ends at its bumps, because bump and package resistance
were taken as zero. The budget is a static drop of 3% per rail at 1.25 times
sustained-run power, split between the two levels, and capture is judged apart
with both levels together (*Kantele-VCache specification*, section *IR drop
budget*). The drop above the bumps is yours to budget.

.. table:: Static drop budget and results

   ========================  ===========  ==========================  ==============================
   Case                      Budget       Result                      Run
   ========================  ===========  ==========================  ==============================
   Bank, sustained run       0.6% a rail  VDD 0.31%, VSS 0.31%        B7, sign-off
   Top, sustained run        1.8% a rail  VDD 0.68%, VSS 0.73%        T18h, eighth whole run
   Both levels, capture      3.0% a rail  VDD 2.51%, VSS 2.67%        T18h, capture drop
   ========================  ===========  ==========================  ==============================

The sustained-run figures are each level's worst drop at the workload's power
(130.1 mW for the top with its banks and 13.9 mW a bank, at SS). A static drop
scales with current, so at 1.25 times that power the two runs above give about
1.25 x (0.31% + 0.73%) = 1.3% on the worse rail for both levels together,
within the 3% budget. The capture case sums the top's drop (VDD 2.02%, VSS 2.14%) and the
bank's (0.50%, 0.53%), with 412.0 mW for the top with its macros at SS.
Dynamic drop and electromigration were not checked.

Test access
===========

The block is tested by full scan on 40 chains and by memory BIST through an
IEEE 1149.1 TAP. You bring ``test_mode``, ``scan_en``, ``scan_in[39:0]`` and
``scan_out[39:0]`` to the tester channels, and ``tck``, ``tms``, ``tdi``,
``tdo`` and ``trst_n`` to your TAP chain or to the tester. *Kantele-VCache
test* gives the ports in section *Test ports*, the mode settings in *Modes*,
the chains in *Scan chains* and the BIST sequence in *Memory BIST through the
TAP*.

Hand-off files
==============

``make handoff`` writes the views of both levels into ``build/handoff/vcache``
and ``build/handoff/vcache_bank``. It needs both final layouts, and builds them
first from the sources if they are missing or out of date, so run it on a
build folder that holds the layouts that you want to hand off. Each level's
file names start with the level's name.

.. table:: Hand-off files of each level

   ============================  ===============================================================
   File                          Contents
   ============================  ===============================================================
   ``LEVEL.gds``                 The final layout. The top's is merged with the partition's
                                 layout at every instance.
   ``LEVEL.v``                   The routed netlist without physical cells, for simulation and
                                 timing.
   ``LEVEL_physical.v``          The routed netlist with fill, tap and other physical cells,
                                 for LVS and power.
   ``LEVEL.lef``                 The abstract. The top's is the L with the notch as an
                                 obstruction on every layer, and has its supply pins on M8 and
                                 M9 at the bump pitch.
   ``LEVEL_SS.lib``,             Timing views, each written in a session that loads its corner
   ``LEVEL_TT.lib``,             alone, from constraints without input drivers.
   ``LEVEL_FF.lib``
   ``LEVEL_SS.spef``,            Parasitics of the routed layout at each corner.
   ``LEVEL_TT.spef``,
   ``LEVEL_FF.spef``
   ``LEVEL_MODE.sdc``            Constraints of each mode (func, shift, capture, bist), as the
                                 final layout resolves them.
   ``manifest``                  The list of every file of the hand-off.
   ============================  ===============================================================

The timing views are written without input drivers, because the view writer
would otherwise count the clock port's driver into every arc. Your own drivers
then time the block's inputs, and the constraints of each mode add a
``BUFx4_ASAP7_75t_R`` driver on every input for a run on the block alone.

Known limits
============

The SRAM macros have typical-only Liberty, which sign-off times with a 10%
derate, so every timing figure on a path through an SRAM, and every view arc
that includes one, is an estimate (*Kantele-VCache specification*, section
*Memories*). The SRAM macros have no layout in the kit, so they are empty
cells in both GDS files. The kit has one set of extraction rules, so the
parasitics of every corner come from the same rules. It has no LVS deck and no
antenna rules, so sign-off traced the GDS's metal and vias to the cells' pins
without extracting devices, and checked no antenna rule (third whole sign-off
run, T8).

.. list-table:: Open items (from the README's open items and the pending list)
   :header-rows: 1

   * - Item
     - As it stands
     - Run
   * - Top timing
     - The flow's final stage at SS alone meets setup (0.0 ps at the lockup
       latches) with hold +11.7 ps. Flat timing meets setup in every mode,
       with hold +10.0 ps at FF.
     - T18h, *Top BIST launch mend*
   * - All-hit latency
     - 13 cycles, exactly at its bound.
     - bench check, ``+test=latency``

A new top layout or ECO can move these figures. The outline,
the bump grid and the pin order are fixed by the specification, but the pin
places, the straps and the insertion delays can move, so take this document's
tables again from the run that you receive.
