Hand-off views of B7 with T11, T14f, T14h, T16a and T17a
========================================================

``make handoff`` on commit 623f55e built the views of the bank (B4's layout, as
B7 signed it off) and of the top (T11) into ``build/handoff/``, on two threads in
5.5 minutes, and ``make handoff-check`` on commit dd241ee checked them in 1.8
minutes. The manifest names both runs from the DEFs' checksums in
``runs/layouts.csv``:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-21T08:37:09Z
     from commit 623f55ea398b29675e8dba5b913cda4f8405951d (623f55e, clean)
   vcache: layout run T11 (Top back end), views built 2026-12-21T08:41:58Z
     from commit 623f55ea398b29675e8dba5b913cda4f8405951d (623f55e, clean)

Each level has its GDS and DEF, the routed netlist without and with its fill
and tap cells (no decap cells are placed), its LEF, Liberty and SPEF at SS, TT
and FF, and the constraints of the four modes, 30 files and 1.7 GB in all. The
three SPEF files of a level are one extraction, because the kit's extraction
rules hold one RC model.

Constraints
-----------

The first hand-off constraints chose each budget's reference register on the
slow corner without wires, so they differed from the final stage's choice. Each
mode is now read with both corners and the extracted wires, as the final stage
reads it. With two corners loaded the writer names the slow library in every
input driver, so the script takes the library out again and each corner drives
with its own ``BUFx4_ASAP7_75t_R``.

.. table:: Bank, functional mode

   ==========================  ==========================================  ==========================================
   Item                        Before                                      After
   ==========================  ==========================================  ==========================================
   Corners and wires read      SS, no wires                                SS and FF, extracted wires
   Reference register (clk)    ``u_result_queue.g_slot[20].data[0]``       ``u_data_path.write_position[96]``
   ==========================  ==========================================  ==========================================

Check of the views
------------------

The check reads each level's hand-off netlist, SPEF and functional constraints
at one corner and times every port, then puts the level's Liberty model alone
into a wrapper with its LEF, and times the wrapper's ports under the same
constraints. Each reference register becomes its clock arrival in the first
session, and exceptions on inner objects are left out. On netlist and SPEF the
hand-off files repeat the final stages' figures:

.. code-block:: text

   vcache_bank: final stage setup +19.2 ps, hold +10.0 ps; hand-off netlist, SPEF and constraints setup +19.2 (SS), hold +10.0 (SS and FF)
   vcache: final stage setup -60.2 ps, hold +6.1 ps; hand-off netlist, SPEF and constraints setup -60.2 (SS), hold +6.1 (SS and FF)

The first comparisons failed: the top's models timed the outputs up to 70.6 ps
worse than the top. A model shares no clock path with the register that a
budget counts from, so it cannot take the common clock path credit, which the
top's long clock insertion makes large (711 and 828 ps at the two registers of
one such path). The check now compares each
model with its level timed without that credit, and judges the models with the
constraints' derates. A bank model written with the derates at 1.0 (a scratch
session at SS) had the same clock-to-output and clock tree arcs as the hand-off
one and setup and hold arcs 17 to 18 ps apart, so the models' delay arcs carry
no derates and their check arcs do.

.. table:: Model minus own port slack in ps, with derates, without the credit (as timed in brackets)

   ===========  ======  =====  ===============================  ===============================
   Level        Corner  Ports  Setup                            Hold
   ===========  ======  =====  ===============================  ===============================
   vcache_bank  SS      462    -3.3 to +2.3 (-20.1 to +2.3)     -2.7 to +2.3 (-14.8 to -2.1)
   vcache_bank  TT      462    -2.8 to +2.1 (-14.5 to +2.1)     -2.4 to +2.1 (-9.9 to -1.9)
   vcache_bank  FF      462    -2.6 to +1.9 (-11.5 to +1.9)     -2.3 to +1.9 (-7.2 to -1.8)
   vcache       SS      1090   -5.2 to +3.4 (-70.6 to +3.4)     -3.8 to +3.4 (-62.5 to +1.3)
   vcache       TT      1090   -5.0 to +3.2 (-51.7 to +3.2)     -3.8 to +2.9 (-44.2 to +1.4)
   vcache       FF      1090   -4.3 to +3.0 (-40.4 to +3.0)     -3.4 to +2.9 (-33.6 to +1.0)
   ===========  ======  =====  ===============================  ===============================

