..
   ===========================================================================
   r38_r40_release_2_1.rst : release 2.1 run, base and metal-only ECO
   ===========================================================================

===============================================
R38 to R40: release 2.1 run
===============================================

1. Run
======

The release run of 2.1 is one ``make signoff THREADS=8`` from an empty
build folder, in a clean clone of commit ff3e941 whose checkout was not
moved during the run (/var/cache/coquimbo/rel22). It built release 2.0's
partition (R38) and top (R39) from synthesis, compared the top with the
digests of release 2.0 (``eco/base_2_0.digests``), built the patched copy
and its synthesis, ran the metal-only ECO stage on R39 (R40, flow variant
``metal_1``), ran the sign-off configurations ``vce_lane``,
``coquimbo_vce`` and ``coquimbo_vce_eco``, and every own check of both tops
and of the patched copy. It was started at 21:30:48 UTC and ended at
01:55:17 UTC (4 h 24 min wall), with exit status 0: every own check passed,
``vce_lane`` and ``coquimbo_vce`` read SIGNOFF PASS, and
``coquimbo_vce_eco`` read SIGNOFF OPEN (section 4). The target took the
command's exit status, which is 0 on an OPEN verdict too, so the exit
status of 0 does not mean that the three configurations passed. Since this
run, ``make signoff`` also reads each configuration's verdict from its
report (``make signoff-verdicts``) and fails unless all three read SIGNOFF
PASS; on this run's build folder that target reads "FAIL  verdict of
coquimbo_vce_eco: OPEN" and exits 2.

Eight threads were taken, as in the release 2.0 run, so that the base
repeats exactly. The steps ended as follows, read from the dates of their
output files. From 23:13 on, the release steps of section 5 ran beside the
run from a second checkout of the same commit.

+----------------------------------------------------+---------+
| Step                                               | Ended   |
+====================================================+=========+
| partition to GDS and its ECO stage (R38)           | 22:48   |
+----------------------------------------------------+---------+
| partition views, one corner a session              | 22:59   |
+----------------------------------------------------+---------+
| top to GDS and its ECO stage (R39)                 | 23:28   |
+----------------------------------------------------+---------+
| base comparison, patched copy and its synthesis    | 23:30   |
+----------------------------------------------------+---------+
| metal-only ECO stage to GDS (R40)                  | 23:41   |
+----------------------------------------------------+---------+
| sign-off of ``vce_lane``                           | 23:51   |
+----------------------------------------------------+---------+
| sign-off of ``coquimbo_vce``                       | 00:08   |
+----------------------------------------------------+---------+
| sign-off of ``coquimbo_vce_eco``                   | 00:26   |
+----------------------------------------------------+---------+
| own checks of both tops and of the patched copy    | 01:55   |
+----------------------------------------------------+---------+

2. Base
=======

Every stage of both levels read "redone" at its stamp check. The base
comparison passed on R39:

.. code-block:: text

   PASS  base netlist 6_final.v: 4efefbc7cdb2da1a, as release 2.0
   PASS  base def 6_final.def: 3d62a43f9c5b93e7, as release 2.0

R38's final netlist equals R32's once the clone's folder name is set
aside, and its three timing views and its LEF equal R32's byte for byte.

3. ECO stage (R40)
==================

R40's final netlist and DEF equal those of trial R37
(runs/r34_r37_metal_eco_trials.rst) once the build folder's path is set
aside, and so does every figure of its sign-off run. The stage's report:

