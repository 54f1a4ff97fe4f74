Top sign-off: the whole runs
============================

The first whole run of ``signoff run signoff/vcache.toml`` on four jobs read
the routed top of run T8 (rebuilt unchanged at commit baa26b0) with the
partition's views and GDS of run B5, in the configuration of commit 30524cd.
It started after the partition's SIGNOFF PASS. The checks below had finished
when this record was written; the rest of the run (routing, power, IR drop, timing,
DRC and the levels check) was still going after 1 h 50 min and is not recorded.

.. code-block:: text

   PASS  lock, size, design, placement, bench, coverage, mutants, grid, macros
   FAIL  structure    3 of 6 items passed
         fail latch: 124 latches not listed under [[allow]]
         fail constant_output: 38 constant outputs not listed
         fail unread_input: 7 unread inputs not listed
   FAIL  equiv        5 of 6 items passed
         fail macros: 40 of 1952 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0] ...
   FAIL  rtl          4 of 6 items passed (the same 40 inputs)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones:
         vcache_bank_inflight_counts.sv:106: Assertion failed ... early idle read differs from the counts of set 25
   FAIL  crossings    3 of 6 items passed
         fail unlisted/func: 353 crossings with no [[crossing]] entry
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: u_bank5, u_bank6, u_bank7 (vcache_bank) are not at their place in the GDS

Mutants: 26 of 30 over all modules and 19 of 20 in control logic, both at their
bars. Coverage: 99.6% of lines and 99.5% of branches.

Diagnosis and fixes
-------------------

* Structure: the lockup latches, the AXI fields that the aligned single-beat
  writes fix, and the inputs that the block does not read are now listed under
  ``[[allow]]`` with their reasons; ``--only structure`` then passes (134 s).
* Equivalence: the RTL ties each partition's ``scan_in`` low and the stitch
  drives it from the chains. The comparison now holds those pins low with
  ``scan_en``; ``--only equiv,rtl`` then passes (243 s).
* Crossings: the configuration now lists the request, acknowledge and status
  synchronizers, the three resets, the TAP's asynchronous clear, the held
  configuration and status words, the BIST mode bits and the fail bits.
  ``--only crossings`` then passed 15 of 16 items, and the one miss was a name
  in the entry that matched nothing. With that name removed it passes (860 s
  for the first try); the TAP's clear and the fail bits are taken on their
  reasons and printed as not verified.
* LVS: the GDS merge placed the mirrored north row of banks by their origin,
  112.32 um below their DEF boxes (at y = 61.56 um instead of 173.88 um). The
  merge now moves every block to its DEF box and reports it; the top's GDS has
  not been checked again.
* Gate-level simulation: every run fails at time 0, before reset, from random
  starts and from all ones, on an assertion in the partition's RTL (the top's
  bench simulates the banks as RTL). The assertion compares the early idle read
  with the counts in every cycle, whether or not a lookup is active, and its
  reset is already released in a random start. Conditioning it on an active
  lookup after a known reset is the fix; it changes the partition's RTL after
  freeze, so its sign-off must run again, and it is not made yet.

Second whole run
----------------