A model may time a port 5 ps better or 10 ps worse than its level before the
check fails. Without the derates the models time the top's ports up to 37.0 ps
better than the top does, and 58.6 ps better than the top without the credit,
which is the reason to keep the derates.

The layout part of the check passed on both levels:

.. code-block:: text

   vcache: LEF 864 x 291.6 um, 1143 signal pins, 1143 on the outline's edges
   vcache: notch (432.0, 145.8, 864.0, 291.6) obstructed on 20 of 20 routing and cut layers
   vcache: VDD M8 pins 78, bumps 78, 78 covered
   vcache: VSS M9 pins 58, bumps 58, 58 covered
   vcache: LEF pins equal the Liberty pins of SS TT FF
   vcache: GDS holds 8 vcache_bank, 8 on their DEF boxes

``make handoff-check-faults`` times the bank's SS model at FF, and the check
refused it. The slow clock-to-output hid hold by up to 236.6 ps:

.. code-block:: text

   FAIL vcache_bank FF setup: the model times scan_out[4] -281.7 ps worse than the block (bound 10.0 ps)
   FAIL vcache_bank FF hold: the model times scan_out[4] +236.6 ps better than the block (bound 5.0 ps)

The raw abstract of the top, put in by hand in a scratch copy, failed the layout
part: the notch was open on V0 to V9, and none of the 136 bumps had an M8 pin.

What the views leave to their users
-----------------------------------

* The models show misses that their levels do not have, from the missing clock
  path credit and exceptions and from the few ps that the check allows. With derates the top's model misses setup
  at 29 ports at SS (worst ``m_axi_wdata[97]`` at -39.6 ps, +30.5 ps in the
  top) and hold at 32 ports at FF (AXI write ports, ``dispatch_valid``, ``scan_out``
  and ``hresetn``).
  The bank's model misses nothing.
* No model carries the constraints' exceptions (the view writer warns that it
  leaves them out). ``rst_n`` and ``trst_n`` keep setup arcs, which the
  constraints leave untimed, since they bound these resets instead of giving
  them an input delay. ``hresetn``'s hold arc includes its path into the fabric
  reset synchronizer: -39.4 ps at SS and -25.3 ps at FF, against +40.8 and
  +13.9 ps in the top.
* 45 pins of the top's models have no arc: the 38 AXI outputs that the block
  ties and the 7 inputs that it does not read.
* The top itself misses its input budgets on ``tri_out_ready`` (-27.1 ps) and
  ``dispatch_ready`` (-7.1 ps) at SS, part of its open setup.
* No port of either level has a timing path to or from an SRAM. Inside the
  bank the SRAM paths are 15.9 to 24.1 ps behind the worst inner path at SS,
  TT and FF, and the SRAMs' clock pins are the bank's latest clock sinks (SS:
  348.8 ps against 320.7 ps), so the clock tree path and minimum period arcs
  of the bank's ``clk`` are the SRAM-based estimates that the manifest names.
* The notch is obstructed on every layer, so the pins on the notch edges can be
  reached by abutment only.

Not checked: the DRC and LVS of the GDS files, which are copies of the final
stages' streams; the netlists with physical cells, which nothing read; the
constraints of shift, capture and bist, which were written but not timed; TT
against the final stage, which times SS and FF only; and the LEFs in a placer or
router of a parent design. The derates of the models were seen on one bank
model at SS only.

Views of T14f
-------------

