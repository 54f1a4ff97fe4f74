Top BIST launch mend: runs T18a to T18h and B10 to B12
======================================================

Runs B10 and T18a lay out both levels again after the BIST launch mend of
commit c86fce6, in one ``make -j2 -k signoff`` from a clean clone of commit
edf9506 with ``SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record``. The bank's RTL changed
only in an assertion, so its netlist and layout are B9's byte for byte (DEF
SHA-256 begins de5115404c45). The top's floorplan, grid, clock tree and flow
settings are T17a's.

Cause
-----

A start made through the TAP with ``test_mode`` 1 while a bank still held a
pending miss, or a write that waited for its response, was taken but never
ran. The MBIST controller left its HOLD phase only when the sequencer reported
every bank idle, and a bank is busy while one of its entries is in use. In test
mode the shaded result or write response that frees the entry cannot arrive,
so ``MBIST_STATUS`` read 0x20000 for good. An invalidate whose drain waited
behind such work held the controller the same way.

.. code-block:: text

   RTL of commit 8d103cd, tb/run.sh bist
   ERROR cycle 32071: test-mode start over misses in the shader, both backgrounds:
         MBIST_STATUS 20000 6231 cycles after the update, not done within 6244
   (the same for the other four cases)
   BENCH FAIL

Fix
---

The sequencer now reports a launch as ready in its START, RUN and DRAIN states
while every bank is ready, so only a tag clear under way or due holds the
launch. It starts no clear from the cycle in which a start is taken until the
run ends, and a drain that meets a run ends in the clear after it. The bank's
assertion on ``bist_en`` now checks ``bank_ready`` instead of ``bank_idle``. A
start into an idle block launches in the same cycle as before, so run lengths
are unchanged. With the mend all five new cases end with 0x10000 (bench check
of the run below: bist run 48,584 cycles).

Layout
------

