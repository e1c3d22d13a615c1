..
   ===========================================================================
   r11_r12_partition_views.rst : partition views with OCV, top rerun, release runs
   ===========================================================================

=====================================================================
R11 and R12: partition views with on-chip variation, top closed again
=====================================================================

1. Cause
========

Flat timing of R09 and R10 missed hold by 3.1 ps at FF on ``scan_in[5]``
into the first scan flop of ``u_lane0``, where the top's sign-off, which
times the partition by its Liberty view, read the same path as met. The
partition views were written one corner a session and without port
drivers, so neither the mixed-corner nor the driver effect applied.
``write_timing_model`` writes the setup and hold values of the inputs from
nominal delays, however, and the top's derates reach the model's delay arcs
but no check arc. Each input check of the view therefore missed 5% of the
partition's own clock path (late) and of its data path (early).

Written again with the derates of the partition SDC, the values of the fast
view rise as follows (run R09 database, ``flow/vce_lane/abstract.tcl``).

+-----------------------------+------------+-------------+-------------+
| Value, fast view            | Count      | Mean change | Range       |
+=============================+============+=============+=============+
| hold_rising, every input    | 558        | +8.65 ps    | 7.61 to     |
|                             |            |             | 9.61 ps     |
+-----------------------------+------------+-------------+-------------+
| setup_rising, every input   | 558        | +11.45 ps   | 7.26 to     |
|                             |            |             | 18.17 ps    |
+-----------------------------+------------+-------------+-------------+
| hold of ``scan_in[5]``,     | 1          | +7.61 ps    | 96.79 to    |
| rising data                 |            |             | 104.40 ps   |
+-----------------------------+------------+-------------+-------------+

2. Fix
======

The views of the flow take their setup and hold values from the same
derated paths that the hand-off models use. The computation moved from the
hand-off's model script into ``scripts/timing_model.tcl``, which both
source. The partition database and its other views are unchanged. Because
the top's stages carry the views in their stamps, the whole top was rebuilt
from synthesis on the new views (R11).

R11 came out as follows at the flow's own stages.

.. code-block:: text

   4_1_cts   [INFO RSZ-0032] Inserted 1051 hold buffers.   (R10: 1052)
   5_1_grt   [INFO RSZ-0032] Inserted 2 hold buffers.
   6_0_eco   eco before:   worst slack max -5.49  min -15.93
             [INFO RSZ-0032] Inserted 201 hold buffers.    (R10: 184)
             eco repaired: worst slack max 0.45   min 3.10

The first ``make signoff`` from a clean checkout (commit 3e35048, in a new
clone beside the kept build folder, 100 minutes) kept every flow stage by
its stamps and gave SIGNOFF PASS for the partition (28 checks) and SIGNOFF
FAIL for the top on two items.

.. code-block:: text

   slack   setup/func/SS  -0.000722 ns, coef0_ready to u_stream0.coef_data[30]$_SDFFE_PN0P_/D;
                          1 of 7354 endpoints miss
   record  excepted_endpoints  222, recorded as 178

