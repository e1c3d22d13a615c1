..
   ===========================================================================
   r24_r28_release_2_0_development.rst : release 2.0 development runs
   ===========================================================================

===============================================
R24 to R28: release 2.0 development runs
===============================================

1. Runs
=======

Release 2.0 was built for the first time in a clone of ``main``
(/var/cache/coquimbo/dev20) from an empty build folder: the partition with
its spare groups (R24, 8 threads) and then the top with the release 2.0 RTL,
its spare groups and the revision pairs (R25, 10 threads), each from
synthesis. Trial R23, the spare groups on copies of release 1.2's
databases, came first (runs/r23_spare_trial.rst). These are development
runs, not a release run. The clone was moved during the runs, as said
below, and R26 and R27 were made in clones of their own.

+-----+--------------+-------------------------------------------------------+---------------+
| Run | Level        | What it decided                                       | Commit        |
+=====+==============+=======================================================+===============+
| R24 | ``vce_lane`` | the partition with 23 spare groups meets every target | 26d024e and   |
|     |              | and reads SIGNOFF PASS                                | the ECO fix   |
+-----+--------------+-------------------------------------------------------+---------------+
| R25 | top          | the top with 51 spare groups and the revision pairs;  | 444882e       |
|     |              | SIGNOFF FAIL on the revision cells' supply pins, and  |               |
|     |              | 103.0 ps of skew over both levels at SS               |               |
+-----+--------------+-------------------------------------------------------+---------------+
| R26 | top          | R25 with the PDN fix for the revision cells, at 8     | 4b8f434       |
|     |              | threads (section 4)                                   |               |
+-----+--------------+-------------------------------------------------------+---------------+
| R27 | top          | trial of a delay for early leaf sinks on R25's        | 444882e and   |
|     |              | placement, stopped after the tree (section 5)         | the trial     |
+-----+--------------+-------------------------------------------------------+---------------+
| R28 | top          | the same with a threshold of 1.25 stages, routed and  | 444882e and   |
|     |              | timed: skew 84.8 ps at SS (section 5)                 | 10b830f's     |
|     |              |                                                       | post_cts.tcl  |
+-----+--------------+-------------------------------------------------------+---------------+

The partition's run took three starts. The first was stopped after two
minutes to take the final group contents. In the second the clone was
fast-forwarded during detailed routing, and the ECO stage's stamp check then
found ``flow/common/spares.tcl`` changed, which cleared every stage from
global placement. The third rebuilt from global placement, and its ECO stage
stopped twice on DRT-1231 (section 2.2). The fix was copied into the clone,
the ECO stage and the views were made, and the clone was then moved to
444882e for the top. The partition's stages were not run again after that.

2. Partition, R24
=================

2.1 Spares
----------

The lattice of 5 x 4 points and three more groups where a cell was still
beyond 22 um gave 23 plain groups at global placement, the same count in
both starts from global placement.

.. code-block:: text

   spares: 23 groups, 368 cells, 30.2 um2, 0.57% of the cell area, radius 22.0 um at placement
   PASS groups: 23 complete of 23 (0 core, 23 plain, 0 narrow), 368 spare cells
   PASS coverage: worst 22.03 um at column\[3\].u_correlate/_1473_ (nearest group spare_07), 0 of 43348 logic cells beyond 25 um
   PASS area: 0.53% (30.2 um2 of spare cells in 5709.0 um2 of standard cells without fill, decap and tap), limit under 3%

The coverage read 22.03 um on the placed, routed and final databases alike.

2.2 ECO stage
-------------

The hold repair on the routed partition added 47 hold buffers and 8 slew
buffers. Its incremental detailed route then stopped on a pin of a register
that the stage had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin column\[7\].u_correlate/rows\[5\]$_DFF_P_/SE does not have access point

The stage (``flow/common/eco.tcl``) now reroutes the signal nets of every
cell that abuts a changed cell in its row, and if the route still stops,
those within two rows and 2 um once more. In R24 the first set (135 nets)
was not enough, and the second (2,349 more nets) routed with no violation:

.. code-block:: text

   eco: 56 new or resized cells, 243 nets rerouted, 135 of them beside a changed cell
   eco: detailed route stopped (DRT-1231), rerouting 2349 more nets within two rows and 2 um
   [INFO DRT-0199]   Number of violations = 0.
   eco repaired: worst slack max 51.31   min 10.03