The second whole run, ``signoff run signoff/vcache.toml -j 8 --record``, read
the same routed top of run T8 with the GDS merged again by the fixed merge, the
partition of run B7, and the configuration and RTL of commit cadf8ca. It
started at once after B7's SIGNOFF PASS.

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench, equiv, rtl, coverage,
         crossings (16 of 16), mutants (26 of 30, 19 of 20), grid
   FAIL  gatesim      24 of 25 items passed, 1203 s
         fail pending/*: nothing fails under the pending row vcache:gatesim: remove the row
   FAIL  lvs          7 of 8 items passed, 2181 s
         fail pending/*: nothing fails under the pending row vcache:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 6298 s
         fail rule/M7.W.2: 310 of 'Max. horizontal width of M7 : 640nm' at (499.34, 72.24) ...
         note: the deck ran on 522 of the die's 2610 windows

   PASS  parasitics, corners (17 of 17), power, macros
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 7 pins over; worst load_slew65842/A 0.376 ns (at most 0.32),
              u_bank2/req_seq[4] 0.3656 ns (at most 0.3199); the same pins in every mode
   OPEN  slack        73 of 87 items passed
         fail setup/func/SS: -0.11534 ns, u_bank5/res_position[95] to
              g_link[5].g_far.u_spine_result.data[247]; 201 of 44615 endpoints miss
         fail hold/func/FF: -0.050492 ns, u_request_xbar.g_bank[6].write_q[1] to
              g_bank[6].g_slot[2].slot_q[30]; 56 of 44490 endpoints miss
         fail hold/func/TT: -0.020516 ns, 8 of 44490 endpoints miss
         fail removal/shift/SS: -0.050035 ns, rst_n to u_core_reset.stage1_n; 4 of 4 endpoints miss

When this record was written, 3 h 55 min into the run, the constraint audits
(exceptions, constrained, clocks, sdc), routing, IR drop and the levels check
had not finished, so the run's verdict line is not recorded. With drc and
electrical failing outside the pending list when the run started, it cannot
end better than SIGNOFF FAIL.

Every gate-level run now passes on both netlists from all four starts, and the
merged GDS passes LVS, so both pending rows were removed. The four checks that
failed in the first run on their configuration pass in whole.

DRC fails on the top's M7 straps. They are 1.056 um wide (run T8's grid, for the
capture-case drop), and the kit's deck allows M7 at most 0.64 um wide, so each
strap over the top's rows is a marker; the 310 lie in the sampled windows only.
Straps of at most 0.64 um, at a pitch that keeps the same metal, are the fix.
They change the grid, so they need a new top layout.

Timing reads as the flow's extraction did, 8 ps worse in setup: the far bank's
result path and the request crossbar's slot clocks (*Top back end*, worst paths
of T8). Two misses are new. In shift mode the four reset synchronizer flops miss
removal by up to 50 ps at SS. The report times ``rst_n`` with a minimum input
delay of 0 from a port register's clock arrival (720 ps), and the synchronizer's
clock arrives later than that. Seven pins break the slew
limit, among them repair buffers' inputs on the spine and bank 2's request
input. The flow's final report lists the same seven pins, and the run records
of T8 had left them out.


Third whole run
---------------

The third whole run, ``signoff run signoff/vcache.toml -j 11 --record``, read
T8 again with the partition of run B7, in the configuration of commit 0d91a6a.
It reached its verdict after 6 h 3 min:

.. code-block:: text

   SIGNOFF FAIL vcache (not signed off): 23 passed; failed: clocks, exceptions,
   levels; open: drc, slack, electrical

   PASS  lock, size, structure, design, placement, bench, equiv, rtl, coverage,
         gatesim (24 of 24), crossings (16 of 16), mutants, lvs, power, grid, ir,
         parasitics, corners, macros, constrained (33 of 33), sdc (40 of 40),
         routing (6 of 6), goals
   OPEN  drc, slack, electrical   the figures of the second run, on their pending rows
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row vcache:levels: remove the row
   FAIL  clocks       41 of 44 items passed
         fail port_skew/func/SS/clk: 0.045532 ns (at most 0.04545),
              u_input.peek_draw_q[4] at 0.82, mean 0.7744; 5 of 1318 port registers over
              (the same in capture and bist)
   FAIL  exceptions   2 of 3 items passed
         fail reasons: 8 of 36 exceptions have no reason: set_max_delay at
              constraints/vcache.sdc:194, 210, 215, 223, 228 and 3 more
         note: not proved here: the false paths inside one clock at
              constraints/vcache.sdc:256, 259

The levels check passes; it failed only on its pending row, which is removed.
Routing passes on T8 too, so the router check's markers at the notch never
reached sign-off.

The exceptions result is not valid. The constraints file changed during the run:
commit 14f1838, which holds the resets in shift and was merged while the run went
on, moved its later lines up by three. The functional mode's audit started after
that and read the new file, while the other three modes read the old one. The
five lines that the report names are comment lines in the new file and hold
exceptions with their reasons in the old one. The early run of CI on the new file
(commit 91a1c05) passes exceptions 3 of 3. The note stands, though: the hold
false path through the lockup latches outside shift, and its bound, are paths
inside one clock with no proof or testbench assertion yet.

Port skew misses its bar by 0.08 ps. Five registers on the input port's paths get
their clock 45.5 ps after the mean of 774 ps, against 5% of the period
(45.45 ps). T11's tree comes from the same tree stage, but the ECO stage may
have resized parts of it, and T11 has not been judged on this check.

Lockup hop exceptions
---------------------

Outside shift the top's constraints bound every path through the 124 lockup
latches by one core period and take it out of hold. The third whole run noted
that these are paths inside ``clk`` with no proof. T11's latches were timed in
a session of the router on ``6_final.odb`` with its SPEF and the partitions'
timing views, once with the constraints of each mode outside shift and once
with the section's two exceptions taken out, listing every path through each
latch output (commit 3b7fcb1).

.. table:: Worst slack through the latches in func, in ps (capture and bist within 0.5 ps)

   =====================  =======  ================  ===========  ==============  ===========
   Hops                   Latches  Setup paths (SS)  Setup, SS    Setup, SS       Hold, FF
                                                     without      with            without
   =====================  =======  ================  ===========  ==============  ===========
   into the partitions    40       51                -424.6       +379.3          +489.9
   out of the partitions  40       74                -245.2       +287.4          +473.7
   ``clk`` to ``hclk``    18       18                -1,019.9     +637.4          +346.5
   ``hclk`` to ``clk``    18       18                +257.0       +634.2          -379.6
   ``clk`` to ``tck``     4        4                 +734.1       +734.1          no check
   ``tck`` to ``clk``     4        4                 +996.8       +730.3          -343.3
   =====================  =======  ================  ===========  ==============  ===========

With the exceptions no path through a latch has a hold check. Without them every
latch output is on a timed setup path in func, capture and bist, so case
analysis takes no hop out of timing. ``scan_en`` at 0 reaches each capturing
flop's SE and disables the SI checks that the SDFH cell conditions on SE, but
the cell keeps an SI setup and hold check with no condition, and the
partition's view checks ``scan_in`` with no condition. At
``u_miss_arbiter.u_output.main_q[14]``, behind ``scan_lockup_35_out``, the
unconditioned checks read +45.2 ps setup and +625.7 ps hold at SS. The 80 hops
inside ``clk`` are half-cycle paths whose latch and capturing flop hang on
different trees, so they miss setup at 1.1 GHz, and the other 44 are crossings.
Every class therefore keeps the exception, and the constraints now give its
proof. The netlist runs check the premise (*Kantele-VCache verification*,
section *Netlist simulation*).

Two findings stand. Hold on the 80 hops inside ``clk`` is met by at least
473.7 ps at FF without the exception, so their hold false path guards nothing
on T11 and could be dropped, leaving them the bound alone. The four ``clk`` to
``tck`` hops get no hold check even without the exceptions, because the timer
finds no common period for the two clocks.

Only comments changed in the constraints, so every mode, the flow's included,
reads the same exceptions as before. The file's content sum changes, though,
so the next ``make`` of the top synthesizes and places it again.

``signoff run signoff/vcache.toml --only lock,design,sdc,constrained,exceptions
-j 2`` on T11 at commit 3b7fcb1 had not judged the exceptions when this record
was written. After 2 h 50 min it had timed all four modes at three corners and
was still in the functional mode's audit of the constraints, the first of four.
The lock check found no locked limits beside that worktree to compare, and
was not applicable. Its other lines so far:

.. code-block:: text

   PASS  design       14 of 14 items passed, 101 s

Partial runs on T14f and T14h
-----------------------------

Each run below read its layout in a worktree of its own at a fixed commit,
with the partition of run B7.

``signoff run signoff/vcache.toml --only slack -j 4`` on T14f's DEF (SHA-256
beginning 4f1ea99b1c5f) was stopped once T14h had replaced T14f, after it had
timed func at SS, TT and FF, capture and shift at SS, and shift at TT. Setup
missed at one endpoint in func and capture at SS, the flow's own worst end,
3.6 ps worse than the flow read it at SS alone:

.. code-block:: text

   Startpoint: tri_out_ready (input port clocked by clk)
   Endpoint: u_assembler.u_output.u_main_gate.u_icg
                                          -0.0090   slack (VIOLATED)
   func SS setup -9.0 ps (1 endpoint), hold +32.1 ps; TT setup met, hold +18.1 ps;
   FF setup met, hold +5.7 ps; capture SS setup -9.0 ps (1 endpoint), hold +34.5 ps

On T14f (commit 2d626cf) and on T14h (commit 6e46870), ``--only
equiv,rtl,structure`` passed. The copies of the output stage's clock gates
are proved equal to the synthesized netlist and to the RTL:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 352 s

``signoff run signoff/vcache.toml --only slack,clocks,electrical -j 6`` on T14h
at commit 6e46870 ran its timing sessions one after another, about ten minutes
each. When this record was written it had finished seven of its twelve, and
found no setup or hold violation in them:

.. code-block:: text

   func    SS  setup 0 violations, worst 0.0 ps (lockup latches' borrowed time), hold +28.8 ps
   func    FF  setup 0 violations, hold +2.9 ps
   bist    SS  setup 0 violations, worst 0.0 ps (lockup latches' borrowed time), hold +28.8 ps
   shift   SS  setup +733.1 ps, hold +28.8 ps
   shift   TT  setup +821.1 ps, hold +18.0 ps
   shift   FF  setup 0 violations, hold +2.9 ps
   reference register of clk at SS: g_return[7].u_return_buffer.g_head[1].slot_q[125], 550.3 ps

The endpoint that failed on T14f, ``tri_out_ready`` into the output stage's
main gate, meets at SS in func and bist. Capture at every corner, func at TT,
bist at TT and FF, and the clock and electrical checks had not reported, and neither had the layout group
(routing, placement, grid, macros, power, IR drop, corners, parasitics) started
beside it with three jobs.

Fourth whole run (T14h)
-----------------------

The fourth whole run, ``signoff run signoff/vcache.toml --record -j 12``, read
T14h with the partition of run B7 at commit ba33c9a, in a worktree of its
own, right after the partition's whole run B8 had passed at the same commit.
It started with DRC, LVS and slack no longer on the pending list, so that each
would be judged. When this record was written, 3 h 57 min into the run, these
checks had reported:

.. code-block:: text

   PASS  lock, size, structure, design, bench, equiv, rtl, coverage, gatesim (24 of 24),
         mutants, placement, lvs (7 of 7), grid, crossings (16 of 16), macros,
         power, ir, parasitics, corners (17 of 17)
   PASS  drc          3 of 3 items passed, 5087 s     the deck ran on 522 of the die's 2610 windows
   PASS  slack        84 of 84 items passed, 13845 s
   FAIL  electrical   24 of 25 items passed, 13835 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   ir    VDD 1.26%, VSS 1.33% at 130 mW (the top with its banks, workload at SS)

Slack met in every mode at SS, TT and FF. Setup's worst endpoints are the
scan lockup latches, which borrow (0.0 ps), and hold is +2.9 ps at FF in
func, capture, bist and shift, +28.8 ps at SS. The M7 straps of 0.544 um pass
DRC, where T8's straps of 1.056 um had 310 markers in the same windows.

The electrical failure did not appear on T8. In T14h's final netlist
``trst_n`` drives four of the TAP's reset flops, a slew buffer
(``load_slew41527``) and a repair buffer (``rebuffer52308``) directly, so the
port's own input buffer is gone. In T16a's netlist ``trst_n`` drives one
input buffer alone, so T16a should pass this item. The flow does not check
it, so another draw can lose the buffer again.

The clock, constraint (sdc, constrained, exceptions), routing and levels
checks had not reported when this record was written, so the run's verdict is
not recorded here. With electrical failing, it cannot end better than
SIGNOFF FAIL.

Fifth whole run (T17a)
----------------------

The fifth whole run, ``signoff run signoff/vcache.toml --record -j 12``, read
T17a with the partition of run B7 at commit ef386e2, in the main working tree
with only record files changed, right after the partition's whole run B9 had
passed at the same commit. It gave SIGNOFF PASS after 3 h 11 min:

.. code-block:: text

   PASS  bench, equiv, coverage, rtl, gatesim (24 of 24), drc (3 of 3), placement, grid,
         lvs (7 of 7), macros, crossings (16 of 16), parasitics, corners (17 of 17), power,
         exceptions (3 of 3), constrained (33 of 33), clocks (44 of 44), sdc (40 of 40), routing
   PASS  mutants      27 of 30 caught (1 other proved equivalent), 18 of 20 in control logic (3)
   PASS  electrical   25 of 25 items passed
         port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  slack        84 of 84 items passed      setup 0.0 ps (lockup latches), hold +10.3 ps (FF)
   PASS  ir           VDD 0.88%, VSS 0.92% (at most 1.8%) at 130.8 mW
   PASS  clocks       port_skew/func/SS/clk 36.6 ps (at most 45.45), 0 of 1304 port registers over
   PASS  levels       vcache_bank build/signoff/vcache_bank/report.json says PASS
   PASS  goals        0.999 triangles a cycle, 13 cycles all-hit latency, die 251,942 um2
   SIGNOFF PASS vcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +10.3 ps at FF and +36.4 ps at SS in every mode. The two setup misses
of 0.19 and 0.10 ps at input ports that the flow's own final stage reads
(*Top BIST mend*) do not appear: the slack check's worst setup endpoints are
the lockup latches' borrowed time, 0.0 ps. ``trst_n`` now drives a buffer of
its own, so the electrical item that failed on T14h passes. The workload
drop of 0.92% is lower than T14h's 1.33% on the denser grid of T16a. The run
wrote its figures to ``runs/signoff.csv``. Together with B9 at the same
commit, both levels give SIGNOFF PASS.

Sixth whole run (T18a)
----------------------

The sixth whole run read T18a with the partition of run B10, inside the one
``make -j2 -k signoff`` from a clean clone of commit edf9506, with
``--record`` on eleven jobs. It gave SIGNOFF FAIL: 27 items passed and clocks
failed, on port skew alone (53.3 ps against 45.45 ps at SS, 228 of 1,313
port registers over). Slack passed 84 of 84 (setup 0.0 ps at the lockup
latches, hold +10.5 ps at FF), electrical 25 of 25 and ir at 0.92% on the
worse rail at 130.4 mW. *Top BIST launch mend* gives every item, the cause of
the port skew and the trial that followed.

Seventh whole run (T18g)
------------------------

The seventh whole run read T18g with the partition of run B11, inside the
one ``make -j2 -k signoff`` from a clean clone of commit e939321. By 2 h 18
min it had passed 18 items, slack 84 of 84 among them, and failed
electrical on ``port_buffers`` (``shaded_valid`` meets an AND gate with no
buffer between). The make call was then stopped, so the exception audits,
clocks, ir, power, routing, levels and goals did not report. *Top BIST launch
mend* gives the items and the mend (run T18h).

Eighth whole run (T18h)
-----------------------

The eighth whole run read T18h with the partition of run B12, inside the one
``make -j2 -k signoff`` from a clean clone of commit 90e0445. It gave SIGNOFF
PASS, 28 items passed: slack 84 of 84 (hold +11.5 ps recorded), electrical 25
of 25, ir 0.68% on VDD and 0.73% on VSS at 130.1 mW, and port skew 26.0 ps
at SS against 45.45 ps. *Top BIST launch mend* gives the items.

Ninth whole run (T18h rebuilt)
------------------------------

The ninth whole run read T18h, rebuilt byte for byte, with the partition of
run B13, inside the one ``make -j2 -k signoff`` from a clean clone of commit
5e6e261, whose bench adds a fabric reset to ``+test=axi_error``. It gave
SIGNOFF PASS, 28 items passed, with the eighth run's figures. *Top BIST
launch mend* gives the items.
