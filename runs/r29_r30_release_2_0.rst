..
   ===========================================================================
   r29_r30_release_2_0.rst : release 2.0 run, partition and top
   ===========================================================================

===============================================
R29 and R30: release 2.0 run
===============================================

1. Run
======

The release run of 2.0 was one ``make signoff THREADS=8`` from an empty
build folder, in a clean clone of commit 544d53e whose checkout was not
moved during the run (/var/cache/coquimbo/rel20). It built the partition
(R29) and the top (R30) from synthesis, each with its spare groups and the
top with the revision pairs, ran both sign-off configurations and every own
check of ``make signoff``. It was started at 06:19:56 UTC and ended at
09:56:58 UTC (3 h 37 min wall), with exit status 2: every step ran, and
one own check, the budget check, failed (section 4).

Eight threads were taken, not the ten of the release 1.2 run, because the
development runs R24 (partition) and R26 (top) had been made at eight: the
partition's flow repeats exactly only at a fixed thread count, and the top's
gave the same result at eight and ten (R25 and R26).

The steps ended as follows, read from the dates of their output files.

+----------------------------------------------------+---------+
| Step                                               | Ended   |
+====================================================+=========+
| partition to GDS and its ECO stage (R29)           | 07:49   |
+----------------------------------------------------+---------+
| partition views, one corner a session              | 07:59   |
+----------------------------------------------------+---------+
| top to GDS and its ECO stage (R30)                 | 08:26   |
+----------------------------------------------------+---------+
| sign-off of ``vce_lane``                           | 08:37   |
+----------------------------------------------------+---------+
| sign-off of ``coquimbo_vce``                       | 09:15   |
+----------------------------------------------------+---------+
| own checks                                         | 09:56   |
+----------------------------------------------------+---------+

Every stage of both levels read "redone" at its stamp check. R29 equals
the development run R24 in every stage report that was compared (spares,
global route, the ECO stage) and in every sign-off figure, and its three
timing views equal R24's byte for byte. R30's ECO stage report equals that
of trial R28, which had R25's placement and the tree step's rule for early
sinks: the release run is the first database with both the revision cells'
supply fix (R26) and that rule (R28).

.. code-block:: text

   vce_lane      spares: 23 groups, 368 cells, 30.2 um2, 0.57% of the cell area, radius 22.0 um at placement
                 eco: 56 new or resized cells, 243 nets rerouted, 135 of them beside a changed cell
                 eco: detailed route stopped (DRT-1231), rerouting 2349 more nets within two rows and 2 um
   coquimbo_vce  revision cells at 297.270 42.660, beside the register block centre 297.895 42.668
                 spares: 51 groups, 808 cells, 66.2 um2, 2.84% of the cell area, radius 23.5 um at placement
                 post_cts: core u_reset.u_sync_core_reset.stage1$_DFF_P_/CLK 29.5 ps ahead of its group, 1 stages
                 post_cts: core u_coef_bank.bank_write\[1\]$_SDFF_PN0_/CLK 43.7 ps ahead of its group, 2 stages
                 post_cts: slow core      751 sinks, mean 402.5, from 395.5 to 408.4 ps
                 eco before: worst slack max 1.41   min -27.68
                 [INFO RSZ-0032] Inserted 251 hold buffers.
                 eco repaired: worst slack max 1.41   min 3.28
                 eco: 257 new or resized cells, 689 nets rerouted, 195 of them beside a changed cell

The spare area at placement (2.84% at the top) is of the cell area before
the tree and the repairs. On the final databases it is 0.53% and 2.61%
(section 3).

2. Sign-off
===========

Both configurations read as follows in the run. The lock check reads not
applicable in the clone, which has no copy of the locked limits beside it,
so the release verdicts of section 5 were taken from the project's
checkout on the run's databases.

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check of the top passed on all 20 figures against the row of
R25 in ``runs/signoff.csv`` (cell area 2,536.3 um2 against 2,540.4,
excepted endpoints 334 against 334).

+------------------------------+---------------------+---------------------+
| Figure, partition            | R20 (release 1.2)   | R29                 |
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
| static drop                  | 0.19%               | 0.18%               |
+------------------------------+---------------------+---------------------+
| views against the netlist    | within 5.9 ps       | within 5.15 ps (SS, |
|                              |                     | 2.64 TT, 1.41 FF)   |
+------------------------------+---------------------+---------------------+

