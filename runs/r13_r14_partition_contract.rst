..
   ===========================================================================
   r13_r14_partition_contract.rst : partition budgets, views and repeaters
   ===========================================================================

=====================================================
R13 and R14: partition budgets, views and repeaters
=====================================================

1. Change
=========

Release 1.0 signed off with partition port budgets of half a period on each
side, which the top's leg overran on four port groups while the whole paths
met, and with partition views that read the partition's outputs up to 17.8 ps
better than its netlist. Runs R13 (partition) and R14 (top) are the first
build of both levels with the changes made for that, from an empty build
folder, stage by stage on this machine (14 threads for the partition, 10 for
the top). They are development runs, not a release run.

+--------------------------------------------+------------------------------------------------------------+
| Change                                     | Where                                                      |
+============================================+============================================================+
| one response repeater register on each     | ``rtl/vce_read_repeater.v`` and ``rtl/coquimbo_vce.v``,    |
| lane for ``rd_valid``, ``rd_data``,        | held under the partition pins during global placement      |
| ``est_done`` and ``est_dropped``           | (``flow/coquimbo_vce/pre_global_place.tcl``)               |
+--------------------------------------------+------------------------------------------------------------+
| partition port budgets by group, derived   | ``constraints/vce_lane.sdc`` and *Coquimbo-VCE budget      |
| from the measured use of both sides, with  | sheet*, section 2                                          |
| negative minimum delays on the lane inputs |                                                            |
| and ``scan_in``, and ``scan_out`` false in |                                                            |
| ``func``                                   |                                                            |
+--------------------------------------------+------------------------------------------------------------+
| partition views written as the hand-off    | ``flow/vce_lane.mk`` (``vce_lane-abstract-run`` and        |
| models are, late at SS and TT, early at FF | ``vce_lane-check-views``)                                  |
+--------------------------------------------+------------------------------------------------------------+
| the low three energy bits held at 0 by     | ``constraints/coquimbo_vce.sdc``                           |
| case analysis at the partition pins        |                                                            |
+--------------------------------------------+------------------------------------------------------------+

2. Partition, R13
=================

The negative minimum delays cost the hold repair of the tree stage 2,636
buffers, and the hold buffers rose from 2.89% to 3.52% of the partition's
cell area, close to the 3.3% that was planned. The ECO added 45 more.

.. code-block:: text

   6_0_eco   eco before:   worst slack max 44.58   min 4.26
             [INFO RSZ-0032] Inserted 45 hold buffers.
             eco repaired: worst slack max 44.58   min 10.01
   SIGNOFF PASS vce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off run failed only its record: ``excepted_endpoints`` 8
against 0 and ``exceptions`` 3 against 2, which are the new false path to
``scan_out[7:0]`` in ``func`` and its 8 ports, and ``wire_length_um`` 278,377
against 268,877, 3.5% more, from the hold buffers. The run was repeated with
``--record`` after these were named.

3. Top, R14
===========

Synthesis gave 13,322 cells, with the 208 repeater registers. The repeaters
stayed in their channels: 52 of 52 registers of each lane in the south
channel after global placement. The ECO repaired setup against the ECO's own
SDC with 5 ps more uncertainty.

.. code-block:: text

   4_1_cts   [INFO RSZ-0032] Inserted 1058 hold buffers.
   6_0_eco   eco before:   worst slack max -4.49   min -26.47
             [INFO RSZ-0032] Inserted 294 hold buffers.
             eco repaired: worst slack max 2.67    min 3.05

The first sign-off run failed on three checks.

.. code-block:: text

   fail endpoints/func: 12 endpoints are unconstrained: u_read_repeat0.repeat_energy[0]$_DFF_P_/D, ...
   fail drop/VSS: 2.2827 % (at most 2), 16 mV at clock_delay_north1_6 (219.807, 96.12)
   fail vce_lane: no run of its own has judged this GDS

The unconstrained endpoints are the repeater registers behind the three low
energy bits, which every partition ties to 0 and whose view gives them no
arc. The top SDC now holds those partition pins at 0 by case analysis. The
``levels`` failure came from the partition's second sign-off run, which was
emptying its folder while the top's run read it. The VSS drop is a row rail
at y = 96.12 um in the north channel, over the partitions' row halo: 216
nodes of that rail read more than 10 mV, rising along x towards the clock
delay buffers above ``u_lane1``, while the mean over the block is 0.6 mV.
The rail lies on the edge of the partitions' row halo, which the top grid's
macro grids exclude, so it gets no via from the grid and is fed only at the
top core. A first fix, a placement blockage over the row beside each halo
(in a clone with its own build folder), stopped the detailed placement of
that trial with DPL-0033, because the tap cells of rows 29 and 354 stood
inside the blockage. It was not kept, and the drop is not yet fixed.

Flat timing meets setup and hold in all four sessions. The clock report
misses its skew limit at both corners.