.. code-block:: text

   read data bit 16 is held by u_regs.ring_read_data[28]$_SDFFE_PN0P_
   ring node cut at _14782_/B, load select net4622
   bill of spares, used against free within 50.0 um of the register block and the ring node:
     nand2   15 of  33
     nor2     8 of  33
     inv      1 of  33
     buf      0 of  11
     aoi22    1 of  11
     oai21    0 of  11
     nand4    0 of  11
     nor4     1 of  11
     sdff     5 of  11
   before: worst setup 6.4 ps, worst hold 3.5 ps (flow mode, both corners, released parasitics)
   revision bit 0: net u_regs.revision\[0\] from u_regs.u_revision.bit0_low to u_regs.u_revision.bit0_high
   flop lost0 on spare_01_sdff_0: clock leaf clknet_leaf_7_clock_tap_core_out, arrival 389.0 ps, slew 26.5 ps at SS (counters' median 389.5 ps)
   flop lost0: scan enable net5677, chain from net7092 through it to u_regs.ring_read_data[10]$_SDFFE_PN0P_
   flop lost1 on spare_08_sdff_0: clock leaf clknet_leaf_43_clock_tap_core_out, arrival 384.9 ps, slew 25.0 ps at SS (counters' median 389.5 ps)
   flop lost1: scan enable net5674, chain from _00226_ through it to u_regs.dropped_seen[2]$_SDFF_PN0_
   flop lost2 on spare_10_sdff_0: clock leaf clknet_leaf_13_clock_tap_core_out, arrival 390.8 ps, slew 27.7 ps at SS (counters' median 389.5 ps)
   flop lost2: scan enable net5674, chain from _00314_ through it to u_regs.dropped_seen[3]$_SDFF_PN0_
   flop lost3 on spare_06_sdff_0: clock leaf clknet_leaf_14_clock_tap_core_out, arrival 389.3 ps, slew 25.5 ps at SS (counters' median 389.5 ps)
   flop lost3: scan enable net5677, chain from _00395_ through it to u_regs.set_count[3][0]$_SDFFCE_PN0P_
   flop read16 on spare_02_sdff_0: clock leaf clknet_leaf_19_clock_tap_core_out, arrival 391.8 ps, slew 26.2 ps at SS (counters' median 389.5 ps)
   flop read16: scan enable net5679, chain from net7061 through it to u_regs.ring_error$_SDFFE_PN0P_
   spares used: 31 (5 flops), listed in eco_spares.tsv
   nets given new wires: 71
   dont_touch set again on 28 cells and 7 nets
   after: worst setup 6.4 ps, worst hold 3.5 ps (flow mode, both corners, extracted)
   paths into the used spares: worst setup 160.8 ps, hold 12.9 ps
   window 289.62 13.36 316.36 57.92 um

The nets that the stage reuses, as it reports them (name, function, and
whether the net carries it true or inverted):

.. code-block:: text

   _09355_ dropped0 true      _09360_ increment0 inverted   _09352_ drop_read0 inverted
   _09395_ dropped1 true      _09396_ increment1 inverted   _09387_ drop_read1 inverted
   _09500_ dropped2 true      _09503_ increment2 inverted   _09490_ drop_read2 inverted
   _09207_ dropped3 true      _09209_ increment3 inverted   _09204_ drop_read3 inverted
   net4831 core_reset_n inverted   net4828 core_reset_n inverted   net4775 core_reset_n true
   net4622 ring node load select   _08542_ read_id true            net4759 perform inverted

The used spares, from the stage's list (``eco_spares.tsv``, spare, master
and function):

.. code-block:: text

   spare_01_sdff_0   SDFHx1   lost0            spare_08_sdff_0   SDFHx1   lost1
   spare_10_sdff_0   SDFHx1   lost2            spare_06_sdff_0   SDFHx1   lost3
   spare_02_sdff_0   SDFHx1   read16
   spare_01_nand2_0  NAND2xp5 lost0_saturated  spare_01_nand2_1  NAND2xp5 lost0_held
   spare_01_nand2_2  NAND2xp5 lost0_kept       spare_01_nor2_0   NOR2xp33 lost0_next
   spare_08_nand2_0  NAND2xp5 lost1_saturated  spare_08_nand2_1  NAND2xp5 lost1_held
   spare_08_nand2_2  NAND2xp5 lost1_kept       spare_08_nor2_0   NOR2xp33 lost1_next
   spare_10_nand2_0  NAND2xp5 lost2_saturated  spare_10_nand2_1  NAND2xp5 lost2_held
   spare_10_nand2_2  NAND2xp5 lost2_kept       spare_08_nor2_2   NOR2xp33 lost2_next
   spare_06_nand2_2  NAND2xp5 lost3_saturated  spare_06_nand2_1  NAND2xp5 lost3_held
   spare_06_nand2_0  NAND2xp5 lost3_kept       spare_10_nor2_0   NOR2xp33 lost3_next
   spare_02_nor2_0   NOR2xp33 read16_lane0     spare_02_nor2_1   NOR2xp33 read16_lane1
   spare_00_nor2_1   NOR2xp33 read16_lane2     spare_02_nor2_2   NOR2xp33 read16_lane3
   spare_02_nor4_0   NOR4xp25 read16_none      spare_02_aoi22_0  AOI22xp5 read16_kept_n
   spare_02_nand2_0  NAND2xp5 read16_set       spare_02_nand2_1  NAND2xp5 read16_next
   spare_04_nand2_1  NAND2xp5 ring16_load_n    spare_01_inv_0    INVx1    ring16_load

4. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN coquimbo_vce_eco (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, faults

``coquimbo_vce_eco`` reads OPEN on the two rows of ``signoff/pending`` that
start with ``tool:``: the frozen figures ``cells_added`` and
``cells_removed`` read 1 each against a bound of 0, while ``frozen``
passes its 7 items (``base_layers``, ``placement``, ``pins``,
``pin_order``, ``outline``, M8 and M9 kept, no ``except``) and ``make
eco-check-cells`` reads 0 cells added, removed, moved and resized. The lock
reads not applicable in the clone, which has no copy of the locked limits
beside it.

The run printed 204 lines that start with PASS and none with FAIL; 61 of
the PASS lines are bad inputs that failed as they must. The checks and
their results:

+--------------------------------------+------------------------------------------------------+
| Check                                | Result in the release run                            |
+======================================+======================================================+
| release 2.0's own checks on R38 and  | every one passes, with the figures of R32 and R33:   |
| R39 (``BASE_CHECKS``)                | views within 5.15 ps; flat timing func SS setup      |
|                                      | +5.6 ps, func FF hold +2.9 ps; clocks 410.6 and      |
|                                      | 268.4 ps insertion, 84.8 and 78.5 ps skew; budgets;  |
|                                      | read latency; scan; grid vias; drop-in; spares;      |
|                                      | revision 0x56434520; the proofs and the four-state   |
|                                      | check, each with its bad inputs                      |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-cells``, ``-bad``   | 0 cells added, removed, moved or resized; a copy     |
|                                      | with one cell moved fails                            |
+--------------------------------------+------------------------------------------------------+
| ``make check-flat-timing`` on R40    | func SS setup +6.1 ps, hold +5.6 ps; func FF hold    |
|                                      | +3.1 ps; shift SS hold +5.6 ps; shift FF hold +2.8   |
|                                      | ps                                                   |
+--------------------------------------+------------------------------------------------------+
| ``make check-clocks`` on R40         | insertion 410.6 ps at SS and 268.4 ps at FF, skew    |
|                                      | 84.8 ps and 78.5 ps under OCV                        |
+--------------------------------------+------------------------------------------------------+
| ``make check-targets`` on R40        | pass; hold buffers 4.92% of the cell area (5.05%     |
|                                      | without the spares); channels 6 to 10 um             |
+--------------------------------------+------------------------------------------------------+
| ``make check-scan`` on R40           | 8 chains of 1,870 to 1,875 flops, all 14,970 scan    |
|                                      | flops but the spares on a chain, flush passes        |
+--------------------------------------+------------------------------------------------------+
| ``make check-grid-vias``, drop-in    | pass at both levels                                  |
+--------------------------------------+------------------------------------------------------+
| ``make check-budgets`` on R40        | pass in all four placements, func and shift, SS and  |
|                                      | FF                                                   |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-lef``               | block LEF of release 2.1 equal to release 2.0's      |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-spares``, ``-bad``  | 31 of 31 listed spares connected as listed (5        |
|                                      | flops), 726 others tied and open; 128 gates and 6    |
|                                      | flops still free near the register block (18 NAND2,  |
|                                      | 25 NOR2, 32 INV, 11 BUFx4, 10 AOI22, 11 OAI21, 11    |
|                                      | NAND4, 10 NOR4, 6 SDFH); five bad inputs fail        |
+--------------------------------------+------------------------------------------------------+
| ``make eco-check-revision``,         | bit 0 on its TIEHI, the TIELO open, bits 1 to 3 as   |
| ``-bad``                             | in release 2.0, 0x56434521; release 2.0's top fails  |
+--------------------------------------+------------------------------------------------------+
| patched copy                         | unit proof (prove and cover) with ten bad inputs,    |
|                                      | four-state check, read latency and their bad inputs  |
+--------------------------------------+------------------------------------------------------+

The pictures that the run wrote (``make pictures``, ``make eco-picture``
and both drop maps) came out byte for byte equal to the committed ones of
R33 and R37.

5. Release steps
================

The release steps (``doc/release.rst``, section 10.3) ran on the run's
databases from a second checkout of commit ff3e941 beside the locked
limits, with ``build/`` linked to the clone's build folder.

+----------------------------------------------+----------------------------+--------------------------------+
| Step                                         | Expected                   | R38 to R40                     |
+==============================================+============================+================================+
| ``signoff run --release``, ``vce_lane``      | SIGNOFF PASS               | SIGNOFF PASS, 29 checks (lock  |
|                                              |                            | passes)                        |
+----------------------------------------------+----------------------------+--------------------------------+
| ``signoff run --release``, ``coquimbo_vce``  | SIGNOFF PASS               | SIGNOFF PASS, 30 checks        |
+----------------------------------------------+----------------------------+--------------------------------+
| ``signoff run --release``,                   | SIGNOFF PASS               | SIGNOFF FAIL: 30 checks pass,  |
| ``coquimbo_vce_eco``                         |                            | ``goals`` fails on the two     |
|                                              |                            | ``tool:`` rows                 |
+----------------------------------------------+----------------------------+--------------------------------+
| ``make eco-handoff``                         | views with release 2.1 in  | 35 files, manifest "release    |
| ``ECO_HANDOFF_WORK=``                        | the manifest               | 2.1", 1,263 s                  |
| ``build/eco/handoff_release``                |                            |                                |
+----------------------------------------------+----------------------------+--------------------------------+
| ``make eco-handoff-readback``                | every session passes       | pass in all 22 sessions, 313 s |
+----------------------------------------------+----------------------------+--------------------------------+
| ``make eco-handoff-bad-inputs``              | each fails                 | each of 5 fails                |
+----------------------------------------------+----------------------------+--------------------------------+
| ``make eco-check-lef``                       | equal to release 2.0's     | equal (1f492bf0063b0dc5)       |
+----------------------------------------------+----------------------------+--------------------------------+
| ``make handoff-budgets check-budgets`` with  | no miss; the budget sheet's| 0 misses; the measured column  |
| the hand-off of R40,                         | measured column rewritten  | now reads R38 and R40, and     |
| ``HANDOFF_BUDGET_RUNS="R38 and R40"``        |                            | equals R37's                   |
+----------------------------------------------+----------------------------+--------------------------------+

Of the 35 hand-off files, 14 equal release 2.0's by digest: both LEFs and
the partition's six timing views and six SDCs. The partition's netlist and
parasitics differ only in the clone's folder name, which synthesis writes
into some net names, and the parasitics also in their date line. The top's
netlist, views, SDCs, parasitics and GDS differ, as the ECO changes them.

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        6 of 8 items passed, 0 s
   SIGNOFF FAIL coquimbo_vce_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Under ``--release`` an open row fails, so ``coquimbo_vce_eco`` reads FAIL
on the same two ``tool:`` rows, with every other check passing, ``lock``
and ``record`` (20 of 20 figures against runs/signoff.csv) among them.
Before the run, ``signoff run signoff/coquimbo_vce_eco.toml --only
frozen,goals`` on R37 with signoff 1.6d gave the same count again (1 added,
1 removed), and the frozen check's two netlists differ in their cells with
no connection only in the revision pair of bit 0: the TIEHI has none in
release 2.0 and the TIELO none after the ECO.

6. Before and after
===================

Sign-off's figures of R40 against those of R33, the release 2.0 top, and
R39, its rebuild in this run, which reads the same as R33.

+--------------------------------+----------------------+--------------------------------+
| Figure                         | R33 and R39 (2.0)    | R40 (2.1)                      |
+================================+======================+================================+
| setup slack, SS                | +5.6 ps              | +6.1 ps                        |
+--------------------------------+----------------------+--------------------------------+
| hold slack, worst corner       | +2.9 ps              | +2.8 ps                        |
+--------------------------------+----------------------+--------------------------------+
| cell area                      | 2,538.2 um2          | 2,538.2 um2                    |
+--------------------------------+----------------------+--------------------------------+
| power                          | 190.73 mW            | 190.74 mW                      |
+--------------------------------+----------------------+--------------------------------+
| static drop, VDD and VSS       | 1.67% and 1.77%      | 1.67% and 1.77%                |
+--------------------------------+----------------------+--------------------------------+
| timed and excepted endpoints   | 16,166 and 334       | 16,186 and 344                 |
+--------------------------------+----------------------+--------------------------------+
| wire length                    | 194,860 um           | 195,482 um                     |
+--------------------------------+----------------------+--------------------------------+
| nets rerouted                  | n/a                  | 71 (bound 140)                 |
+--------------------------------+----------------------+--------------------------------+
| layers changed                 | n/a                  | wire lengths on M2 to M7 moved |
|                                |                      | (M1 reads no wire in either);  |
|                                |                      | M8 and M9 unchanged            |
+--------------------------------+----------------------+--------------------------------+

7. What failed or went unchecked
================================

* ``coquimbo_vce_eco`` reads SIGNOFF OPEN, and FAIL under ``--release``,
  on the two ``tool:`` rows of ``signoff/pending``. Release 2.1 is not
  signed off, and release 2.0 stays the hand-off.
* ``make signoff`` exited 0 with that OPEN verdict, since it took only the
  command's exit status; ``make signoff-verdicts`` now reads the verdicts,
  and was run on this build folder after the run, not inside it.
* The spare list is written by the stage before routing, and nothing ties
  the list to the database it describes but the folder.
* The nets that the router rerouted were not compared one by one with those
  that the stage rewired; the frozen figure equals the stage's count (71).
* The ten more excepted endpoints than in R33 were not matched one by one
  with the five used flops' data and scan inputs.
* The GDS files of R39 and R40 were compared with release 2.0's and R37's
  by digest only, through the hand-off manifest; they differ in their
  headers at least, and were not compared shape by shape.
