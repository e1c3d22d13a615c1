..
   ===========================================================================
   release.rst : contents, rebuild and open items of releases 1.0 to 3.1
   ===========================================================================

=========================
Coquimbo-VCE releases
=========================

Sections 1 to 5 describe release 1.0 (commit d188fd3), section 6 release
1.1 (commit df6e0e2), section 7 release 1.2 (commit 9384d08), the first
functional ECO, section 9 release 2.0 (commit 837ef5b), a new base with
spare cells, and section 10 release 2.1 (commit ff3e941), the first metal
revision of release 2.0, which is not signed off (section 10.4). Section 11
describes release 3.0 (commit d70e969), the next base on all layers,
section 12 release 3.1 (commit d71a934), release 3.0 rebuilt on all layers
with the clock trunk at a drawable width, which is not signed off: both
levels read SIGNOFF PASS from the sign-off command, and the project's gap
check misses M3.S.2 (section 12.4). Section 13 describes release 3.2
(commit 9cc06d5), release 3.1 rebuilt on all layers with the supply grid's
M3 via landings drawn 40 nm tall, which is signed off and is the hand-off.
Each release is rebuilt from its own commit.

1. Design
=========

Coquimbo-VCE is the four-lane Volterra channel estimator of a 1.6T PAM4
optical DSP, implemented in ASAP7 at 1.1 GHz as the block ``coquimbo_vce``
with four placements of the lane partition ``vce_lane``. Release 1.0 hands the
block to chip integration. It holds the hand-off views, the documents and the
layout pictures, all made by one release run from one commit.

Release run 3, one ``make signoff THREADS=8`` from a clean checkout of
commit d188fd3 beside the kept build folder, gave SIGNOFF PASS at both levels
and passed every own check of the run. ``signoff run --release`` then gave
SIGNOFF PASS at both levels. The figures of section 4 are those of release
run 3, recorded in *Coquimbo-VCE runs* (release run 3). Two items stay open
(section 5).

2. Contents
===========

2.1 Hand-off views
------------------

The views are the files that ``make handoff`` writes into ``build/handoff/``,
listed with their generators in *Coquimbo-VCE integration notes*, section 9.
``MANIFEST.csv`` gives each file with its source and SHA-256 checksum. The
items of the hand-over are found in them as follows, where C stands for the
corners SS, TT and FF and M for the modes ``func`` and ``shift``.

+--------------------------------------+----------------------------------------------------+
| Hand-over item                       | Files                                              |
+======================================+====================================================+
| block GDS                            | ``coquimbo_vce.gds``                               |
+--------------------------------------+----------------------------------------------------+
| block abstract and timing model      | ``coquimbo_vce.lef``, ``coquimbo_vce_C.lib`` and   |
|                                      | ``coquimbo_vce_C_early.lib``                       |
+--------------------------------------+----------------------------------------------------+
| partition abstract and timing model  | ``vce_lane.lef``, ``vce_lane_C.lib`` and           |
|                                      | ``vce_lane_C_early.lib``                           |
+--------------------------------------+----------------------------------------------------+
| SDC for each level                   | ``coquimbo_vce_M_C.sdc`` and ``vce_lane_M_C.sdc``, |
|                                      | made from ``constraints/coquimbo_vce.sdc`` and     |
|                                      | ``constraints/vce_lane.sdc``                       |
+--------------------------------------+----------------------------------------------------+
| netlists and parasitics              | ``coquimbo_vce.v``, ``vce_lane.v``,                |
|                                      | ``coquimbo_vce_C.spef`` and ``vce_lane_C.spef``    |
+--------------------------------------+----------------------------------------------------+
| list of the files                    | ``MANIFEST.csv``                                   |
+--------------------------------------+----------------------------------------------------+
| budget sheet with the partition      | *Coquimbo-VCE budget sheet*                        |
| clock latency and the port budgets   |                                                    |
+--------------------------------------+----------------------------------------------------+

2.2 Documents
-------------

The release carries the following documents, as they stand at the release
commit.

+------------------------------------+--------------------------------+------------------------------------------+
| Document                           | File                           | Contents                                 |
+====================================+================================+==========================================+
| *Coquimbo-VCE specification*       | ``doc/spec.rst``               | the plan, with the floorplan, the        |
|                                    |                                | clocking and the derived sizes and       |
|                                    |                                | margins                                  |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE ports and registers* | ``doc/interface.rst``          | what is seen at the ports and registers  |
|                                    |                                | of both levels                           |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE budget sheet*        | ``doc/budgets.rst``            | clock and port budgets and the share of  |
|                                    |                                | the drop limit                           |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE block pins*          | ``doc/pins_coquimbo_vce.rst``  | frozen pin positions of the block, made  |
|                                    |                                | by ``make pin-tables``                   |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE partition pins*      | ``doc/pins_vce_lane.rst``      | frozen pin positions of the partition,   |
|                                    |                                | made by ``make pin-tables``              |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE design review*       | ``doc/design_review.rst``      | review findings, their fixes and the     |
|                                    |                                | outcome of their checks                  |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE integration notes*   | ``doc/integration.rst``        | placing, supplying, clocking and timing  |
|                                    |                                | the block on the chip                    |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE releases*            | ``doc/release.rst``            | this document                            |
+------------------------------------+--------------------------------+------------------------------------------+
| *Coquimbo-VCE runs*                | ``runs/runs.rst``              | table of the runs, with a record of each |
|                                    |                                | in ``runs/``                             |
+------------------------------------+--------------------------------+------------------------------------------+
| README                             | ``README.md``                  | the design, its status and the targets   |
|                                    |                                | against the measured results             |
+------------------------------------+--------------------------------+------------------------------------------+

2.3 Pictures
------------

The layout pictures in ``runs/`` are listed below.

+--------------------------------------+------------------------------------+------------------------------------+
| File                                 | Shows                              | Made by                            |
+======================================+====================================+====================================+
| ``runs/coquimbo_vce_routed.png``     | the routed block, supply straps    | ``make pictures``                  |
|                                      | hidden                             |                                    |
+--------------------------------------+------------------------------------+------------------------------------+
| ``runs/vce_lane_routed.png``         | the routed partition               | ``make pictures``                  |
+--------------------------------------+------------------------------------+------------------------------------+
| ``runs/coquimbo_vce_drop_vdd.png``   | the static drop map of VDD in the  | ``make drop-map`` from sign-off's  |
|                                      | top                                | voltage file                       |
+--------------------------------------+------------------------------------+------------------------------------+

The first two are remade by the release run, and the drop map by step 2 of
section 3.

3. Rebuilding the release
=========================

The release is built from a clean checkout of the release commit, with an
empty ``build/`` folder and the tools named in the README, by the steps below
in this order. The first step takes about six hours on the project's machine.