2.3 Sign-off and own checks
---------------------------

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

+------------------------------+---------------------+---------------------+
| Figure                       | R20 (release 1.2)   | R24                 |
+==============================+=====================+=====================+
| setup slack at SS            | +45.3 ps            | +51.0 ps            |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +9.8 ps             | +9.8 ps             |
+------------------------------+---------------------+---------------------+
| cell area                    | 5,671 um2           | 5,709 um2, 30.2 of  |
|                              |                     | them spares         |
+------------------------------+---------------------+---------------------+
| utilization                  | 54.2%               | 54.6% (54.3%        |
|                              |                     | without spares)     |
+------------------------------+---------------------+---------------------+
| SLVT share                   | 25.2%               | 24.9%               |
+------------------------------+---------------------+---------------------+
| hold buffers                 | 3.52%               | 3.58%               |
+------------------------------+---------------------+---------------------+
| static drop                  | 0.19%               | 0.18%               |
+------------------------------+---------------------+---------------------+
| synthesized cells            | 39,943              | 39,963              |
+------------------------------+---------------------+---------------------+
| views against the netlist    | within 5.9 ps       | within 5.15 ps (SS, |
|                              |                     | 2.64 TT, 1.41 FF)   |
+------------------------------+---------------------+---------------------+

The partition now reads only the module files that its design description
lists, and its synthesis gives 20 cells more than R20's, which read every
module file of the project.

3. Top, R25
===========

3.1 Spares and revision cells
-----------------------------

.. code-block:: text

   revision cells at 297.270 42.660, beside the register block centre 297.895 42.668
   spares: 51 groups, 808 cells, 66.2 um2, 2.84% of the cell area, radius 23.5 um at placement

On the final database:

.. code-block:: text

   PASS groups: 51 complete of 51 (11 core, 36 plain, 4 narrow), 808 spare cells
   PASS coverage: worst 23.76 um at hold5985 (nearest group spare_35), 0 of 16919 logic cells beyond 25 um
   PASS near: 154 gates (11 NAND4, 11 NOR4) and 11 flops in 11 complete groups with every cell within 50 um
        of the centroid of each of u_regs and u_ring_node, at least 140 gates with both four-input forms and 8 flops
   PASS area: 2.61% (66.2 um2 of spare cells in 2540.4 um2 of standard cells without fill, decap and tap), limit under 3%
   REVISION PASS: four pairs, metal revision 0
   REVISION PASS base: VCE_ID 56434520, expected 56434520
   REVISION PASS bit0: VCE_ID 56434521, expected 56434521
   REVISION PASS bit1: VCE_ID 56434522, expected 56434522
   REVISION PASS bit2: VCE_ID 56434524, expected 56434524
   REVISION PASS bit3: VCE_ID 56434528, expected 56434528

A first placement of the top on release 1.2's partition views, with the
line points taken only where global placement had a cell near them, left
two repair buffers of the east edge channel 38.6 um from a group after
detailed placement. Every line point now gets a group, which gave 52 groups
there and 51 in R25, and that placement was not recorded as a run of its
own.

3.2 Sign-off
------------

.. code-block:: text

   FAIL  grid         6 of 7 items passed
           fail pins: 16 supply pins are on no net of their kind (global_connect ties cells that were added late):
           u_regs.u_revision.bit0_high/VDD, u_regs.u_revision.bit0_high/VSS, ... and 11 more
   ERROR ir           0 of 1 items passed
           error run: the current of u_regs.u_revision.bit0_high, ... cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL coquimbo_vce (not signed off): 26 passed; failed: grid, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The floorplan script makes the revision cells ``dont_touch`` before the
tie-fanout repair, and the PDN's ``global_connect`` skips ``dont_touch``
cells. The top's PDN script now releases the eight cells around it (commit
4b8f434). The run was made with ``--record``, so the record check read not
applicable and wrote the top's figures to ``runs/signoff.csv``. Every other
check passed, equivalence, crossings, clocks, constrained, bench, gatesim,
coverage, mutants, LVS and DRC among them.

