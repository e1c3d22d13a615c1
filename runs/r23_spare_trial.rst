..
   ===========================================================================
   r23_spare_trial.rst : trial of spare groups under logic and timing checks
   ===========================================================================

=====================================================
Trial R23: spare groups on copies of release 1.2
=====================================================

1. Run
======

Release 2.0 adds spare cell groups to both levels with
``flow/common/spares.tcl``. Each group is 16 cells abutted in one row: an
SDFHx1 flop and 14 gates whose inputs are all tied to the net
``spare_NN_low`` of one TIELO cell ``spare_NN_tie``, with every output
open. The gates, the tie and its net are ``dont_touch``, the flop is not,
and the group is placed FIRM. Trial R23 added a few such groups to copies
of release 1.2's partition (R20) and ECO'd top (R22) and ran
``signoff run --only logic,timing`` on them, to see whether the checks
accept the groups as they are before both levels are rebuilt with them.

The trial ran in a detached checkout of commit 1c8d78f (release 1.2)
inside the trial's build folder. Its ``build/`` held links to the R20 and
R22 files that the configurations read, and the trial databases were
written to ``build/trial`` of that checkout, so no file of the release
run was changed. ``scripts/spare_trial.tcl`` (a trial tool, not a flow
stage) ran through the flow's ``run`` target of each level as flow
variant ``spare_trial``, from ``6_final.odb`` of R20 and R22, with
``spares.tcl`` of commit ba179ed. The flow's final report and GDS merge
followed. Every step ran at 4 threads:

.. code-block:: text

   TRIAL_IN=<R20 or R22>/6_final.odb TRIAL_OUT=<variant>/6_1_fill.odb TRIAL_REPORTS=<variant reports> \
   make -C $FLOW_HOME DESIGN_CONFIG=flow/<level>/config.mk WORK_HOME=build/trial/flow/<level> \
        NUM_CORES=4 FLOW_VARIANT=spare_trial DONT_USE_CELLS='<the level's list>' \
        run RUN_SCRIPT=scripts/spare_trial.tcl RUN_LOG_NAME_STEM=6_0_spare_trial
   make -C $FLOW_HOME <same settings> do-6_report do-gds
   signoff run build/trial/signoff/vce_lane.toml --only logic,timing -j 4 --out build/trial/out/vce_lane
   signoff run build/trial/signoff/coquimbo_vce_eco.toml --only logic,timing -j 4 --out build/trial/out/coquimbo_vce_eco

The two configurations are copies of ``signoff/vce_lane.toml`` and
``signoff/coquimbo_vce_eco.toml`` of 1c8d78f that differ only in the
database and GDS they name. The top trial keeps the partition views of
R20, so its partitions hold no spares. The partition stage took 37
minutes, 29 of them in the router, and the top stage 14 minutes. Each
sign-off run took about 5 minutes. The baselines are the reports of
``signoff run --release`` on R20 and R22 from the release run, which were
not run again.

2. Groups
=========

The script holds every placed cell but fill, so that the free-span search
of ``spares.tcl``, which sees only fixed cells, finds runs of fill sites
alone. It then removes the fill under each group, legalizes with the
groups FIRM and every other cell held, refills the rest of each window,
and routes the tie nets incrementally. Both levels use no lattice. The
partition's coverage radius of 80 um gave three plain groups. At the top,
``u_regs`` and ``u_ring_node`` (centred at x 296.3, y 41.5 um) took two
core groups, and a radius of 250 um added a plain group at each end of
the strip. The groups were placed as follows (lower left corner).

