Runs
====

One row for each layout run that decided something. Timing is the functional
mode at SS with 5% derates and 27 ps uncertainty on estimated wires up to
placement and extracted after routing; hold, overflow and DRC are given once
routing exists. The records beside this table give the paths and the
diagnosis: *Bank placement* for runs B1 to B3, *Bank back end* for B4 to B9
and *Top BIST launch mend* for B10 to B13, *Top placement* for runs T1 to T5 and *Top
back end* for T6 to T12, *Top floorplan* for T13a to T13h and *Top clock tree*
for T14a to T14h, *Top power grid* for T15a to T16c, *Top BIST mend* for T17a
and *Top BIST launch mend* for T18a to T18h. *Test runs* records the scan,
BIST and reset simulations of the final netlists, and *CI time* the time of
each CI step.

.. table::

   =====  =========  ===============  ==========  ==========  ===========  ======================  =====  ================
   Run    Commit     Stage reached    WNS (ps)    TNS (ns)    Hold (ps)    Overflow                DRC    Area (um2)
   =====  =========  ===============  ==========  ==========  ===========  ======================  =====  ================
   B1     none       placement        -235.2      -233        --           none predicted          --     7,253 at 54%
   B2     0d4bbdc    placement        +29.5       0           --           none predicted          --     7,717 at 55%
   B3     0996c6d    placement        +42.3       0           --           none predicted          --     7,723 at 55%
   B4     066abf9    final, GDS       +19.2       0           +10.0        none                    0      5,176 of cells
   B5     c513899    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B6     0b82fb6    sign-off,        --          --          --           --                      --     5,176 of cells
                     stopped
   B7     cadf8ca    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B8     ba33c9a    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B9     ef386e2    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B10    edf9506    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B11    e939321    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B12    90e0445    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   B13    5e6e261    sign-off PASS    +23.4       0           +9.7         none                    0      5,176 of cells
   T1     none       placement        -739.8      -392        --           332% peak, 1% of die    --     not recorded
   T2     none       placement        -639.9      -264        --           406% peak, 1% of die    --     not recorded
   T3     da2b50c    placement        -389.5      -27.4       --           113% peak, none over    --     not recorded
   T4     none       placement        -10.6       -0.017      --           none predicted          --     129,459 at 52%
   T5     0996c6d    placement        0.0         0           --           none predicted          --     129,540 at 52%
   T6     23d5d45    final, GDS       -290.7      -39.8       -54.7        3,109 edges over        1,832  17,408 of cells
                                                                            derated capacity
   T7     none       global route     -118.1      -12.2       -46.2        344 edges short         --     not recorded
   T8     9e4d822    final, GDS       -107.5      -10.0       -49.9        323 edges short at      1,844  16,339 of cells
                                                                            global route
   T9     none       detailed route,  -437.3 at   -255 at     +1.2 at      387 edges short at      --     not recorded
                     stopped          global      global      global       global route
                                      route       route       route
   T10    none       detailed route,  -369.2 at   -208 at     -65.5 at     122 edges short at      --     not recorded
                     stopped          global      global      global       global route
                                      route       route       route
   T11    0c250d9    final, GDS,      -60.2       -5.4        +6.1         323 edges short at      0      16,352 of cells
                     after ECO                                             global route
   T12    none       detailed route,  -224.0 at   -14.1 at    -10.7 at     1,331 edges short at    --     not recorded
                     stopped          global      global      global       global route
                                      route       route       route
   T13a   none       global route     -357.6      -92.6       -78.2        341 edges short at      --     not recorded
                                                                            global route
   T13b   fedfa3f    ECO stage        -45.5       -0.05       +5.3         6 edges short at        --     not recorded
                                                                            global route
   T13c   ecd0800    global route     -25.6 at    -1.08 at    +1.7 at      6 edges short at        --     not recorded
                                      global      global      global       global route
                                      route       route       route
   T13d   cf002fe    ECO stage        -91.5       -3.8        +5.5         6 edges short at        --     not recorded
                     with ecd0800's                                        global route
                     floorplan
   T13f   eb7f4f8    final, GDS,      -33.8       -0.75       +5.6         6 edges short at        0      15,510 of cells
                     after ECO                                             global route
   T13g   none       ECO stage,       -62.1 at    -6.9 at     -9.5 at      6 edges short at        --     not recorded
                     stopped          ECO input   global      ECO input    global route
                                                  route
   T13h   685910d    final, GDS,      -22.1       -0.17       +6.1         6 edges short at        0      not recorded
                     after ECO                                             global route
   T14a   none       final, after     -9.8        -0.033      +5.8         6 edges short at        0      not recorded
                     ECO                                                   global route
   T14b   none       final, after     -78.3       -1.58       +1.5         6 edges short at        0      not recorded
                     ECO                                                   global route
   T14c   none       final, after     -28.7       -0.045      +6.6         6 edges short at        0      not recorded
                     ECO                                                   global route
   T14d   none       clock tree,      --          --          --           --                      --     not recorded
                     stopped
   T14e   none       final, after     -28.5       -0.36       +10.4        6 edges short at        0      not recorded
                     ECO                                                   global route
   T14f   2d626cf    final, after     -5.6        -0.006      +5.9         6 edges short at        0      not recorded
                     ECO                                                   global route
   T14g   none       final, after     -4.4        -0.004      +5.4         6 edges short at        0      not recorded
                     ECO                                                   global route
   T14h   1e01ba2    final, after     0.0         0           +6.1         6 edges short at        0      not recorded
                     ECO                                                   global route
   T15a   5fb5904    final            -18.3       -0.063      +6.1         6 edges short at        0      not recorded
                                                                            global route
   T15b   none       final            -16.0       -0.43       -20.8        not recorded            --     not recorded
   T15c   2555bc2    final, after     -0.4        -0.0004     +6.1         6 edges short at        0      15,143 of cells
                     ECO                                                   global route
   T16a   5e72760    final, after     0.0         0           +5.0         6 edges short at        0      15,266 of cells
                     ECO                                                   global route
   T16c   none       final, after     0.0         0           +11.0        6 edges short at        0      15,360 of cells
                     ECO                                                   global route
   T17a   ef386e2    sign-off PASS    -0.19       -0.0003     +10.4        6 edges short at        0      15,414 of cells
                                                                           global route
   T18a   edf9506    sign-off FAIL    0.0         0           +10.7        6 edges short at        0      15,338 of cells
                                                                           global route
   T18b   none       final, after     -2.8        -0.0055     -0.4         6 edges short at        0      not recorded
                     ECO                                                   global route
   T18c   none       final, after     -80.5       -39.1       +4.1         6 edges short at        0      not recorded
                     ECO                                                   global route
   T18d   none       final, after     0.0         0           +11.3        6 edges short at        0      not recorded
                     ECO                                                   global route
   T18e   none       final, after     -3.5        -0.020      +10.7        4 edges short at        0      not recorded
                     ECO                                                   global route
   T18f   none       final, after     -3.5        -0.020      +10.7        4 edges short at        0      not recorded
                     ECO                                                   global route
   T18g   e939321    sign-off FAIL    0.0         0           +11.7        4 edges short at        0      15,427 of cells
                                                                           global route
   T18h   90e0445    sign-off PASS    0.0         0           +11.7        4 edges short at        0      15,427 of cells
                                                                           global route
   =====  =========  ===============  ==========  ==========  ===========  ======================  =====  ================