``make handoff`` and ``make handoff-check`` ran again on the top of run T14f
and the bank of run B7, on two threads, in 5.1 minutes together. The working
tree then held uncommitted changes to documents and pictures only, which the
manifest marks as dirty:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-21T15:29:50Z
     from commit 2d626cf6f46ed2f1f96e68ef606a7621ddcf7fdc (2d626cf-dirty, dirty, 7 tracked files changed)
   vcache: layout run T14f (Top clock tree), views built 2026-12-21T15:32:28Z
     from commit 4d762b9978129627c01df46e6762a70613b081ed (4d762b9-dirty, dirty, 3 tracked files changed)

Every view passed. On T13h the top's SS model had read ``m_axi_awready`` 6.1 ps
better than the block, against the bound of 5.0 ps; on T14f no port of either
level is outside its bounds:

.. code-block:: text

   vcache: final stage setup -5.3 ps, hold +5.9 ps; hand-off netlist, SPEF and constraints setup -5.3 (SS), hold +5.9 (SS and FF)
   Level   Corner  Check  Ports  Model minus block, derated, without credit  Least at          Most at
   vcache  SS      setup  1090   -2.4 to +3.7                                tri_in_index0[4]  m_axi_wready
   vcache  SS      hold   1090   -0.7 to +1.9                                tri_out_position2[56]  tri_in_index0[4]
   vcache  FF      setup  1090   -2.0 to +0.4                                tri_in_index0[4]  tdi
   vcache  FF      hold   1090   -0.5 to +2.0                                tms               tri_in_index0[4]
   vcache: VDD M8 pins 78, bumps 78, 78 covered
   vcache: VSS M9 pins 75, bumps 75, 75 covered
   PASS every view

Views of T14h
-------------

The views of T14h and B7 were built and checked the same way, in 6.9 minutes
together with the layout pictures, from a working tree whose uncommitted
changes were documents, pictures and the pending list. Every view passed:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-21T16:32:24Z
     from commit 6e468703f69fde5180e46ded8087420818a47770 (6e46870-dirty, dirty, 3 tracked files changed)
   vcache: layout run T14h (Top clock tree), views built 2026-12-21T16:36:16Z
     from commit 6e468703f69fde5180e46ded8087420818a47770 (6e46870-dirty, dirty, 10 tracked files changed)
   vcache: final stage setup +0.0 ps, hold +6.1 ps; hand-off netlist, SPEF and constraints setup -0.0 (SS), hold +6.1 (SS and FF)
   Level   Corner  Check  Ports  Model minus block, derated, without credit  Least at               Most at
   vcache  SS      setup  1090   -2.2 to +0.4                                tri_in_index2[29]      tdi
   vcache  SS      hold   1090   -0.7 to +1.9                                tri_out_position0[25]  tri_in_index0[3]
   vcache  FF      setup  1090   -1.8 to +0.4                                tri_in_index0[3]       tms
   vcache  FF      hold   1090   -0.5 to +1.8                                tms                    tri_in_index0[3]
   PASS every view

Views of T16a
-------------

The views of T16a and B7 were built with ``make handoff`` and checked with
``make handoff-check`` on two threads, in 7.1 minutes together, beside the
sign-off run of T14h. They came from a second working tree at commit e0e053e,
whose flow, RTL and test files are those of commit 5e72760, with the layout
table (``runs/layouts.csv``) as its one uncommitted change. Every view passed:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-21T21:54:29Z
   vcache: layout run T16a (Top power grid), views built 2026-12-21T21:58:56Z
   vcache: VDD M9 pins 78, bumps 78, 78 covered
   vcache: VSS M9 pins 75, bumps 75, 75 covered
   vcache: final stage setup +0.0 ps, hold +5.0 ps; hand-off netlist, SPEF and constraints setup -0.0 (SS), hold +5.0 (SS and FF)
   Level   Corner  Check  Ports  Model minus block, without credit  Least at           Most at
   vcache  SS      setup  1090   -1.3 to +51.7                      tri_in_index1[1]   tri_out_position1[20]
   vcache  SS      hold   1090    0.0 to +49.6                      ahb_hwdata[28]     tri_out_position1[20]
   vcache  FF      setup  1090   -1.4 to +28.5                      tri_in_index0[3]   tri_out_position1[20]
   vcache  FF      hold   1090   -0.2 to +28.2                      tdi                tri_out_position1[20]
   PASS every view