+-------+------------------------------------------------+----------------------------------------------------+
| Step  | Command                                        | Makes                                              |
+=======+================================================+====================================================+
| 1     | ``make signoff THREADS=8``                     | both levels from the sources to GDS with their ECO |
|       |                                                | stages and the partition views, a whole sign-off   |
|       |                                                | run at each level, flat timing, the clock report,  |
|       |                                                | the targets, the scan flush, the bad inputs of     |
|       |                                                | these checks, the pictures and the pin tables      |
+-------+------------------------------------------------+----------------------------------------------------+
| 2     | ``make drop-map``                              | the drop map of the top from its sign-off run      |
+-------+------------------------------------------------+----------------------------------------------------+
| 3     | ``make check-grid-vias check-grid-vias-bad``   | the supply vias of both levels against the width   |
|       |                                                | rules, and the check on a bad via                  |
+-------+------------------------------------------------+----------------------------------------------------+
| 4     | ``make check-proofs check-proofs-bad``         | the proofs of the stream queue, of the idle-column |
|       |                                                | enables and of the partition enables through a     |
|       |                                                | core reset, and each on a bad input                |
+-------+------------------------------------------------+----------------------------------------------------+
| 5     | ``make handoff``                               | the views of *Coquimbo-VCE integration notes*,     |
|       |                                                | section 9                                          |
+-------+------------------------------------------------+----------------------------------------------------+
| 6     | ``make handoff-readback handoff-bad-inputs``   | the read-back of every view, and the read-back on  |
|       |                                                | a bad input                                        |
+-------+------------------------------------------------+----------------------------------------------------+
| 7     | ``make check-dropin check-dropin-bad``         | both abstracts against the frozen pin tables, and  |
|       |                                                | the check with one pin moved                       |
+-------+------------------------------------------------+----------------------------------------------------+
| 8     | ``make handoff-budgets``                       | the budget sheet's measured column, copied into    |
|       |                                                | ``doc/budgets_measured.rst``                       |
+-------+------------------------------------------------+----------------------------------------------------+
| 9     | ``signoff run signoff/LEVEL.toml --release``   | the release verdict of each level, with an         |
|       | ``-j 6 --out build/signoff_release/LEVEL``     | ``--out`` of its own so that the hand-off keeps    |
|       |                                                | the parasitics of step 1                           |
+-------+------------------------------------------------+----------------------------------------------------+

Each flow stage of each level is stamped with the content of its inputs:
sources, hook scripts, settings, the thread count and, for the top, the
partition views. Before a stage runs, its stamp is compared with that of the
stage's last run. An unchanged stage is kept, and a changed one is cleared with
every stage after it. ``make stamps-status-vce_lane`` and ``make
stamps-status-coquimbo_vce`` show what a run would keep and redo, and with an
empty ``build/`` they must show every stage redone.

``THREADS`` is fixed at 8, the value of the Makefile, because the thread
count is one of the settings in every stage's stamp, so a run at another
count redoes every stage. The level targets default to the same count
(``LANE_CORES``, ``TOP_THREADS``). The sign-off command runs with ``-j 8`` in
step 1. The hand-off and the own checks run their sessions on 3 threads
(``HANDOFF_THREADS``, ``CHECK_THREADS``), which no stamp holds.

The release run gets a row in *Coquimbo-VCE runs* and a record of its own, and
the README and the integration notes take its figures.

4. Figures of the release run
=============================

The targets of the README are listed below with the column that release run
3 fills. The limits are those of the specification as the README states
them.

+----------------------------------------------+----------------------------+--------------------------+
| Target                                       | Limit                      | Release run              |
+==============================================+============================+==========================+
| Sign-off, ``vce_lane``                       | SIGNOFF PASS               | SIGNOFF PASS, 28 checks  |
+----------------------------------------------+----------------------------+--------------------------+
| Sign-off, ``coquimbo_vce``                   | SIGNOFF PASS               | SIGNOFF PASS, 29 checks  |
+----------------------------------------------+----------------------------+--------------------------+
| Core clock, setup at SS                      | 909 ps, WNS >= 0           | +32.1 ps, +8.6 ps        |
+----------------------------------------------+----------------------------+--------------------------+
| Hold, SS and FF                              | WNS >= 0                   | +7.5 ps, +1.5 ps (FF)    |
+----------------------------------------------+----------------------------+--------------------------+
| Flat timing over both levels, ``func`` and   | WNS >= 0                   | met, +2.5 / +1.4 ps      |
| ``shift`` at SS and FF                       |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Estimate period (``bench_estimate_cycles``)  | 22,528 cycles              | 22,528                   |
+----------------------------------------------+----------------------------+--------------------------+
| Outline (``die_area_um2``)                   | 137 x 85.05 um, 632 x      | 11,652 and 66,392 um2    |
|                                              | 105.05 um                  |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Partition utilization (cells over core less  | 53% +- 2                   | 53.9%                    |
| banks)                                       |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| SLVT share                                   | at most 32%                | 25.4%, 0%                |
+----------------------------------------------+----------------------------+--------------------------+
| Top channels                                 | at most 12 um              | 6 to 10 um               |
+----------------------------------------------+----------------------------+--------------------------+
| Clock insertion                              | 595 ps                     | 408.4 ps SS, 266.0 FF    |
+----------------------------------------------+----------------------------+--------------------------+
| Skew over both levels, under 5% OCV          | 100 ps                     | 98.9 ps SS, 80.5 FF      |
+----------------------------------------------+----------------------------+--------------------------+
| Partition pins, spread                       | within 15 ps               | 1.0 ps at SS             |
+----------------------------------------------+----------------------------+--------------------------+
| Clock-pin slew at TT                         | 60 ps                      | met                      |
+----------------------------------------------+----------------------------+--------------------------+
| Hold buffers                                 | under 8% of cell area      | 2.89%, 5.12%             |
+----------------------------------------------+----------------------------+--------------------------+
| Static IR drop                               | 1% partition, 2% top       | 0.21%; 1.65 / 1.75%      |
+----------------------------------------------+----------------------------+--------------------------+
| DRC                                          | no marker                  | none in the windows      |
+----------------------------------------------+----------------------------+--------------------------+
| Supply vias against the width rules          | every via                  | pass (run alone)         |
+----------------------------------------------+----------------------------+--------------------------+
| Drop-in: block and partition LEF against the | unchanged                  | pass (run alone)         |
| frozen pin tables                            |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Coverage, both levels                        | 90% of lines and branches  | 100% and 100%            |
+----------------------------------------------+----------------------------+--------------------------+
| Mutants, both levels                         | 26 of 30, 14 of 20         | 30 of 30, 18 of 20 (top) |
+----------------------------------------------+----------------------------+--------------------------+
| Scan flush of every chain                    | all 8 chains               | pass at both levels      |
+----------------------------------------------+----------------------------+--------------------------+

The release also has the following checks of its own. The hand-off rows
come from steps 5 to 7 of section 3, run on the databases of release run 3,
and the verdicts from step 9.

+----------------------------------------------+----------------------------+--------------------------+
| Check                                        | Expected                   | Release 1.0              |
+==============================================+============================+==========================+
| Hand-off read-back, netlists, parasitics and | 0.5 ps                     | pass, 0.01 ps at most    |
| plain SDC                                    |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off read-back, timing models and flat   | 10 ps                      | pass, 1.29 ps at most    |
| timing                                       |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off bad inputs and drop-in bad input    | each fails                 | each fails               |
+----------------------------------------------+----------------------------+--------------------------+
| Drop-in of both abstracts                    | unchanged                  | pass                     |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``, both levels       | SIGNOFF PASS               | SIGNOFF PASS, 29 and 30  |
|                                              |                            | checks                   |
+----------------------------------------------+----------------------------+--------------------------+
| Stage stamps before the run (``make          | every stage redone         | every stage kept         |
| stamps-status-LEVEL``)                       |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+

5. Open items
=============

The rows of ``signoff/pending`` are listed below, each with its figure.

+---------------------+--------------------------+------------------------------------------------------+
| Row                 | Item                     | Figure and state                                     |
+=====================+==========================+======================================================+
| ``channel_fences``  | stream queues and        | No fence that the placers accept was found in four   |
|                     | retiming registers held  | attempts (GPL-0304, an unfinished detailed placement |
|                     | in their channels        | with a group, registers moved alone at -57.9 ps of   |
|                     |                          | setup, GPL-0305). In R10 ``u_stream0`` and           |
|                     |                          | ``u_stream3`` lay outside their channels, and R12    |
|                     |                          | places them freely in the same way.                  |
+---------------------+--------------------------+------------------------------------------------------+
| ``partition_views`` | the flow's partition     | Outputs up to 11.3 ps (setup, SS) and 17.8 ps (hold) |
|                     | views, by which the      | more optimistic than the partition's netlist in the  |
|                     | top's sign-off times the | hand-off's partition session, inputs within 8.8 ps.  |
|                     | partitions               | Flat timing meets setup and hold in all four         |
|                     |                          | sessions. Rewriting the views redoes every stage of  |
|                     |                          | the top.                                             |
+---------------------+--------------------------+------------------------------------------------------+

