..
   ===========================================================================
   r32_r33_release_2_0.rst : second release 2.0 run, partition and top
   ===========================================================================

===============================================
R32 and R33: release 2.0 run
===============================================

1. Run
======

The release run of 2.0 is one ``make signoff THREADS=8`` from an empty build
folder, in a clean clone of commit 837ef5b whose checkout was not moved
during the run (/var/cache/coquimbo/rel21). Commit 837ef5b has the top's ECO
step on the partition output budgets (``flow/coquimbo_vce/eco_budgets.tcl``)
that the first release 2.0 run (R29 and R30, runs/r29_r30_release_2_0.rst)
lacked. The run built the partition (R32) and the top (R33) from synthesis,
each with its spare groups and the top with the revision pairs, ran both
sign-off configurations and every own check of ``make signoff``. It was
started at 11:59:49 UTC and ended at 15:39:57 UTC (3 h 40 min wall), with
exit status 0: every sign-off verdict and every own check passed.

Eight threads were taken, as in R29 and R30, so that the partition repeats
exactly. The steps ended as follows, read from the dates of their output
files. From 14:09 on, the release steps of section 5 ran beside the run
from the project's checkout, which slowed the own checks (58 minutes against
41 in R29 and R30).

+----------------------------------------------------+---------+
| Step                                               | Ended   |
+====================================================+=========+
| partition to GDS and its ECO stage (R32)           | 13:31   |
+----------------------------------------------------+---------+
| partition views, one corner a session              | 13:42   |
+----------------------------------------------------+---------+
| top to GDS and its ECO stage (R33)                 | 14:13   |
+----------------------------------------------------+---------+
| sign-off of ``vce_lane``                           | 14:24   |
+----------------------------------------------------+---------+
| sign-off of ``coquimbo_vce``                       | 14:42   |
+----------------------------------------------------+---------+
| own checks                                         | 15:39   |
+----------------------------------------------------+---------+

Every stage of both levels read "redone" at its stamp check. R32's final
netlist equals R29's once the clone's folder name, which synthesis writes
into some wire names, is set aside, and its three timing views equal R29's
byte for byte. R33's final netlist equals that of trial R31, and so do the
15 reports of its ECO stage; it differs from R30 by the 27 budget buffers.
The GDS files were not compared beyond their first bytes, which differ (the
file header).

.. code-block:: text

   vce_lane      spares: 23 groups, 368 cells, 30.2 um2, 0.57% of the cell area, radius 22.0 um at placement
                 eco: 56 new or resized cells, 243 nets rerouted, 135 of them beside a changed cell
                 eco: detailed route stopped (DRT-1231), rerouting 2349 more nets within two rows and 2 um
   coquimbo_vce  spares: 51 groups, 808 cells, 66.2 um2, 2.84% of the cell area, radius 23.5 um at placement
                 [INFO RSZ-0032] Inserted 251 hold buffers.
                 eco budgets: round 0, 228 outputs, worst outside hold 1.2 ps at u_lane1/rd_data[15] (slow)
                 eco budgets: round 0, 27 outputs under 6.0 ps, each given a BUFx2_ASAP7_75t_R
                 eco budgets: round 1, 228 outputs, worst outside hold 6.1 ps at u_lane1/rd_data[48] (slow)
                 eco budgets: 27 delay buffers at partition outputs
                 eco: 284 new or resized cells, 779 nets rerouted, 231 of them beside a changed cell

The spare area at placement (2.84% at the top) is of the cell area before
the tree and the repairs. On the final databases it is 0.53% and 2.61%
(section 3).

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in the clone, which has no copy of the
locked limits beside it; the release verdicts of section 5 were taken from
the project's checkout on the run's databases, where it passes.

