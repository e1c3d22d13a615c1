..
   ===========================================================================
   r16_r18_release_1_1.rst : merged partition views, leaf target, release 1.1
   ===========================================================================

=================================================================
R16 to R18: merged partition views, leaf target and release 1.1
=================================================================

1. Changes
==========

Runs R13 to R15 left three items open: the partition views' output residue
(hold up to 31.9 ps optimistic at SS), the skew over both levels at SS
(109.5 ps in R15 against 100 ps), and one slew pin of the top's ECO
(330.9 ps against 320 ps). The changes below were made for them.

+--------------------------------------------+------------------------------------------------------------+
| Change                                     | Where                                                      |
+============================================+============================================================+
| each partition view holds the late and the | ``scripts/handoff/merge_views.py``, called by              |
| early output arcs of its corner side by    | ``vce_lane-abstract-run`` (``flow/vce_lane.mk``)           |
| side, under the complementary conditions   |                                                            |
| ``when : "clk"`` and ``when : "!clk"``     |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| the abstract stage writes the partition's  | ``scripts/handoff/model.tcl`` (``HANDOFF_CLOCK``),         |
| mean register insertion behind its clock   | ``views/vce_lane_CORNER.clock``                            |
| pin, with the pin driven by ``BUFx6f`` as  |                                                            |
| the top's ``clock_lane`` buffer drives it  |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| the top's leaf groups are matched to the   | ``flow/coquimbo_vce/post_cts.tcl``                         |
| partition pin arrival plus that insertion, |                                                            |
| in place of the midpoint of the view's     |                                                            |
| ``clock_tree_path`` arcs                   |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| the ECO resizes the driver of each slew    | ``flow/common/eco.tcl``                                    |
| pin that ``repair_design`` leaves, one     |                                                            |
| size up, for up to three rounds, where the |                                                            |
| driver is a buffer or an inverter          |                                                            |
+--------------------------------------------+------------------------------------------------------------+

Views. OpenSTA takes the largest arrival over parallel arcs in late
analysis and the smallest in early analysis, but it keeps only one arc of a
kind between two pins: a second ``timing()`` group with the same related pin
and type got the first one's tables. This was seen on a two-arc test cell
(100 ps and 50 ps), which read 100 ps in both analyses, and 50 ps in both
with the groups swapped. With complementary ``when`` conditions on the
clock pin, which no case analysis sets, both arcs were kept and the cell
read 100 ps for setup and 50 ps for hold. Without the conditions, the merged
R13 views read output hold 20 ps optimistic at SS and 10 ps at FF, which is
the late table read for hold everywhere.

Views read back against the partition netlist (``make
vce_lane-check-views``, R13 database, flow parasitics, clock pin driven by
``BUFx6f``), before and after the merge:

+--------+-----------------------------------+-----------------------------------+
| Corner | Views of R13/R15 (late at SS and  | Merged views                      |
|        | TT, early at FF)                  |                                   |
+========+===================================+===================================+
| SS     | inputs +5.9 ps, outputs hold      | PASS, largest +5.91 ps            |
|        | +31.9 ps (MISS)                   | (``rd_req`` setup)                |
+--------+-----------------------------------+-----------------------------------+
| TT     | inputs +3.3 ps, outputs hold      | PASS, largest +3.27 ps            |
|        | +21.8 ps (MISS)                   | (``rd_addr[0]`` setup)            |
+--------+-----------------------------------+-----------------------------------+
| FF     | inputs within 2 ps, outputs setup | PASS, largest +1.87 ps            |
|        | +13.6 ps (MISS)                   | (``est_release`` setup)           |
+--------+-----------------------------------+-----------------------------------+

``make vce_lane-check-views-bad`` (the fast view read at SS) still fails as
it must.

Leaf target. The partition's registers sit 240.5 ps behind its clock pin at
SS with the pin driven by ``BUFx6f`` (R13 database; 152.2 ps at FF), where
the midpoint of the view's tree arcs gave 229.6 ps. The top's CTS stage of
R15 had matched its leaves to 396.3 ps; with the same pin arrivals the
target is now 407.1 ps, and the groups of the lane retiming gates (which
hold ``u_rx_retime1``, the earliest register of R15) gained one delay stage
each.

2. Trial R16 of the top
=======================

R16 is the top rebuilt from synthesis on commit 418541a, in a clone with a
build folder of its own, on the R13 partition, whose abstract stage was run
again for the merged views and the insertion file. Its sign-off run, clock
report and flat timing are the clone's own.

.. code-block:: text

   4_1_cts    post_cts: partition register insertion 240.5 ps behind its clock pin (slow)
              post_cts: partition pins at 166.7 167.1 166.2 166.6 ps (slow), target 407.1 ps
   6_0_eco    eco before:   worst slack max -1.38   min -28.64   (5 slew pins)
              [INFO RSZ-0032] Inserted 315 hold buffers.
              eco repaired: worst slack max 7.73   min 3.03   (no slew pin left)

