Bank back end: clock tree, routing and the first sign-off
=========================================================

Run B4 (commit 066abf9) took the placed bank through the clock tree, timing
repair, global and detailed routing, the final stage and the GDS merge with
``make bank-final`` on four threads. Each stage took under 30 s.

.. table:: Timing by stage (the flow's own mode, slow and fast corners)

   ===============================  ================  ================  ======================
   Stage                            Setup WNS (ps)    Hold WNS (ps)     Notes
   ===============================  ================  ================  ======================
   Placement (func, estimated)      +44.0             --
   Clock tree, before repair        -363.4            -50.1             812 tree buffers,
                                                                        skew 31 ps
   Clock tree, after repair         +17.6             +10.0             2,549 hold buffers
   Global route, after repair       +17.8             +10.2             661 more hold buffers,
                                                                        no overflow
   Final, extracted                 +19.2             +10.0             0 router violations
   ===============================  ================  ================  ======================

Hold buffers take 258.1 of 5,175.5 um2 of cell area (4.99%, the limit is
10%), and 0.57% of the cells are SLVT (the limit is 28%).

The first whole sign-off runs failed on two things that the flow then fixed.
Nine inputs fed a reset gate directly (``bist_clear``, ``pos_valid`` and
others), and ``scan_out[3]``'s flop also drove logic, so those ports had no
buffer; the clock tree stage now runs ``buffer_ports`` first. Six flops that
shared a clock leaf with the tag SRAM saw 81.5 ps of clock slew against the
limit of 60; each SRAM now hangs on its own copy of the nearest leaf buffer.

The last whole run before this record (``signoff run signoff/vcache_bank.toml``)
passed every layout, timing, deck and logic check, with these figures:

.. code-block:: text

   setup slack (func, SS)   +23.4 ps      hold slack (FF)    +9.7 ps
   shift hold               +9.7 ps       clock slew         24.8 ps (limit 60)
   clock skew               30.6 ps       port skew          20.8 ps
   DRC                      0 markers     LVS                pass
   IR drop                  0.31%         power              13.8 mW

It failed on mutants, because the bank's configuration ran only the workload
(9 of 30 caught), and on record, because ``runs/signoff.csv`` had no row. The
configuration now runs all twelve bench runs.

The whole run with ``--record`` on commit ef5f196 (24 minutes) then passed 26
checks, among them coverage and gate-level simulation of all twelve bench
runs (``+test=bist`` included) on the routed bank netlist inside the RTL top, wrote ``runs/signoff.csv``, and failed only the
mutant check's bar over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1424 s
         fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL vcache_bank (not signed off): 26 passed; failed: mutants

The bank's own draw puts its mutants in single instances of replicated logic:
six in one way's in-flight counter and two in one pending entry's written
bit.

Run B5 rebuilt the bank from its sources at commit c513899, after RTL freeze
and with the rectangle fixed, and gave the same layout as B4. The bench's
eviction run now sweeps the in-flight counts of every set and way, and the
exhaustion run takes all 21 pending entries of every bank. The whole run with
``--record`` (55 minutes on six jobs, beside the top's layout runs) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3058 s
   PASS  slack        72 of 72 items passed        setup +23.4 ps (SS), hold +9.7 ps (FF)
   PASS  ir           2 of 2 items passed          0.31% (limit 0.6%)
   PASS  drc          3 of 3 items passed          0 markers
   SIGNOFF PASS vcache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Mutants of the bank's own draw

   =====  ===========  ===========  =================================================
   Run    All          Control      Survivors
   =====  ===========  ===========  =================================================
   B4     21 of 30     19 of 20     six in one way's count, two in one entry's
                                    written bit, one in the issue during the clear
   B5     27 of 30     19 of 20     the written bit of entry 14 and its same-cycle
                                    term, the issue during the clear, and in control
                                    the replay queue's waiting bit
   =====  ===========  ===========  =================================================

*Kantele-VCache verification* gives the reasons for the survivors that remain.

In B5 the floorplan reports a utilization of 0.540 in the fixed rectangle, and
``make check-targets`` reads 53.88% from the floorplan DEF (cells and taps
4,616.5 um2, macros 2,960.6 um2, core 14,062.6 um2), 4.99% of cell area in hold
buffers and 0.57% SLVT cells.

Runs B6 and B7
--------------

The top's gate-level runs found that the bank's assertions fired from random
starts (see *Top sign-off*). Commits 0b82fb6 and cadf8ca made each assertion in
the bank wait for a reset of two cycles. Synthesis gave the same netlist, so
the layout of B4 and B5 stands, and the bank's GDS was streamed again with the
merge of commit 89a816c. A whole run with ``--record`` on eight jobs at commit
cadf8ca (37 minutes) passed with the figures of B5:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2203 s      27 of 30, 19 of 20, survivors as in B5
   PASS  slack        72 of 72 items passed            setup +23.4 ps (SS), hold +9.7 ps (FF)
   SIGNOFF PASS vcache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run B6, the same run at commit 0b82fb6, was stopped after its first 17 checks
had passed, when the top's gate-level run showed that waiting for any reset
was not enough.


Run B8
------

The locked limits gained the frozen rectangle as an area goal (at most
14,581 um2). Run B8 is a whole run with ``--record`` on eight jobs at commit
ba33c9a, on the layout and GDS of B7, ahead of the top's whole run at the same
commit. It passed in 43 min 26 s:

.. code-block:: text

   PASS  slack        setup +23.4 ps (SS), hold +9.7 ps (FF)
   PASS  drc          3 of 3 items passed       36 of the die's 156 windows
   PASS  mutants      2 of 2 items passed       survivors as in B5
   PASS  goals        1 of 1 items passed       die_area_um2 = 14581
   SIGNOFF PASS vcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's steady window moved with the bench of later commits, so the
recorded throughput reads 0.999 triangles a cycle over 640.8 to 2,551.6 ns
(1.000 in B7), and the recorded power 13.91 mW.

Run B9
------

Run B9 is a whole run with ``--record`` on eight jobs at commit ef386e2, on
B7's layout rebuilt byte for byte (DEF SHA-256 begins de5115404c45). The
bank's RTL is unchanged, but the bench of that commit has the new BIST cases,
and the bank's bench, gate-level and mutant checks run it with the bank in
place. Its last check (mutants) reported 1,183 s after the start:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     lines 100%, branches 100%
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      27 of 30 caught (1 other proved equivalent), 19 of 20 in control logic
   PASS  slack        72 of 72 items passed      setup +23.4 ps (SS), hold +9.7 ps (FF)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS vcache_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures did not change, so ``runs/signoff.csv`` came out as B8
left it.

Run B10
-------

Run B10 is the bank's sign-off inside the one ``make -j2 -k signoff`` from a
clean clone of commit edf9506 (*Top BIST launch mend*), with ``--record`` on
eleven jobs. The bank's RTL changed only in its assertion on ``bist_en``, and
the flow rebuilt B7's layout byte for byte (DEF SHA-256 begins
de5115404c45). It gave SIGNOFF PASS with 27 items passed: setup +23.4 ps at
SS, hold +9.7 ps at FF, lines and branches 100%, mutants 27 of 30 and 19 of
20 in control logic. The lock item was not applicable in that clone. The
recorded bank figures did not change.

Run B11
-------

Run B11 is the bank's sign-off in the one ``make -j2 -k signoff`` from a
clean clone of commit e939321. The flow rebuilt B7's layout byte for byte
(DEF SHA-256 begins de5115404c45), and ``signoff run`` gave SIGNOFF PASS with
27 items passed; the lock item was not applicable in that clone.

Run B12
-------

Run B12 is the bank's sign-off in the one ``make -j2 -k signoff`` from a
clean clone of commit 90e0445. The flow rebuilt B7's layout byte for byte
(DEF SHA-256 begins de5115404c45), and ``signoff run`` gave SIGNOFF PASS with
27 items passed; the lock item was not applicable in that clone.

Run B13
-------

Run B13 is the bank's sign-off in the one ``make -j2 -k signoff`` from a
clean clone of commit 5e6e261, whose bench adds a fabric reset to
``+test=axi_error``. The flow rebuilt B7's layout byte for byte (DEF SHA-256
begins de5115404c45), and ``signoff run`` gave SIGNOFF PASS with 27 items
passed; the lock item was not applicable in that clone. The bank's bench
check gave no note of a time over 40 s in this run.
