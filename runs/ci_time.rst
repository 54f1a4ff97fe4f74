CI time
=======

CI runs ``.ci/run`` on a clean clone, which calls ``make ci``. That runs the
top's function run (lock, design, bench, mutants and coverage), the bank's
function run (lock, design and coverage), the bank through synthesis, floorplan
and placement, the floorplan check with its planted faults, equivalence of the
placed bank's netlist with the RTL, and the early sign-off run of each level.
The bank's early run reads its placed DEF, and the top's reads its synthesized
netlist, since CI does not place the top.

Both trials below ran ``.ci/run`` from a fresh clone in ``/tmp`` with an empty
``HOME``, with each output line stamped with the time since the start. The
build machine was shared with other work, which held a load of 9 to 20 on its
15 cores during both trials.

Cause
-----

Before commit 606867e, ``make ci`` ran every step in turn (commit 2820349, 41.1
minutes). The top's function run took 23.3 minutes of that and the bank's 5.9.
The bank's flow through placement, its checks, equivalence and the top's
synthesis took 1.6 minutes together, and the two early runs 10.3.

Fix
---

The steps share nothing but the bank's placement, so ``make ci`` now starts them
together (``make -j 6``). The top's function run keeps ``-j 8``. The bank's
function run and both early runs take ``-j 4`` each and run at ``nice -n 10``,
so that they fill the cores that the function run leaves idle in its
single-threaded phases. Synthesis, layout and equivalence keep their four
threads. The bank's floorplan check has a target of its own, so no sub-make
runs the content sums beside the main one, and each line of a sign-off run is
labelled with its step.

The layout flow in CI already ends with the placement stage. Its global
placement, scan stitch, setup repair and detailed placement take under a
minute, and the floorplan check, the equivalence check and the bank's early run
read what it writes. No stage after it runs, and CI draws no picture. The top's synthesis
stays, because the top's early run needs its netlist.

.. table:: Time of each step, in minutes

   ==========================================  ========  =======  ===============
   Step                                        Before    After    After, ends at
   ==========================================  ========  =======  ===============
   Top function run                            23.3      23.8     23.8
   Bank function run                           5.9       9.2      9.2
   Bank synthesis                              0.3       0.3      0.3
   Bank floorplan                              0.03      0.04     0.3
   Bank placement                              0.4       0.6      0.9
   Floorplan check and planted faults          0.2       0.2      1.1
   Equivalence of the placed bank              0.3       0.4      1.3
   Top synthesis                               0.3       0.4      0.5
   Early run, bank (placed DEF)                5.3       9.9      10.9
   Early run, top (synthesized netlist)        5.0       10.4     10.9
   Whole ``.ci/run``                           41.1      23.8     23.8
   ==========================================  ========  =======  ===============

Before is commit 2820349, after is commit 527a786. In the after trial the steps
overlap, so only the last column adds up. The after trial was held to eight CPUs
with ``taskset -c 0-7`` and used 7,661 s of CPU in 1,431 s, 5.4 cores on
average. The before trial was not held to a set of CPUs, and its CPU time was
not recorded.

.. code-block:: text

     342.4 function: PASS  bench        17 of 17 items passed, 340 s
     411.4 function: PASS  coverage     3 of 3 items passed, 409 s
     551.8 bank function: PASS  coverage     3 of 3 items passed, 550 s
     651.3 top early: SIGNOFF PARTIAL vcache (not signed off): 3 passed; ...
     654.1 bank early: SIGNOFF PARTIAL vcache_bank (not signed off): 4 passed; ...
    1428.8 function: PASS  mutants      2 of 2 items passed, 1427 s
    1430.4 ci: all steps passed

Every check passed in both trials, the mutant check with the same five
survivors, and the placed bank's DEF of both trials is byte for byte the
one in the build that the layout runs use.

What is left
------------

CI now takes as long as the top's function run, and that run could not be made
faster here. Its mutant check took 1,427 s. The sign-off command reads and
mutates the RTL (about 5 minutes), Verilates the mutated bench on one thread
(2.5 minutes) and compiles it (5.5 minutes), and then runs the bench for each
of 54 mutants. The bench's twelve runs take 42 s together, which is over the
40 s that the command asks for, and on eight shared cores the mutant runs took
about 10 minutes. Coming down to 20 minutes needs more cores for the mutant
runs or a shorter bench. Neither was tried, and ``-j`` above 8 was
not measured.

A CI run on a machine of its own, where no other work shares the cores, was
not tried, nor a failure in one step while the others run. A single step with
a failing command (``make ci-function-bank SIGNOFF=false``) stops make with an
error.

Layout pictures
---------------

``flow/image.tcl`` used to draw a wide layout larger and scale it down with
ImageMagick's ``convert``, which ``.ci/run`` does not install. It now draws
with ``save_image`` in detailed view, which keeps every cell at the width asked
for. ``make pictures`` redrew the three
pictures in ``runs/`` from the current layouts (the bank's placement, T11's
placement, which is T8's, and T11's routed top), and a second drawing gave the
same bytes. The top's placement picture showed T5 before.