+------------------------------+---------------------+---------------------+
| Figure, partition            | R20 (release 1.2)   | R32                 |
+==============================+=====================+=====================+
| setup slack at SS            | +45.3 ps            | +51.0 ps            |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +9.8 ps             | +9.8 ps             |
+------------------------------+---------------------+---------------------+
| synthesized cells            | 39,943              | 39,963              |
+------------------------------+---------------------+---------------------+
| cell area                    | 5,671.0 um2         | 5,709.0 um2, 30.2   |
|                              |                     | of them spares      |
+------------------------------+---------------------+---------------------+
| utilization                  | 54.2%               | 54.6% (54.3%        |
|                              |                     | without spares)     |
+------------------------------+---------------------+---------------------+
| SLVT share                   | 25.2%               | 24.9%               |
+------------------------------+---------------------+---------------------+
| hold buffers                 | 3.52%               | 3.58%               |
+------------------------------+---------------------+---------------------+
| power                        | 42.97 mW            | 43.00 mW            |
+------------------------------+---------------------+---------------------+
| views against the netlist    | within 5.9 ps       | within 5.15 ps (SS, |
|                              |                     | 2.64 TT, 1.41 FF)   |
+------------------------------+---------------------+---------------------+

+------------------------------+---------------------+---------------------+
| Figure, top                  | R22 (release 1.2,   | R33                 |
|                              | ECO'd top)          |                     |
+==============================+=====================+=====================+
| setup slack at SS            | +13.2 ps            | +5.6 ps             |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +1.2 ps             | +2.9 ps             |
+------------------------------+---------------------+---------------------+
| synthesized cells            | 13,484              | 13,606              |
+------------------------------+---------------------+---------------------+
| cell area                    | 2,479.4 um2         | 2,538.2 um2, 66.2   |
|                              |                     | of them spares      |
+------------------------------+---------------------+---------------------+
| hold buffers                 | 5.27%               | 4.92% (5.05%        |
|                              |                     | without spares)     |
+------------------------------+---------------------+---------------------+
| excepted endpoints           | 358                 | 334                 |
+------------------------------+---------------------+---------------------+
| power, both levels           | 190.58 mW           | 190.73 mW           |
+------------------------------+---------------------+---------------------+

The ``ir`` check of each sign-off run read a static drop of 0.18% VDD and
0.16% VSS in the partition (limit 1%) and 1.67% VDD and 1.77% VSS at the
top (limit 2%). Section 4 of runs/r29_r30_release_2_0.rst gives why the top's setup slack
is +5.6 ps against +13.2 ps in release 1.2.

3. Spares and revision field
============================

``make check-spares`` and ``make check-revision`` on the final databases of
R32 and R33, as the run printed them:

.. code-block:: text

   vce_lane
      PASS groups: 23 complete of 23 (0 core, 23 plain, 0 narrow), 368 spare cells
      PASS coverage: worst 22.03 um at column\[3\].u_correlate/_1473_ (nearest group spare_07), 0 of 43348 logic cells beyond 25 um
      SKIP near: SPARE_NEAR_UNITS is empty, so the count near the register block is not taken at vce_lane
      PASS area: 0.53% (30.2 um2 of spare cells in 5709.0 um2 of standard cells without fill, decap and tap), limit under 3%
      PASS cells: 0 of 23 spare flops not SDFHx1, 0 of 368 spare cells neither _R nor _L
      PASS dont_touch: 345 gates and ties and 23 tie nets dont_touch, 23 flops free, 0 wrong
   coquimbo_vce
      PASS groups: 51 complete of 51 (11 core, 36 plain, 4 narrow), 808 spare cells
      PASS coverage: worst 23.76 um at hold5984 (nearest group spare_35), 0 of 16890 logic cells beyond 25 um
      PASS near: 154 gates (11 NAND4, 11 NOR4) and 11 flops in 11 complete groups with every cell within 50 um
           of the centroid of each of u_regs and u_ring_node, at least 140 gates with both four-input forms and 8 flops
      PASS area: 2.61% (66.2 um2 of spare cells in 2538.2 um2 of standard cells without fill, decap and tap), limit under 3%
      PASS cells: 0 of 51 spare flops not SDFHx1, 0 of 808 spare cells neither _R nor _L
      PASS dont_touch: 757 gates and ties and 51 tie nets dont_touch, 51 flops free, 0 wrong
   revision
      REVISION PASS bit0: u_regs.u_revision.bit0_low and u_regs.u_revision.bit0_high abutted in ROW_156_3 (R0)
           at 297.270 42.660 um, dont_touch, L on u_regs.revision[0] (1 load(s), _20179_/B2), H open, reads 0
      (bits 1 to 3 alike, at x = 297.594, 297.918 and 298.242 um)
      REVISION PASS base: VCE_ID 56434520, expected 56434520
      REVISION PASS bit0: VCE_ID 56434521, expected 56434521
      REVISION PASS bit1: VCE_ID 56434522, expected 56434522
      REVISION PASS bit2: VCE_ID 56434524, expected 56434524
      REVISION PASS bit3: VCE_ID 56434528, expected 56434528

The bad inputs failed as they must: each level without ``spare_00``, the
near count taken against ``u_rx_retime0``, no database, a split pair, a
renamed cell and a read against metal revision 1.

+------------------------------+----------------------+----------------------+
| Spares                       | ``vce_lane`` (R32)   | ``coquimbo_vce``     |
|                              |                      | (R33)                |
+==============================+======================+======================+
| groups (core, plain, narrow) | 23 (0, 23, 0)        | 51 (11, 36, 4)       |
+------------------------------+----------------------+----------------------+
| cells, of them flops         | 368, 23              | 808, 51              |
+------------------------------+----------------------+----------------------+
| area, share of cell area     | 30.2 um2, 0.53%      | 66.2 um2, 2.61%      |
+------------------------------+----------------------+----------------------+
| coverage, worst distance     | 22.03 um             | 23.76 um             |
+------------------------------+----------------------+----------------------+
| near the register block      | not taken            | 154 gates (11 NAND4, |
|                              |                      | 11 NOR4), 11 flops   |
+------------------------------+----------------------+----------------------+

Four placements of the partition carry 4 x 368 = 1,472 spare cells more,
which the top's figures above do not count.

4. Own checks
=============

Every own check of ``make signoff`` ran and passed.

+-------------------------------+------------------------------------------------------------+
| Check                         | R32 and R33                                                |
+===============================+============================================================+
| partition views               | pass, within 5.15 ps (SS), 2.64 ps (TT), 1.41 ps (FF); the |
|                               | fast view read at SS fails as it must                      |
+-------------------------------+------------------------------------------------------------+
| flat timing                   | pass: func SS setup +5.6 ps, func FF hold +2.9 ps, shift   |
|                               | FF hold +3.5 ps, shift SS setup +717.3 ps                  |
+-------------------------------+------------------------------------------------------------+
| clocks                        | pass: insertion 410.6 ps at SS and 268.4 ps at FF; skew    |
|                               | over both levels under OCV 84.8 ps at SS, 78.5 ps at FF    |
+-------------------------------+------------------------------------------------------------+
| targets                       | pass: utilization 54.6% (54.3% without spares), SLVT 24.9% |
|                               | partition and 0% top, hold buffers 3.58% partition and     |
|                               | 4.92% top, channels 5.98 to 10.02 um                       |
+-------------------------------+------------------------------------------------------------+
| scan flush                    | pass at both levels                                        |
+-------------------------------+------------------------------------------------------------+
| partition port budgets        | pass: outside readout hold +2.2 ps; pin latency 135.5 to   |
| (``check-budgets``)           | 136.5 ps at SS and 86.6 to 87.7 ps at FF                   |
+-------------------------------+------------------------------------------------------------+
| read latency                  | pass, and its limit of 4 cycles fails as it must           |
+-------------------------------+------------------------------------------------------------+
| supply vias                   | pass at both levels, and both bad inputs fail              |
+-------------------------------+------------------------------------------------------------+
| drop-in                       | pass at both levels (44 and 16 frozen pin groups), and     |
|                               | both bad inputs fail                                       |
+-------------------------------+------------------------------------------------------------+
| spares, revision field        | pass, and their bad inputs fail (section 3)                |
+-------------------------------+------------------------------------------------------------+
| proofs, ``DROP_COUNT`` proof, | pass, and each bad input fails                             |
| four-state check              |                                                            |
+-------------------------------+------------------------------------------------------------+
| bad inputs of the own checks  | each fails as it must                                      |
+-------------------------------+------------------------------------------------------------+
| drop map, pictures, pin       | made; the pin tables came out unchanged                    |
| tables                        |                                                            |
+-------------------------------+------------------------------------------------------------+

The budget check read:

.. code-block:: text

   PASS  budgets
         ok   rx: worst outside setup 176.1 ps, outside hold 18.7 ps, inside setup 150.9 ps, inside hold 11.3 ps
         ok   control: worst outside setup 41.9 ps, outside hold 24.1 ps, inside setup 83.2 ps, inside hold 14.0 ps
         ok   readout: worst outside setup 264.5 ps, outside hold 2.2 ps, inside setup 320.7 ps, inside hold 10.9 ps
         ok   scan_in: worst outside setup 211.6 ps, outside hold 19.1 ps, inside setup 120.0 ps, inside hold 12.9 ps
         ok   scan_out: worst outside setup 4509.9 ps, outside hold 64.5 ps, inside setup 4576.0 ps, inside hold 42.5 ps

The routed top, the top with its spare groups highlighted and the top's
drop map in ``runs/`` are those of this run; the partition picture and the
spares picture came out equal to R29's and R30's.

5. Release steps
================

The release steps (``doc/release.rst``, section 9.3) ran on the run's
databases, from the project's checkout at commit 837ef5b with ``build/``
pointing at the clone's build folder.

+----------------------------------------------+----------------------------+--------------------------+
| Step                                         | Expected                   | R32 and R33              |
+==============================================+============================+==========================+
| ``signoff run --release``, ``vce_lane``      | SIGNOFF PASS               | SIGNOFF PASS, 29 checks  |
|                                              |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``,                   | SIGNOFF PASS               | SIGNOFF PASS, 30 checks  |
| ``coquimbo_vce``                             |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff``                             | views with release 2.0 in  | 35 files, manifest       |
|                                              | the manifest               | "release 2.0", 1,453 s   |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-readback``                    | every session passes       | pass in all 22 sessions; |
|                                              |                            | block model within 0.94  |
|                                              |                            | ps setup, 1.05 ps hold   |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-bad-inputs``                  | each fails                 | each of 5 fails          |
+----------------------------------------------+----------------------------+--------------------------+
| ``make check-dropin check-dropin-bad``       | pass, and each bad input   | pass (in ``make          |
|                                              | fails                      | signoff``)               |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-budgets check-budgets``       | no miss; the budget sheet's| 0 misses; the measured   |
| ``HANDOFF_BUDGET_RUNS="R32 and R33"``        | measured column rewritten  | column now reads R32 and |
|                                              |                            | R33                      |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --record``, both levels        | ``runs/signoff.csv`` holds | SIGNOFF PASS, 28 and 29  |
|                                              | the run's figures          | checks; rows of R32 and  |
|                                              |                            | R33 written              |
+----------------------------------------------+----------------------------+--------------------------+

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off of release 2.0 was built in ``build/handoff_release`` of the
clone. Its manifest names release 2.0 and each file's generator, sources
and digest.

The record runs (``signoff run signoff/LEVEL.toml --record -j 8``, each
with its own ``--out``) replaced the partition's rows of release 1.2 (R20)
and the top's rows of development run R25 in ``runs/signoff.csv``. The
figures that moved are the partition's setup slack (+45.3 to +51.0 ps),
cell area (5,671.0 to 5,709.0 um2), synthesized cells (39,943 to 39,963) and
bench cycles (52,401 to 52,489), and the top's setup slack (+12.7 to +5.6
ps) and cell area (2,540.4 to 2,538.2 um2). The rows of
``coquimbo_vce_eco``, the release 1.2 configuration that left ``main`` with
release 2.0, were taken out of the file; commit 9384d08 keeps them.

6. Not run or unchecked
=======================

* The top's DRC is sampled, as in every release.
* R32 and R29 were compared by final netlist and timing views, R33 and R31
  by final netlist and ECO stage reports; no database or GDS was compared.
* The top's ECO step on the budgets takes the output groups only; the input
  groups' outside hold (rx, control, scan_in) reads 18.7 ps or more without
  it. Its 6 ps margin rests on a reference difference of 3.75 ps (SS) and
  3.56 ps (FF) between the partition views' clock files and the budget
  check, measured in trial R31; the readout's outside hold is +2.2 ps.
* The spares' ``FIRM`` placement status is set by the spare script, and no
  check reads it.
* The frozen check of a metal-only release (design review F3) cannot run
  until release 2.1 exists.