B1, T1, T2 and T4 ran on RTL that was still being written and was never
committed in that state; their flow scripts are those of commits 682dffa,
968c213 and f80e0dd. T7 ran on flow settings with wider M5 and M6 straps that
were not kept, T8 on the constraints of commit a0c948d, before the TAP budgets
followed tck's shift period, T9 on the flow of commit 0b82fb6 with the notch
blockage moved off the notch edges, T10 on the flow of commit 0d91a6a with
0.544 um M7 straps, and T12 on the flow of commit 14f1838 with 0.544 um M7 straps
on a 2.7 um pitch. None of these changes was kept. T11 rebuilt T8's routes byte
for byte and adds the ECO stage. B3 and T5 ran from clean
clones of their commits. Overflow for placement rows is the placement stage's
routability estimate, not a global route. T13a to T13g move the hub west of the
notch corner (*Top floorplan* in ``runs/``): T13a ran before the pins and
margins of commit fedfa3f, T13g with the output stages' main slot held by
multiplexers, which was not kept. T14a to T14h change only the clock tree
stage on T13h's placement; their WNS and TNS are the ECO stage's, which times
both corners in one session, and *Top clock tree* gives each at SS alone.
T14h is T14f's settings with one buffer more. T17a, with the flow of commit
ef386e2, was signed off, and its WNS and TNS are the final stage's at SS
alone; its whole sign-off (*Top sign-off*) met setup and read hold +10.3 ps at
FF. T18a, with the BIST launch mend, was built in
one ``make signoff`` from a clean clone of commit edf9506; its WNS and TNS are
the final stage's at SS alone. Its whole sign-off failed on port skew alone
(53.3 ps against 45.45 ps). T18b ran on T18a's placement with the clock gates
split into copies of 32 registers, which was not kept. T18c to T18g change
the top's flow for port skew and the capture drop (*Top BIST launch mend*);
T18g's whole sign-off failed on the buffer of one input port. T18h, with the
flow of commit 6c60e8e, is the top's current layout, signed off with B12 in
one ``make signoff`` at commit 90e0445, and again with B13 at commit 5e6e261,
where the same make call rebuilt its DEF byte for byte. A WNS of 0.0 is a
lockup latch's borrowed time.