+------------------------------+---------------------+---------------------+
| Figure                       | R21 (release 1.2)   | R25                 |
+==============================+=====================+=====================+
| setup slack at SS            | +13.2 ps            | +12.7 ps            |
+------------------------------+---------------------+---------------------+
| hold slack at FF             | +1.1 ps             | +2.5 ps             |
+------------------------------+---------------------+---------------------+
| cell area                    | 2,463 um2           | 2,540 um2, 66.2 of  |
|                              |                     | them spares         |
+------------------------------+---------------------+---------------------+
| synthesized cells            | 13,322              | 13,606              |
+------------------------------+---------------------+---------------------+
| excepted endpoints           | 230                 | 334                 |
+------------------------------+---------------------+---------------------+
| hold buffers of the ECO      | 315                 | 310                 |
| stage                        |                     |                     |
+------------------------------+---------------------+---------------------+

The synthesized cells and the excepted endpoints grow with the
``DROP_COUNT`` logic, whose count inputs take the ring crossing's bound
(*Coquimbo-VCE specification*, section 9.5).

3.3 Own checks
--------------

+-------------------------------+------------------------------------------------------------+
| Check                         | R24 and R25                                                |
+===============================+============================================================+
| flat timing                   | pass: func SS setup +12.7 ps, func FF hold +2.6 ps, shift  |
|                               | FF hold +2.5 ps                                            |
+-------------------------------+------------------------------------------------------------+
| clocks at SS                  | FAIL: insertion 408.6 ps, skew over both levels under OCV  |
|                               | 103.0 ps, limit 100 ps (section 5)                         |
+-------------------------------+------------------------------------------------------------+
| targets                       | pass: channels 6.0 to 10.0 um, SLVT 0% top, hold buffers   |
|                               | 5.08% top and 3.58% partition, utilization 54.6%           |
+-------------------------------+------------------------------------------------------------+
| spares, both levels           | pass, and their bad inputs fail as they must               |
+-------------------------------+------------------------------------------------------------+
| revision field                | pass, and its bad inputs fail as they must                 |
+-------------------------------+------------------------------------------------------------+
| partition views               | pass, within 5.15 ps                                       |
+-------------------------------+------------------------------------------------------------+
| supply vias                   | pass at both levels, and the bad via fails                 |
+-------------------------------+------------------------------------------------------------+
| unit proof of ``DROP_COUNT``  | pass, and both bad cases fail                              |
+-------------------------------+------------------------------------------------------------+
| scan flush                    | pass at both levels                                        |
+-------------------------------+------------------------------------------------------------+
| partition port budgets        | pass over the four placements, pin latency 135.4 to 136.5  |
|                               | ps at SS                                                   |
+-------------------------------+------------------------------------------------------------+
| bad inputs of the own checks, | pass (each bad input fails as it must)                     |
| views, drop-in                |                                                            |
+-------------------------------+------------------------------------------------------------+
| drop-in, read latency,        | pass                                                       |
| four-state check, proofs      |                                                            |
+-------------------------------+------------------------------------------------------------+
| drop map                      | not run: R25's ir check gave no voltage file               |
+-------------------------------+------------------------------------------------------------+

4. Top with the PDN fix, R26
============================

R26 was made in a clone of commit 4b8f434 (/var/cache/coquimbo/dev21) with
the partition of R24, at 8 threads. Its stage reports equal R25's at 10
threads line for line where they were compared: the core group's tree from
358.8 to 411.3 ps at SS, and the ECO stage's 318 new or resized cells, 794
rerouted nets and worst slack of +8.07 and +3.02 ps. The top's flow
therefore gives the same result at both thread counts here, and a release
run repeats R25 unless the flow changes.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail vce_lane: no run of its own has judged this GDS
   FAIL  record       16 of 20 items passed
           fail cell_area_um2: 2540.4, recorded as 2462.7 (within 49.3)
           fail excepted_endpoints: 334, recorded as 230 (within 0.02)
           fail power_mw: 18.713, recorded as 190.58 (within 3.81)
           fail synth_cells: 13606, recorded as 13322 (within 266)
   SIGNOFF FAIL coquimbo_vce (not signed off): 27 passed; failed: levels, record

The supply pins of the revision cells are connected, and grid and ir pass.
The two failures come from the clone alone: it held no sign-off run of the
partition, which the levels check and the partitions' share of the power
need (4 x 43 mW), and its ``runs/signoff.csv`` was that of release 1.2,
from before R25 was recorded.