The release itself has the following open items.

* The release run kept every flow stage by its stamps. No run from an empty
  build folder has been made at this commit (about six hours).
* The release verdicts were taken from the project's checkout at commit
  2c8f757, whose flow and sign-off inputs equal those of d188fd3, on the
  databases that release run 3 had judged. The hand-off was built there too.
* The budget sheet's measured column (R09 and R12) shows budget splits that
  the top overruns at the partition boundary while the whole paths meet
  (*Coquimbo-VCE budget sheet*, section 5). They were not rebalanced.
* What was not checked for integration, such as LVS, whole-layout DRC and the
  SRAM layout, is listed in *Coquimbo-VCE integration notes*, section 11.

6. Release 1.1
==============

6.1 Changes
-----------

Release 1.1 makes the partition a block with a contract: its port budgets
are one set that both sides meet at SS and FF, in ``func`` and ``shift``, in
all four placements, and the partition views by which the top is built and
signed off time the partition as its netlist does. The block's ports,
outline, pin tables, clocks and limits are those of release 1.0. Release 1.1
is built from commit df6e0e2; release 1.0 stays rebuildable from commit
d188fd3 by section 3. Later commits change documents and the placed
partition's views of CI only, no input of a flow stage.

+-------------------------------------------+--------------------------------------------------+
| Change                                    | Specified or checked in                          |
+===========================================+==================================================+
| one response repeater register on every   | *Coquimbo-VCE specification*, sections 6.4 and   |
| lane, in the south channel below its      | 8.3; ``make check-read-latency``                 |
| partition (5 read cycles of the 7)        |                                                  |
+-------------------------------------------+--------------------------------------------------+
| partition port budgets by group, derived  | *Coquimbo-VCE budget sheet*, section 2;          |
| from the measured use of both sides       | ``make check-budgets``                           |
+-------------------------------------------+--------------------------------------------------+
| partition views written as the hand-off   | ``make vce_lane-check-views``                    |
| models are, one corner a session, each    |                                                  |
| holding the late and the early output     |                                                  |
| arcs of its corner                        |                                                  |
+-------------------------------------------+--------------------------------------------------+
| the top's clock leaves matched to the     | ``make check-clocks``                            |
| partition's register insertion behind its |                                                  |
| clock pin, measured by the partition's    |                                                  |
| abstract stage                            |                                                  |
+-------------------------------------------+--------------------------------------------------+
| the rows beside the partition halos kept  | sign-off's ``ir`` check                          |
| empty in the top's grid stage             |                                                  |
+-------------------------------------------+--------------------------------------------------+

6.2 Release run
---------------

The release run of 1.1 was one ``make signoff THREADS=10`` from an empty
build folder in a clean clone (*Coquimbo-VCE runs*, R17 and R18). It was
started at commit 418541a and, during the top's detailed routing, its
checkout was moved to df6e0e2, which changes only the stage-stamp cases and
the sign-off record of the top's figures (``runs/signoff.csv``), neither of
which a flow stage reads; every stage of both levels therefore ran from the
inputs of df6e0e2. It took 3 h 24 min and exited 0. Both levels read SIGNOFF PASS (28 and 29
checks) and every own check of the run passed. Ten threads were used where
section 3 gives eight: the thread count is in every stage's stamp, and the
partition of R17 came out equal to that of R13, which was built at 14.

Steps 2 to 9 of section 3 followed on the databases of the release run,
with ``signoff run --release`` taken from the project's checkout, whose
flow and sign-off inputs equal df6e0e2's.

6.3 Figures
-----------

The README's table gives the targets against release 1.0 and release 1.1
side by side. The release 1.1 column differs from release 1.0 as follows.

+----------------------------------------------+--------------------------+--------------------------+
| Target                                       | Release 1.0              | Release 1.1              |
+==============================================+==========================+==========================+
| Core clock, setup at SS                      | +32.1 ps, +8.6 ps        | +45.3 ps, +13.2 ps       |
+----------------------------------------------+--------------------------+--------------------------+
| Hold, SS and FF                              | +7.5 ps, +1.5 ps (FF)    | +9.8 ps, +1.1 ps (FF)    |
+----------------------------------------------+--------------------------+--------------------------+
| Flat timing over both levels                 | met, +2.5 / +1.4 ps      | met, +13.2 / +1.1 ps     |
+----------------------------------------------+--------------------------+--------------------------+
| Read latency, every lane                     | 4 cycles                 | 5 cycles                 |
+----------------------------------------------+--------------------------+--------------------------+
| Partition utilization                        | 53.9%                    | 54.2%                    |
+----------------------------------------------+--------------------------+--------------------------+
| Clock insertion                              | 408.4 ps SS, 266.0 FF    | 422.3 ps SS, 279.0 FF    |
+----------------------------------------------+--------------------------+--------------------------+
| Skew over both levels, under 5% OCV          | 98.9 ps SS, 80.5 FF      | 94.5 ps SS, 85.9 FF      |
+----------------------------------------------+--------------------------+--------------------------+
| Hold buffers                                 | 2.89%, 5.12%             | 3.52%, 5.30%             |
+----------------------------------------------+--------------------------+--------------------------+
| Static IR drop                               | 0.21%; 1.65 / 1.75%      | 0.19%; 1.67 / 1.77%      |
+----------------------------------------------+--------------------------+--------------------------+
| Partition port budgets, both sides           | not checked              | met                      |
+----------------------------------------------+--------------------------+--------------------------+
| Partition views against the netlist          | not checked              | within 5.9 ps            |
+----------------------------------------------+--------------------------+--------------------------+

The release also has the checks of section 4 on its own databases (the
hand-off steps 5 to 8 and the verdicts of step 9):

+----------------------------------------------+----------------------------+--------------------------+
| Check                                        | Expected                   | Release 1.1              |
+==============================================+============================+==========================+
| Hand-off read-back, netlists, parasitics and | 0.5 ps                     | pass, 0.01 ps at most    |
| plain SDC                                    |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off read-back, timing models and flat   | 10 ps                      | timing within 1.72 ps;   |
| timing                                       |                            | FAIL on the block SDC in |
|                                              |                            | the block model session  |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off bad inputs and drop-in bad input    | each fails                 | each fails               |
+----------------------------------------------+----------------------------+--------------------------+
| Drop-in of both abstracts                    | unchanged                  | pass                     |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``, both levels       | SIGNOFF PASS               | SIGNOFF PASS, 29 and 30  |
|                                              |                            | checks                   |
+----------------------------------------------+----------------------------+--------------------------+
| Stage stamps before the run                  | every stage redone         | every stage redone at    |
|                                              |                            | the run's first check of |
|                                              |                            | each level               |
+----------------------------------------------+----------------------------+--------------------------+

6.4 Open items
--------------

* ``handoff_sdc`` in ``signoff/pending``: the block's hand-off SDC holds the
  top's case analysis on the partition pins ``u_laneN/rd_data[0..2]``, which
  a session with the block as one model cannot find, so the hand-off
  read-back fails its constraints item there at SS, TT and FF while the
  model's timing reads back within 1.36 ps (*Coquimbo-VCE runs*, R17 and
  R18, section 4).
* ``channel_fences`` stays in ``signoff/pending`` as in section 5.
* The ECO's new resize of a slew pin's driver found nothing to do in the
  release run (``repair_design`` mended all five slew pins); it has not been
  seen on a pin that ``repair_design`` leaves.
* The top's excepted endpoints follow the scan stitch by location (230 in
  R16 and R18, 31 links between ``clk`` and ``ring_clk`` registers), so a
  new placement of the top moves the sign-off record.
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11, as for release 1.0.

