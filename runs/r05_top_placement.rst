..
   ===========================================================================
   r05_top_placement.rst : top placement on the partition views
   ===========================================================================

=====================================
R04 and R05: top placement
=====================================

1. Cause
========

The top was placed on partition views written from the placed T = 12
partition (R03, make vce_lane-abstract with LANE_ABSTRACT_SOURCE=3_place).
The die is 632.0 x 105.05 um. R04 reached global placement with a setup WNS
of -355.2 ps and a TNS of -373.5 ns. Nearly every failing path started at
``scan_en``, which the flow's own mode leaves free and times on the 909 ps
clock with a 182 ps input delay, so that shift paths also get hold repair.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_rx_retime3.lane_sample[127]$_DFF_P_
   -355.24   slack (VIOLATED)

2. Fix
======

``scan_en`` and ``test_mode`` are held low in ``func`` and change only
between shift edges 10 ns apart in ``shift``. In the flow's own mode their
setup is now checked over 11 clk periods, with hold kept at the launch edge.
The sign-off modes are unchanged.

3. Result
=========

R05 placed the top through detailed placement. Slacks are from
scripts/placed_timing.tcl on 3_place.odb.

+------------------------------+-------------+------------+
| Figure                       | R04         | R05        |
+==============================+=============+============+
| Setup WNS, flow mode         | -355.2 ps   | -13.0 ps   |
+------------------------------+-------------+------------+
| Setup WNS, func, SS          | not timed   | +6.6 ps    |
+------------------------------+-------------+------------+
| Hold WNS, func, SS (ideal)   | not timed   | +19.4 ps   |
+------------------------------+-------------+------------+
| Setup WNS, shift, SS         | not timed   | +583.2 ps  |
+------------------------------+-------------+------------+
| Top cells, taps left out     | 14,766      | 14,699     |
+------------------------------+-------------+------------+

The top's own logic synthesized to 13,320 cells against the locked ceiling of
28,000. No cell is SLVT. The clock tree, the H-tree of the plan and routing
were not run.
