Top BIST launch mend: runs T18a and B10
=======================================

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

Not checked
-----------

On T18a, the placed top's scan shift, ``tck`` at 50 MHz in shift, and the
broken copies of the scan and capture checks were not run. The flat timing
and capture drop figures with commits 1ecf89e and cda9116 were judged on
T18a's routes after the make call, not in a whole run. No whole
``make signoff`` has run at a commit that passes both levels since the mend.