7. Release 1.2
==============

7.1 Changes
-----------

Release 1.2 changes two registers of the top as an ECO on the released top
(*Coquimbo-VCE specification*, section 9): ``VCE_ID`` reads 0x56434502, and
``DROP_COUNT`` clears when read and saturates at 0xFFFF. The partition, the
outlines, the pins, the clocks and the limits are those of release 1.1.
``rtl/`` stays at its release 1.1 content, so ``make`` still builds the
release 1.1 top, and the flow scripts of both levels are unchanged. The
changes of release 1.2 are the following.

+-------------------------------------------+--------------------------------------------------+
| Change                                    | Made or checked by                               |
+===========================================+==================================================+
| RTL patch of the register block           | ``eco/vce_regs.patch``, applied to a copy by     |
|                                           | ``make eco-source``                              |
+-------------------------------------------+--------------------------------------------------+
| bench patch with the ``drop_clear`` run   | ``eco/coquimbo_vce_tb.patch``                    |
+-------------------------------------------+--------------------------------------------------+
| reference netlist of the patched copy     | ``make eco-synth``, the top's synthesis into     |
|                                           | ``build/eco/synth``                              |
+-------------------------------------------+--------------------------------------------------+
| ECO stage on the top's final database     | ``make eco-layout``                              |
|                                           | (``flow/coquimbo_vce/drop_count_eco.tcl``)       |
+-------------------------------------------+--------------------------------------------------+
| sign-off of the ECO'd top, with           | ``signoff/coquimbo_vce_eco.toml``                |
| ``[frozen]`` and goals                    |                                                  |
+-------------------------------------------+--------------------------------------------------+
| unit proof of the new counter             | ``make check-proof-eco``, ``check-proof-eco-bad``|
+-------------------------------------------+--------------------------------------------------+
| four-state and read latency checks on the | ``make eco-xcheck``, ``eco-check-read-latency``  |
| patched copy                              | and their bad inputs                             |
+-------------------------------------------+--------------------------------------------------+
| block hand-off SDC without the case       | ``scripts/handoff/block_sdc.tcl``                |
| analysis on the partition pins            |                                                  |
+-------------------------------------------+--------------------------------------------------+

At commit 9384d08, ``make signoff`` builds both levels of release 1.1, then
the ECO, and runs the three configurations, the own checks of release 1.1,
the same checks on the ECO'd top with the drop map, the window picture and
the drop-in check, and the checks of the patched copy. ``make handoff``
builds the views of the ECO'd block in ``build/handoff``, with release 1.2
in its manifest, and ``HANDOFF_TOP_DATABASE=release`` builds those of
release 1.1 in ``build/handoff_1_1``.

7.2 Trial R19
-------------

Trial R19 made the ECO on the release 1.1 databases (R17 and R18) in a
development build folder (*Coquimbo-VCE runs*, R19). The ECO's
configuration read SIGNOFF PASS with 31 checks. The ECO added 116 logic
cells, removed, moved and resized none, and rerouted 269 nets. Setup and
hold slack of the top, skew, clock insertion, static drop and power are those
of release 1.1 within 0.1 ps, 0.1 ps and 0.01 mW. The excepted endpoints
grew from 230 to 358, since the 64 count inputs fall under both the bound
and the hold false path of the ring crossing.

7.3 Rebuilding release 1.2
--------------------------

Release 1.2 is built from a clean checkout of commit 9384d08 with an empty
``build/`` folder, by the steps below in this order. Steps 1 to 6 run in
the checkout of the release commit, and step 7 in a checkout beside the
locked limits, since the lock check reads not applicable elsewhere.

+-------+--------------------------------------------------+----------------------------------------------------+
| Step  | Command                                          | Makes                                              |
+=======+==================================================+====================================================+
| 1     | ``make signoff THREADS=10``                      | both levels of release 1.1 from the sources to     |
|       |                                                  | GDS, the patched copy, its synthesis and the ECO   |
|       |                                                  | stage, the three sign-off runs, the own checks on  |
|       |                                                  | the released and on the ECO'd top, the drop map,   |
|       |                                                  | the window picture, the drop-in check and the      |
|       |                                                  | checks of the patched copy                         |
+-------+--------------------------------------------------+----------------------------------------------------+
| 2     | ``make check-proofs check-proofs-bad``           | the proofs of release 1.1, and each on a bad input |
+-------+--------------------------------------------------+----------------------------------------------------+
| 3     | ``make handoff``                                 | the views of the ECO'd block, with release 1.2 in  |
|       |                                                  | the manifest                                       |
+-------+--------------------------------------------------+----------------------------------------------------+
| 4     | ``make handoff-readback handoff-bad-inputs``     | the read-back of every view, and its bad inputs    |
+-------+--------------------------------------------------+----------------------------------------------------+
| 5     | ``make check-dropin check-dropin-bad``           | both abstracts of the hand-off against the frozen  |
|       |                                                  | pin tables, and the check with one pin moved       |
+-------+--------------------------------------------------+----------------------------------------------------+
| 6     | ``make handoff-budgets check-budgets``           | the budget sheet's measured column from the        |
|       | ``HANDOFF_BUDGET_RUNS=...``                      | hand-off's views, copied into                      |
|       |                                                  | ``doc/budgets_measured.rst``                       |
+-------+--------------------------------------------------+----------------------------------------------------+
| 7     | ``signoff run signoff/CONFIG.toml --release``    | the release verdict of ``vce_lane``,               |
|       | ``-j 4 --out build/signoff_release/CONFIG``      | ``coquimbo_vce`` and ``coquimbo_vce_eco``          |
+-------+--------------------------------------------------+----------------------------------------------------+

Steps 3 to 6 can run beside the own checks of step 1 once its sign-off run
of ``coquimbo_vce_eco`` has ended, with ``HANDOFF_WORK`` naming a folder of
their own, since those checks build some of the views in ``build/handoff``.

7.4 Release run
---------------

The release run of 1.2 was one ``make signoff THREADS=10`` from an empty
build folder in a clean clone of commit 9384d08, whose checkout was not
moved during the run (*Coquimbo-VCE runs*, R20 to R22). It took 4 h 36 min
and exited 0. The partition R20 and the top R21 came out equal to R17 and
R18 of release 1.1 in every sign-off figure, and the ECO'd top R22 equal to
trial R19. The three configurations read SIGNOFF PASS in the run, with 28,
29 and 30 checks, and every own check of the run passed.

Steps 2 to 6 of section 7.3 followed on the run's databases, and step 7
from the project's checkout, whose flow and sign-off inputs equal those of
9384d08. The results are listed below.

+----------------------------------------------+----------------------------+--------------------------+
| Check                                        | Expected                   | Release 1.2              |
+==============================================+============================+==========================+
| ``check-proofs`` and its bad inputs          | each proof passes, each    | pass; the partition      |
|                                              | bad input fails            | enable proof added after |
|                                              |                            | 9384d08 among them       |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off read-back, netlists, parasitics and | 0.5 ps                     | pass, 0.01 ps at most    |
| plain SDC                                    |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off read-back, timing models and flat   | 10 ps                      | pass in all 22 sessions, |
| timing                                       |                            | 1.72 ps at most          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off bad inputs and drop-in bad inputs   | each fails                 | each fails               |
+----------------------------------------------+----------------------------+--------------------------+
| Drop-in of both abstracts                    | unchanged                  | pass                     |
+----------------------------------------------+----------------------------+--------------------------+
| Budget sheet (``check-budgets``)             | no miss                    | no miss, figures within  |
|                                              |                            | 1.4 ps of release 1.1's  |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release``                    | SIGNOFF PASS               | SIGNOFF PASS, 29, 30 and |
|                                              |                            | 31 checks                |
+----------------------------------------------+----------------------------+--------------------------+

