..
   ===========================================================================
   r20_r22_release_1_2.rst : release 1.2 run, partition, top and ECO
   ===========================================================================

===============================================
R20 to R22: release 1.2 run
===============================================

1. Run
======

The release run of 1.2 was one ``make signoff THREADS=10`` from an empty
build folder, in a clean clone of commit 9384d08 whose checkout was not
moved during the run. It built the partition (R20) and the top (R21) of
release 1.1 from synthesis, then the patched copy, its synthesis and the
ECO stage on R21 (R22), and ran the three sign-off configurations and the
own checks. It was started at 18:48 UTC and ended at 23:24 UTC
(4 h 36 min wall), with exit status 0.

The steps ended as follows, read from the dates of their output files.

+----------------------------------------------------+---------+
| Step                                               | Ended   |
+====================================================+=========+
| partition to GDS, its ECO stage and views (R20)    | 20:12   |
+----------------------------------------------------+---------+
| top to GDS and its ECO stage (R21)                 | 20:49   |
+----------------------------------------------------+---------+
| patched copy, its synthesis and the ECO stage      | 21:04   |
| (R22)                                              |         |
+----------------------------------------------------+---------+
| sign-off of ``vce_lane``, ``coquimbo_vce`` and     | 21:51   |
| ``coquimbo_vce_eco``                               |         |
+----------------------------------------------------+---------+
| own checks                                         | 23:24   |
+----------------------------------------------------+---------+

Every stage of both levels read "redone" at its stamp check, and both ECO
steps ran, having no stamp. R20 came out equal to R17 in every sign-off figure, and its views
equal R17's byte for byte. R21 equals R18 in every sign-off figure, and
R22 equals R19. The stage reports read as those of release 1.1 and of R19:

.. code-block:: text

   vce_lane      6_0_eco  eco before:   worst slack max 44.58   min 4.26
                          eco repaired: worst slack max 44.58   min 10.01
   coquimbo_vce  6_0_eco  eco before:   worst slack max -1.38   min -28.64
                          [INFO RSZ-0032] Inserted 315 hold buffers.
                          eco repaired: worst slack max 7.73    min 3.03
   drop_count    eco: logic cells added 116, removed 0, moved 0, resized 0
                 eco: fill and decap cells placed in the window: 3459 (outside it, removed again: 0)
                 eco: nets given new wires: 264
                 eco: paths through the new cells, max: worst slack 80.8 ps
                 eco: paths through the new cells, min: worst slack 46.7 ps

The partition's final netlist equals R17's once the clone's path is taken
out of its wire names (Yosys names some wires after the source file). Its
SPEF differs from R17's in 672 lines after the same step, which were not
examined further, and its database and GDS were not compared.

2. Sign-off
===========

The three configurations read as follows in the run. The lock check reads
not applicable in the clone, which has no copy of the locked limits beside
it, so the release verdicts of section 4 were taken from the project's
checkout on the run's databases.

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS coquimbo_vce_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ``frozen`` figures of ``coquimbo_vce_eco`` against the goals of
*Coquimbo-VCE specification*, section 9.3, are those of R19:

+---------------------+---------+----------+----------+
| Figure              | Goal    | R19      | R22      |
+=====================+=========+==========+==========+
| logic cells added   | 130     | 116      | 116      |
+---------------------+---------+----------+----------+
| logic cells removed | 0       | 0        | 0        |
+---------------------+---------+----------+----------+
| logic cells moved   | 0       | 0        | 0        |
+---------------------+---------+----------+----------+
| cells resized       |         | 0        | 0        |
+---------------------+---------+----------+----------+
| nets rerouted       | 600     | 269      | 269      |
+---------------------+---------+----------+----------+

The sign-off figures of the three configurations compare with release 1.1
as follows.