.. code-block:: text

   func   SS     setup         8.5      func   SS     hold          6.6
   func   FF     setup       226.1      func   FF     hold          3.0
   shift  SS     setup       721.7      shift  SS     hold          6.6
   shift  FF     setup       799.1      shift  FF     hold          2.8
   MISS skew: 126.5 ps under OCV between u_lane0/u_control/write_term_3[0]$_DFF_P_/CLK
        and u_reset.u_sync_core_reset.stage1$_DFF_P_/CLK after 6.1 ps of common-path credit, limit 100 ps
   MISS skew: 108.9 ps under OCV (FF)

Against R12 the partition's own tree is wider (39.5 ps nominal at SS
against 31 ps) and its latest flops later (420.6 ps against 408.4 ps), while
the top's leaves were balanced for R09's partition. The earliest top register
is the first stage of the core reset synchronizer at 308.9 ps, 20 ps ahead of
the next, and the repeater registers in the south channel are among the
earliest of the rest (329 ps).

4. Partition views
==================

``make vce_lane-check-views`` read the views back against the partition
netlist with the flow's parasitics and the clock pin driven by the top's
``clock_lane`` buffer. The first read-back fed every corner the fast view,
because make expanded the view name before the shell loop set the corner;
that was fixed. The read-back of the views that R14 was built on then showed
the inputs of the lane bus reading up to 38.7 ps optimistic in hold and
36.5 ps pessimistic in setup at every corner (``rx_sample[14]``). The cause
was the database session of the model: it made the escaped names of the
tree builder plain, as sign-off's extraction needs, but the flow's own
extraction keeps them, so 584 clock drivers went without parasitics and the
capture clock of those inputs read 42 ps early (232.4 ps against 274.5 ps).
The flow's views now keep the names as built (``HANDOFF_DB_NAMES``). Written
again that way from the R13 database, the views read back as follows.

+--------+---------+----------------------------------+----------------------------------+
| Corner | View    | Inputs, largest difference       | Outputs, largest difference      |
+========+=========+==================================+==================================+
| SS     | late    | setup +5.9 ps (``rd_req``)       | hold +31.9 ps (``rd_data[50]``)  |
+--------+---------+----------------------------------+----------------------------------+
| TT     | late    | setup +3.3 ps (``rd_addr[0]``)   | hold +21.8 ps (``rd_data[50]``)  |
+--------+---------+----------------------------------+----------------------------------+
| FF     | early   | within 2 ps                      | setup +13.6 ps (``rd_data[50]``) |
+--------+---------+----------------------------------+----------------------------------+

A positive difference is a view more optimistic than the netlist. The output
residue is the late table read for hold at SS and TT and the early table read
for setup at FF, which one Liberty file a corner cannot avoid. The top of
R14 still stands on the earlier views; it is rebuilt on the fixed ones by the
next full run.

5. Exceptions
=============

Sign-off's ``excepted_endpoints`` of the top read 178 in R10, 222 in R11 and
R12, and 214 in R14. ``scripts/exception_endpoints.tcl`` lists the endpoints
of every path exception of the top SDC on the R14 database, one mode a
session. In ``func`` the two reset exceptions cover the first stages of the
two reset synchronizers (2 each), and the four ring crossing exceptions
cover 23 and 26 register data pins plus the scan input (SI) of every
register whose predecessor on its scan chain runs on the other clock. In
``shift`` only the two reset exceptions apply (2 each).

+------------------------------------+-----------+------------------------+
| Exceptions                         | D and     | SI pins                |
|                                    | other     |                        |
+====================================+===========+========================+
| reset, ``func`` and ``shift``      | 8         | 0                      |
+------------------------------------+-----------+------------------------+
| ring crossings, ``func``, each of  | 98        | 4 x 27 in R14          |
| the four                           |           |                        |
+------------------------------------+-----------+------------------------+

The fixed part is 106 endpoints, so the rest is four times the number of
chain links between ``clk`` and ``ring_clk`` registers: 27 in R14, 29 in
R11 and R12 (222), and 18 in R10 (178). The scan chains of the top are
stitched by location after global placement, so every new placement of the
top moves this count, which is what R10 to R11 gained. The R10 and R11
databases are no longer kept, so their links were counted from the figures,
not named; those of R14 are listed by the script. A placed trial of the same
RTL gave 29 links (222).

6. Trial R15 of the top
=======================

A second fix of the drop leaves the row beside each partition's halo empty
and removes its tap cells, which serve no cell there, after the tap cells
are placed (``flow/coquimbo_vce/pdn.tcl``). The top was rebuilt with it in a
clone with a build folder of its own, on the R13 partition and on its views
as written after the fix of section 4, so R15 is also the first top on
those views. Synthesis was kept by its stamp.

.. code-block:: text

   2_4_floorplan_pdn   rows beside the partition halos kept empty, 44 tap cells removed
   4_1_cts             [INFO RSZ-0032] Inserted 1047 hold buffers.
   6_0_eco             eco before:   worst slack max 2.79    min -28.03
                       [INFO RSZ-0032] Inserted 318 hold buffers.
                       eco repaired: worst slack max 2.79    min 3.18

