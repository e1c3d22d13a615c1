..
   ===========================================================================
   r07_lane_signoff.rst : partition routed, ECO and whole sign-off run
   ===========================================================================

==============================================
R07: partition routing, ECO and sign-off run
==============================================

1. Cause
========

The partition of R06 was routed once before with straps of 0.12 um every
5.4 um on M5. A whole sign-off run of that database read a static drop within
the limit, but the flow's own estimate at its default activity read 3.1%, and
six inputs on the long ``decision[45]`` net reached 358 ps of slew at SS
against the library's 320 ps. Both were taken into this run.

2. Fix
======

The M5 straps are now 0.216 um wide every 2.7 um. The flow was run again from
the floorplan with ``make vce_lane-final`` (8 threads), and the routed
database then went through the scripted ECO stage (``make vce_lane-eco``),
which reads the final report's parasitics at both corners, repairs slew and
hold on the routed database and reroutes only the nets it touched.

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   [INFO RSZ-0046] Found 42 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   eco: 52 new or resized cells, 100 nets rerouted

3. Result
=========

The detailed router took 85 minutes at 8 threads (14,497 violations after
the first pass, then 4,517, 3,933, 201, 8, 3 and 0). The ECO's own routing
took 30 minutes at 10 threads and ended with no violation. The figures below
come from the whole sign-off run on the ECO database (``signoff run
signoff/vce_lane.toml -j 4 --record``, 31 minutes), and the last three rows
from ``scripts/targets.tcl`` on the same database.

+-------------------------------------+--------------------------+
| Figure                              | R07                      |
+=====================================+==========================+
| Verdict                             | SIGNOFF PASS, 27 checks  |
+-------------------------------------+--------------------------+
| Setup WNS, SS, ``func``             | +32.1 ps                 |
+-------------------------------------+--------------------------+
| Hold WNS, FF, ``func`` and ``shift``| +9.8 ps                  |
+-------------------------------------+--------------------------+
| Clock latency, SS (mean)            | 247 ps                   |
+-------------------------------------+--------------------------+
| Clock skew at the registers, SS     | 31 ps                    |
+-------------------------------------+--------------------------+
| Clock slew at the register pins     | 33.8 ps                  |
+-------------------------------------+--------------------------+
| Static drop                         | 0.21% (1.45 mV)          |
+-------------------------------------+--------------------------+
| Power on the workload, TT           | 42.6 mW                  |
+-------------------------------------+--------------------------+
| DRC (36 of 126 windows)             | 0 judged markers         |
+-------------------------------------+--------------------------+
| Placed cells                        | 42,786                   |
+-------------------------------------+--------------------------+
| Utilization, cells over core less   | 53.9% (target 53%)       |
| SRAMs                               |                          |
+-------------------------------------+--------------------------+
| SLVT share of cells                 | 25.4% (limit 32%)        |
+-------------------------------------+--------------------------+
| Hold buffers, share of cell area    | 2.89% (limit 8%)         |
+-------------------------------------+--------------------------+

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1885 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vce_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 36 of the die's 126 windows, as the command draws them,
and 22,070 markers in rules that stock blocks also break were not judged.
The partition's clock skew is counted by sign-off at its own registers; the
skew over both levels is reported with the top.