+------------------------------+---------------------+---------------------+
| Figure, top                  | R22 (release 1.2,   | R30                 |
|                              | ECO'd top)          |                     |
+==============================+=====================+=====================+
| setup slack at SS            | +13.2 ps            | +5.6 ps             |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +1.2 ps             | +2.8 ps             |
+------------------------------+---------------------+---------------------+
| synthesized cells            | 13,484              | 13,606              |
+------------------------------+---------------------+---------------------+
| cell area                    | 2,479.4 um2         | 2,536.3 um2, 66.2   |
|                              |                     | of them spares      |
+------------------------------+---------------------+---------------------+
| hold buffers                 | 5.27%               | 4.92% (5.05%        |
|                              |                     | without spares)     |
+------------------------------+---------------------+---------------------+
| excepted endpoints           | 358                 | 334                 |
+------------------------------+---------------------+---------------------+
| power, both levels           | 190.58 mW           | 190.73 mW           |
+------------------------------+---------------------+---------------------+
| static drop                  | 1.67% VDD, 1.77%    | 1.67% VDD, 1.77%    |
|                              | VSS                 | VSS                 |
+------------------------------+---------------------+---------------------+

The top's setup slack fell from +12.7 ps in R25 to +5.6 ps, since the two
registers that the tree step delays (section 1) launch their paths a stage
later. The excepted endpoints are 334, not the 358 of the ECO'd top of
release 1.2, because the count inputs of ``DROP_COUNT`` are now synthesized
with the rest of the register block.

3. Spares and revision field
============================

``make check-spares`` and ``make check-revision`` on the final databases
of R29 and R30, as the run printed them:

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
      PASS coverage: worst 23.76 um at hold5984 (nearest group spare_35), 0 of 16863 logic cells beyond 25 um
      PASS near: 154 gates (11 NAND4, 11 NOR4) and 11 flops in 11 complete groups with every cell within 50 um
           of the centroid of each of u_regs and u_ring_node, at least 140 gates with both four-input forms and 8 flops
      PASS area: 2.61% (66.2 um2 of spare cells in 2536.3 um2 of standard cells without fill, decap and tap), limit under 3%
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

The bad inputs failed as they must: each level without ``spare_00`` (at the
top a core group, which leaves 140 gates near the register block and 50
complete groups), the near count taken against ``u_rx_retime0``, no
database, a split pair (0.216 um apart), a renamed cell and a read against
metal revision 1.

+------------------------------+----------------------+----------------------+
| Spares                       | ``vce_lane`` (R29)   | ``coquimbo_vce``     |
|                              |                      | (R30)                |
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

Every own check of ``make signoff`` ran. All passed but the budget check.

+-------------------------------+------------------------------------------------------------+
| Check                         | R29 and R30                                                |
+===============================+============================================================+
| partition views               | pass, within 5.15 ps (SS), 2.64 ps (TT), 1.41 ps (FF); the |
|                               | fast view read at SS fails as it must                      |
+-------------------------------+------------------------------------------------------------+
| flat timing                   | pass: func SS setup +5.6 ps, func FF hold +2.8 ps, shift   |
|                               | FF hold +3.5 ps, shift SS setup +717.3 ps                  |
+-------------------------------+------------------------------------------------------------+
| clocks                        | pass: insertion 410.5 ps at SS and 268.4 ps at FF; skew    |
|                               | over both levels under OCV 84.8 ps at SS, 78.5 ps at FF    |
+-------------------------------+------------------------------------------------------------+
| targets                       | pass: utilization 54.6% (54.3% without spares), SLVT 24.9% |
|                               | partition and 0% top, hold buffers 3.58% partition and     |
|                               | 4.92% top, channels 5.98 to 10.02 um                       |
+-------------------------------+------------------------------------------------------------+
| scan flush                    | pass, 8 chains at each level, 0 of 128 bits wrong a chain  |
+-------------------------------+------------------------------------------------------------+
| partition port budgets        | **FAIL**: outside readout hold -2.6 ps at                  |
| (``check-budgets``)           | ``u_lane1/rd_data[15]`` at SS, in func and in shift;       |
|                               | pin latency 135.5 to 136.5 ps at SS and 86.6 to 87.7 ps at |
|                               | FF, every other group passes                               |
+-------------------------------+------------------------------------------------------------+
| read latency                  | pass, and its limit of 4 cycles fails as it must           |
+-------------------------------+------------------------------------------------------------+
| supply vias                   | pass at both levels, and both bad inputs fail              |
+-------------------------------+------------------------------------------------------------+
| drop-in                       | pass at both levels, and both bad inputs fail              |
+-------------------------------+------------------------------------------------------------+
| spares, revision field        | pass, and their bad inputs fail (section 3)                |
+-------------------------------+------------------------------------------------------------+
| proofs, ``DROP_COUNT`` proof, | pass, and each bad input fails                             |
| four-state check              |                                                            |
+-------------------------------+------------------------------------------------------------+
| bad inputs of the own checks  | each fails as it must (16 cases of check-bad-inputs)       |
+-------------------------------+------------------------------------------------------------+
| drop map, pictures, pin       | made; the pin tables came out unchanged                    |
| tables                        |                                                            |
+-------------------------------+------------------------------------------------------------+

The budget check read:

.. code-block:: text

   MISS slack: outside readout func SS hold -2.6 ps at u_lane1/rd_data[15]
   MISS slack: outside readout shift SS hold -2.6 ps at u_lane1/rd_data[15]
   ok   rx: worst outside setup 176.1 ps, outside hold 18.7 ps, inside setup 150.9 ps, inside hold 11.3 ps
   ok   control: worst outside setup 41.9 ps, outside hold 24.1 ps, inside setup 83.2 ps, inside hold 14.0 ps
   ok   scan_in: worst outside setup 211.6 ps, outside hold 19.0 ps, inside setup 120.0 ps, inside hold 12.9 ps
   ok   scan_out: worst outside setup 4509.9 ps, outside hold 64.5 ps, inside setup 4576.0 ps, inside hold 42.5 ps

The outside hold of a partition output is the top's side of its budget:
the output may change as early as the min budget (-30 ps for the readout
group) before the reference of its placement, the clock arrival at the
partition pin plus the partition's mean register insertion behind it
(135.5 + 229.7 ps for ``u_lane1`` at SS), and the top must still capture it.
A scratch copy of ``scripts/handoff/budgets.tcl`` that printed every pin,
run once on R30 at func SS and not kept, gave the readout outputs by
placement:

+-----------+---------+----------------------+----------------------+
| Placement | Outputs | Worst outside hold   | Mean outside hold    |
+===========+=========+======================+======================+
| u_lane0   | 49      | +22.8 ps             | +30.8 ps             |
+-----------+---------+----------------------+----------------------+
| u_lane1   | 49      | -2.6 ps              | +3.0 ps              |
+-----------+---------+----------------------+----------------------+
| u_lane2   | 49      | +4.5 ps              | +9.3 ps              |
+-----------+---------+----------------------+----------------------+
| u_lane3   | 49      | +16.1 ps             | +19.1 ps             |
+-----------+---------+----------------------+----------------------+

25 outputs of ``u_lane1`` were below zero. Each drives its response
repeater register with no cell between (0.1 ps of wire), and those
registers are clocked at about 396.7 ps at SS from the late end of the
``south1`` tap, while the partition's reference is 365.2 ps. Against the
partition view's own early arc (294.4 ps from the pin to
``rd_data[15]``) the same path holds by 22.9 ps, which is why the ECO
stage, flat timing and sign-off pass it. The top's ECO stage repairs hold
against the views, never against the budget, so nothing in the flow held
the top's side of the readout budget, and its margin had only happened to
be positive before: +0.8 ps at ``u_lane2/rd_data[26]`` in R25, the same
tree as R30 with other hold buffers. Section 7 gives the fix and its
trial.

