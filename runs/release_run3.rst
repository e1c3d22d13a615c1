..
   ===========================================================================
   release_run3.rst : release run 3, release verdicts and hand-off models
   ===========================================================================

=====================================================
Release run 3, release verdicts and hand-off models
=====================================================

1. Release run
==============

Release run 3 was one ``make signoff THREADS=8`` from a clean checkout of
commit d188fd3, in a new clone whose ``build/`` folder was the kept one. The
stage stamps kept every flow stage of both levels (R09 partition, R12 top),
so the run judged the same databases as release run 2. It took 119 minutes,
from 16:51 to 18:50 UTC, beside hand-off sessions and the release verdicts
on up to 10 of the machine's other cores. It ended with exit status 0. The
pictures and pin tables that it remade were byte-identical to the committed
ones.

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  flat timing func SS / func FF / shift SS / shift FF
   PASS  clocks SS (172 s)
   PASS  clocks FF (209 s)
   PASS  targets vce_lane / coquimbo_vce, scan vce_lane / coquimbo_vce
   PASS  every bad input of flat timing, clocks, targets and scan: failed as it must

The lock check reads not applicable in the clone, because the clone has no
locked files beside it. It passes in the project's own checkout (below).
Every figure equals release run 2's, as the table below shows.

+----------------------------------------------+---------------------+---------------------+
| Figure                                       | Release run 2       | Release run 3       |
+==============================================+=====================+=====================+
| setup WNS, SS: partition / top sign-off      | +32.1 / +8.6 ps     | +32.1 / +8.6 ps     |
+----------------------------------------------+---------------------+---------------------+
| hold WNS, FF: partition / top sign-off       | +7.5 / +1.5 ps      | +7.5 / +1.5 ps      |
+----------------------------------------------+---------------------+---------------------+
| flat setup, func SS                          | +2.5 ps             | +2.5 ps             |
+----------------------------------------------+---------------------+---------------------+
| flat hold, worst of four sessions            | +1.4 ps (shift FF)  | +1.4 ps (shift FF)  |
+----------------------------------------------+---------------------+---------------------+
| insertion, SS / FF                           | 408.4 / 266.0 ps    | 408.4 / 266.0 ps    |
+----------------------------------------------+---------------------+---------------------+
| skew under OCV, SS / FF                      | 98.9 / 80.5 ps      | 98.9 / 80.5 ps      |
|                                              | (run again alone)   |                     |
+----------------------------------------------+---------------------+---------------------+
| clock report at FF                           | failed, passed when | pass                |
|                                              | run again alone     |                     |
+----------------------------------------------+---------------------+---------------------+
| power / static drop VDD, VSS                 | 188.3 mW / 1.65,    | 188.3 mW / 1.65,    |
|                                              | 1.75%               | 1.75%               |
+----------------------------------------------+---------------------+---------------------+

Steps 3 and 4 of the rebuild (*Coquimbo-VCE releases*, section 3) ran in
the same clone after it, from 18:55 to 19:01 UTC, and passed.

.. code-block:: text

   PASS  grid vias vce_lane
   PASS  grid vias coquimbo_vce
   PASS  grid vias with a 96 nm landing: failed as it must
   PASS  stream queue under the credit rule (prove)
   PASS  idle column clock enables
   PASS  stream queue without the credit rule: failed as it must
   PASS  idle properties in simulation with column 9 clocked in the last group: failed as it must

2. Release verdicts
===================

