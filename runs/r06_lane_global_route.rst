..
   ===========================================================================
   r06_lane_global_route.rst : partition clock tree and global route
   ===========================================================================

=============================================
R06: partition clock tree and global route
=============================================

1. Result
=========

The T = 12 partition of R03 was taken through the clock tree and global
routing by the partition flow. The figures below are the flow's own metrics
(4_1_cts and 5_1_grt, estimated parasitics from global routing, slow and
fast corners together). The flow scripts were revised after this run, in the
commit that also fixed the outline, so this run is not repeated by the
committed flow as it stands.

+-------------------------------------+------------+------------------+
| Figure                              | After tree | After global     |
|                                     |            | route            |
+=====================================+============+==================+
| Setup WNS                           | -78.6 ps   | +51.7 ps         |
+-------------------------------------+------------+------------------+
| Hold WNS                            | -289.3 ps  | +10.0 ps         |
+-------------------------------------+------------+------------------+
| Clock skew, setup                   | 206.8 ps   | 207.1 ps         |
+-------------------------------------+------------+------------------+
| Standard-cell utilization           | 52.5%      | 54.1%            |
+-------------------------------------+------------+------------------+
| Global-route overflow               | n/a        | 0                |
+-------------------------------------+------------+------------------+

.. code-block:: text

   Layer  Resource  Demand   Usage (%)  Overflow
   M2     281411    156777   55.71%     0
   M3     376454    149791   39.79%     0
   M4     288733    108816   37.69%     0
   M5     277339    13888     5.01%     0

2. Diagnosis
============

Routing demand is moderate and M5 is nearly free, so the correlate array
does not set congestion at this outline. The clock skew of 207 ps is twice
the limit of 100 ps over both levels and five times the partition's 40 ps
budget. The tree reaches the gated column branches and the separately
buffered SRAM clock pins unevenly, which is the next thing to fix with the
partition's own clock tree script. Detailed routing was started and had not
finished when this record was written.