Flat timing agreed with the top's sign-off on both sides: setup -0.7 ps on
the same endpoint at SS, and hold met in all four sessions (+1.5 ps func FF,
+1.4 ps shift FF, where the top's sign-off read +1.5 ps). The hold miss of
R10 was gone. The ECO had read the same setup path at +0.45 ps from the
flow's extraction, 1.2 ps better than sign-off's. The ECO of R12 therefore
repairs setup against an SDC of the ECO's own (``flow/coquimbo_vce/eco.sdc``)
with 5 ps more setup uncertainty, and the top's figures were recorded again
by a sign-off run with ``--record``. Which endpoints the exceptions
gained (222 against R10's 178) was not traced.

.. code-block:: text

   6_0_eco   eco before:   worst slack max -10.49  min -15.93   (5 ps setup margin)
             eco repaired: worst slack max 3.23    min 3.10

3. Result
=========

The second ``make signoff`` from a clean checkout (commit 87ef3c3, in a new
clone beside the kept build folder, 108 minutes) again kept every flow stage
by its stamps and gave SIGNOFF PASS at both levels. Its pictures equal the
committed ones, and its pin tables came out unchanged.

.. code-block:: text

   SIGNOFF PASS vce_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS coquimbo_vce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  flat timing func SS / func FF / shift SS / shift FF
   PASS  clocks SS
   FAIL  clocks FF (16 s): MISS parasitics: u_lane0: Error: cannot read file .../vce_lane/parasitics/FF.spef
   PASS  targets vce_lane / coquimbo_vce, scan vce_lane / coquimbo_vce

The clock report at FF failed to read the partition's FF parasitics, which
the partition's run of the same release run had written 60 minutes earlier.
A development run of the hand-off targets on the same build folder, with
``make -o`` on those files, had let make treat sign-off's parasitics as
intermediate files and delete them, from 15:25:49 to 15:27:12, after which
byte-identical copies were put back. ``flow/handoff.mk`` now marks them
``.SECONDARY``. The clock report was run again alone in the release clone
(``make check-clocks``) and passed at both corners. The release run itself
therefore ended in a failure, and the repeated check stands beside it.

The table below compares R10 with R12.

+----------------------------------------------+---------------------+---------------------+
| Figure                                       | R10                 | R12 (release run 2) |
+==============================================+=====================+=====================+
| setup WNS, SS, top sign-off                  | +2.7 ps             | +8.6 ps             |
+----------------------------------------------+---------------------+---------------------+
| hold WNS, FF, top sign-off                   | +3.6 ps             | +1.5 ps             |
+----------------------------------------------+---------------------+---------------------+
| flat setup, func SS                          | +2.7 ps             | +2.5 ps             |
+----------------------------------------------+---------------------+---------------------+
| flat hold, worst of four sessions            | -3.1 ps (func FF)   | +1.4 ps (shift FF)  |
+----------------------------------------------+---------------------+---------------------+
| hold buffers, share of the top's cell area   | 1,236, 5.07%        | 1,254, 5.12%        |
+----------------------------------------------+---------------------+---------------------+
| top cell area                                | 2,382 um2           | 2,384 um2           |
+----------------------------------------------+---------------------+---------------------+
| static drop, VDD / VSS                       | 1.65% / 1.75%       | 1.65% / 1.75%       |
+----------------------------------------------+---------------------+---------------------+
| insertion, SS                                | 407.5 ps            | 408.4 ps            |
+----------------------------------------------+---------------------+---------------------+
| skew over both levels, SS: nominal / OCV     | 53.1 / 98.9 ps      | 52.8 / 98.9 ps      |
+----------------------------------------------+---------------------+---------------------+
| port reference of clk, SS / FF (func)        | 350.7 / 207.8 ps    | 348.9 / 206.5 ps    |
+----------------------------------------------+---------------------+---------------------+

The top's sign-off and flat timing now read the same hold slack at FF
(+1.5 ps), where R10's differed by 6.7 ps. Flat setup reads 6.1 ps less
than the top's sign-off, which times the partition by its view. The
view's setup values carry the derates now, and the remaining difference was
not traced.

``make handoff`` was built on the R09 partition and the R12 top (54
minutes at 3 threads, with sign-off's parasitics of the top run that
recorded R12). Every read-back of the netlists, parasitics and plain SDCs
passes within 0.5 ps, and the partition model within 8.1 ps. The block
model misses its 10 ps at SS on ``coef2_ready`` (+10.86 ps setup, -8.21 ps
hold) and passes at TT and FF (6.5 ps at most). That row stayed in
``signoff/pending`` until the fix of ``runs/release_run3.rst``.

Not done: ``signoff run --release`` was not run, since the pending list is
not empty and the release run did not end clean. The fences of the port
units were not tried again.