The hand-off of release 1.2 holds 35 files. Its budget sheet is
*Coquimbo-VCE budget sheet*, measured on R20 and R22. Later commits change
documents, records and proofs only, no input of a flow stage or of a
sign-off configuration.

7.5 Open items
--------------

* The ECO stage checks the paths through its new cells and has no repair
  step, since none missed in R19 or R22 (*Coquimbo-VCE specification*,
  section 9.4).
* ``channel_fences`` stays in ``signoff/pending`` as in section 5.
* A second draw of the top's mutants (``--seed 2``) leaves three survivors
  of release 1.1 logic that no port shows. Each fault is caught by a proof
  of ``make check-proofs-bad`` instead (README, surviving mutants).
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11, as for release 1.0.

8. Rebuilding releases 1.0 to 1.2
=================================

Each release is rebuilt from a clean checkout of its own commit, with an
empty ``build/`` folder, by the steps that its section gives. A later
commit does not rebuild it. Release 2.0 takes the function of release 1.2
into ``rtl/`` and retires the ECO's patches, stage, make targets and
sign-off configuration, so that from then on ``make`` builds neither the
release 1.1 top nor the ECO'd top. The commits and steps are listed below.

+----------+-------------+------------------------------------------------+------------------------------+
| Release  | Commit      | Steps                                          | Records                      |
+==========+=============+================================================+==============================+
| 1.0      | d188fd3     | section 3                                      | release run 3, R09 and R12   |
+----------+-------------+------------------------------------------------+------------------------------+
| 1.1      | df6e0e2     | section 3, with ``THREADS=10`` as in the       | R16 to R18                   |
|          |             | release run (section 6.2)                      |                              |
+----------+-------------+------------------------------------------------+------------------------------+
| 1.2      | 9384d08     | section 7.3. The commit holds the patches of   | R19 to R22                   |
|          |             | ``eco/``, ``make eco-source``, ``eco-synth``   |                              |
|          |             | and ``eco-layout``, the ECO stage script and   |                              |
|          |             | ``signoff/coquimbo_vce_eco.toml``, which its   |                              |
|          |             | ``make signoff`` runs on the release 1.1 top   |                              |
|          |             | that it builds first                           |                              |
+----------+-------------+------------------------------------------------+------------------------------+
| 2.0      | 837ef5b     | section 9.3                                    | R24 to R33                   |
+----------+-------------+------------------------------------------------+------------------------------+

The run records of every release stay in ``runs/``, with the pictures of
the release 1.2 ECO (``runs/coquimbo_vce_eco_window.png`` and
``runs/coquimbo_vce_eco_drop_vdd.png``), which no later commit remakes.

9. Release 2.0
==============

9.1 Changes
-----------

Release 2.0 is a new base on all layers with the outlines, pins, clock
plan and partition budgets of release 1.2 (*Coquimbo-VCE specification*,
section 10).

+------------------------------+-----------------------------------------------------------+
| Change                       | Where                                                     |
+==============================+===========================================================+
| ``DROP_COUNT`` clear on read | ``rtl/vce_regs.v``, the bench's ``drop_clear`` run, the   |
| and saturation in the RTL    | unit proof on ``rtl/`` (``make check-proof-regs``)        |
+------------------------------+-----------------------------------------------------------+
| ``VCE_ID`` 0x56434520 with a | ``rtl/vce_revision.v``, the top's floorplan, PDN and      |
| metal revision field         | global placement scripts, ``make check-revision``         |
+------------------------------+-----------------------------------------------------------+
| spare groups at both levels  | ``flow/common/spares.tcl`` after global placement,        |
|                              | ``make check-spares``                                     |
+------------------------------+-----------------------------------------------------------+
| ECO stage                    | nets beside changed cells are rerouted, and once more in  |
|                              | a wider window if detailed routing stops (DRT-1231)       |
+------------------------------+-----------------------------------------------------------+
| top's ECO stage              | a delay buffer in front of each partition output whose    |
|                              | hold against the partition's min budget falls short of 6  |
|                              | ps at either corner                                       |
|                              | (``flow/coquimbo_vce/eco_budgets.tcl``)                   |
+------------------------------+-----------------------------------------------------------+
| release 1.2 ECO machinery    | retired from ``main``, rebuilt from 9384d08 (section 8)   |
+------------------------------+-----------------------------------------------------------+

9.2 Release run
---------------

Release 2.0 is signed off. Its release run was one ``make signoff
THREADS=8`` from an empty build folder in a clean clone of commit 837ef5b
that was not moved during the run (*Coquimbo-VCE runs*, R32 partition and
R33 top, 11:59 to 15:39 UTC on 2026-12-25, 3 h 40 min, record
runs/r32_r33_release_2_0.rst). It exited 0: both levels read SIGNOFF PASS
(28 and 29 checks) and every own check passed, the spare rules, the
revision field and the partition port budgets among them. The steps of
section 9.3 followed on the run's databases, from the project's checkout at
the same commit, and each gave what it must.

+----------------------------------------------+----------------------------+--------------------------+
| Check                                        | Expected                   | Release 2.0              |
+==============================================+============================+==========================+
| ``make signoff`` (step 1)                    | exit 0                     | exit 0, 3 h 40 min       |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off (step 2)                            | views with release 2.0 in  | 35 files                 |
|                                              | the manifest               |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off read-back, timing models and flat   | 10 ps                      | pass in all 22 sessions, |
| timing (step 3)                              |                            | block model within       |
|                                              |                            | 1.05 ps                  |
+----------------------------------------------+----------------------------+--------------------------+
| Hand-off bad inputs (step 3) and drop-in bad | each fails                 | each fails               |
| inputs (step 1)                              |                            |                          |
+----------------------------------------------+----------------------------+--------------------------+
| Budget sheet (step 4)                        | no miss                    | no miss; readout outside |
|                                              |                            | hold +2.2 ps             |
+----------------------------------------------+----------------------------+--------------------------+
| ``signoff run --release`` (step 5)           | SIGNOFF PASS               | SIGNOFF PASS, 29 and 30  |
|                                              |                            | checks                   |
+----------------------------------------------+----------------------------+--------------------------+

The hand-off of release 2.0 holds 35 files. Its budget sheet is
*Coquimbo-VCE budget sheet*, measured on R32 and R33.

The first release run of 2.0, from commit 544d53e (R29 and R30,
runs/r29_r30_release_2_0.rst), missed the budget check by -2.6 ps of
outside hold at SS on the readout outputs of ``u_lane1``: the top's ECO
stage repaired hold against the partition views and never against the
partition's min budget. The top's ECO step on the output budgets (section
9.1) was added after it, judged by trial R31 on a copy of R30, and R33
repeats R31's final netlist.

9.3 Rebuilding release 2.0
--------------------------

Release 2.0 is built from a clean checkout of commit 837ef5b with an empty
``build/`` folder, by the steps below in this order. Step 1 runs in the
checkout of the release commit; steps 2 to 5 ran in a checkout of the same
commit beside the locked limits, with ``build/`` linked to the build folder
of step 1, since the lock check reads not applicable elsewhere.