5. Release steps
================

The release steps of release 1.2 (``doc/release.rst``, section 7.3) were
run on the run's databases, from the project's checkout at the same commit
with ``build/`` pointing at the clone's build folder.

+----------------------------------------------+----------------------------+--------------------------+
| Step                                         | Expected                   | R29 and R30              |
+==============================================+============================+==========================+
| ``signoff run --release``, ``vce_lane``      | SIGNOFF PASS               | SIGNOFF PASS, 29 checks  |
|                                              |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``, ``coquimbo_vce``  | SIGNOFF PASS               | SIGNOFF PASS, 30 checks  |
|                                              |                            | (lock passes)            |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff``                             | views with release 2.0 in  | 35 files, manifest       |
|                                              | the manifest               | "release 2.0", 1,502 s   |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-readback``                    | every session passes       | pass in all 22 sessions; |
|                                              |                            | block model within 0.95  |
|                                              |                            | ps setup, 0.73 ps hold   |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-bad-inputs``                  | each fails                 | each of 5 fails          |
+----------------------------------------------+----------------------------+--------------------------+
| ``make check-dropin check-dropin-bad``       | pass, and each bad input   | pass (in ``make          |
|                                              | fails                      | signoff``)               |
+----------------------------------------------+----------------------------+--------------------------+
| ``make handoff-budgets check-budgets``       | no miss                    | not run again: the run's |
|                                              |                            | own check missed (section|
|                                              |                            | 4)                       |
+----------------------------------------------+----------------------------+--------------------------+

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off of R29 and R30 was built in a folder of its own
(``build/handoff_release`` of the clone). It is not the hand-off of
release 2.0, since the budget check of the run missed, and the budget
sheet's measured column (``doc/budgets_measured.rst``) keeps the figures of
release 1.2.

6. Not run or unchecked
=======================