``signoff run --release`` was run at each level from the project's
checkout (commit 2c8f757, whose flow inputs equal d188fd3's), with an
``--out`` of its own, on the databases and views that release run 3 had
judged. Both read SIGNOFF PASS, with the lock check passing.

.. code-block:: text

   SIGNOFF PASS vce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run took 36 minutes on 4 jobs and the top's 46 minutes on 6
jobs. The rows of ``signoff/pending`` at the time, ``channel_fences`` and
``handoff_model``, are the project's own and name no check of the command,
and the release bars passed with them listed. Section 5 adds a row found
after these runs.

3. Hand-off models
==================

3.1 Cause
---------

The block model of the hand-off read +10.86 ps of setup and -8.21 ps of
hold more than flat timing at SS on ``coef2_ready``. The model's check
values were taken with every data input driven by an ideal edge, because
the SDC copy that the model session reads leaves out every
``set_driving_cell``, which ``write_timing_model`` would count into its arcs.
Where the model is used, the port is driven by the budget's
BUFx4_ASAP7_75t_R, whose slew then reaches the loads of the port net in flat
timing but not in the values of the model. ``coef2_ready`` fans out to
about 74 registers, and its data path read about 11 ps faster in the
model. The partition model read up to 8.0 ps better in the
same way at ``rx_sample[50]``.

3.2 Fix
-------

The model session (``scripts/handoff/model.tcl``) now puts the budget's
driver on every input after ``write_timing_model`` has run, and takes the
check values from there. They then hold the driver's delay into the
extracted port net. A second session (``scripts/handoff/model_drive.tcl``)
reads the model in a wrapper with the level's plain SDC, as its user will,
measures the driver's delay into each model pin, and takes it out of every
setup value and adds it to every hold value. That delay was at most 5.5 ps
for the partition and 37.7 ps for the block at SS. The flow's partition
views (``flow/vce_lane/abstract.tcl``) are not changed, so no flow stage
was redone.

A first version took the delay out as the arrival at the port's nearest
load. That also removed the wire delay of long port nets, and
``coef3_ready`` read 18 to 22 ps optimistic at every corner. It was
replaced before any run was recorded.

The read-back compares as follows, before on the hand-off built in the
previous session and after on the one of section 4, both of the R09 and R12
databases. Each cell gives the largest difference in setup and in
hold slack against flat timing (block model) or against the partition's
netlist (partition model) in ``func``. A positive difference is a model that
reads more slack.

+--------------------------+------------------------------+------------------------------+
| Model                    | Before                       | After                        |
+==========================+==============================+==============================+
| block, SS                | +10.86 / -8.21 ps            | +0.83 / +0.95 ps             |
|                          | (``coef2_ready``), miss      |                              |
+--------------------------+------------------------------+------------------------------+
| block, TT                | -5.96 / +6.50 ps             | +0.83 / +0.70 ps             |
|                          | (``coef3_ready``)            |                              |
+--------------------------+------------------------------+------------------------------+
| block, FF                | -5.28 / +5.60 ps             | +0.84 / +0.73 ps             |
|                          | (``coef3_ready``)            |                              |
+--------------------------+------------------------------+------------------------------+
| partition, SS            | +8.04 / -5.02 ps             | +1.29 / +1.29 ps             |
|                          | (``rx_sample[50]``)          |                              |
+--------------------------+------------------------------+------------------------------+
| partition, TT            | +4.98 / -2.90 ps             | +0.71 / +0.69 ps             |
+--------------------------+------------------------------+------------------------------+
| partition, FF            | +2.91 / -1.64 ps             | +0.77 / +0.75 ps             |
+--------------------------+------------------------------+------------------------------+

4. Hand-off on the release databases
====================================

``make handoff`` was then built from an empty ``build/handoff/`` on the
databases and sign-off parasitics of release run 3 (4 threads, 46 minutes),
followed by the read-back (10 minutes), the budget sheet's measured column,
the bad inputs and the drop-in check. Everything passed.

.. code-block:: text

   PASS  views
   PASS  netlist_LEVEL_MODE_CORNER (12 sessions)    largest difference 0.01 ps, tolerance 0.5 ps
   PASS  flat_coquimbo_vce_func_SS / TT / FF       largest difference 0.00 ps, tolerance 10.0 ps
   PASS  model_vce_lane_SS                          largest setup difference +1.29 ps at est_release
   PASS  model_coquimbo_vce_SS                      largest hold difference +0.95 ps at coef0_data[5]
   PASS   block model of the wrong corner: failed as it must
   PASS  drop-in coquimbo_vce, drop-in vce_lane
   PASS   drop-in with clk moved: failed as it must

The top's sessions of the budget sheet time the partitions by the new
model. Two groups moved: the top's ``scan_en`` and ``scan_in`` from -0.3 ps
to +1.6 ps of hold at FF in ``func``, and the outside hold of the
partition's ``scan_out`` by 1.9 to 4.4 ps, less pessimistic
(*Coquimbo-VCE budget sheet*, section 5). The other figures of the sheet
are unchanged.

5. Not done
===========

No run from an empty build folder was made. The stream queues' fences
(``channel_fences`` in ``signoff/pending``) were not tried again, and the
budget splits that the top overruns at the partition boundary were not
rebalanced. The flow's partition views (``flow/vce_lane/abstract.tcl``)
still take their check values with ideal data drivers, as the hand-off
models did before this fix, and each is one file, whose clock-to-output
tables serve hold as well as setup. The top's sign-off times the partitions
by those views. Read back in the hand-off's partition session (every port,
clock included, driven by the budget's BUFx4_ASAP7_75t_R) against the
partition's netlist, they differ as follows, a positive figure reading more
slack than the netlist.

+--------+---------------------------+---------------------------+---------------------------+---------------------------+
| Corner | Inputs, setup             | Inputs, hold              | Outputs, setup            | Outputs, hold             |
+========+===========================+===========================+===========================+===========================+
| SS     | -3.69 ps (``rx_valid``)   | +8.83 ps (``rx_valid``)   | +11.27 ps                 | +17.81 ps                 |
|        |                           |                           | (``rd_data[16]``)         | (``rd_data[62]``)         |
+--------+---------------------------+---------------------------+---------------------------+---------------------------+
| TT     | -1.90 ps                  | +5.17 ps                  | +6.19 ps                  | +14.07 ps                 |
+--------+---------------------------+---------------------------+---------------------------+---------------------------+
| FF     | -1.23 ps                  | +3.33 ps                  | +3.37 ps                  | +11.28 ps                 |
+--------+---------------------------+---------------------------+---------------------------+---------------------------+

In the top the partition's clock pin is driven by the top's tree and not by
a BUFx4, so these figures show the direction of the error more than its
size there. They agree in sign with the top's sign-off reading 6.1 ps more
setup slack than flat timing (R12). Flat timing, which reads the partitions'
own netlists and parasitics, met setup and hold in all four sessions
(section 1), and it is the check that covers these paths. Writing the flow's
views as the hand-off models are written would change the views and so
every stage of the top, and was not done. The item is the row ``partition_views`` of
``signoff/pending``.