Synthesis gave 48,327 cells. Global routing ended with 6 edges short of
tracks, as on every run since T13b, and the router's final check found no
violation. The ECO inserted 1,232 hold buffers in the functional repair and
325 in the capture repair (T17a: 743 and 174), and ended at setup 0.0 ps and
hold +11.0 ps in its own session of both corners. The final stage, which
times SS alone, reads setup 0.0 ps (lockup latches), TNS 0 and hold +10.7 ps,
so the two input-port misses of T17a's final stage are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - T17a
     - T18a
   * - Synthesis cells
     - 48,385
     - 48,327
   * - Final stage setup and hold at SS (ps)
     - -0.19, +10.4
     - 0.0, +10.7
   * - Cell area (um2)
     - 15,414.3
     - 15,337.8
   * - Hold buffers (share of cell area)
     - 3.65%
     - 3.33%
   * - Scan chains
     - 2,110 to 2,114 flops, 104 lockup latches
     - 2,110 to 2,114 flops, 114 lockup latches
   * - Capture drop of both levels, VDD and VSS
     - 2.62%, 2.88%
     - 2.81%, 3.10%
   * - Capture drop of the top alone, VDD and VSS
     - 2.13%, 2.35%
     - 2.32%, 2.57%
   * - ``clk`` port registers at SS, from the reference register (ps)
     - 644.2 to 706.3 against 666.5, 39.8 at most
     - 577.2 to 652.3 against 597.3, 55.0 at most
   * - Flat timing, setup at SS and hold at FF (ps)
     - 0.0, +8.8
     - 0.0, +10.0 (with the top's reference, see below)
   * - SLVT cells of the top
     - 0.03%
     - 0.03%

Project checks
--------------

In the one run, the layout targets of both levels, the BIST and reset runs on
the routed netlists with their bad inputs, the scan shift and capture runs of
both levels (*Test runs*) and the bench's random runs on four more seeds
(44 of 44) passed. Two checks failed:

* Flat timing read setup -13.6 ps at SS in func, capture and bist, on
  ``m_axi_wdata`` outputs. Flat, the constraints' mean clock arrival counts
  the banks' flops too, and took a register in ``u_bank7`` at 538.6 ps as the
  reference, where the top's own session takes one in the hub at 597.3 ps.
  Commit 1ecf89e times the core ports from the top's reference register, and
  on T18a's routes flat timing then passes, setup 0.0 ps at SS and hold
  +10.0 ps at FF in every mode.
* The capture drop passed, but on the placement. The Makefile chose the
  top's layout when it was read, and in a clean build the routed one did not
  exist yet. Commit cda9116 always judges the routed layout, and on T18a the
  drop then fails, VSS 3.10% against 3%:

.. code-block:: text

   capture power: bank 34.3 mW, top with its banks 412.2 mW
   rail     bank %    top %    sum %  limit %
   VDD       0.497    2.317    2.814     3.00
   VSS       0.529    2.571    3.100     3.00
   capture IR: FAIL, VSS 3.100% over 3.0%

The worst VSS point has moved from the hub's bottom rows under the writer in
T17a, (345, 4.9) um at 14.8 mV, to the return buffers at (330.9, 54.0) um,
16.2 mV, at the root buffers of the gated clock trees there. The grid is
T16a's. The drop moved by 0.22% with the new placement and tree alone.

The clean run also showed that ``make signoff`` did not work from an empty
build folder: the top's floorplan DEF had no rule, and the netlist runs did
not wait for their netlists under ``make -j``. Commit edf9506 mended both
before this run.

Sign-off
--------

In the same make call, ``signoff run`` passed the bank (B10): SIGNOFF PASS,
27 items passed, setup +23.4 ps, hold +9.7 ps, mutants 90% and 95%. The lock
item was not applicable in that clone. On the top (T18a) it gave
SIGNOFF FAIL, 27 items passed and one failed, clocks:

* clocks: port skew in func, capture and bist at SS on ``clk``, 53.3 ps
  against 45.45 ps; ``u_assembler.u_output.main_q[263]`` at 650.1 ps against
  the clock's mean of 596.9 ps, and 228 of 1,313 port registers over.
* slack 84 of 84: setup 0.0 ps (lockup latches), hold +10.5 ps at FF and
  +37.3 ps at SS.
* electrical 25 of 25; ir worst rail 0.92% at 130.4 mW; gatesim 24 of 24;
  bench 17 of 17.
* coverage: lines 99.55%, branches 99.48%; the lines not reached are the
  skip of both backgrounds and the default branch of the MBIST controller and
  one line of the sequencer.
* mutants 27 of 30 caught and 18 of 20 in control logic, with the same
  survivors as the fifth whole run.
* drc, lvs, routing, crossings, sdc, constrained, exceptions, grid, macros,
  placement, power, equiv, rtl, structure, design, levels and goals passed.

The run wrote its figures to ``runs/signoff.csv``. The make call ended with
status 2, from the top's sign-off and the flat timing check; its layout and
sign-off took about 3 h 40 min from an empty build folder with two jobs.

Port skew
---------

The output stage's main registers are clocked late. ``main_q[263]`` is the
farthest ``clk`` port register, 55.0 ps after the reference register at SS in
``make port-clock`` and 53.3 ps after the clock's mean at sign-off, against
5% of the period (45.45 ps). Its branch runs through the buffer that the flow puts
ahead of the main gates (``clkbuf_late_2``, 24.5 ps) and two levels below
each gate copy (BUFx24 and BUFx16f, 74 ps from the gate to the register).

Run T18b, on T18a's placement, split the gates above 300 registers into
copies of 32 instead of 128 (28 copies instead of 6). The main registers moved
earlier, but ``u_window.g_entry[70].entry_q[5]`` became the farthest, 45.3 ps
after the port registers' mean in ``make port-clock``, and the final stage missed setup by 2.8 ps
(TNS 5.5 ps) and hold by 0.4 ps, so the change was not kept.

Port skew and capture drop: runs T18c to T18g
---------------------------------------------

Runs T18c to T18g keep T18a's RTL, synthesis (48,327 cells) and bank (B10)
and change the top's flow only. Each ran from the floorplan, or from the
stage that its change touches, in a trial tree with four threads a stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final stage at SS (setup, hold; ps)
     - ``clk`` port registers at SS (``make port-clock``)
     - Capture drop, VDD and VSS
   * - T18c
     - no buffer ahead of the main gates
     - -80.5, +4.1
     - 36.6 ps from the reference
     - not run
   * - T18d
     - no buffer, main gates LVT
     - 0.0, +11.3
     - 29.0 ps from the reference
     - 2.85%, **3.05%**
   * - T18e
     - T18d with five M8 and M9 straps of each rail between the bump rows
     - **-3.5**, +10.7
     - 27.2 ps from the reference
     - 2.51%, 2.67%
   * - T18f
     - T18e with 10 ps of setup kept in the capture hold repair
     - **-3.5**, +10.7
     - not run
     - not run
   * - T18g
     - T18e with the constraints read again after each extraction in the ECO
     - 0.0, +11.7
     - 27.1 ps from the reference
     - 2.51%, 2.67%

T18c shows the buffer's cost and the draw's reach. Without it the main
registers came to 36.6 ps from the reference, but the repair after the tree
drew differently: at global routing a result wire from ``u_bank4`` to its far
spine register ran through 18 slew buffers in series (-212.5 ps), and the
ECO ended at -55.1 ps. Its gates were the synthesis's RVT cells.

T18d keeps the gates on the tree and makes them LVT. In a timing session on
T18a's routed top, LVT gates had 20.6 to 23.7 ps more slack at the enable
from ``tri_out_ready`` and clocked ``main_q[263]`` 10.5 ps earlier. On
T18g's layout the four gates' enables keep 11.8 to 126.2 ps at SS. T18d met
timing, and its flat timing passed, but the capture drop of both levels read
VSS 3.052% at the same place as T18a's, the root buffers of the return
buffers' gated trees at (331.0, 54.0) um. The whole hub from x = 300 to
340 um and y = 0 to 60 um lay above 15 mV.

T18e gives M8 and M9 five straps of each rail between the bump rows and
columns instead of three, a 2 um strap every 4.17 um. The drop fell to VDD
2.513% and VSS 2.671% for both levels (top 2.016% and 2.143%, worst VSS
13.5 mV at the same gated tree roots). The placement moved with the grid, and
the final stage read -3.5 ps at writer port registers, on inputs from
``shaded_position`` behind six hold buffers. The ECO had seen 3.9 ps of
slack there. It read the constraints before the extracted parasitics, so the
core ports' reference register was chosen on unloaded wires:
``u_writer.g_port[0].port_q[47]``, whose clock comes at 648.0 ps late at SS,
where the slow corner alone on the extracted wires takes a register at
655.4 ps. T18f kept 10 ps of setup in the capture hold repair and changed
nothing, since the sixth hold buffer came from the functional repair. T18g
reads the constraints again after each extraction, and the ECO's slow corner
then counts from a register within 1 ps of the slow corner's own.

The flow of T18g is commit e939321. On T18g the flat timing met setup at SS
(0.0 ps at the lockup latches) and hold at FF (+10.0 ps) in every mode, the
layout targets of the top passed (hold buffers 3.61% of 15,427.1 um2 of
cells, SLVT 0.03%, channels at most 11.88 um, 40 chains of 2,110 to 2,114
flops with 114 lockup latches), global routing left 4 edges short of tracks,
and the router's check found no violation. The ECO inserted 986 hold buffers
in the functional repair and 247 in the capture repair.

Seventh whole run (T18g)
------------------------

The one ``make -j2 -k signoff SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` from a
clean clone of commit e939321 built both levels again: the bank's DEF is
B10's (SHA-256 begins de5115404c45, run B11), and the top's is T18g's
(9da836eead90), byte for byte. ``signoff run`` gave SIGNOFF PASS on the
bank, 27 items passed. On the top it had reported these items when the make
call was stopped, after 2 h 18 min:

.. code-block:: text

   PASS  size, structure, design, equiv, bench (17 of 17), rtl, coverage, placement,
         gatesim (24 of 24), mutants, crossings (16 of 16), lvs (7 of 7), grid (7 of 7),
         macros (7 of 7), drc (3 of 3), parasitics (3 of 3), slack (84 of 84), corners (17 of 17)
   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: shaded_valid

The electrical failure settles the run's verdict as SIGNOFF FAIL, so it was
stopped while the exception audits ran, and the clocks, ir, power, routing,
levels and goals items did not report. The project's checks had all passed
by then: the layout targets of both levels, the capture drop, flat timing,
the bench's four more seeds (44 of 44), the BIST, reset and bad-input runs on
the routed netlists, and the scan shift and capture of both levels.

Input port buffer: run T18h
---------------------------

In T18g's final netlist ``shaded_valid`` drives two hold buffers and an AND
gate (``remap31799``) directly: a repair after the tree had rebuilt the logic
behind the port's input buffer and taken the buffer out. The flow had no
check of its own for this item (T14h lost ``trst_n``'s buffer the same way).
Commit 6c60e8e gives the ECO a step ahead of its repairs: each input port
whose net reaches a standard cell other than a buffer gets a buffer
(``BUFx4f``, LVT) halfway to that logic, every input port's net is marked
dont_touch for the repairs, and the ECO stops with an error if an input port
still meets logic at its end. On T18g's routed top the check names
``shaded_valid``, and on T18a's none.

Run T18h, the flow of commit 6c60e8e from the floorplan on, buffered
``shaded_valid`` ahead of the AND gate (the ECO's own worst setup slack went
from -18.8 to -30.2 ps with it, before the repair) and ended with the
final stage at setup 0.0 ps and hold +11.7 ps at SS. Flat timing met setup
at SS (0.0 ps) and hold at FF (+10.0 ps) in every mode, the capture drop read
VDD 2.513% and VSS 2.671%, the ``clk`` port registers lay 583.9 to 629.1 ps
against the reference's 611.0 ps at SS, and the layout targets passed (hold
buffers 3.60% of 15,427.4 um2, SLVT 0.03%). The ECO inserted 1,012 and 223
hold buffers, global routing left 4 edges short of tracks, and the router's
check found no violation.

Eighth whole run (T18h)
------------------------

The one ``make -j2 -k signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a
clean clone of commit 90e0445 built both levels from an empty build folder:
the bank's DEF is B7's (SHA-256 begins de5115404c45, run B12) and the top's
is T18h's (d132ea9522ad), byte for byte. The make call ended with status 0
after 3 h 20 min, and the sign-off command gave SIGNOFF PASS on both levels.
The top's lines of the log, and the items of its report that give figures:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 273 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  lvs          7 of 7 items passed, 4284 s
   PASS  electrical   25 of 25 items passed, 5944 s
   PASS  slack        84 of 84 items passed, 5949 s
   PASS  ir           2 of 2 items passed, 6157 s
   PASS  exceptions   3 of 3 items passed, 9974 s
   PASS  clocks       44 of 44 items passed, 9974 s
   PASS  routing      6 of 6 items passed, 10414 s
   SIGNOFF PASS vcache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   report.json, clocks: port_skew/func/SS/clk  0.025984 ns (at most 0.04545),
     u_window.g_entry[3].entry_q[6]$_DFF_P_/CLK at 0.583, mean 0.609; 0 of 1312 port registers over
   report.json, ir: drop/VDD  0.67587 % (at most 1.8), 4.26 mV at u_bank3 (655.884, 58.044)
   report.json, ir: drop/VSS  0.73302 % (at most 1.8), 4.62 mV at u_bank2 (519.372, 57.66)
   runs/signoff.csv: hold_slack_ns 0.011465, setup_slack_ns 0, power_mw 130.132

The bank's last line was ``SIGNOFF PASS vcache_bank: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.

The project's checks passed in the same make call: the layout targets of both
levels, the capture drop (2.513% and 2.671%), flat timing (setup 0.0 ps at
SS, hold +10.0 ps at FF in func), the bench's four more seeds (44 of 44),
BIST, reset and bad inputs on the routed netlists, and scan shift and capture
of both levels (*Test runs*, S26, S27, C13, C14). The exception check notes
that the multicycle or false paths inside one clock at
``constraints/vcache.sdc`` line 265 need the project's proof or assertion;
this run does not add one. The bank's bench check notes that its runs took
43 s against the 40 s above which gatesim and mutants slow down, on a machine
shared with the top's layout. The lock item was not applicable in that
clone. The run wrote its figures to ``runs/signoff.csv``.

Ninth whole run (T18h rebuilt)
------------------------------

Commit 586a8eb adds a fabric reset over a held error to the bench's
``+test=axi_error``. It changes no RTL, constraint or flow file. The one
``make -j2 -k signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a clean
clone of commit 5e6e261 built both levels again from an empty build folder.
The bank's DEF is B7's (SHA-256 begins de5115404c45, run B13) and the top's
is T18h's (d132ea9522ad), byte for byte, with the top's netlist 0387c35c0d5d.
The make call ended with status 0 after 3 h 24 min, and the sign-off command
gave SIGNOFF PASS on both levels. The top's lines of the log and the items of
its report that give figures:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 297 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  lvs          7 of 7 items passed, 4579 s
   PASS  electrical   25 of 25 items passed, 6198 s
   PASS  slack        84 of 84 items passed, 6203 s
   PASS  ir           2 of 2 items passed, 9269 s
   PASS  clocks       44 of 44 items passed, 10155 s
   PASS  exceptions   3 of 3 items passed, 10156 s
   PASS  routing      6 of 6 items passed, 10724 s
   SIGNOFF PASS vcache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   report.json, clocks: port_skew/func/SS/clk  0.025984 ns (at most 0.04545),
     u_window.g_entry[3].entry_q[6]$_DFF_P_/CLK at 0.583, mean 0.609; 0 of 1312 port registers over
   report.json, ir: drop/VDD  0.67587 % (at most 1.8), 4.26 mV at u_bank3 (655.884, 58.044)
   report.json, ir: drop/VSS  0.73302 % (at most 1.8), 4.62 mV at u_bank2 (519.372, 57.66)
   report.json, figures: hold_slack_ns 0.011465, setup_slack_ns 0, power_mw 130.132

The bank's last line was ``SIGNOFF PASS vcache_bank: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. The
figures equal the eighth run's, so ``runs/signoff.csv`` did not change.

The project's checks passed in the same make call with the eighth run's
figures: the layout targets of both levels, the capture drop (2.513% and
2.671%), flat timing (setup 0.0 ps at SS, hold +10.0 ps at FF), the bench's
four more seeds (44 of 44, the runs taking 492 s), BIST in 5,149 cycles with
bank 5's data SRAM named in the fault run, the reset and bad-input runs, and
scan shift and capture of both levels (*Test runs*). The exception check's
note on the multicycle or false paths at ``constraints/vcache.sdc`` line 265
stands as in the eighth run. The top's bench check notes 47 s against the
40 s above which gatesim and mutants slow down, on a machine shared with the
other jobs of the same make call. The lock item was not applicable in that
clone.

Not checked
-----------

On T18a, the placed top's scan shift, ``tck`` at 50 MHz in shift, and the
broken copies of the scan and capture checks were not run. The flat timing
and capture drop figures with commits 1ecf89e and cda9116 were judged on
T18a's routes after the make call, not in a whole run. T18c to T18h ran in
trial trees, and their project checks (port clock, capture drop, flat timing,
layout targets) were run there by hand. A whole make call at commit 6c60e8e
was stopped after the bank's SIGNOFF PASS, since the pending list still held
the port skew and capture-drop rows, and the sign-off command fails a row
under which nothing fails; commit 90e0445 emptied the list.