+--------------+----------+-------+-------------------+---------------------------+
| Level        | Group    | Kind  | Place (um)        | Window of removed fill    |
|              |          |       |                   | (um)                      |
+==============+==========+=======+===================+===========================+
| ``vce_lane`` | spare_00 | plain | 59.400, 39.420    | x 59.292 to 65.664        |
+--------------+----------+-------+-------------------+---------------------------+
| ``vce_lane`` | spare_01 | plain | 54.108, 62.910    | x 53.568 to 60.696        |
+--------------+----------+-------+-------------------+---------------------------+
| ``vce_lane`` | spare_02 | plain | 92.340, 63.180    | x 91.530 to 98.658        |
+--------------+----------+-------+-------------------+---------------------------+
| top          | spare_00 | core  | 295.704, 48.870   | x 295.542 to 302.670      |
+--------------+----------+-------+-------------------+---------------------------+
| top          | spare_01 | core  | 295.488, 57.510   | x 294.948 to 302.076      |
+--------------+----------+-------+-------------------+---------------------------+
| top          | spare_02 | plain | 0.756, 2.430      | x 0.648 to 7.776          |
+--------------+----------+-------+-------------------+---------------------------+
| top          | spare_03 | plain | 462.780, 7.830    | x 462.240 to 469.368      |
+--------------+----------+-------+-------------------+---------------------------+

A plain group holds one SDFHx1, three each of NAND2, NOR2 and INV, two
each of AOI22 and OAI21, a BUFx4 and the TIELO. A core group has one AOI22
and one OAI21 less and a NAND4 and a NOR4 instead. The stage reports read:

.. code-block:: text

   vce_lane      spares: 3 groups, 48 cells, 5.1 um2, 0.09% of the cell area, radius 80.0 um at placement
                 spare trial: fill and decap cells removed: 19
                 spare trial: fill and decap cells placed in the windows: 6 (outside them, removed again: 0)
                 spare trial: logic cells added 48, removed 0, moved 0, resized 0
   coquimbo_vce  spares: 4 groups, 64 cells, 6.6 um2, 0.27% of the cell area, radius 250.0 um at placement
                 spare trial: fill and decap cells removed: 24
                 spare trial: fill and decap cells placed in the windows: 12 (outside them, removed again: 0)
                 spare trial: logic cells added 64, removed 0, moved 0, resized 0

Detailed routing ended with no violation at both levels.

3. Sign-off
===========

The verdicts were:

.. code-block:: text

   SIGNOFF PARTIAL vce_lane (not signed off): 13 passed; not applicable: frozen; not run: lock, design, bench, ...
   SIGNOFF FAIL coquimbo_vce_eco (not signed off): 13 passed; failed: frozen; not run: lock, design, bench, ...
           fail clock_tree: 4 changes: spare_00_sdff_0 (added), spare_01_sdff_0 (added), spare_02_sdff_0 (added), spare_03_sdff_0 (added)

Every check of the two groups passed at both levels except ``frozen`` of
the ECO'd top, whose table keeps the clock tree of release 1.1. The
results were as follows.