* The release run is not a sign-off of release 2.0: ``make signoff``
  failed on ``check-budgets`` (section 4), although both ``signoff run``
  verdicts, the release verdicts and every other own check passed.
* The budget sheet's measured column was not rewritten.
* The top's DRC is sampled, as in every release (141 of 704 windows).
* R29 and R24 were compared stage report by stage report and view by view;
  their databases and GDS were not compared.

7. Trial R31: the top's side of the output budgets in the ECO stage
====================================================================

The top's ECO stage now sources ``flow/coquimbo_vce/eco_budgets.tcl`` after
its hold repair (commit 6fbffa6). In the ECO session, with both corners,
it takes for every timed partition output of the readout and scan_out
groups the same outside hold as the budget check: the worst hold slack
through the pin, less its earliest arrival, plus the time at which the
budget lets it change (clock arrival at the partition pin midway between
early and late, plus the partition's register insertion behind its pin,
less the group's min budget from the partition SDC). Each output that falls
short of 6 ps at either corner gets a BUFx2_ASAP7_75t_R in front of its
loads, for up to two rounds. The insertion comes from the partition views'
clock files (233.45 ps at SS, 147.96 ps at FF), which read 3.75 and 3.56 ps
above the budget check's reference (229.7 and 144.4 ps), so the stage's
figure is that much optimistic and the 6 ps margin leaves about 2 ps.

Trial R31 ran the top's ECO stage alone on a copy of R30's build folder in
a clone of 6fbffa6's files (/var/cache/coquimbo/dev23), then a whole
``signoff run`` of the top and the own checks named below. It is not a
release run.

.. code-block:: text

   eco budgets: round 0, 228 outputs, worst outside hold 1.2 ps at u_lane1/rd_data[15] (slow)
   eco budgets: round 0, 27 outputs under 6.0 ps, each given a BUFx2_ASAP7_75t_R
   eco budgets: round 1, 228 outputs, worst outside hold 6.1 ps at u_lane1/rd_data[48] (slow)
   eco budgets: 27 delay buffers at partition outputs
   eco: 284 new or resized cells, 779 nets rerouted, 231 of them beside a changed cell
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  budgets
         ok   readout: worst outside setup 264.5 ps, outside hold 2.2 ps, inside setup 320.7 ps, inside hold 10.9 ps

The stage's own figure before the buffers, +1.2 ps at ``u_lane1/rd_data[15]``,
is the check's -2.6 ps plus the 3.8 ps of the reference, and its +6.1 ps
after them is the check's +2.2 ps plus the same.

+------------------------------+---------------------+---------------------+
| Figure, top                  | R30                 | R31                 |
+==============================+=====================+=====================+
| budget check, readout        | -2.6 ps, FAIL       | +2.2 ps, pass       |
| outside hold                 |                     |                     |
+------------------------------+---------------------+---------------------+
| setup slack at SS            | +5.6 ps             | +5.6 ps             |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +2.8 ps             | +2.9 ps             |
+------------------------------+---------------------+---------------------+
| cell area                    | 2,536.3 um2         | 2,538.2 um2         |
+------------------------------+---------------------+---------------------+
| flat timing, func SS setup   | +5.6 ps, +2.8 ps    | +5.6 ps, +2.9 ps    |
| and func FF hold             |                     |                     |
+------------------------------+---------------------+---------------------+
| skew under OCV, SS and FF    | 84.8 ps, 78.5 ps    | 84.8 ps, 78.5 ps    |
+------------------------------+---------------------+---------------------+
| hold buffers, top            | 4.92%               | 4.92%               |
+------------------------------+---------------------+---------------------+

Commit 4af687f then moved the hook's setting (``ECO_AFTER_REPAIR``) from
the make recipe into the top's ``config.mk``, so that the stage stamps
follow it. The top's ECO stage was started once more in that form on a
copy of R30 (/var/cache/coquimbo/dev24, 4 threads) and stopped after the
step had printed the same four lines as above; it was not routed.

R31 ran ``make check-budgets``, ``check-flat-timing``, ``check-clocks``,
``check-targets``, ``check-spares``, ``check-revision`` and
``check-scan``, and each passed; the spares' figures are those of R30 but
the cell area, and the coverage's worst cell is unchanged at 23.76 um.
``make handoff handoff-readback`` in a folder of its own gave 35 files
(release 2.0 in the manifest), and the read-back passed in all 22 sessions,
with the block model within 0.94 ps of setup and 0.73 ps of hold. Drop-in, the drop map and ``signoff run --release`` were not run
on R31. The stage does not take the outside of the
partition's input groups (rx, control, scan_in), which read 18.7 ps or more
in R30. The 6 ps margin rests on the reference difference measured in this
run alone.