+------------------------------+---------------------+---------------------+---------------------+
| Figure                       | Release 1.1         | R20 and R21         | R22                 |
|                              | (R17, R18)          |                     |                     |
+==============================+=====================+=====================+=====================+
| setup slack, partition       | +45.3 ps            | +45.3 ps            | partition of R20    |
+------------------------------+---------------------+---------------------+---------------------+
| hold slack, partition        | +9.8 ps             | +9.8 ps             | partition of R20    |
+------------------------------+---------------------+---------------------+---------------------+
| setup slack, top             | +13.2 ps            | +13.2 ps            | +13.2 ps            |
+------------------------------+---------------------+---------------------+---------------------+
| hold slack, top              | +1.1 ps             | +1.1 ps             | +1.2 ps             |
+------------------------------+---------------------+---------------------+---------------------+
| cell area of the top         | 2,468.9 um2         | 2,468.9 um2         | 2,479.4 um2         |
+------------------------------+---------------------+---------------------+---------------------+
| power of the workload, top   | 190.58 mW           | 190.58 mW           | 190.58 mW           |
+------------------------------+---------------------+---------------------+---------------------+
| static drop, top VDD and VSS | 1.67% and 1.77%     | 1.67% and 1.77%     | 1.67% and 1.77%     |
+------------------------------+---------------------+---------------------+---------------------+
| static drop, partition       | 0.19%               | 0.19%               | partition of R20    |
+------------------------------+---------------------+---------------------+---------------------+
| excepted endpoints, top      | 230                 | 230                 | 358                 |
+------------------------------+---------------------+---------------------+---------------------+

The bench's ``drop_clear`` log of R22 equals that of R19 line for line,
apart from the source path and the wall time.

3. Own checks
=============

The checks ran in the order that ``make signoff`` runs them, first on
the released top (R21) and then with the settings of the ECO'd top (R22).
Each passed.

+------------------------------------------+---------------------------------------------------+
| Check                                    | Result                                            |
+==========================================+===================================================+
| ``vce_lane-check-views`` and its bad     | PASS at SS, TT and FF; the fast view at SS fails  |
| input                                    | as it must                                        |
+------------------------------------------+---------------------------------------------------+
| ``check-flat-timing``, R21               | PASS in all four sessions: setup +13.2 ps (func   |
|                                          | SS), hold +1.1 ps (shift FF)                      |
+------------------------------------------+---------------------------------------------------+
| ``check-flat-timing``, R22               | PASS in all four sessions: setup +13.2 ps (func   |
|                                          | SS), hold +1.2 ps (func and shift FF); through    |
|                                          | the 116 new cells +80.8 ps setup (func SS) and    |
|                                          | +46.7 ps hold (shift FF)                          |
+------------------------------------------+---------------------------------------------------+
| ``check-clocks``, R21 and R22            | PASS: 94.5 ps under OCV at SS, 85.9 ps at FF;     |
|                                          | insertion 422.3 ps and 279.0 ps                   |
+------------------------------------------+---------------------------------------------------+
| ``check-targets``, R21 and R22           | PASS: utilization 54.2%, SLVT 25.2% and 0%, hold  |
|                                          | buffers 3.52% and 5.30% (R21), 5.27% (R22),       |
|                                          | channels 6 to 10 um                               |
+------------------------------------------+---------------------------------------------------+
| ``check-scan``, R21 and R22              | PASS, all 8 chains of both levels flush           |
+------------------------------------------+---------------------------------------------------+
| ``check-bad-inputs``, R21 and R22        | PASS: each of the 14 bad inputs fails as it must  |
+------------------------------------------+---------------------------------------------------+
| ``check-budgets``                        | PASS, no miss (on the ECO'd top, the hand-off's   |
|                                          | default)                                          |
+------------------------------------------+---------------------------------------------------+
| ``check-read-latency``                   | PASS: every lane reads in 5 cycles in every run   |
+------------------------------------------+---------------------------------------------------+
| pictures and pin tables                  | made, equal to the committed ones byte for byte   |
+------------------------------------------+---------------------------------------------------+
| ``check-grid-vias`` and its bad inputs,  | PASS; the 96 nm landing and the missing database  |
| R22                                      | fail as they must                                 |
+------------------------------------------+---------------------------------------------------+
| ``drop-map``, R22                        | worst VDD drop 11.7 mV (1.67%) at x 558.0, y 52.5 |
|                                          | um; the picture equals the committed one          |
+------------------------------------------+---------------------------------------------------+
| ``eco-picture``                          | made, equal to the committed window picture       |
+------------------------------------------+---------------------------------------------------+
| ``check-dropin`` and its bad inputs, R22 | PASS at both levels; the moved ``clk`` pin and    |
|                                          | the missing abstract fail as they must            |
+------------------------------------------+---------------------------------------------------+
| ``check-proof-eco`` and its bad inputs   | PASS by k-induction with its covers; the wrapping |
|                                          | count and the clear to 0 fail as they must        |
+------------------------------------------+---------------------------------------------------+
| ``eco-xcheck`` and its bad input         | PASS; the copy without reset fails as it must     |
+------------------------------------------+---------------------------------------------------+
| ``eco-check-read-latency`` and its bad   | PASS, 5 cycles on every lane; the limit of 4 and  |
| inputs                                   | ``scan_en`` raised fail as they must              |
+------------------------------------------+---------------------------------------------------+