+-------+--------------------------------------------------+----------------------------------------------------+
| Step  | Command                                          | Makes                                              |
+=======+==================================================+====================================================+
| 1     | ``make signoff THREADS=8``                       | both levels from the sources to GDS with their     |
|       |                                                  | spares and ECO stages, both sign-off runs, every   |
|       |                                                  | own check with its bad inputs (proofs, spares,     |
|       |                                                  | revision field, budgets and drop-in among them),   |
|       |                                                  | the drop map, the pictures and the pin tables      |
+-------+--------------------------------------------------+----------------------------------------------------+
| 2     | ``make handoff HANDOFF_WORK=DIR``                | the views of the block, with release 2.0 in the    |
|       |                                                  | manifest, in a folder of their own                 |
+-------+--------------------------------------------------+----------------------------------------------------+
| 3     | ``make handoff-readback handoff-bad-inputs``     | the read-back of every view, and its bad inputs    |
|       | ``HANDOFF_WORK=DIR``                             |                                                    |
+-------+--------------------------------------------------+----------------------------------------------------+
| 4     | ``make handoff-budgets check-budgets``           | the budget sheet's measured column, copied into    |
|       | ``HANDOFF_BUDGET_RUNS="R32 and R33"``            | ``doc/budgets_measured.rst``                       |
+-------+--------------------------------------------------+----------------------------------------------------+
| 5     | ``signoff run signoff/LEVEL.toml --release``     | the release verdict of ``vce_lane`` and            |
|       | ``-j 4 --out build/signoff_release/LEVEL``       | ``coquimbo_vce``                                   |
+-------+--------------------------------------------------+----------------------------------------------------+

Steps 2, 3 and 5 can run beside the own checks of step 1 once both levels
are routed; step 4 waits for step 1, which builds the budget check's
models in ``build/handoff``.

9.4 Open items
--------------

* ``channel_fences`` stays in ``signoff/pending`` as in section 5.
* The top's ECO step on the budgets takes the partition's output groups
  only. The input groups' outside hold reads 18.7 ps or more without it.
* The step's 6 ps margin rests on the difference between the partition
  views' clock insertion and the budget check's reference (3.75 ps at SS,
  3.56 ps at FF), measured in trial R31. The readout's outside hold is
  +2.2 ps in R33.
* The spares' ``FIRM`` placement status is set by the spare script, and no
  check reads it.
* The frozen check of a metal-only release (*Coquimbo-VCE design review*,
  F3) could not run on release 2.0 itself; it ran on release 2.1 (R37 and
  R40, section 10).
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11, as for release 1.0.

10. Release 2.1
===============

10.1 Changes
------------

Release 2.1 is the first metal revision of release 2.0. It adds the
``DROP_LOST`` flag and moves ``VCE_ID`` to 0x56434521 in the metal and via
layers of the release 2.0 top alone, with 31 of its spare cells, and leaves
every cell, the partition, the outlines, the pins, the clock plan and the
partition budgets as in release 2.0 (*Coquimbo-VCE specification*, section
6.4). As for release 1.2, the base's RTL and scripts stay at release 2.0, so
that make rebuilds release 2.0's databases, and the change is a script on
them with its RTL and test changes as patches in ``eco/``.

The changes are listed below.

+--------------------------------+-----------------------------------------------------------+
| Change                         | Where                                                     |
+================================+===========================================================+
| ``DROP_LOST`` in bit 16 of     | ``eco/vce_regs.patch``, the bench and model patches, the  |
| each ``DROP_COUNT``            | unit proof patch (``make check-proof-eco``)               |
+--------------------------------+-----------------------------------------------------------+
| ``VCE_ID`` 0x56434521          | ``eco/vce_regs.patch`` on ``rtl/vce_revision.v``; bit 0's |
|                                | net moved to its TIEHI by the ECO stage (``make eco-      |
|                                | check-revision``)                                         |
+--------------------------------+-----------------------------------------------------------+
| base comparison                | ``eco/base_2_0.digests`` from R33 and                     |
|                                | ``scripts/eco/base_digest.py`` (``make eco-base-check``)  |
+--------------------------------+-----------------------------------------------------------+
| metal-only ECO stage           | ``flow/coquimbo_vce/metal_eco.tcl`` on release 2.0's      |
|                                | final top, existing nets by                               |
|                                | ``scripts/eco/net_search.py``, flow variant ``metal_1``   |
|                                | (``make eco-layout``)                                     |
+--------------------------------+-----------------------------------------------------------+
| sign-off of the ECO'd top      | ``signoff/coquimbo_vce_eco.toml``, ``[frozen]`` with      |
|                                | ``base_layers``, ``placement``, ``pins``, ``pin_order``   |
|                                | and ``outline`` kept, M8 and M9 held, no ``except``       |
+--------------------------------+-----------------------------------------------------------+
| own checks of the ECO'd top    | every own check of release 2.0 with ``ECO_CHECK_VARS``,   |
|                                | and the cell, spare, revision and block LEF checks        |
|                                | (``make eco-check-cells``, ``eco-check-spares``, ``eco-   |
|                                | check-revision``, ``eco-check-lef``)                      |
+--------------------------------+-----------------------------------------------------------+

10.2 Trials and release run
---------------------------

The stage was judged on copies of R33 in a development build folder
(*Coquimbo-VCE runs*, R34 to R37, runs/r34_r37_metal_eco_trials.rst): the
revision bit alone, then lane 0's flag with the bit-16 flop, then the whole
change twice. R37 is the stage's final form.

The release run of 2.1 was one ``make signoff THREADS=8`` from an empty
build folder in a clean clone of commit ff3e941 that was not moved during
the run (runs R38 to R40, runs/r38_r40_release_2_1.rst), 4 h 24 min wall, exit
status 0. It rebuilt release 2.0's partition (R38) and top (R39), whose
final netlist and DEF passed the base comparison, and ran the stage on R39
(R40). R40's final netlist and DEF equal R37's. ``vce_lane`` and
``coquimbo_vce`` read SIGNOFF PASS, and ``--release`` SIGNOFF PASS.
``coquimbo_vce_eco`` reads SIGNOFF OPEN with 29 checks passed and, under
``--release``, SIGNOFF FAIL with 30 checks passed: ``goals`` fails on the
two ``tool:`` rows of section 10.4 alone. Every own check passed. The exit status of 0 came from the
command's exit status, which is 0 on OPEN as well; ``make signoff`` now also
reads each configuration's verdict (``make signoff-verdicts``) and fails
unless all three read SIGNOFF PASS. The hand-off of release
2.1 reads back in all 22 sessions, and the budget sheet's measured column
is that of R38 and R40.

10.3 Rebuilding release 2.1
---------------------------

Release 2.1 is built from a clean checkout of its release commit with an
empty ``build/`` folder, by the steps below in this order. Release 2.0 is
rebuilt from commit 837ef5b as section 9.3 gives, and the base of step 1
must read the digests of that release run, or the ECO stops.

+-------+--------------------------------------------------+-----------------------------------------------------------+
| Step  | Command                                          | Makes                                                     |
+=======+==================================================+===========================================================+
| 1     | ``make signoff THREADS=8``                       | both levels of release 2.0 from the sources to GDS, the   |
|       |                                                  | base comparison, the patched copy and its synthesis, the  |
|       |                                                  | metal-only ECO, the sign-off runs of ``vce_lane``,        |
|       |                                                  | ``coquimbo_vce`` and ``coquimbo_vce_eco``, and the own    |
|       |                                                  | checks of both tops and of the patched copy               |
+-------+--------------------------------------------------+-----------------------------------------------------------+
| 2     | ``make eco-handoff eco-handoff-readback eco-     | the views of the ECO'd block with release 2.1 in the      |
|       | handoff-bad-inputs eco-check-lef``               | manifest in ``build/eco/handoff`` (in the release run,    |
|       |                                                  | ``ECO_HANDOFF_WORK=build/eco/handoff_release``, a folder  |
|       |                                                  | of their own), their read-back and bad inputs, and the    |
|       |                                                  | block LEF against release 2.0's                           |
+-------+--------------------------------------------------+-----------------------------------------------------------+
| 2a    | ``make handoff-budgets check-budgets``           | the budget sheet's measured column on the ECO'd top,      |
|       | ``HANDOFF_WORK=build/eco/handoff_release``       | copied into ``doc/budgets_measured.rst``                  |
|       | ``HANDOFF_TOP_FINAL=build/eco/flow/results/``    |                                                           |
|       | ``asap7/coquimbo_vce/metal_1``                   |                                                           |
|       | ``HANDOFF_TOP_SIGNOFF=build/signoff/``           |                                                           |
|       | ``coquimbo_vce_eco HANDOFF_RELEASE=2.1``         |                                                           |
|       | ``HANDOFF_BUDGET_RUNS="R38 and R40"``            |                                                           |
+-------+--------------------------------------------------+-----------------------------------------------------------+
| 3     | ``signoff run signoff/LEVEL.toml --release -j 4  | the release verdict of ``vce_lane``, ``coquimbo_vce`` and |
|       | --out build/signoff_release/LEVEL``              | ``coquimbo_vce_eco``                                      |
+-------+--------------------------------------------------+-----------------------------------------------------------+