+-------------+-----------------------------------------+-----------------------------------------+
| Check       | ``vce_lane``                            | ``coquimbo_vce_eco``                    |
+=============+=========================================+=========================================+
| equiv       | PASS 6 of 6: 2,929 of 2,929 registers,  | PASS 6 of 6: 3,259 of 3,259 registers,  |
|             | 67 outputs, 148 macro inputs            | 317 outputs, 1,276 macro inputs         |
+-------------+-----------------------------------------+-----------------------------------------+
| rtl         | PASS 6 of 6: 3,067 of 3,067 registers'  | PASS 6 of 6: 3,271 of 3,271 registers'  |
|             | next states, 2,943 clocks and resets    | next states, 3,262 clocks and resets    |
+-------------+-----------------------------------------+-----------------------------------------+
| structure   | PASS 7 of 7, no latch, loop, unlisted   | PASS 6 of 6, the same                   |
|             | constant output, unread input,          |                                         |
|             | undriven net or fighting drivers        |                                         |
+-------------+-----------------------------------------+-----------------------------------------+
| constrained | PASS 19 of 19: 0 register clock pins    | PASS 19 of 19, the same                 |
|             | without a clock, 0 unconstrained        |                                         |
|             | endpoints, 0 registers clocked in no    |                                         |
|             | mode, in ``func`` and ``shift``         |                                         |
+-------------+-----------------------------------------+-----------------------------------------+
| clocks      | PASS 10 of 10: 2,931 clock pins on the  | PASS 13 of 13: 3,265 clock pins, slew   |
|             | tree, slew 49.6 ps, port skew 18.5 ps   | 44.0 ps, port skew 16.6 ps              |
+-------------+-----------------------------------------+-----------------------------------------+
| crossings   | PASS 2 of 2: 0 registers whose clock    | PASS 7 of 7, the same, 807 crossings    |
|             | pin can switch and takes no clock       | under their entries                     |
+-------------+-----------------------------------------+-----------------------------------------+
| size        | PASS 2 of 2, 37,725 cells of the        | PASS 2 of 2, 12,103 cells               |
|             | synthesized netlist                     |                                         |
+-------------+-----------------------------------------+-----------------------------------------+
| frozen      | not applicable, no table                | FAIL 5 of 6, clock_tree as above;       |
|             |                                         | ports, pins, pin order, outline and     |
|             |                                         | placement unchanged                     |
+-------------+-----------------------------------------+-----------------------------------------+
| slack       | PASS 36 of 36                           | PASS 36 of 36                           |
+-------------+-----------------------------------------+-----------------------------------------+
| electrical  | PASS 13 of 13, worst pins not on spares | PASS 13 of 13, the same                 |
+-------------+-----------------------------------------+-----------------------------------------+
| parasitics  | PASS 3 of 3, 43,478 loaded nets         | PASS 3 of 3, 18,326 loaded nets         |
+-------------+-----------------------------------------+-----------------------------------------+
| corners,    | PASS 11, 20 and 3 items                 | PASS 11, 23 and 3 items                 |
| sdc,        |                                         |                                         |
| exceptions  |                                         |                                         |
+-------------+-----------------------------------------+-----------------------------------------+

4. How the checks see the spares
================================

The flat netlist that sign-off writes holds every spare cell with its
tie net, and the timing sessions list each spare flop's clock pin as tied
to a constant. In ``sta.tsv`` of each session the fourth field is that
flag:

.. code-block:: text

   register   column[0].u_accumulate/correlation[0]$_DFF_P_/CLK   0  0  1  0  ...
   register   spare_00_sdff_0/CLK                                 0  1  0  0  ...

``constrained`` counts a register as clocked in no mode only when its
clock pin is neither on a macro nor tied, so the spare flops pass there,
and their tied data, scan and enable pins add no unconstrained endpoint.
``clocks`` counts them on no tree (2,931 clock pins are the partition's 2,929 flops
and 2 banks, as in R20), and ``crossings`` finds no switching clock pin
without a clock. ``equiv`` and ``rtl`` count exactly the registers of
R20 and R22, and ``points.txt`` of both is empty. A spare flop drives
nothing, so both checks leave it out without a note, and nothing in the
logic group proves or lists the spare groups. ``structure`` reports no
unloaded output, because open outputs are not among its findings, and
the tie nets are driven, so none reads as undriven.

``frozen`` compares every cell that has a clock pin together with the
driver of that pin, whatever drives it. Its help says so (``clock_tree``
counts an added flop, to be listed under ``except``). The four spare
flops therefore read as added to the clock tree although their clock
pins are on the tie nets. A copy of the partition configuration with the
top's ``keep`` list and R20's database as ``start``, run with
``--only frozen``, gave the same failure for the trial partition's three
flops, with placement unchanged:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 84 s
           fail clock_tree: 3 changes: spare_00_sdff_0 (added), spare_01_sdff_0 (added), spare_02_sdff_0 (added)

5. Before and after
===================

The main figures of the trial compare with the release reports of R20
and R22 as follows.