+------------------------------------------+--------------------+--------------------+
| Figure                                   | R14                | R15                |
+==========================================+====================+====================+
| Static drop, VDD and VSS                 | 1.40%, 2.28%       | 1.67%, 1.77%       |
+------------------------------------------+--------------------+--------------------+
| Skew under OCV over both levels, SS / FF | 126.5 / 108.9 ps   | 109.5 / 96.8 ps    |
+------------------------------------------+--------------------+--------------------+
| Earliest top register, SS                | 308.9 ps           | 352.0 ps           |
+------------------------------------------+--------------------+--------------------+
| Flat setup, func SS                      | +8.5 ps            | +7.5 ps            |
+------------------------------------------+--------------------+--------------------+
| Flat hold, worst (FF)                    | +2.8 ps            | +3.2 ps            |
+------------------------------------------+--------------------+--------------------+
| Sign-off slew                            | met                | one pin over,      |
|                                          |                    | ``place5074/Y``    |
|                                          |                    | 330.9 ps at SS     |
|                                          |                    | against 320 ps     |
+------------------------------------------+--------------------+--------------------+

Its sign-off run read SIGNOFF FAIL on the slew miss below and on the
pending row of the VSS drop, under which nothing failed any more, with
setup +7.5 ps and hold +3.2 ps; DRC, LVS, clocks and the rest passed. Its
``excepted_endpoints`` read 230, which is 31 clock-crossing chain links by the
count of section 5. The drop is met, with the highest point no longer on
the halo's edge. The
skew at SS still misses by 9.5 ps between the latest partition flops and the
lane retiming registers of ``u_rx_retime1``, and one net of the ECO misses
the slew limit by 10.9 ps. The figures of R15 come from the clone's own
sign-off run, clock report and flat timing, and its databases are not the
ones in the project's build folder.

7. Open
========

* The skew under OCV over both levels, 109.5 ps at SS in R15 (126.5 ps in
  R14) against 100 ps.
* One slew miss of the R15 ECO (330.9 ps against 320 ps).
* The partition views' output residue of section 4, and the top of R14 on the
  earlier views.

8. Budgets
==========

The first ``make check-budgets`` on R13 and R14 met every group but the
readout, whose outside hold read -20.6 ps at SS and -6.9 ps at FF on the
short leg to the repeater registers, against a minimum of 0 ps that had been
kept until that leg was measured. The inside read 97.2 ps and 48.6 ps, so the
readout minimum was split at FF as the budget sheet derives it, to -30 ps.
The partition was not rebuilt for it: its sign-off run with the new SDC on
the R13 database read SIGNOFF PASS (29 checks), with the inside readout hold
at 18.6 ps at FF.

The same run showed 1,032 of the 1,036 lane input pins untimed on the top's
side in shift, behind the clock gates of the retiming registers, which the
partition's session had already been given the fix of finding C1 for. The
top's shift session now moves the constant of ``scan_en`` to the scan flops'
SE pins too. The check then passed.

.. code-block:: text

   PASS  budgets
         ok   latency: func SS, 136.8 to 138.7 ps over the four placements
         ok   rx: worst outside setup 213.9 ps, outside hold 9.3 ps, inside setup 147.2 ps, inside hold 9.9 ps
         ok   control: worst outside setup 73.6 ps, outside hold 19.3 ps, inside setup 81.8 ps, inside hold 11.8 ps
         ok   readout: worst outside setup 246.0 ps, outside hold 9.4 ps, inside setup 294.1 ps, inside hold 18.6 ps
         ok   scan_in: worst outside setup 226.9 ps, outside hold 7.9 ps, inside setup 118.3 ps, inside hold 10.6 ps
         ok   scan_out: worst outside setup 4497.3 ps, outside hold 64.4 ps, inside setup 4582.5 ps, inside hold 43.3 ps
         ok   held: scan_en in func and shift, bound in the flow only

+------------------------------+---------------------------+---------------------------+
| Group, worst of both modes   | Top's leg, R09 and R12    | Top's leg, R13 and R14    |
+==============================+===========================+===========================+
| readout outputs              | setup -292.4 ps           | setup +246.0 ps, hold     |
|                              |                           | +9.4 ps                   |
+------------------------------+---------------------------+---------------------------+
| lane inputs                  | hold -13.3 ps             | hold +9.3 ps              |
+------------------------------+---------------------------+---------------------------+
| ``scan_in``                  | hold -28.4 ps             | hold +7.9 ps              |
+------------------------------+---------------------------+---------------------------+
| ``scan_out``                 | setup -189.9 ps (func)    | excepted in func; setup   |
|                              |                           | +4,497.3 ps in shift      |
+------------------------------+---------------------------+---------------------------+

``make check-budgets`` is not yet the check of a release run, so the
``port_budgets`` row of ``signoff/pending`` stays until one passes it.