10.4 Open items
---------------

* ``coquimbo_vce_eco`` reads SIGNOFF OPEN in the release run (R40) and
  SIGNOFF FAIL under ``--release`` on two rows of ``signoff/pending`` that
  start with ``tool:``. Sign-off's frozen figures count the revision pair
  of bit 0 as one cell added and one removed, while its ``placement`` and
  ``base_layers`` items read 0 changes. The two cells are the only ones
  whose entry in the frozen check's netlists changes between no connection
  and one. ``make eco-check-cells`` stands in. signoff 1.6d gave the same
  count on R37 and R40. While the rows stand, release 2.1 is not signed
  off.
* ``channel_fences`` stays in ``signoff/pending`` as in section 5.

11. Release 3.0
===============

11.1 Changes
------------

Release 3.0 is a new base made on all layers from the RTL. It holds the
function of release 2.1 and one repair of the readout, and keeps the
outlines, the pins, the clock plan, the partition budgets, the spare rules
and every target of release 2.0. The partition's RTL is that of release 2.0.
The changes are listed below.

+--------------------------------+-----------------------------------------------------------+
| Change                         | Where                                                     |
+================================+===========================================================+
| a lane's coefficient region is | ``rtl/vce_readout.v``; the bench run ``readout_wait``     |
| taken from the pick of its     | (*Coquimbo-VCE specification*, sections 4.2 and 6.4)      |
| estimate until its set goes    |                                                           |
| live                           |                                                           |
+--------------------------------+-----------------------------------------------------------+
| ``DROP_LOST`` in bit 16 of     | ``rtl/vce_regs.v``, the bench, the model and the unit     |
| each ``DROP_COUNT``            | proof (``make check-proof-regs check-proof-regs-bad``)    |
+--------------------------------+-----------------------------------------------------------+
| ``VCE_ID`` 0x56434530, every   | ``rtl/vce_regs.v`` (``make check-revision``)              |
| revision bit on its tie-low    |                                                           |
| cell                           |                                                           |
+--------------------------------+-----------------------------------------------------------+
| a second repair pass in the    | ``flow/coquimbo_vce.mk``, on the routed result of the     |
| top's ECO stage                | first pass with its own extraction, setup by cell sizes   |
|                                | alone (``ECO_SETUP_OPTIONS`` of ``flow/common/eco.tcl``)  |
+--------------------------------+-----------------------------------------------------------+
| a line of three spare groups   | ``flow/coquimbo_vce/global_place.tcl``                    |
| along the east edge of the     |                                                           |
| top's centre channel           |                                                           |
+--------------------------------+-----------------------------------------------------------+
| LVT for a slew pin's buffer or | ``flow/coquimbo_vce/eco_slew_vt.tcl``, sourced by the     |
| inverter driver of the largest | top's ECO stage through ``eco_after_repair.tcl``          |
| RVT size, in the top's ECO     |                                                           |
+--------------------------------+-----------------------------------------------------------+
| ``make signoff`` and CI        | ``Makefile``, ``scripts/ci.sh``; the files of the release |
| without the release 2.1 ECO    | 2.1 ECO stay in the tree and run at commit ff3e941        |
+--------------------------------+-----------------------------------------------------------+
| hand-off manifest              | release 3.0 (``flow/handoff.mk``)                         |
+--------------------------------+-----------------------------------------------------------+

11.2 Runs
---------

The release run of release 3.0 is R45 (partition) and R47 (top), recorded
in *Coquimbo-VCE runs* (runs/r45_r47_release_3_0.rst). Both levels read
SIGNOFF PASS, every own check passed with its bad inputs, and the release
steps of section 11.3 passed, ``signoff run --release`` at SIGNOFF PASS
for both levels. The run kept by its stamps every stage whose inputs had
not changed: the partition's stages through routing and the top's
synthesis and floorplan come from R41 and R42, one ``make signoff
THREADS=8`` from an empty build folder at commit 0bd99fe; R45 redid the
partition's ECO stage and views, R46 the top from global placement (commit
a7c9cc0), and R47 the top's ECO stage (commit d70e969). No single run from
an empty build folder was made at commit d70e969. The runs before it, R41
to R44, are recorded in runs/r41_r44_release_3_0.rst.

11.3 Rebuilding release 3.0
---------------------------

Release 3.0 is built from a clean checkout of its release commit with an
empty ``build/`` folder, by the steps below in this order. Steps 2
to 5 run in a checkout of the same commit beside the locked limits, with
``build/`` linked to the build folder of step 1, since the lock check reads
not applicable elsewhere.

+-------+--------------------------------------------------+----------------------------------------------------+
| Step  | Command                                          | Makes                                              |
+=======+==================================================+====================================================+
| 1     | ``make signoff THREADS=8``                       | both levels from the sources to GDS with their     |
|       |                                                  | spares and ECO stages, both sign-off runs, every   |
|       |                                                  | own check with its bad inputs, the drop map, the   |
|       |                                                  | pictures and the pin tables                        |
+-------+--------------------------------------------------+----------------------------------------------------+
| 2     | ``make handoff HANDOFF_WORK=DIR``                | the views of the block, with release 3.0 in the    |
|       |                                                  | manifest, in a folder of their own                 |
+-------+--------------------------------------------------+----------------------------------------------------+
| 3     | ``make handoff-readback handoff-bad-inputs``     | the read-back of every view, and its bad inputs    |
|       | ``HANDOFF_WORK=DIR``                             |                                                    |
+-------+--------------------------------------------------+----------------------------------------------------+
| 4     | ``make handoff-budgets check-budgets``           | the budget sheet's measured column, copied into    |
|       | ``HANDOFF_BUDGET_RUNS="R45 and R47"``            | ``doc/budgets_measured.rst``                       |
+-------+--------------------------------------------------+----------------------------------------------------+
| 5     | ``signoff run signoff/LEVEL.toml --release``     | the release verdict of ``vce_lane`` and            |
|       | ``-j 4 --out build/signoff_release/LEVEL``       | ``coquimbo_vce``                                   |
+-------+--------------------------------------------------+----------------------------------------------------+

Steps 2, 3 and 5 can run beside the own checks of step 1 once both levels
are signed off; step 4 waits for step 1, which builds the budget check's
models in ``build/handoff``. At the release commit d70e969, DIR must be an
absolute path: with a relative one the bad input of the block SDC links
the block netlist by a relative target and fails on the missing file
rather than on the held pin. ``flow/handoff.mk`` takes it as absolute from
commit 0e04e42.

11.4 Open items
---------------

* ``channel_fences`` stays in ``signoff/pending`` as in section 5. In the
  top's placement of R46, which R47 kept, ``u_stream0`` and ``u_stream3``
  lie mostly outside their channels.
* The slew and hold repairs of the top's second ECO pass add buffers that
  the repair times without wires (one hold buffer in R47). The slew step of
  ``eco_slew_vt.tcl`` acts on buffers and inverters alone.
* The two ``tool:`` rows of ``signoff/pending`` belong to release 2.1's
  configuration ``coquimbo_vce_eco`` (section 10.4), which release 3.0 does
  not run.
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11.

12. Release 3.1
===============

12.1 Changes
------------