4. Release steps
================

Release steps 2 to 6 of *Coquimbo-VCE releases*, section 7.3, ran in the
clone on the run's databases, the hand-off with ``HANDOFF_WORK`` naming a
folder of its own and ``HANDOFF_THREADS=4``, beside the run's own checks.
Step 2 ran from the project's checkout at a later commit, whose ``rtl/``
equals 9384d08's and whose ``proofs/`` adds the partition enable proof.
Step 7 ran from the project's checkout with ``-j 4``.

+------------------------------------------+---------------------------------------------------+
| Step                                     | Result                                            |
+==========================================+===================================================+
| 2, ``check-proofs`` and its bad inputs   | PASS, 5 proofs and 7 bad inputs, 4 min 22 s       |
+------------------------------------------+---------------------------------------------------+
| 3, ``make handoff``                      | made, 35 files with release 1.2 in                |
|                                          | ``MANIFEST.csv``, 24 min 41 s                     |
+------------------------------------------+---------------------------------------------------+
| 4, ``handoff-readback``                  | PASS in all 22 sessions, 5 min 39 s: netlists and |
|                                          | parasitics within 0.01 ps, the partition model    |
|                                          | within 1.72 ps, the block model within 1.36 ps    |
+------------------------------------------+---------------------------------------------------+
| 4, ``handoff-bad-inputs``                | PASS, each of the 5 bad inputs fails as it must   |
+------------------------------------------+---------------------------------------------------+
| 5, ``check-dropin`` and its bad inputs   | PASS at both levels; the moved ``clk`` pin and    |
|                                          | the missing abstract fail as they must            |
+------------------------------------------+---------------------------------------------------+
| 6, ``handoff-budgets``, ``check-budgets``| PASS, no miss, 4 min 10 s; the measured column of |
|                                          | *Coquimbo-VCE budget sheet* is now that of R20    |
|                                          | and R22, within 1.4 ps of R17 and R18             |
+------------------------------------------+---------------------------------------------------+
| 7, ``signoff run --release``             | SIGNOFF PASS for all three, below                 |
+------------------------------------------+---------------------------------------------------+

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS coquimbo_vce_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release verdicts took 22 min 22 s, 38 min 52 s and 37 min 44 s at
``-j 4``, beside the run. In the block model sessions of the read-back the
constraints item reads without messages, so the block's hand-off SDC
serves a session with the block as one model:

.. code-block:: text

   PASS  model_coquimbo_vce_SS (7 s)
         largest setup difference +1.27 ps at coef0_data[4], tolerance 10.0 ps
         largest hold difference +1.03 ps at rx0_sample[86], tolerance 10.0 ps

5. Not done or open
===================

* The ECO stage has no repair step. It checks the paths through its new
  cells, which met by 80.8 ps (setup) and 46.7 ps (hold), and would stop
  on a miss.
* ``channel_fences`` stays in ``signoff/pending``.
* The lock check reads not applicable in the clone. The release verdicts,
  where it passes, were taken from the project's checkout on the same
  databases.
* The hand-off was built in ``build/handoff_release`` of the run's build
  folder, not in ``build/handoff``, so that it could run beside the own
  checks, which build some of the views there.