Views of T17a
-------------

The views of T17a and B7 were built and checked with
``make handoff handoff-check`` in the main working tree at commit ef386e2,
after the check call of *Test runs*. The tree's four uncommitted changes were
record files that the check call had written again, the chain order file and
three layout pictures, so the manifest marks both levels as dirty. The log has
no time stamps, and the manifest dates the bank's views 15:40:36Z and the
top's 15:42:01Z. Every view passed:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-22T15:40:36Z
     from commit ef386e2ab9cef7f4f52d747f90cad0f69260f0d5 (ef386e2-dirty, dirty, 4 tracked files changed)
   vcache: layout run T17a (Top BIST mend), views built 2026-12-22T15:42:01Z
   vcache: VDD M9 pins 78, bumps 78, 78 covered
   vcache: VSS M9 pins 75, bumps 75, 75 covered
   vcache: final stage setup -0.2 ps, hold +10.4 ps; hand-off netlist, SPEF and constraints setup -0.2 (SS), hold +10.4 (SS and FF)
   Level   Corner  Check  Ports  Model minus block, without credit  Least at           Most at
   vcache  SS      setup  1090   -1.6 to +53.5                      tri_in_index2[17]  tri_out_position1[59]
   vcache  SS      hold   1090   -0.1 to +50.9                      tdi                tri_out_position1[59]
   vcache  FF      setup  1090   -1.5 to +30.6                      tri_in_index0[4]   tri_out_position1[18]
   vcache  FF      hold   1090   -0.3 to +30.7                      tdi                tri_out_position1[59]
   PASS every view

T17a's row was added to the layout table (``runs/layouts.csv``) after the
views were built, so the manifest was written again from that table by
``flow/handoff_manifest.py``, and it now names T17a. The hand-off files repeat
the final stage's setup of -0.2 ps at SS, which comes from the two input port
misses that *Top BIST mend* records. The bank's check repeats B7's final stage
figures, setup +19.2 ps and hold +10.0 ps.

The views of T18a and B10 (B7's layout) were built and checked with
``make handoff-check`` in the clean clone of commit edf9506 in which the one
``make signoff`` ran, in a second make call with ``make pictures`` and
``make scan-order``, while the top's sign-off run went on. Those two had
written three layout pictures and the chain order file again, so the manifest
marks both levels as dirty. T18a's row was added to the layout table after the
views were built, and the manifest was written again from it. Every view
passed:

.. code-block:: text

   vcache_bank: layout run B7 (Bank back end), views built 2026-12-22T23:13:08Z
   vcache: layout run T18a (Top BIST launch mend), views built 2026-12-22T23:14:38Z
   vcache: VDD M9 pins 78, bumps 78, 78 covered
   vcache: VSS M9 pins 75, bumps 75, 75 covered
   vcache: final stage setup +0.0 ps, hold +10.7 ps; hand-off netlist, SPEF and constraints setup -0.0 (SS), hold +10.7 (SS and FF)
   Level   Corner  Variant  Check  Ports  Timed           Without credit
   vcache  SS      model    setup  1090   -1.1 to +31.1   -1.1 to +48.7
   vcache  SS      model    hold   1090   -1.1 to +30.3   -0.1 to +47.6
   vcache  FF      model    setup  1090   -1.3 to +17.4   -1.3 to +27.7
   vcache  FF      model    hold   1090   -1.6 to +16.9   -0.3 to +27.4
   PASS every view

T18a is not signed off (*Top BIST launch mend*), so these views carry its
misses: the capture drop and the port skew that the record gives.