``repair_design`` mended all five slew pins in R16, so the new resize step
had nothing to do there; it has not yet been seen on a pin that
``repair_design`` leaves.

+------------------------------------------+--------------------+--------------------+
| Figure                                   | R15                | R16                |
+==========================================+====================+====================+
| Sign-off                                 | FAIL (slew,        | every check passed |
|                                          | stale row)         | but the record     |
+------------------------------------------+--------------------+--------------------+
| Setup, hold                              | +7.5 ps, +3.2 ps   | +13.2 ps, +1.1 ps  |
+------------------------------------------+--------------------+--------------------+
| Skew under OCV over both levels, SS / FF | 109.5 / 96.8 ps    | 94.5 / 85.9 ps     |
+------------------------------------------+--------------------+--------------------+
| Earliest top register, SS                | 352.0 ps           | 366.8 ps           |
+------------------------------------------+--------------------+--------------------+
| Flat timing, func SS setup / worst hold  | +7.5 / +3.2 ps     | +13.2 / +1.1 ps    |
|                                          |                    | (shift FF)         |
+------------------------------------------+--------------------+--------------------+
| Worst slew at SS                         | 330.9 ps (miss)    | 289.3 ps           |
+------------------------------------------+--------------------+--------------------+
| Static drop, VDD and VSS                 | 1.67%, 1.77%       | 1.67%, 1.77%       |
+------------------------------------------+--------------------+--------------------+
| Excepted endpoints                       | 230                | 230                |
+------------------------------------------+--------------------+--------------------+

The worst skew pair of R16 at SS lies inside the top: the clock pin of
bank 0's SRAM (422.3 ps, its group three delay stages long) against a
response repeater register of ``u_read_repeat0`` (366.8 ps). At FF it is a
partition flop against ``u_readout``. Sign-off's single failure was its
record: 230 excepted endpoints against the 214 of R14, which is the count of
chain links between ``clk`` and ``ring_clk`` registers (31, as in R15;
*Coquimbo-VCE runs*, R13 and R14, section 5). The top's figures of
``runs/signoff.csv`` were recorded from R16 (``signoff run --only
constrained,exceptions,slack,size,record --record``) in commit df6e0e2.

3. Release 1.1 run, R17 and R18
===============================

The release run was one ``make signoff THREADS=10`` from an empty build
folder, in a clean clone of the project, beside the trial R16 on the same
machine (15 cores). It was started at commit 418541a at 05:53 UTC. At
07:44 UTC, while the top was in detailed routing, the clone's checkout was
moved to df6e0e2, which changes only the stage-stamp cases
(``tests/cases/stamps_cases.py``) and the record of the top's sign-off
figures (``runs/signoff.csv``), so that the top's sign-off compared its
figures with those of R16. No flow stage reads either file, so every stage
ran from the inputs of df6e0e2. The run took 3 h 24 min (05:53 to 09:17
UTC, ``/usr/bin/time``: 3:24:04 wall, 529% CPU, 18.4 GB peak) and exited 0.

The partition R17 came out equal to R13 in every figure, though R13 was
built at 14 threads, and the top R18 equal to the trial R16:

.. code-block:: text

   vce_lane      6_0_eco  eco before:   worst slack max 44.58   min 4.26
                          eco repaired: worst slack max 44.58   min 10.01
   vce_lane      views    clk mean 240.46 (SS), 183.81 (TT), 152.22 (FF) ps behind the pin
   coquimbo_vce  4_1_cts  post_cts: partition pins at 166.7 167.1 166.2 166.6 ps (slow), target 407.1 ps
   coquimbo_vce  6_0_eco  eco before:   worst slack max -1.38   min -28.64
                          [INFO RSZ-0032] Inserted 315 hold buffers.
                          eco repaired: worst slack max 7.73   min 3.03
   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads not applicable in the clone, which has no copy of the
locked limits beside it; the release verdicts below were taken from the
project's checkout, where it passes.

Own checks of the run, in the order that ``make signoff`` runs them:

+------------------------------------------+---------------------------------------------------+
| Check                                    | Result                                            |
+==========================================+===================================================+
| ``vce_lane-check-views`` and its bad     | PASS at SS (+5.91 ps), TT (+3.27 ps), FF          |
| input                                    | (+1.87 ps); the fast view at SS fails as it must  |
+------------------------------------------+---------------------------------------------------+
| ``check-flat-timing``                    | PASS: func SS setup +13.2, hold +13.8; func FF    |
|                                          | hold +1.2; shift SS hold +11.2; shift FF hold     |
|                                          | +1.1 ps                                           |
+------------------------------------------+---------------------------------------------------+
| ``check-clocks``                         | PASS: 94.5 ps under OCV at SS, 85.9 ps at FF;     |
|                                          | insertion 422.3 ps and 279.0 ps                   |
+------------------------------------------+---------------------------------------------------+
| ``check-targets``                        | PASS: utilization 54.2%, SLVT 25.2% and 0%, hold  |
|                                          | buffers 3.52% and 5.30%, channels 6 to 10 um      |
+------------------------------------------+---------------------------------------------------+
| ``check-scan``                           | PASS at both levels                               |
+------------------------------------------+---------------------------------------------------+
| ``check-bad-inputs``                     | PASS: each of the 14 bad inputs failed as it must |
+------------------------------------------+---------------------------------------------------+
| ``check-budgets``                        | PASS, no miss: worst outside hold 9.0 ps          |
|                                          | (readout), worst inside hold 9.9 ps (rx); clock   |
|                                          | pin latency 137.8 to 139.9 ps at SS and 89.1 to   |
|                                          | 90.8 ps at FF over the four placements            |
+------------------------------------------+---------------------------------------------------+
| ``check-read-latency``                   | PASS: every lane reads in 5 cycles in every run   |
+------------------------------------------+---------------------------------------------------+
| pictures and pin tables                  | made; the pin tables and the partition picture    |
|                                          | equal release 1.0's, the top picture and the drop |
|                                          | map are new                                       |
+------------------------------------------+---------------------------------------------------+

4. Release steps after the run
==============================

Steps 2 to 9 of *Coquimbo-VCE releases*, section 3, followed on the
release databases: steps 2 to 8 in the clone, on ``HANDOFF_THREADS=8``, and
step 9 from the project's checkout, whose flow and sign-off inputs equal
df6e0e2's.

+------------------------------------------+---------------------------------------------------+
| Step                                     | Result                                            |
+==========================================+===================================================+
| 2, ``make drop-map``                     | made: worst VDD drop 11.7 mV (1.67%) at x 558.0,  |
|                                          | y 52.5 um                                         |
+------------------------------------------+---------------------------------------------------+
| 3, ``check-grid-vias`` and its bad input | PASS; the 96 nm landing and the missing database  |
|                                          | fail as they must                                 |
+------------------------------------------+---------------------------------------------------+
| 4, ``check-proofs`` and its bad inputs   | PASS; each bad input fails as it must             |
+------------------------------------------+---------------------------------------------------+
| 5, ``make handoff``                      | made, 36 files in ``MANIFEST.csv`` (18 minutes)   |
+------------------------------------------+---------------------------------------------------+
| 6, ``handoff-readback``                  | FAIL on one item at three corners, below; every   |
|                                          | other session passes: netlists and parasitics     |
|                                          | within 0.01 ps, flat sessions within 0.00 ps, the |
|                                          | partition model within 1.72 ps, the block model's |
|                                          | timing within 1.36 ps                             |
+------------------------------------------+---------------------------------------------------+
| 6, ``handoff-bad-inputs``                | PASS; the block model of the wrong corner fails   |
|                                          | as it must                                        |
+------------------------------------------+---------------------------------------------------+
| 7, ``check-dropin`` and its bad inputs   | PASS at both levels; the moved ``clk`` pin and    |
|                                          | the missing abstract fail as they must            |
+------------------------------------------+---------------------------------------------------+
| 8, ``handoff-budgets``                   | no miss; the measured column of the budget sheet  |
|                                          | was written again by ``make check-budgets`` with  |
|                                          | ``HANDOFF_BUDGET_RUNS`` naming R17 and R18        |
+------------------------------------------+---------------------------------------------------+
| 9, ``signoff run --release``             | SIGNOFF PASS at both levels, 29 and 30 checks,    |
|                                          | lock passing                                      |
+------------------------------------------+---------------------------------------------------+

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The read-back's miss is in the block model sessions at SS, TT and FF, whose
constraints item reads 12 messages from the block's hand-off SDC, the first
``pin 'u_lane0/rd_data[0]' not found``. The top's SDC holds the three low
energy bits of every partition at 0 by case analysis on the partition pins,
since the partition views give those pins no arc. In a session where the
whole block is one model those pins do not exist. The block's netlist ties
them to 0 (the budget check notes them as tie-driven), so the lines are
not needed there either; they should leave the hand-off SDC. This stands as
the row ``handoff_sdc`` in ``signoff/pending``.

5. Open
=======

* ``handoff_sdc``: section 4.
* ``channel_fences``, unchanged (*Coquimbo-VCE runs*, R10).
* The ECO's slew resize has not been seen on a pin that ``repair_design``
  leaves.
* The worst skew pair at SS lies inside the top, 5.5 ps under the limit,
  and the leaves are matched in stages of about 20 ps. The partition's
  insertion is measured with ``BUFx6f`` at the pin and no top wire; in R15
  the routed top read about 10 ps more behind the pin (250 ps).
* The top's excepted endpoints follow the scan stitch by location, so a new
  placement of the top moves the record.