+-------------------------------+-------------+-------------+-------------+-------------+
| Figure                        | R20         | Trial,      | R22         | Trial,      |
|                               |             | partition   |             | top         |
+===============================+=============+=============+=============+=============+
| spare groups (cells)          | 0           | 3 (48)      | 0           | 4 (64)      |
+-------------------------------+-------------+-------------+-------------+-------------+
| setup slack, func SS          | +45.3 ps    | +45.3 ps    | +13.2 ps    | +13.2 ps    |
+-------------------------------+-------------+-------------+-------------+-------------+
| hold slack, worst (FF)        | +9.8 ps     | +9.6 ps     | +1.2 ps     | +1.2 ps     |
+-------------------------------+-------------+-------------+-------------+-------------+
| timed endpoints               | 12,172      | 12,172      | 16,166      | 16,166      |
+-------------------------------+-------------+-------------+-------------+-------------+
| clock pins on the tree        | 2,931       | 2,931       | 3,265       | 3,265       |
+-------------------------------+-------------+-------------+-------------+-------------+
| loaded nets                   | 43,475      | 43,478      | 18,322      | 18,326      |
+-------------------------------+-------------+-------------+-------------+-------------+
| wire capacitance              | 50.984 pF   | 50.987 pF   | 30.811 pF   | 30.815 pF   |
+-------------------------------+-------------+-------------+-------------+-------------+
| cells added (frozen)          |             | 48          | 116         | 180         |
+-------------------------------+-------------+-------------+-------------+-------------+
| nets rerouted (frozen)        |             | 119         | 269         | 273         |
+-------------------------------+-------------+-------------+-------------+-------------+

At the top the router touched the four tie nets alone. In the partition
it rewired 116 other nets around the three groups, which moved the worst
hold path at FF to another endpoint (+9.583 ps, against +9.847 ps) and
setup at TT by 0.8 ps. In release 2.0 the groups are placed before the
tree and routing, so this has no bearing on it.

6. Findings for release 2.0
===========================

* ``equiv``, ``rtl``, ``structure``, ``constrained`` and ``clocks``, and
  every other check of the logic and timing groups, accept the groups as
  ``spares.tcl`` builds them. Neither ``spares.tcl`` nor the configurations
  need a change for them, and no ``[[allow]]`` entry is needed.
* The spare flops pass the timing checks only because the timer sees
  their clock pins as constant. Each flop's clock must therefore stay on
  its group's TIELO net. A flop whose clock pin were left open would not
  be tied, and it would then read as a register without a clock. This
  follows from the tied flag that the check reads, and no such flop was
  tried.
* Sign-off neither proves nor lists the spare cells, since equivalence
  drops what drives nothing. The project's own coverage script is
  therefore the only check of the groups' cells, masters, ties and
  places, and it must also check the flop's cell and that each input is
  on its group's tie net.
* ``frozen`` counts an added spare flop as a clock tree change whatever
  drives its clock. Release 2.0 is a new base with no ``[frozen]`` table,
  and release 2.1 is planned without ``clock_tree`` in its keep list, so
  neither meets this. A later table that keeps ``clock_tree`` on a start
  without the spares would have to list them under ``except``. The
  behaviour is as the command's help states it, so it is not listed as a
  fault of the command.
* The ECO configuration's goal of at most 130 added cells would read 180
  on the trial top. The goals were not run, and that configuration
  retires in release 2.0.

7. Not done or open
===================

* Only the logic and timing groups were run. Placement, routing, DRC,
  LVS, power, the bench and gate-level simulation were not run on the
  trial databases.
* The top trial reads the partition through the views of R20, so the
  partition spares and the top spares were not timed together, and flat
  timing over both levels was not run.
* The trial used 3 and 4 groups with no lattice, far fewer than release
  2.0 plans, and it did not try the coverage rule or the count near the
  register block.
* The baselines are the release reports of R20 and R22, which ran without
  ``--only`` and include the other groups. They were not run again on
  the untouched databases.