5. Skew over both levels
========================

The clock report at SS read:

.. code-block:: text

   group      sinks  srams      pin      min     mean      max     skew OCV skew    to top
   u_lane0     2931      2    146.5    370.3    389.9    408.6     32.6     67.0     103.0
   top         3158      2        -    342.1    383.7    406.7     60.5    101.1         -
   MISS skew: 103.0 ps under OCV between u_lane0/column[9].u_accumulate/energy[0]$_DFF_P_/CLK
        and u_coef_bank.bank_write[1]$_SDFF_PN0_/CLK after 6.1 ps of common-path credit, limit 100 ps

In R18 the same report read 94.5 ps. The two earliest sinks of the top,
``u_coef_bank.bank_write[1]`` and the first stage of the core reset
synchronizer, arrive about 20 ps before every other sink of the top, and
both are in the core group. The tree step's own estimate put that group
from 358.8 to 411.3 ps at SS (402.6 to 421.0 ps in R21), so the group's
spread had grown before routing.

Trial R27 gave each sink a stage or more ahead of its group's mean a
delay buffer of its own, on R25's placement with the tree built again. The
core group's arrivals lie in two clusters about 23 ps apart, so the rule
took 191 sinks of that group, and the group's latest sink moved from 411.3
to 429.7 ps. The trial was stopped after the tree, and the rule was taken
out of the flow again (commit 1698dba).

Trial R28 took the rule again with a threshold of 1.25 stages (25 ps), on
R25's placement with the tree built again, and was routed, repaired and
timed (``signoff run --only timing``, then the clock report and flat
timing, with R24's partition run). The rule took only the two early
registers:

.. code-block:: text

   post_cts: core u_reset.u_sync_core_reset.stage1$_DFF_P_/CLK 29.5 ps ahead of its group, 1 stages
   post_cts: core u_coef_bank.bank_write\[1\]$_SDFF_PN0_/CLK 43.7 ps ahead of its group, 2 stages
   post_cts: slow core      751 sinks, mean 402.5, from 395.5 to 408.4 ps
   ok   skew: 84.8 ps under OCV between u_lane2/column[9].u_accumulate/energy[0]$_DFF_P_/CLK
        and u_rx_retime0.lane_symbol[9]$_DFF_P_/CLK after 6.1 ps of common-path credit, limit 100 ps
   ok   skew: 78.5 ps under OCV between u_lane0/u_control/write_term_2[1]$_DFF_P_/CLK
        and u_readout.write_data[16]$_DFFE_PP_/CLK after 3.0 ps of common-path credit, limit 100 ps

+------------------------------+---------------------+---------------------+---------------------+
| Figure                       | R18 (release 1.1)   | R25                 | R28                 |
+==============================+=====================+=====================+=====================+
| skew under OCV, SS           | 94.5 ps             | 103.0 ps            | 84.8 ps             |
+------------------------------+---------------------+---------------------+---------------------+
| skew under OCV, FF           | 85.9 ps             | not read            | 78.5 ps             |
+------------------------------+---------------------+---------------------+---------------------+
| insertion, SS                | 422.3 ps            | 408.6 ps            | 410.5 ps            |
+------------------------------+---------------------+---------------------+---------------------+
| flat setup, func SS          | +13.2 ps            | +12.7 ps            | +5.6 ps             |
+------------------------------+---------------------+---------------------+---------------------+
| flat hold, func FF           | +1.1 ps             | +2.6 ps             | +2.8 ps             |
+------------------------------+---------------------+---------------------+---------------------+

The rule is in the flow from commit 10b830f. R28 carries the revision
cells' supply fault of R25, since it was built from R25's floorplan, and it
had no whole sign-off run. Its flat timing was read in func only, where
setup fell to +5.6 ps: the delayed registers launch paths a stage later.

6. Not run or unchecked
=======================

* No release run of 2.0 was made, and ``signoff run --release`` was not run.
  No database has both the PDN fix and the clock rule yet.
* The hand-off of release 2.0 (``make handoff``, its read-back, drop-in and
  the budget sheet) was not built.
* The own checks of section 3.3 were run one by one in the clone, not by
  ``make signoff``.