Release 3.1 is release 3.0 made again on all layers. The top's clock trunk
rule of release 3.0 drew M6 and M7 at twice the minimum width, 0.064 um,
which rules M6.W.3 and M7.W.3 of the ASAP7 design rule manual (section
3.16) forbid; the sign-off deck reads sampled windows only and did not
reach the trunk. The RTL, the constraints, ``VCE_ID`` (0x56434530), the
outlines, the pins, the clock plan, the budgets and every target are those
of release 3.0.

+--------------------------------+-----------------------------------------------------------+
| Change                         | Where                                                     |
+================================+===========================================================+
| the clock trunk on M6 and M7   | ``flow/coquimbo_vce/pre_cts.tcl`` (*Coquimbo-VCE          |
| at 0.096 um, three minimum     | specification*, section 7.1)                              |
| widths, spacing twice the      |                                                           |
| minimum                        |                                                           |
+--------------------------------+-----------------------------------------------------------+
| the gaps at short edges over   | ``scripts/short_edge_gaps.py``, ``scripts/gaps.mk``       |
| the whole GDS of both levels   | (``make check-short-gaps check-short-gaps-bad``), a CI    |
|                                | step (specification, section 6.3)                         |
+--------------------------------+-----------------------------------------------------------+
| the partition's thread count   | ``Makefile`` (``LANE_THREADS``)                           |
| apart from the top's in        |                                                           |
| ``make signoff``               |                                                           |
+--------------------------------+-----------------------------------------------------------+
| hand-off manifest              | release 3.1 (``flow/handoff.mk``)                         |
+--------------------------------+-----------------------------------------------------------+

12.2 Runs
---------

The release run of release 3.1 is R49 (partition) and R50 (top), recorded
in *Coquimbo-VCE runs* (runs/r48_r51_release_3_1.rst), one build from an
empty build folder. R49 made the partition's stages at six threads in a
clean clone of commit 4416794, whose partition inputs equal those of
d71a934; R50 moved the clone to commit d71a934 and ran ``make signoff
THREADS=8 LANE_THREADS=6``, which kept every partition stage by its stamps
and made the top from synthesis. Both levels read SIGNOFF PASS. Every own
check passed with its bad inputs but ``check-short-gaps`` (section 12.4).
R48, a run with an end-of-line rule for the router, was stopped, and trial
R51 took that rule through the partition's routing.

12.3 Rebuilding release 3.1
---------------------------

Release 3.1 is built from a clean checkout of commit d71a934 with an empty
``build/`` folder, by the steps of section 11.3 with step 1 as ``make
signoff THREADS=8 LANE_THREADS=6`` (the partition at six threads and the
top at eight, as in R49 and R50) and step 4 with
``HANDOFF_BUDGET_RUNS="R49 and R50"``. ``make signoff`` exits with status
2 (make's status for a failed recipe), since ``check-short-gaps`` fails
(section 12.4).

12.4 Open items
---------------

* ``make check-short-gaps`` fails on M3.S.2 at both levels: 6,430 gaps of
  21.0 nm in the partition and 26,409 in the block, against 25 nm. Each is
  the 34 nm side of an M3 landing of the supply grid's M2-M5 via stacks
  beside a signal wire on the next M3 track. The platform's technology LEF
  gives the router 18 nm there. With an end-of-line rule of 25 nm on M2 and
  M3 the partition's routing had no such gap (trial R51), but its ECO stage
  then found no access point for a scan-enable pin, and the top was not
  built on it. The other rules of the check have no gap under their limit.
* The sign-off deck reads 141 of the top's 704 windows and 36 of the
  partition's 126 in each run. A second draw of the top's windows
  (``--seed 5``), which reads the window of release 3.0's M7.W.3 marker,
  found no judged marker; no other draw was run.
* ``channel_fences`` stays in ``signoff/pending`` as in section 5.
* The two ``tool:`` rows of ``signoff/pending`` belong to release 2.1's
  configuration ``coquimbo_vce_eco`` (section 10.4), which release 3.1 does
  not run.
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11.

13. Release 3.2
===============

13.1 Changes
------------

Release 3.2 is release 3.1 made again on all layers. Release 3.1 missed
rule M3.S.2 of the ASAP7 design rule manual (section 3.12) beside the M3
landings of the supply grid's M2-M5 via stacks, which pdngen draws 34 nm
tall: their sides are short edges, and the router keeps 18 nm from them to
the signal wire on the next track, where the rule asks 25 nm (section
12.4). The RTL, the constraints, ``VCE_ID`` (0x56434530), the outlines, the
pins, the clock plan, the budgets and every target are those of release
3.1.

+--------------------------------+-----------------------------------------------------------+
| Change                         | Where                                                     |
+================================+===========================================================+
| the grid's M3 landings drawn   | ``flow/common/grid_landings.tcl``, the POST_PDN hook of   |
| 40 nm tall at both levels, so  | the top and, after the bank vias, of the partition        |
| that all four of their edges   | (``flow/vce_lane/post_pdn.tcl``) (*Coquimbo-VCE           |
| are long                       | specification*, section 6.3)                              |
+--------------------------------+-----------------------------------------------------------+
| a landing drawn 37 nm tall,    | ``flow/common/landing_trim.tcl``, sourced by              |
| without the added 3 nm on one  | ``flow/common/eco.tcl`` after the ECO stage's detailed    |
| side, where an M3 shape of     | route                                                     |
| another net lies within 25 nm  |                                                           |
| of that side                   |                                                           |
+--------------------------------+-----------------------------------------------------------+
| the new scripts as inputs of   | ``scripts/stage_stamps.py``                               |
| the floorplan and ECO stages   |                                                           |
+--------------------------------+-----------------------------------------------------------+
| hand-off manifest              | release 3.2 (``flow/handoff.mk``)                         |
+--------------------------------+-----------------------------------------------------------+

13.2 Runs
---------

The release run of release 3.2 is R52 and R53, recorded in *Coquimbo-VCE
runs* (runs/r52_r53_release_3_2.rst), one build from an empty build folder
at twelve threads. R52, ``make signoff THREADS=12 LANE_THREADS=12`` in a
clean clone of commit 7a5ea01, made the partition's stages to its finish
and was stopped in the partition's ECO stage, since its finish GDS held one
M3.S.2 gap of 23.0 nm below a landing. R53 moved the clone to commit
c3810cf, which trims such landings in the ECO stage, and ran the same
command: it kept the partition's stages to its finish by their stamps and
made the partition's ECO stage and views and the whole top. Both levels
read SIGNOFF PASS, and every own check passed with its bad inputs, among
them ``check-short-gaps`` with no gap under its rule at either level. The
stage inputs of c3810cf are those of 9cc06d5: at 9cc06d5 the stamps keep
every stage of both levels.

13.3 Rebuilding release 3.2
---------------------------

Release 3.2 is built from a clean checkout of commit 9cc06d5 with an empty
``build/`` folder, by the steps of section 11.3 with step 1 as ``make
signoff THREADS=12 LANE_THREADS=12`` (both levels at twelve threads, as in
R52 and R53) and step 4 with ``HANDOFF_BUDGET_RUNS="R52 and R53"``.

13.4 Open items
---------------

* The sign-off deck reads 141 of the top's 704 windows and 36 of the
  partition's 126 in each run. A second draw of the top's windows
  (``--seed 5``) on R53 found no judged marker; no other draw was run.
* The gap check does not measure rules S.4 and S.5 of M4 to M7, the corner
  rules S.6 of M1 to M3, nor rules S.5 to S.8 of M8 and M9.
* ``channel_fences`` stays in ``signoff/pending`` as in section 5.
* The two ``tool:`` rows of ``signoff/pending`` belong to release 2.1's
  configuration ``coquimbo_vce_eco`` (section 10.4), which release 3.2 does
  not run.
* What was not checked for integration is listed in *Coquimbo-VCE
  integration notes*, section 11.
